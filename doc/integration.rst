Merino-RLE integration notes
============================

Merino-RLE (``merino_top``) is a hard block of 514.08 x 357.48 um in ASAP7,
routed on M1 to M7. It contains eight lookup slices, one per packet pipeline,
and the configuration logic on pipeline 0. Its behaviour at the ports is given
in the interface document (Merino-RLE interface), and its structure in the
specification (Merino-RLE specification).

Ports and pin placement
-----------------------

Coordinates are from the block's southwest corner, as routed in run so-t7.

.. list-table::
   :header-rows: 1
   :widths: 45 10 45

   * - ports
     - edge
     - position
   * - ``req_valid[p]``, ``req_ready[p]``, ``rsp_valid[p]`` and pipeline p's
       bits of ``req_data`` and ``rsp_data``, for p = 0 to 3
     - north
     - over slice p, x = 54.2 + 121.392p to 116.3 + 121.392p
   * - the same ports of pipelines 4 to 7
     - south
     - over slice p, x = 54.2 + 121.392(p-4) to 116.3 + 121.392(p-4)
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - y = 169.1 to 187.5, at the spine

Within a pipeline's span the request pins stand over the west half and the
response pins over the east half. Each pipeline has 83 signal pins. The supply
pins, VDD and VSS, are the block's M7 straps.

The 30 x 30 um keep-out at the southwest corner is left for the chip's thermal
and process monitor. The block has no cell, wire, pin or grid shape in it.

Port timing
-----------

Every port is constrained as driven by BUFx4_ASAP7_75t_R and loaded with
10 fF. The budgets are the share of the period that the chip may use outside
the block.

============================== ========== ============ ============
port                           outside    at 1,040 ps  at 1,000 ps
============================== ========== ============ ============
``req_valid``, ``req_data``    42%        436.8 ps     420 ps
``req_ready``                  40%        416 ps       400 ps
``rsp_valid``, ``rsp_data``    45%        468 ps       450 ps
============================== ========== ============ ============

The block ships at 962 MHz (1,040 ps) in the base revision and 1.0 GHz
(1,000 ps) in the ECO revision. ``rsp_valid`` has no back pressure, so the
receiver must take one response per cycle on each pipeline.

Reset
-----

``rst_n`` is asynchronous and active low, and is synchronized inside the
block. It must be sampled low at one rising edge of ``clk`` at least. ``req_ready``
falls on all pipelines three edges after the synchronizer first samples the
reset. Requests accepted shortly before reset are discarded without a response,
and the exact window is given in the interface document (Merino-RLE interface,
section Reset). After reset no table is live, so software must write each table
and commit it before its lookups forward.

Configuration rate
------------------

Configuration beats enter on pipeline 0. When the last beats of successive
items (table words and commits) are at least R+1 edges apart, where R is the
landing delay of the earlier item, pipeline 0 loses no cycle beyond its write
bubbles. A spacing of 20 edges always meets this rule. Faster traffic is
written correctly, but ``req_ready[0]`` then stays low while an item waits. The rule and the landing delays are in the
interface document (Merino-RLE interface, section Configuration rate).

Scan
----

The block has 18 scan chains (``scan_in[17:0]`` to ``scan_out[17:0]``) of mux-D
flops, two through each slice and two through the top logic. They shift at
100 MHz with ``scan_en`` at 1. ``scan_en`` must be 0 in mission mode.

Hand-off views
--------------

The Makefile builds these views for each revision:

* GDS and LEF of ``merino_top``
* Liberty timing views, one for each corner (SS and FF)
* the gate-level netlist
* SPEF of the routed block
* SDC for the modes ``func`` and ``shift``

The repository's README gives the make targets and the paths of the views, and
the sign-off status of each revision.
