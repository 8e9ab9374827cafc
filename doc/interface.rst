.. ===========================================================================
.. interface.rst  Ports, formats and registers of ann_top
.. ===========================================================================

======================================
schongau-ann interface specification
======================================

schongau-ann takes 128-dimension int8 queries on one 256-bit south channel,
searches a product-quantized index held in four slices, asks the host for the
int8 vectors of the best 48 candidates, scores them exactly and returns the
best 10 on a 64-bit north channel. This document gives everything that is
seen at the ports of ``ann_top`` and in its registers. The testbench and the
reference model are written from it.

1. Clocks and ports
===================

1.1 Clocks
----------

The ports of the south, request and result interfaces are synchronous to
``core_clk``, which the block's own PLL makes from ``ref_clk``. The block
forwards ``core_clk`` on ``clk_south`` and ``clk_north``, taken from the
balanced core clock tree, and the logic on the other side of these interfaces
must be clocked from them.

The clocks are listed in the following table.

============  =========  ==========================================================
Clock         Period     Source
============  =========  ==========================================================
core_clk      714 ps     PLL output, 14 x ``ref_clk`` at the reset configuration
ref_clk       10 ns      Port, PLL reference and PLL configuration registers
pclk          10 ns      Port, APB registers
scan_clk      10 ns      Port, test mode only
============  =========  ==========================================================

``ref_clk``, ``pclk`` and ``core_clk`` are asynchronous to each other.

1.2 Port list
-------------

The ports of ``ann_top`` are listed in the following table. Directions are
seen from the block.

=====================  ====  =====  ========  ===============================================
Port                   Dir   Width  Clock     Function
=====================  ====  =====  ========  ===============================================
clk_south              out   1      core_clk  Forwarded core clock, south edge
south_valid            in    1      core_clk  South beat valid
south_kind             in    2      core_clk  Beat kind (table 2)
south_last             in    1      core_clk  Last beat of an index load
south_data             in    256    core_clk  Beat data
south_ready            out   1      core_clk  South beat accepted
req_valid              out   1      core_clk  Candidate vector request valid
req_data               out   32     core_clk  Request (section 2.5)
req_ready              in    1      core_clk  Request accepted
clk_north              out   1      core_clk  Forwarded core clock, north edge
north_valid            out   1      core_clk  Result beat valid
north_last             out   1      core_clk  Last of the 10 result beats of a query
north_data             out   64     core_clk  Result beat (section 2.6)
north_ready            in    1      core_clk  Result beat accepted
pclk                   in    1      --        APB clock
presetn                in    1      async     APB reset, active low
apb_sel                in    1      pclk      APB select
apb_enable             in    1      pclk      APB enable
apb_write              in    1      pclk      APB write
apb_addr               in    12     pclk      APB byte address
apb_wdata              in    32     pclk      APB write data
apb_rdata              out   32     pclk      APB read data
apb_ready              out   1      pclk      APB ready
apb_slverr             out   1      pclk      APB error
ref_clk                in    1      --        PLL reference, 100 MHz
ref_rst_n              in    1      async     Reference domain reset, active low
rst_n                  in    1      async     Core reset, active low
scan_clk               in    1      --        Test mode clock
test_mode              in    1      static    1 in scan modes
scan_en                in    1      scan_clk  Scan shift enable
scan_in                in    50     scan_clk  Scan chain inputs
scan_out               out   50     scan_clk  Scan chain outputs
=====================  ====  =====  ========  ===============================================

A transfer takes place on a rising edge of ``core_clk`` where valid and ready
are both 1. A valid signal, once asserted, stays asserted with its data
unchanged until the transfer. ``test_mode`` and ``scan_en`` are 0 in
functional operation.

2. Data formats
===============

2.1 South beats
---------------

Every south beat carries a kind, given in the following table.

==========  ================  ===================================================
south_kind  Transfer          Beats
==========  ================  ===================================================
0           Query             4, dimensions 32b to 32b+31 in beat b
1           Index load        1 header beat, then data beats up to south_last
2           Candidate vector  4, dimensions 32b to 32b+31 in beat b
3           Reserved          1, accepted and discarded
==========  ================  ===================================================

Queries and candidate vectors are always four beats, counted by the block;
``south_last`` is read only for index loads, where it marks the final beat.
A header with ``south_last`` set is a load with no data. No beat of another
transfer comes between the beats of a transfer. In a query or
candidate beat, byte i (bits 8i+7 to 8i) holds dimension 32b+i as a two's
complement int8.

2.2 Index load header
---------------------

The header beat of an index load holds the fields in the following table.
Bits not listed are ignored.

======  ========  ===================================================
Bits    Field     Meaning
======  ========  ===================================================
1:0     slice     Target slice, 0 to 3
3:2     target    0 centroids, 1 codebook, 2 codes, 3 partition table
6:4     lane      Lane, for codes and partition table
15:8    start     First word written
======  ========  ===================================================

Data beat n of the load writes word ``start + n``, wrapping at the size of
the target given in the following table. A code or partition table load to
a lane number of ``LANES`` or more writes nothing. Centroid and codebook
loads ignore the lane field.

================  =======  ==================================================
Target            Words    Word contents (256 bits)
================  =======  ==================================================
Centroids         64       Word 4p+b: dimensions 32b to 32b+31 of centroid p
Codebook          64       Word 2s+h: codewords 8h to 8h+7 of subspace s
Codes             256      Word w: code 2w in bits 127:0, code 2w+1 in 255:128
Partition table   2        Word h: partitions 8h to 8h+7, 32 bits each
================  =======  ==================================================

In a centroid word, byte i is dimension 32b+i. In a codebook word, codeword
8h+j occupies bits 32j+31 to 32j, with its dimension k (of 4) in byte k. A
code is 32 unsigned 4-bit indices, subspace s in bits 4s+3 to 4s. A
partition entry holds the address of its first code in bits 8:0 and its code
count, 0 to 512, in bits 25:16. Its other bits are ignored. The code address
a of a lane runs from 0 to 511 and wraps; code a is held in word a/2 of the
code target.

2.3 Scoring
-----------

The reference model follows these rules exactly. ``shift`` is the LUT_SHIFT
register (0 to 15), and ``rnd(x, n)`` is ``x`` for n = 0 and
``(x + 2^(n-1)) >> n`` (arithmetic shift) otherwise. ``sat8`` clamps to
-128 to 127.

1. Rank. Each slice computes ``C[p] = sum over d of q[d] * c[p][d]`` for its
   16 centroids and keeps the four best, in descending order of C, with the
   lower partition number first on equal scores.
2. Lookup table. ``L[s][k] = sat8(rnd(sum over j<4 of q[4s+j] * cb[s][k][j], shift))``.
3. Approximate score of a code x in partition p:
   ``A = (C[p] >> shift) + sum over s of L[s][x[s]]``, with an arithmetic shift,
   24 bits signed.
4. Lane order. A lane scans the partitions in rank order, and each partition
   from its first address upward. It keeps the 12 best codes in descending
   order of A; a code with the same A as a kept one is placed after it.
5. Slice order. The slice takes its best 12 from the lane lists by repeated
   choice of the largest head, the lower lane first on equal scores.
6. Candidate order. The spine merges the four slice lists the same way, the
   lower slice first on equal scores, into up to 48 candidates, and requests
   them in that order.
7. Exact score. ``E = sum over d of q[d] * v[d]`` over the candidate's
   returned vector, 32 bits signed.
8. Results. The 10 best candidates by E, in descending order, the earlier
   request first on equal scores. With fewer than 10 candidates the
   remaining places are invalid.

2.4 Code identity
-----------------

A code is named by a 14-bit identity: slice in bits 13:12, lane in bits
11:9 and code address in bits 8:0.

2.5 Request
-----------

One request is sent for each valid candidate, in candidate order. Every
request of a query comes before those of the next. The host
returns the candidate's 128-dimension int8 vector as a candidate vector
transfer, in request order.

======  =========  =============================================
Bits    Field      Meaning
======  =========  =============================================
13:0    code       Code identity
15:14   --         0
21:16   index      Candidate number in its query, 0 to 47
23:22   --         0
31:24   query      Query number
======  =========  =============================================

Queries are numbered from 0, modulo 256, in order of acceptance after a core
reset.

2.6 Result beat
---------------

Each query returns exactly 10 result beats, in query order, ranks 0 to 9,
with ``north_last`` on rank 9.

======  =========  ===========================================================
Bits    Field      Meaning
======  =========  ===========================================================
31:0    score      Exact score E, two's complement; 0 when invalid
45:32   code       Code identity; 0 when invalid
47:46   --         0
55:48   query      Query number
59:56   rank       0 to 9
62:60   --         0
63      valid      1 for a candidate, 0 for an unused place
======  =========  ===========================================================

3. Flow control
===============

These rules keep the single south channel free of deadlock. The block keeps
them on its side, and the host must keep its own.

- A query is accepted only when a query store entry is free and every slice
  has room for it. Otherwise the query waits. The wait ends without any
  further south traffic.
- The host keeps at most 4 queries outstanding, from the first query beat to
  the last result beat.
- The host returns candidate vectors in request order, four beats each. A
  query with no valid candidate returns its 10 invalid result beats without
  any candidate vector.
- Candidate beats are accepted against free room at the exact scorer, which
  is never short while a result buffer is free or ``north_ready`` is 1.
- An index load waits at its header until every slice has finished scanning
  for every query accepted before it. A query sees every load accepted
  before it and none after.
- ``req_ready`` and ``north_ready`` must never wait for any other port of the
  block. The block accepts up to 192 requests without a returned vector.
- With ``CTRL.enable`` at 0, ``south_ready`` is 0. ``south_ready`` follows a
  ``CTRL.enable`` write within four ``core_clk`` cycles of its completion. A
  transfer that was partly received continues when ``enable`` returns to 1.
- Software writes ``LUT_SHIFT`` only while no query is in flight.

A beat that waits is held in a three-beat input buffer, so up to three beats
from the first beat of a waiting query or load are accepted before
``south_ready`` falls, and the beats behind it wait with it. A held query or
load is taken within 8 cycles of the last request of every query before it
(its first result beat for a query with no candidate) and of the last result
beat that frees a query store entry. A held candidate beat is taken within
32 cycles of ``north_ready`` rising.

Where the host offers beats back to back and no rule above holds a beat,
one south beat is accepted in every cycle.

4. Registers
============

The APB port follows the AMBA APB protocol with wait states and error
response, without ``PPROT`` and ``PSTRB``. Addresses are byte addresses of
32-bit registers. An access to an address that is not in the following table
completes with ``apb_slverr``, reads as 0 and writes nothing.

========  ===========  ======  ============  =========================================
Address   Name         Access  Reset         Function
========  ===========  ======  ============  =========================================
0x000     ID           RO      0x414E_0000   Bits 3:0 give LANES
                                             + LANES
0x004     CTRL         RW      0             Bit 0 enable; cleared by every core reset
0x008     STATUS       RO/W1C  0x1           Bit 0 core reset seen (write 1 to clear),
                                             bit 1 PLL lock (1 in test mode), bit 2
                                             core running
0x00C     PLL_CFG      RW      0x00E         Bits 11:0, PLL configuration
0x100     LUT_SHIFT    RW      0             Bits 3:0, shift of the LUT and scores
0x104     QUERY_COUNT  RO      0             Queries completed since the core reset
========  ===========  ======  ============  =========================================

Bits not listed read 0 and ignore writes, apart from the fixed ID value.
Registers at 0x000 to 0x00C are held in the APB domain and complete in the
first access cycle. Writes to read-only registers and bits complete without
error and change nothing. Registers from 0x100 on are held in the core
domain. An access to them waits until the core has answered, which takes at
most six wait states at the reset PLL configuration. It completes at once
with ``apb_slverr`` while ``STATUS.core_running`` is 0, and within three
``pclk`` cycles when a core reset begins before the core has answered. A
write cut so may or may not take effect, and a read cut so returns 0. A
read whose answer has already reached the APB domain when the core reset
begins completes normally with that answer.

``STATUS.core_running`` is 1 when the core is out of reset. ``STATUS`` bits
1 and 2 follow lock and the core reset within three ``pclk`` cycles.
``QUERY_COUNT`` counts queries whose last result beat has been sent.

PLL_CFG bits 5:0 set the feedback multiplier N, so that ``core_clk`` =
N x ``ref_clk``, and bits 11:6 are passed to the PLL's loop trim. N is 1
to 14. A new value reaches the PLL within 10 reference cycles of the write, and
the PLL then drops lock, which resets the core. A write of the value that
the PLL holds changes nothing. The value is held until the reference domain
has taken it, so a write made while ``ref_clk`` is stopped reaches the PLL
within 10 reference cycles of its restart. Software waits for the
outstanding work and then clears ``CTRL.enable`` before it writes PLL_CFG.

5. Resets
=========

5.1 Reset of each domain
------------------------

Each reset port is asserted asynchronously and released synchronously to its
own clock. A reset of any domain resets the core, so the core keeps no
state that depends on another domain's reset values. What each reset does is
given in the following table.

===========  =====================================================================
Reset        Effect
===========  =====================================================================
rst_n        Core reset. Queries, candidates and results in flight are lost.
presetn      APB registers to their reset values, and a core reset. If PLL_CFG
             held another value, the PLL's configuration then changes. The core
             can leave reset before it does, and is reset again when lock drops.
ref_rst_n    PLL configuration register to its reset value for a few reference
             cycles, then reloaded from PLL_CFG, and a core reset. If the PLL's
             configuration then changes, the core can leave reset before it does,
             and is reset again when lock drops.
PLL lock     A loss of lock is a core reset, held until lock returns. In test
             mode lock has no effect (section 5.3).
===========  =====================================================================

Every core reset, however short, is recorded. A core reset empties every
partition table, so a query sent before the tables are loaded again has no
candidate and returns 10 invalid result beats. The rest of the index is
left undefined, so the host loads the index again before the next query.
The core stays in reset until
the APB domain has set ``STATUS.core_reset`` and cleared ``CTRL.enable``,
then ``south_ready`` stays 0 until software sets ``CTRL.enable`` again. The
host drops all its outstanding queries when it sees ``STATUS.core_reset``.

No port accepts or offers a transfer while the logic behind it is in
reset: ``south_ready``, ``req_valid`` and ``north_valid`` are 0 from the
first cycle of a core reset, and ``apb_ready`` is 0 while ``presetn`` is
low.

5.2 Minimum lengths
-------------------

Each reset port must be held low for at least the time in the following
table, which clears every register and handshake that it reaches.

===========  =======  ==========================================================
Reset        Minimum  Covers
===========  =======  ==========================================================
rst_n        30 ns    Two ``pclk`` cycles to record the event, with margin
presetn      30 ns    Three ``pclk`` cycles
ref_rst_n    30 ns    Three ``ref_clk`` cycles
===========  =======  ==========================================================

After the last reset ends, the core leaves reset within 1 us at the reset
PLL configuration, once the PLL has locked and the APB domain has recorded
the reset. The first APB access may start in the first ``pclk`` cycle after
``presetn`` rises. Its synchronizer holds the APB domain in reset for two
more ``pclk`` edges, so such an access completes with up to two wait
states.

5.3 Test mode
-------------

With ``test_mode`` at 1, ``scan_clk`` clocks the core, the reference domain
and the APB domain in place of the PLL output, ``ref_clk`` and ``pclk``. It
is also the PLL's reference, and ``clk_south`` and ``clk_north`` forward it.
With ``scan_en`` at 0 the block works as in functional operation, except for
the resets and the PLL lock given in the following table.

===================  ==============================================================
Item                 In test mode
===================  ==============================================================
Synchronizers        Bypassed, so each reset port acts on its own domain at once
                     and releases it at once
Core reset           ``rst_n`` alone, held low for at least 5 ``scan_clk`` cycles
Other sources        ``presetn`` and ``ref_rst_n`` set ``STATUS.core_reset`` and
                     clear ``CTRL.enable``, but do not reset the core, so the
                     queries in flight are kept, and the host keeps them too
PLL lock             Taken as 1. The PLL may lock or lose lock at any time, a loss
                     of lock changes no register, and ``STATUS`` bit 1 reads 1
===================  ==============================================================

The 5 cycles let the cleared ``CTRL.enable`` pass its synchronizer into the
core before the core leaves reset.

6. Latency and throughput
=========================

With equal partitions and south beats offered back to back, one query is
accepted every 256 cycles on average in steady state. The first result beat
of a query leaves north within 13 cycles of its last candidate beat entering
south, when no other traffic is in flight.
