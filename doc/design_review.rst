Merino-RLE design review
========================

The plan was reviewed against the requirements before design work began. Each
fault below was shown by working a concrete case through the plan, and the
specification (Merino-RLE specification) and the interface document
(Merino-RLE interface) describe the design with its fix. Row 8 came from a
second reading of the corrected plan. Testbench runs are named by their
``+test=`` argument. The four-state reset simulation and the routed runs are
runs of the project's scripts and flow, recorded in the run records.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 34 14

   * - row
     - failing case
     - severity
     - fix, or the reason for none
     - test or run
   * - 1
     - The origin order was kept in each attachment's association word.
       Attachments 3 and 9 both use table 5. A rank change written to
       attachment 3 before attachment 9 gives one table and destination two
       different winners, and no commit covers the change.
     - high
     - The four 2-bit ranks are held in the level 0 root, indexed by
       {table, epoch}. The order belongs to the table and changes with its
       commit.
     - ``+test=order`` (origin order rewritten and committed while attachments
       3 and 9 share table 5), ``+test=select``
   * - 2
     - Reset cleared the epoch bits and kept the memories. A table rewritten in
       its old epoch before reset, or a reset between a commit and the landing
       of an earlier word's payload, leaves lookups walking half a table
       after reset.
     - high
     - Each slice has a live bit for each table, cleared by reset and set by
       a commit. A table that is not live answers miss, and software rewrites
       each table before committing it after reset.
     - ``+test=reset_rewrite`` (reset in mid-rewrite, lookup in the first cycle
       after reset, then rewrite, commit and lookup), and the opening misses of
       every run
   * - 3
     - ``req_ready`` was loaded with 1 on the edge before reset took effect.
       A request or a configuration beat then completed its handshake at the
       edge at which the logic behind the port was reset, and was lost.
     - high
     - ``req_ready`` falls one edge before the logic behind it enters reset.
     - ``+test=reset_traffic`` (resets with requests offered on all eight
       pipelines, ``req_ready`` checked in every cycle)
   * - 4
     - A commit took a bubble. A rewrite of k words cost each pipeline k+1
       lookups where k are allowed, and the throughput figure counted the
       commit as a word and still read 100%.
     - medium
     - A commit writes registers only and takes no bubble. The throughput
       figure counts memory words only.
     - ``+test=workload`` (``lookup_slots_pct`` with commits in the traffic),
       ``+test=tables``
   * - 5
     - The epoch registers sat behind a clock gate enabled by a commit, which
       is low in reset, so the synchronous reset never reached them. The RTL
       and a netlist that starts from all ones then disagree on the first
       lookups.
     - medium
     - A clock gate in front of reset registers has the reset in its enable.
     - four-state reset simulation, and sign-off's gate-level runs from all
       ones and from random starts
   * - 6
     - Hold at the SRAM inputs was missing from the cell budget. Buffered for
       about 63 ps each, the 853 write-data pins of a slice take 3,400 to
       4,250 cells, about a fifth of the slice.
     - medium
     - The write data is registered on the falling edge in each channel. The
       remaining hold cells (about 1,500 a slice) are budgeted, and the level
       hop's second cycle carries about 100 ps for them. The routed slice has
       1,428 hold buffers, and about 160 ps of the second cycle is hold
       buffering.
     - run so-s6 (hold +9.2 ps at FF) and the timing budget report
   * - 7
     - With a synchronized reset the ports keep accepting for the
       synchronizer's latency after ``rst_n`` falls, and those requests are
       then discarded.
     - medium
     - None to the reset scheme. The requirement binds from the moment the
       logic behind a port is in reset, and no ASAP7 scan flop has an
       asynchronous clear. The interface document states the latency and the
       requests that get no response.
     - ``+test=reset_traffic`` (reset in mid-traffic, scoreboard discarding
       exactly the stated window)
   * - 8
     - The write scheduler could not refuse a beat. With eight beats waiting,
       a repeated stream of three propagation words, node words of levels 7,
       5, 3 and 0 and one association word (15 beats) lands 19, 19, 19, 17,
       13, 9, 3 and 1 cycles after its slots. Its bubbles fall in cycles 0, 1,
       2, 5, 10, 15, 22 and 25, and ``req_ready[0]`` is high in the other 18
       of the 26 cycles. Each round accepts 18 beats and uses 15, so the
       backlog grows by three beats a round until a finite buffer loses a
       word.
     - high
     - Items start one at a time. A queue of two waiting items and a guard
       that holds ``req_ready[0]`` low while an item waits lose no accepted
       beat. Items whose last beats are at least R+1 edges apart, and 20
       edges always, never wait, and pipeline 0 then loses only its bubbles.
       An overflow would lose or corrupt a word, which the testbench's
       word-by-word scoreboard and its cycle-by-cycle ``req_ready`` check
       would show.
     - ``+test=burst`` (the stream of this case repeated, with the guard and
       every word checked at every table)

Lesser points taken into the design:

* A macro is enabled only for a write or for a valid slot whose walk goes on,
  because the kit's model clears the array on an unknown address
  (Merino-RLE specification, Slice pipeline).
* Every macro has a model written by the project, because the kit ships an
  empty stub for fakeram7_128x64 (Merino-RLE specification, Tables and
  formats).
* Candidates are registered with their eligibility at edge 20 (Merino-RLE
  specification, Selection).
* The level 7 popcount and the epoch multiplexer are in the timing budget
  (Merino-RLE specification, Timing budget).
* The window in which a pipeline 0 lookup overtakes a configuration word is
  stated (Merino-RLE interface, Ordering), and ``+test=tables`` checks it.
* Each slice chain starts with a rising-edge flip-flop, and in chain 2p+1 the
  192 falling-edge write-data registers follow it, so that chain shifts its
  1,051 flip-flops in 1,050 cycles (Merino-RLE specification, Test).
* Slice timing views are written one corner a session without
  ``set_driving_cell``, with 5 ps of hold kept inside the slice (Merino-RLE
  specification, Timing budget).
* The top outline uses 10 um channels against the limit of 12 um (Merino-RLE
  specification, Top floorplan).

Points left to the design, and where each is handled:

* ``scan_en`` is held constant by case analysis, so its port buffer is
  inserted explicitly (Merino-RLE specification, Test).
* A top chain must not end on the first stage of the reset synchronizer
  (Merino-RLE specification, Test, and Merino-RLE interface, Scan).
* A configuration beat carries 32 data bits of its 54 free bits, so a result
  word costs pipeline 0 four beats. This is kept, because an item occupies
  the scheduler for up to 20 edges and the beats are not the limit
  (Merino-RLE interface, Configuration beats).
* The depth of the payload queue is derived so that no beat accepted while
  ``req_ready[0]`` is high is lost (row 8, and Merino-RLE interface,
  Configuration rate).

Functional ECO of selection rule 2
----------------------------------

The change of selection rule 2 in release 1.2 (blackhole before static at
equal length), and its patch into the routed slice of every revision, were
reviewed in one round by reading the interface, the selection RTL, the ECO
scripts, the configurations and the records of release 1.1. The rows keep the
numbers 8 to 12 of that review and are cited as ECO rows 8 to 12, to tell
them from row 8 of the table above.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 34 14

   * - row
     - failing case
     - severity
     - fix, or the reason for none
     - test or run
   * - change
     - Rule 2 ranked static and blackhole records equally. A table that holds
       both for one prefix forwarded or dropped by the origin classes and the
       order of the records.
     - \-
     - Rule 2 becomes blackhole before static, and static before propagated.
       The blackhole bit, already registered at edge 20, joins the key below
       the static or blackhole bit. The change is patched into the routed
       slices of release 1.1 as a functional ECO, since the RTL is frozen,
       and the revisions of release 1.1 keep the earlier rule.
     - ``+test=select`` and the random runs with the new cases, in runs
       so-bs1 to so-bgt1, and the release 1.1 RTL under the new rule, which
       fails the new cases (run tb-r11)
   * - 8
     - The patched tops were to stay as released, with their frozen tables
       started from the released layout. The frozen check refuses a start
       that equals the final layout, so all three patched tops would fail it.
     - high
     - Each patched top's frozen table starts from the released top netlist
       and keeps ports, netlist, logic and the clock tree, as the 1.0 GHz
       top's does.
     - frozen in runs so-bt1, so-bet1 and so-bgt1
   * - 9
     - The top GDS contains the slice GDS. Kept as released, the top GDS that
       the chip is built from would carry eight slices with the earlier rule.
     - high
     - Each patched revision merges its own top GDS from its patched slice
       GDS, in its own build folder. The released top GDS still rebuilds
       byte-identical.
     - drc and lvs in runs so-bt1, so-bet1 and so-bgt1, and the sha256 of the
       rebuilt release 1.1 top GDS against release 1.1 (release 1.2 record)
   * - 10
     - The plan asked sign-off's rtl check, too, to leave no compare point
       undecided. That check already leaves 5 of 7,319 slice points to random
       cycles outside the patch, so every patched slice would fail.
     - medium
     - Every point must be proved by the equivalence check and by sign-off's
       equiv. The rtl check may leave only the points that it left in release
       1.1, and no winner register.
     - the equivalence check of each patched slice, equiv in runs so-bs1,
       so-bes1 and so-bgs1, and the undecided points of their rtl check
       against release 1.1
   * - 11
     - Only the nets with changed pins were to be rerouted. The router also
       moves the wires of neighbouring nets, and the worst flat path at 870 ps
       (+3.1 ps) ends at the selection's registers, beside the patch.
     - medium
     - Only the patch's nets have their wires removed. The patch record
       compares sign-off's ``nets_rerouted`` with the patch's list, and
       sign-off times the result.
     - ``nets_rerouted`` against the patch's list (runs pb-1, pg-1 and
       so-bgs1), and flat timing at 870 ps on the patched 1.15 GHz layouts
       (+3.0 ps setup, +6.0 ps hold)
   * - 12
     - Whole runs, release bars, the release 1.1 runs and a fresh-clone
       ``make signoff`` take about six hours in sequence, more with any
       repair round.
     - medium
     - The release run serves as the recorded whole runs. The release bars
       and the runs of the release 1.1 revisions then run side by side in the
       same clone, on the layouts that it built.
     - the wall times in the release 1.2 record (51 min for ``make signoff``,
       then 71 and 56 min side by side)

Lesser points taken into the change:

* The origin order still decides before the record number (Merino-RLE
  interface, Selection).
* A record of kind 3 is never a blackhole (Merino-RLE specification,
  Selection).
* The 1.15 GHz revision has one round left of three (Merino-RLE
  specification, Patched revisions).
* The testbench is at its limit of twelve runs, so the new cases join
  ``+test=select`` and the random runs.
* Only the cases in which the two rules differ can fail on the release 1.1
  RTL, and run tb-r11 must fail on the new cases.

Spare cells and the metal-only fix
----------------------------------

Release 1.3 adds spare cells to the routed layouts of every revision and makes
the drop reason as the first metal-only fix on them. The plan was reviewed in
one round by reading the interface, the slice RTL, the ECO scripts and make
files, the configurations and the records of release 1.2. The rows keep the
numbers 13 to 17 of that review.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 34 14

   * - row
     - failing case
     - severity
     - fix, or the reason for none
     - test or run
   * - change
     - A drop response carried 0 in bits 5:0, so the pipelines could not
       count drops by reason.
     - \-
     - A drop response carries the winning blackhole record's attachment
       field. The winner stage already registers it, so the change lies
       between the winner and response registers and needs no register. It
       is made as a metal-only fix on the spare layouts.
     - the new select cases and the random runs in runs so-rs1 to so-rgt1,
       and the release 1.2 RTL under the new model, which fails them
       (run tb-r12)
   * - 13
     - The fixed tops were to keep base layers, pins and outline. They keep
       the spare top's DEF, and the frozen check refuses a start equal to the
       final layout, so all three fixed tops would fail it.
     - high
     - Each fixed top starts from the spare top's netlist and keeps ports,
       netlist, logic and the clock tree. The block's base-layer claim rests
       on the slice's ``base_layers`` check and on the mask report of each
       merged top GDS.
     - frozen in runs so-rt1, so-ret1 and so-rgt1, and the mask reports of
       the three merged top GDS files (run mf-1)
   * - 14
     - The router also moves neighbouring wires and clock trunks, and the
       frozen clock tree compares cells, not wires. Grid clusters in the
       top's spine would sit on the 1.15 GHz worst path (+2.6 ps, ``cfg_*``
       through the spine buffers), and tie nets across the slice core reach
       the flat +3.0 ps selection path, with no round left to recover a loss.
     - high
     - Tie nets, and later the changed nets, are routed with every other net
       held as special wiring. Each stage fails unless the nets whose wiring
       changed are exactly its own. Top spares stand in the west strip and
       the port strips only.
     - each stage's net list against sign-off's ``nets_rerouted``, and top
       and flat timing at 870 ps of the spare layouts (runs sp-1, so-sgt1
       and the flat timing of the spare 1.15 GHz revision)
   * - 15
     - Spare flops fail every way they can be wired. A tied clock leaves an
       unclocked register, which fails ``constrained``. A leaf of the tree is
       a new sink, which the frozen clock tree refuses, and it loads the
       870 ps tree. Off the tree, no metal-only fix can clock it.
     - medium
     - No spare flops in release 1.3. The specification and the hand-off
       notes say why.
     - ``constrained`` and frozen in runs so-ss1 to so-sgt1
   * - 16
     - Counted with the rounds, a 2% spare set passes the 870 ps slice's 3%
       cap, which already holds 102 of 280 changes, and the spare stage would
       read as a fourth round.
     - medium
     - The cap and the three rounds govern timing rounds on paths. The spare
       stage changes no cell on a path and holds every other net, and the
       specification says so. The record states every cell added to each
       level since release 1.0 beside the cap.
     - the spare stage's record (run sp-1)
   * - 17
     - The bench's rule miss check deleted every bench define. With a second
       define for the drop reason, it would run the release 1.3 model on the
       release 1.1 RTL, every drop with a non-zero field would fail, and
       ``make ci`` with it.
     - medium
     - Each release has its own define, and every design file names exactly
       one. The bench stops at time 0 with none or two. A miss check sets the
       define of the release that it tests against.
     - ``make ci``, and the release 1.2 miss check failing in exactly the 30
       select cases where the releases differ (run tb-r12)

Lesser points taken into the change:

* Every gap left in the fill by a cluster is filled again, and the stage fails
  if new fill stands anywhere else.
* Each tie cell drives at most six inputs, all in its own row.
* Spares and their tie nets are marked do-not-touch, so a repair that uses them
  is scripted by hand, as the fix of release 1.3 is.
* Every new GDS gets DRC draws with other seeds, as in earlier releases.
* The layout's thread count is pinned, and sign-off runs take their own.
* ``make ci`` builds the patched copies of the RTL ahead of its first sign-off
  call.
* The release record compares every earlier release's DEF and GDS by sha256.
* The bench stays within its time, and the workload run's stimulus is kept, so
  the recorded figures of the earlier configurations do not move.


Compact derivative
------------------

The plan for release 1.4, a compact derivative with the function of release
1.3 in a slice outline at least 10% smaller and a top to match, was reviewed
in one round by reading. The review covered the requirements, the plan, the
draft limits, the floorplan and its records, the configurations, the
floorplan check and the release 1.3 run record. The rows keep the numbers 18
to 21 of that review.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 34 14

   * - row
     - failing case
     - severity
     - fix, or the reason for none
     - test or run
   * - 18
     - The draft closed the compact at 1,000 ps from the start with one
       layout. The requirements ask for a 962 MHz base and a 1.0 GHz revision
       reached by timing ECO rounds, with both databases, the ECO scripts and
       each round's figures handed over, and the draft compared 30 ps of
       setup uncertainty with release 1.3's 31.2 ps.
     - high
     - The compact has a base at 1,040 ps with SLVT at most 24% and room for
       1,000 ps, and a 1.0 GHz revision by at most three rounds on its routed
       databases, with the base's 31.2 ps and a period goal of 1,000 ps. The
       compact limits copy the standard product's clocks, and only the die
       areas differ.
     - whole runs of the four compact configurations (so-cs2, so-ces2,
       so-ct2, so-cet2), and the rounds of runs ce-s2 and ce-t2
   * - 19
     - If the outline were missed after three attempts, the slice's die-area
       row would go pending, its run would end OPEN, the top's levels check
       would be OPEN too, and the top's 168,000 um2 would fail above a slice
       of about 16,770 um2. The draft still asked for SIGNOFF PASS with
       release bars in that case.
     - medium
     - The fallback is stated: both levels end SIGNOFF OPEN with both
       die-area rows pending with their figures, the release bars are not
       claimed, and the README says that the compact is not signed off. The
       fifth attempt met the outline (16,741.3 and 167,558 um2) and closed,
       so the fallback was not needed.
     - the floorplan attempts (runs fa-1 to fa-5), the pending list and the
       README of release 1.4
   * - 20
     - A ``make signoff`` of the compact alone builds no release 1.3 layout,
       so the sha256 comparison has no step, and the requirements ask it to
       rebuild every level. The compact top's whole run and its release bar,
       in sequence, repeat drc and mutants, about 5 to 6 h with the builds.
     - medium
     - ``make signoff`` rebuilds every layout of every release to GDS and
       signs off the four compact configurations. The whole runs are recorded
       before the release, and the release run may pass ``--release``, so one
       run per configuration is both the whole run and the bar.
     - the release 1.4 record, with its wall time and the sha256 comparison
   * - 21
     - The height lever's 16,250 um2 left out where the two small maps go.
       Any column that takes one is 147.6 or 137.2 um tall again, the
       propagation map in channel 2 at its present width gives no gain, and a
       width cut leaves 33.2 um for both channels, with channel 1 at 99% in
       places.
     - medium
     - The plan states the height lever's real gain, about 2,400 um2 less any
       width the maps take, and the diagnosis weighs it against narrower
       channels. The diagnosis found at most 44.7% of the open M3 and M5
       tracks used across either channel, and the narrower channels closed
       with no overflow at global route in the fifth attempt, with the strap
       pairs clear of every pin edge. The height lever's attempt stopped in
       global placement.
     - the diagnosis (run cd-1) and each floorplan attempt with its overflow
       and WNS (runs fa-1 to fa-5)

Lesser points taken into the derivative:

* ``make signoff-1.3`` takes release 1.3's own checks and reports along.
* The floorplan check has the compact's own column rule, utilization window
  (58.5 to 65%), outline, channel and corridor rules, holds every M5 strap
  0.15 um from every SRAM pin edge, and fails on a lowered macro, a macro
  moved under a strap pair and a taller top.
* The comparison with release 1.3 is made at equal periods and uncertainty.
