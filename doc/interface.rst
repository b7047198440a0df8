Merino-RLE interface
====================

Merino-RLE answers one route lookup per cycle on each of eight packet
pipelines. Every pipeline has a valid/ready request port and a valid-only
response port. Pipeline 0 also carries the configuration beats that write the
route tables. All ports are synchronous to the rising edge of ``clk``, except
``rst_n``.

Edges are counted from the edge that accepts a transfer. A request is accepted
at the rising edge at which both ``req_valid[p]`` and ``req_ready[p]`` are
sampled high. A response is presented after edge N when ``rsp_valid[p]`` is
high between edges N and N+1.

Ports
-----

=============== ========= ===== ==================================================
port            direction width use
=============== ========= ===== ==================================================
clk             in        1     clock, 1,040 ps in mode ``func``, 10 ns in ``shift``
rst_n           in        1     asynchronous reset, active low
req_valid       in        8     request valid, one bit per pipeline
req_ready       out       8     request ready, one bit per pipeline
req_data        in        448   pipeline p in bits 56p+55 to 56p
rsp_valid       out       8     response valid, one bit per pipeline
rsp_data        out       192   pipeline p in bits 24p+23 to 24p
scan_en         in        1     scan shift enable, 0 in mission mode
scan_in         in        18    scan chain inputs
scan_out        out       18    scan chain outputs
=============== ========= ===== ==================================================

Chains 2p and 2p+1 run through slice p, and chains 16 and 17 through the top
logic. ``scan_en`` must be 0 whenever the design is used in mission mode.

Request word
------------

======= ====== ==========================================================
bits    field  meaning
======= ====== ==========================================================
55:54   opcode 0 lookup, 1 configuration beat, 2 and 3 reserved
53:38   tag    returned unchanged in the response
37:32   source source attachment, the association map index
31:0    dest   IPv4 destination address
======= ====== ==========================================================

A lookup (opcode 0) gets exactly one response on the same pipeline. A
configuration beat (opcode 1) on pipeline 0 goes to the configuration parser and
gets no response. A configuration beat on pipelines 1 to 7, and a request with
opcode 2 or 3 on any pipeline, is answered like a lookup, with outcome miss and
its own tag, and changes no state.

Response word
-------------

======= ========== =====================================================
bits    field      meaning
======= ========== =====================================================
23:8    tag        the request's tag
7:6     outcome    0 forward, 1 drop, 2 miss (3 is never sent)
5:0     attachment the winner's attachment for forward, its drop reason for drop
                   (release 1.3; 0 in releases 1.1 and 1.2), 0 for miss
======= ========== =====================================================

Every response is presented exactly 22 edges after the edge that accepted its
request, and responses on a pipeline are therefore in request order. There is no
back pressure on the response port. While ``rsp_valid[p]`` is low, ``rsp_data``
of pipeline p holds the last response presented. At the edge at which a reset
takes effect it may load a discarded response, and its value is unspecified
until the first response after power-up.

Flow control
------------

``req_ready[p]`` is high in every cycle outside reset except these:

* one cycle for each table word written (the write bubble), at the same edge on
  all eight pipelines;
* on pipeline 0 only, cycles in which a configuration item waits (see
  `Configuration rate`_).

A request may be held, replaced by another or withdrawn while ``req_ready[p]``
is low. Commits take no bubble.

Tables
------

Each slice holds a full copy of four tables. All slices receive the same writes
in the same cycle, so they always hold equal contents.

=================== ======== ====== ====== ====================================
table               target   words  bits   index
=================== ======== ====== ====== ====================================
node memory level k k (0-7)  256    64     node number
association map     8        64     21     source attachment
propagation map     9        128    64     route table
result memory       10       512    128    result index (bit 8 selects the macro)
=================== ======== ====== ====== ====================================

Association word
~~~~~~~~~~~~~~~~

====== ==========================================================
bits   field
====== ==========================================================
0      valid
7:1    route table, 0 to 127
20:8   reserved, written as 0 and ignored
====== ==========================================================

Propagation word
~~~~~~~~~~~~~~~~

Bit a of the word for route table t is 1 when attachment a propagates into
table t.

Trie nodes
~~~~~~~~~~

The trie is a tree bitmap of stride 4 with eight levels. Level k consumes
destination bits [31-4k:28-4k], called the stride value s. The root of table t in
epoch e is node {t, e} (t in bits 7:1, e in bit 0) of level 0. Nodes of levels 0
to 6:

====== ================ ============================================================
bits   field            meaning
====== ================ ============================================================
15:0   external bitmap  bit s set: a child exists for stride value s
30:16  internal bitmap  prefixes of length 4k+l inside the node, l = 0 to 3
38:31  child base       node number of the first child at level k+1
47:39  result base      result index of the first prefix of this node
55:48  origin order     level 0 only: rank of origin class c in bits 49+2c:48+2c
63:56  reserved         ignored
====== ================ ============================================================

A level 7 node holds its internal bitmap in bits 30:0, for prefix lengths 28 to
32 (l = 0 to 4), and its result base in bits 47:39. Its other bits are ignored.
The origin order field is read from the level 0 root only.

Internal bitmap position for length l and the top l bits v of the stride value
is 2^l - 1 + v, so position 0 is the node's own prefix (l = 0), positions 1 and
2 have l = 1, positions 3 to 6 have l = 2, positions 7 to 14 have l = 3, and at
level 7 positions 15 to 30 have l = 4 (v = s).

The walk:

1. Level 0 reads the root. At each level k the internal match is the largest l
   whose bit at position 2^l - 1 + (s >> (4-l)) is set. When there is one, the
   node's match index is the result base plus the number of set internal bits at
   positions below the matching one, modulo 512, and it replaces the match index
   of any shallower level.
2. When bit s of the external bitmap is set (levels 0 to 6), the walk goes on at
   level k+1, node number child base plus the number of set external bits at
   positions below s, modulo 256. Otherwise the walk ends.
3. When the walk ends with a match index, the result entry at that index is read.
   With no match at any level the lookup misses.

Result entry
~~~~~~~~~~~~

A result entry holds 7 candidate records of 17 bits. Record i (0 to 6) is in
bits 17i+16:17i, and bits 127:119 are ignored.

====== ============= ==========================================================
bits   field         meaning
====== ============= ==========================================================
5:0    attachment    where the route leads
11:6   length        prefix length of the route, 0 to 63
13:12  origin class  0 to 3
15:14  kind          0 static, 1 blackhole, 2 propagated, 3 reserved
16     valid
====== ============= ==========================================================

Selection
~~~~~~~~~

A record is eligible when it is valid and of kind static or blackhole, or valid
and of kind propagated with bit *attachment* set in the propagation word of the
lookup's route table. Kind 3 is never eligible. Among the eligible records the
winner is decided by these rules in order:

1. the larger length;
2. blackhole before static, and static before propagated;
3. the lower rank of the record's origin class in the root's origin order;
4. the lower record number.

A static or propagated winner gives outcome forward with its attachment. A
blackhole winner gives outcome drop, with its drop reason (see `Drop reason`_).

Rule 2 puts a blackhole record ahead of a static record of the same length,
so a table that holds both for one prefix drops the traffic whatever the order
and origin classes of the records. This rule holds in the three revisions that
release 1.2 adds (at 1,040 ps, 1,000 ps and 870 ps) and in the six of
release 1.3. The revisions of release
1.1, which release 1.2 still contains, keep the earlier rule 2, in which static
and blackhole records rank equally before propagated ones and rules 3 and 4
decide between them.

The two rules give different responses only for a lookup whose winner under
the earlier rule is a static record of the same length as an eligible
blackhole record. Such a lookup gives outcome drop, with attachment 0, under
the new rule. Every other response, and its timing, is the same under both
rules.

Drop reason
~~~~~~~~~~~

In the revisions of release 1.3, a drop response carries the winning blackhole
record's attachment field (bits 5:0 of the record) in its bits 5:0, as the drop
reason by which the pipelines count drops. Software may give each blackhole
record any value from 0 to 63 there. The field is that of the record that wins
by the rules above, so of several blackhole records of one length the origin
rank and then the record number decide which field is returned. A kind-3 record
is never eligible, so its field never appears.

The revisions of releases 1.1 and 1.2, which release 1.3 still contains, return
0 in bits 5:0 of every drop response. Forward and miss responses, the outcome,
the selection, the latency and the port timing are the same in all three
releases, so only drop responses whose winning record has a non-zero field
differ between releases 1.2 and 1.3.

Outcome
~~~~~~~

A lookup misses when any of these holds: its opcode is not a lookup, or it is a
configuration beat outside pipeline 0; the association word is not valid; the
route table is not live; no level has an internal match; no record is eligible.
Otherwise the outcome is the winner's.

Configuration beats
-------------------

A configuration beat is a request word with opcode 1 on pipeline 0.

======= ======== =============================================================
bits    field    meaning
======= ======== =============================================================
53:52   command  0 write chunk, 1 commit, 2 and 3 reserved
51:48   target   table to write, as in `Tables`_ (write chunk only)
47:39   address  word address; for a commit, bits 45:39 are the table and bit 46 the epoch
38:37   chunk    which 32 bits of the word this beat carries
36:32   unused   ignored
31:0    data     bits 32c+31:32c of the word, for chunk c
======= ======== =============================================================

The parser keeps one 128-bit staging word. A write-chunk beat copies its data
into chunk c of the staging word. The word is written when the beat carries the
target's last chunk: chunk 0 for the association map, chunk 1 for the node
memories and the propagation map, and chunk 3 for the result memory. The word
written is the staging word with that beat's chunk merged in, so every chunk of a
word must be sent before its last chunk. Chunks may come in any order before the
last one. Address bits above the table's depth are ignored. A beat with a
reserved command, or a write chunk with target 11 to 15, is dropped and has no
effect. A commit ignores the target, chunk and data fields and address bit 47.
Neither a write nor a reset clears the staging word, so a last chunk accepted
after a reset merges the chunks accepted before it. Software sends every chunk
of such a word again.

A commit sets the epoch of table t to e and makes table t live. Lookups then use
root {t, e}. Only the root has an epoch. Nodes of levels 1 to 7 and result
entries are shared by both epochs and every table, so software writes a new
epoch's nodes and entries where the live epoch does not reach, and commits it
when the table is whole. A word of the association map or the propagation map
takes effect at its own bubble.

Ordering
~~~~~~~~

Table words and commits (items) take effect in the order of the beats that
complete them. An item is fixed by the beats accepted up to the one that
completes it, and nothing that pipeline 0 carries while it waits changes it. A lookup accepted at edge A sees a written word when A is after
that word's bubble, and never otherwise, at every table and in every slice. A
lookup sees a commit when A is at or after the commit's effective edge.

For item i, let T(i) be the edge that accepted its last beat and R(i) its landing
delay: 1 for the association map, 3+2k for node memory level k, 19 for the
propagation map and the result memory, 0 for a commit. Item i starts at edge

    S(i) = max(T(i) + 1, S(i-1) + R(i-1) + 1)

(S of the first item after reset is T + 1). A word's bubble is then edge S(i) + 2:
``req_ready`` is low on all eight pipelines before that edge, no request is
accepted at it, and lookups accepted at S(i) + 3 or later see the word. A
commit's effective edge is S(i) + 1. Lookups accepted at edges T(i) + 1 to
S(i) + 1 on pipeline 0 are accepted after the beat but ahead of the word's
bubble, so they do not see it. This window is two lookups when the
configuration queue is empty.

Configuration rate
~~~~~~~~~~~~~~~~~~

The top holds at most two items that have not started. When an item waits
(S(i) > T(i) + 1), ``req_ready[0]`` is low before edges T(i) + 2 to S(i), so
pipeline 0 accepts no request at them and no accepted beat is lost. When the last beats of
successive items are at least R(i-1) + 1 edges apart, no item ever waits. Twenty
edges between items always suffice, and pipeline 0 then loses no cycle other
than its bubbles. Faster configuration traffic is legal and is written
correctly, but pipeline 0 then also loses the cycles in which an item waits.

Reset
-----

``rst_n`` is synchronized by two register stages at the top. Let edge t be the
first rising edge at which the first synchronizer stage samples ``rst_n`` low. At
edge t+3 ``req_ready`` falls on all pipelines, and at edge t+4 all control state
of the top and of every slice is reset: the pipelines' valid bits, the
configuration parser and queue, and every table's epoch and live bits. The last
request accepted before reset is accepted at edge t+3. From power-up until edge
t+4 of the first reset, ``req_ready`` and ``rsp_valid`` are unspecified, and no
request is presented before the first reset ends.

Every response presented after an edge up to t+3 is delivered. Requests whose
response would be presented after edge t+4 or later, which are those accepted at
edges t-18 to t+3, are discarded without a response, as is every item that has
not been written. A word is written to every slice when
its payload lands (edge S+R+2) at edge t+4 or earlier, and never when it would
land later. The tables keep their contents otherwise. ``rsp_valid`` is low from edge t+4 until
responses to new requests come out.

After reset every table is not live, so every lookup misses until its table is
committed. Software writes each table before its commit after reset.

Let edge u be the first edge at which the first synchronizer stage samples
``rst_n`` high again. ``req_ready`` rises after edge u+3, and a request can be
accepted at edge u+4, in the first cycle after reset ends. A reset that the
first stage samples low at a single edge (u = t+1) is complete: every control
register is reset at edge t+4.

Scan
----

With ``scan_en`` high each chain shifts on every rising edge of ``clk``, from
``scan_in[n]`` to ``scan_out[n]``. Chains through the top's logic never end on
the first stage of the reset synchronizer. Each slice chain starts with a
rising-edge flip-flop. In chain 2p+1 the 192 falling-edge write-data registers
follow it, and each change of edge is a half-cycle step, so that chain shifts
its 1,051 flip-flops in 1,050 cycles. Shift runs at 100 MHz.
