.. ===========================================================================
.. specification.rst  Design specification of schongau-ann
.. ===========================================================================

=================================
schongau-ann design specification
=================================

1. Design
=========

schongau-ann is the vector-search scorer of one HBM3 channel. It ranks 16
partition centroids in each of four slices, scores the 4-bit codes of the
four best partitions of every slice on lookup lanes, merges the 48 best
candidates, fetches their int8 vectors through the host, scores them exactly
and returns the best 10. It runs at 1.4 GHz (714 ps) in ASAP7 from its own
PLL and accepts one query every 256 cycles.

The ports, formats, registers, scoring rules and resets are given in the
interface specification. Figures marked as estimates rest on the
typical-only SRAM views or on cell counts before synthesis, and are replaced
by measured ones as runs are recorded.

2. Levels, clocks, modes and resets
===================================

2.1 Levels and hierarchy
------------------------

The block is built in two levels, given in the following table. Each level
has one RTL top module and its own sign-off configuration.

=========  ===========  ====================  =============  ==============
Level      RTL module   Instances             Signal layers  Estimate
=========  ===========  ====================  =============  ==============
Slice      ann_slice    u_slice0 to u_slice3  M1 to M6       75,000 cells
Top        ann_top      1                     M1 to M7       35,000 cells
=========  ===========  ====================  =============  ==============

The top's estimate counts the spine logic only. Power uses M8 and M9 at the
top. Slices 0 and 1 are the lower pair, slices 2 and 3 the upper pair.
Slices 0 and 2 stand west of the spine (R0), slices 1 and 3 east of it (MY).

The top instantiates the cells and wrappers in the following table by these
names. The constraints find clocks through them.

=================  ===============  ==================================================
Instance           Module           Function
=================  ===============  ==================================================
u_pll              ann_pll          PLL black box
u_core_clk_mux     ann_clock_mux    ``u_pll/clk_out`` or ``scan_clk`` to the core tree
u_ref_clk_mux      ann_clock_mux    ``ref_clk`` or ``scan_clk`` to the reference domain
u_pclk_mux         ann_clock_mux    ``pclk`` or ``scan_clk`` to the APB domain
=================  ===============  ==================================================

The sizing parameter ``LANES`` is set in ``ann_pkg`` (planned 6, range 2
to 6) and is never overridden on an instance.

2.2 Clocks
----------

The clocks of both levels are listed in the following table. The
constraints are in ps and fF, as the kit's Liberty is.

==========  ===============================================  =======  =====
Clock       Source                                           Period   Mode
==========  ===============================================  =======  =====
core_clk    ``u_pll/clk_out`` through ``u_core_clk_mux``     714 ps   func
ref_clk     Port ``ref_clk`` through ``u_ref_clk_mux``       10 ns    func
pclk        Port ``pclk`` through ``u_pclk_mux``             10 ns    func
scan_clk    Port ``scan_clk``, through every clock mux       10 ns    shift
clk_south   Generated from core_clk on port ``clk_south``    714 ps   func
clk_north   Generated from core_clk on port ``clk_north``    714 ps   func
==========  ===============================================  =======  =====

core_clk, ref_clk and pclk are asynchronous to each other. At the slice
level the clock port is ``clk``, and its clock is named core_clk in func
and scan_clk in shift. Setup uncertainty is 25 ps, which includes the PLL
jitter, and hold uncertainty is 8 ps on every clock. Cells and nets carry
5% early and late derates.

The PLL's output leads only to ``u_core_clk_mux``, which is placed at the
edge of the PLL's ring to keep the load on ``clk_out`` under 15 fF. As
built, the tree builder puts one ``BUFx16f`` between the two, beside the
mux, so ``clk_out`` drives only that buffer and its wire, 3.39 fF at FF
in run T30. The core tree starts at the mux, at the die center,
and reaches the four slice clock pins and the spine's registers. The top
balances its tree against the insertion delay of each slice as given by
the slice's timing view. ``clk_south`` and
``clk_north`` are taken from the branch of the tree that feeds their own
port registers, at the net whose arrival at the pin comes nearest the mean
arrival at those registers, so that the host can clock its side of those
interfaces from them.

2.3 Modes
---------

The block has the two modes in the following table.

=====  =========  =======  ========================  ==========================  ====================
Mode   test_mode  scan_en  Clock roots               Reset synchronizers         Clock gates
=====  =========  =======  ========================  ==========================  ====================
func   0          0        PLL, ref_clk, pclk        Two-flop release            Functional enables
shift  1          1        ``scan_clk``, PLL bypass  Port reset passed straight  Forced on through SE
=====  =========  =======  ========================  ==========================  ====================

2.4 Resets
----------

Each functional clock domain has its own reset port, asserted
asynchronously and released through a two-flop synchronizer in its own
domain. Registers in the data paths use a synchronous reset, because ASAP7
has no scan flop with an asynchronous reset. The reset sources are listed in
the following table.

============  =========  ==============================================================
Source        Domain     Resets
============  =========  ==============================================================
rst_n         Core       Core
presetn       APB        APB registers and the core
ref_rst_n     Reference  PLL configuration register and the core
Lock low      Core       Core, at once through the core reset event, until lock
                         returns, in functional mode only
============  =========  ==============================================================

Every source of a core reset also sets the latched reset event. This flop
is set asynchronously and cleared only by the APB domain, so a core reset
of any length is kept until it is recorded. The APB domain samples the
event through a two-flop synchronizer, sets ``STATUS.core_reset``, clears
``CTRL.enable`` and the event, and only then lets the core's reset
synchronizer release. A synchronous reset needs one edge of core_clk with
the clock gates open, and the release through the synchronizer alone gives
two.

The minimum lengths in the interface specification (Resets, Minimum
lengths) are three periods of the 10 ns clocks. This covers the two edges
that a synchronizer needs, with one period to spare.

The synchronized reset of each domain forces every valid and ready output
of that domain low through a gate, so no port accepts or offers a transfer
from the first cycle of its reset. It also opens every clock gate of its
domain, so that registers behind a gate see their synchronous reset.

The reset and lock synchronizers and the latched reset event are
``DFFASRHQNx1`` cells. They are the only registers without scan, and test
mode bypasses them.

In test mode the PLL runs from ``scan_clk`` and may lock or lose lock at
any time, and the bypassed synchronizers would pass lock straight to
registers of the APB domain. The reset control therefore takes lock ORed
with ``test_mode`` (``lock_bounded``) for both the core reset event and
the lock synchronizer. In test mode the event then follows the three reset
ports alone, a loss of lock changes no register, and ``STATUS.pll_lock``
reads 1. Lock is taken as 1 rather than 0, because a 0 would hold
``ctrl_enable`` and ``status_core_reset`` in synchronous reset and
``core_down`` at 1 for all of test mode, so the APB write and core access
paths could not be tested. ``test_mode`` is static and changes only in
reset. In functional mode lock passes unchanged.

3. Slice
========

3.1 Memories
------------

A slice holds a quarter of the index in 16 partitions. Its memories are
listed in the following table.

===========  ===============  ==========  =============  ===================================
Memory       Macro            Count       Size (um)      Contents
===========  ===============  ==========  =============  ===================================
Centroids    fakeram7_64x256  1           33.25 x 46.8   16 centroids, four words each
Codebook     fakeram7_64x256  1           33.25 x 46.8   32 subspaces, eight codewords a word
Code banks   fakeram_256x128  2 x LANES   16.72 x 84     256 codes each, one code a word
===========  ===============  ==========  =============  ===================================

Each lane owns two banks and so holds 512 codes, and a slice holds
512 x 6 = 3,072 codes at the planned lane count. The partition table of each
lane (16 entries) and the lookup table (LUT, 32 x 16 int8 entries) are
flops.

3.2 Query processing
--------------------

A query is processed in three phases on the 16-MAC dot-product tree and the
lanes.

1. Rank. The tree computes 16 dimensions of one centroid a cycle, so the 16
   centroid scores take 128 cycles. A top-4 selector keeps the four best
   partitions and their scores.
2. LUT build. The tree computes four 4-dimension codeword products a cycle,
   so the 512 LUT entries take 128 cycles. Each product is rounded and
   saturated to int8 by the programmable shift.
3. Scan. Every lane reads one code a cycle from its banks over the address
   ranges of the four best partitions, as its partition table gives them.
   The 32 code nibbles select 32 LUT entries, an adder tree sums them, and
   the partition's scaled centroid score is added. The compare-and-insert
   stage keeps the lane's best 12, each with a valid bit, in a sorted
   register list, and takes one code a cycle.

After the scan, the merge unit takes the slice's best 12 from the ``LANES``
sorted lists into an output buffer and sends them to the spine, one
candidate a cycle. Fewer than 12 valid candidates are possible (small or
empty partitions, an empty index), and only valid ones are sent. A query
with none sends a single beat with ``cand_hit`` at 0.

The LUT is arranged by subspace. The 16:1 lookup multiplexers of every lane
sit beside the LUT flops of their subspace, and each lane's 128-bit code word
is carried to the LUT array, which returns the 32 looked-up values or their
partial sums. This carries 6 x 128 code wires across the slice instead of
6 x 4,096 LUT wires.

3.3 Schedule
------------

The tree does 16 x 128 + 512 x 4 = 4,096 multiply-accumulates a query, which
takes 256 cycles on its 16 MACs. Rank of query k+1 runs while the lanes scan
query k, and the LUT build of k+1 follows, as the following table shows.

==============  ======================  ======================  =========================
Cycle           Dot-product tree        LUT                     Lanes
==============  ======================  ======================  =========================
0 to 127        Rank of query k+1       Read for query k        Scan of query k
128 to 255      LUT build of query k+1  Written for query k+1   Merge of query k, then idle
==============  ======================  ======================  =========================

The tree never idles while a query is waiting. Its reads are issued ahead by
the pipeline depths, so that the first LUT write of query k+1 lands in the
cycle after the last lookup of query k, and the first lookup of k+1 follows
the last LUT write. The scan registers take the four best partitions and
their scaled scores when a scan starts, since rank of the next query then
reuses the selector.

With partitions of equal size, a scan takes 3,072 x 4/16 / 6 = 128 cycles.
The code capacity grows with the lanes, so the scan takes 128 cycles at any
lane count, and the query interval is 256 cycles on average. A larger
partition lengthens the interval of that query only.

3.4 Queries and credits
-----------------------

Each slice holds two queries, the one in rank and LUT build and the next. It
returns a query credit to the spine when a LUT build ends, and starts with
two credits after reset.

The spine holds the candidate sets of two queries. A slice sends the list of
one query only when it holds a set credit, starts with two set credits after
reset and gains one for each ``set_free`` pulse. A slice without a set
credit holds its lists and its next scan.

3.5 Slice ports
---------------

Every slice port is registered on both sides of the boundary. Inputs are
registered at the slice's edge before any logic, and outputs come directly
from registers. The slice ports are listed in the following table.

================  ====  =====  =========================================================
Port              Dir   Width  Function
================  ====  =====  =========================================================
clk               in    1      Core clock
rst_n             in    1      Synchronous reset, active low, from the spine
scan_en           in    1      Scan shift enable, also the clock gates' test enable
scan_in           in    10     Scan chain inputs
scan_out          out   10     Scan chain outputs (0 in the RTL, chains are stitched later)
lut_shift         in    4      LUT_SHIFT, static while queries are in flight
in_valid          in    1      Broadcast beat valid
in_kind           in    2      0 query beat, 1 load header, 2 load data
in_last           in    1      Last beat of a load
in_data           in    256    Beat data, formats as at the south port
query_credit      out   1      Pulse: one query slot freed, at the end of a LUT build
scan_done         out   1      Pulse: the scan of one query has ended
cand_valid        out   1      Candidate beat valid
cand_last         out   1      Last candidate beat of a query
cand_hit          out   1      1 for a candidate, 0 on the single beat of an empty list
cand_score        out   24     Approximate score A
cand_lane         out   3      Lane
cand_addr         out   9      Code address in the lane
set_free          in    1      Pulse: the spine has freed one candidate set
================  ====  =====  =========================================================

Query beats reach every slice, four per query, in order. Load beats reach
only the slice named in the header. The spine sends a slice a query only
when it holds a query credit of that slice. A list is 1 to 12 beats, and its
beats may have gaps between them. ``scan_done`` is pulsed once for each
query, at or before the first beat of its list.

3.6 Query slots and lane states
-------------------------------

The query buffer has two slots of four beats each. The fourth beat of a
query takes a slot, and queries take slots 0 and 1 in turn from reset. The
edge after the tree has read the last operand of the query's LUT build
frees the slot and starts its query credit pulse. A query beat arrives only
while its slot is free, because the spine sends a query only against a
credit.

A lane is busy from the cycle after a scan start until its last code has
entered its list. The first two of these cycles select the four ranges from
the partition table and pack them. The address generator then issues one
code a cycle into an 8-stage pipeline, and each stage carries a valid bit.
The merge takes the lists only once no lane is busy. The first edge of a
reset clears every valid bit of the pipeline and leaves the lane idle.

A lane's list holds its valid entries from place 0 on, in descending order
of signed score, and a code that ties with an entry is placed after it. A
scan start empties the list. Codes enter the list only while the lane is
busy, and the merge pops lists only once every lane is idle, so an insert
never meets a pop. The bench asserts both rules, and those of the query
slots and the pipeline, at each unit (section 11).

4. Spine
========

4.1 Units
---------

All south traffic enters one 256-bit valid/ready channel. The spine
registers the south inputs and drives one broadcast pipeline up the spine,
which carries queries and loads to the slices and candidate vectors to the
exact scorer. The units of the spine are listed in the following table.

===================  ======================  ==========  ===================================================
Unit                 Instances               Place (um)  Function
===================  ======================  ==========  ===================================================
Ingress              ``u_ingress``           5 to 180    South input register, skid buffer, kind decode,
                                                         query store and slice credits, candidate FIFO
                                                         credits, load hold, ``south_ready``
Broadcast            ``u_broadcast``         43 to 356   Fixed-latency stages with taps for the lower
                                                         slices, the upper slices and the scorer
Return               ``u_return``            16 to 139   Slice credits, scan ends and candidate lists
                                                         carried along the spine
Merge                ``u_cand_merge``        29 to 112   Candidate sets of two queries, merge of the four
                                                         lists
Request port         ``u_request_out``       3 to 63     One request a valid candidate on ``req_*``
Identity store       ``u_cand_queue``        412 to 463  4 x 48 request identities and a candidate count
                                                         per query
Query store          ``u_query_store``       167 to 326  4 queries of 1,024 bits for exact scoring
Exact scorer         ``u_exact_scorer``      139 to 301  Candidate FIFO, 32-MAC array
Top-10               ``u_top10``             357 to 396  Top-10 insertion
Results              ``u_results``           348 to 399  Four result buffers, result order, 10 result
                                                         beats a query on ``north_*``
APB and PLL control  ``u_apb_regs``,         4 to 12     Register file, core register crossing, PLL
                     ``u_core_regs``,                    configuration register, lock synchronizers
                     ``u_pll_ctrl``
Reset control        ``u_reset_ctrl``        8 to 141    Reset synchronizers, latched reset event, core
                                                         hold
===================  ======================  ==========  ===================================================

The place of a unit is the span, north of the die's south edge, that holds
the middle 80% of its registers in the placed top of run T30. The die is
480.87 um high, and the PLL's keep-out spans 223.42 to 257.42 um. No unit
is given a region, so the timing-driven placer puts each unit where its
connections pull it. The merge and the request port stand in the south
half beside ingress, the query store and the exact scorer's FIFO and MAC
array from about 140 to 325 um around the keep-out, the results and the
top-10 from about 350 to 400 um, and the identity store at the north edge.
Most reset synchronizers are at the south end. The core reset's
synchronizer stands at about 140 um, and the north port reset's just
north of the keep-out, at about 265 um.

4.2 Ingress and broadcast
-------------------------

A query is accepted only with a free query store entry and a query credit
from every slice. Otherwise the query waits at the head of the skid buffer.
The wait is bounded, because the credits return without any south traffic.
An index load waits at its header until every slice has pulsed
``scan_done`` for every query accepted before it. The skid buffer holds
three beats, and ``south_ready`` is registered from its fill, so up to three
beats from the first beat of a waiting query or load are accepted before
``south_ready`` falls, and the beats behind it wait with it.

The broadcast pipeline has fixed latency and no stall. Each stage covers at
most about 150 um. The pipeline passes the PLL's keep-out in two halves, one
on each side, on M5 and M7, and each half carries half of the beat.

4.3 Candidates and exact scoring
--------------------------------

The merge unit holds the candidate sets of two queries. It merges the four
sorted lists by approximate score and issues one request for each valid
candidate, one a cycle while ``req_ready`` is 1. Each request's identity
goes into the identity store, in the row of the query's store entry. Once
every request of a set is issued, the set is freed and ``set_free`` is
pulsed to every slice. With 4 x 48 identities stored, the merge never
waits for a returned vector, so an index load behind four queries cannot
deadlock the block.

Candidate vectors return in request order and carry no tag. The scorer
takes each identity from the identity store in order, and a query with no
valid candidate completes at once with 10 invalid result beats.

A query with candidates reserves a result buffer with its last candidate
beat, and a query with no candidate needs none. The results unit has four
result buffers, one for each query that the host may keep outstanding, so
the lists of three earlier queries leave a buffer free for the fourth's.
Every result, list or not, takes an entry of a four-entry order queue
until its last beat has left, so the results leave in query order.

The scorer's candidate FIFO absorbs the beats in flight when the scorer
stalls, which it does only while all four result buffers are full and
``north_ready`` is 0, and for one cycle for each result with no candidate
that starts ahead of a beat. With at most four queries outstanding, no
candidate beat is left to arrive while all four buffers are full. Ingress
sends a candidate beat only against a FIFO credit, and a beat that meets an
empty FIFO bypasses it. The FIFO depth covers the credit round trip. Two
broadcast stages up, the FIFO write, about three stages back to ingress and
the credit decision come to about 8
cycles, so the planned depth is 8 beats, or two candidates.

The 32-MAC array takes one beat of 32 int8 a cycle and accumulates the four
beats of a candidate into the 32-bit exact score. The top-10 insertion may
take up to the four cycles of a candidate, but the latency budget below
allows two for the last candidate of a query.

4.4 APB, PLL control and reset control
--------------------------------------

The ID, CTRL, STATUS and PLL_CFG registers are held in the APB domain. An
access to LUT_SHIFT or QUERY_COUNT crosses to core_clk by a
request/acknowledge handshake. The PLL configuration register is in the
ref_clk domain and is loaded from PLL_CFG by a second handshake. It is
placed at the south end beside the APB registers, about 215 um south of the
PLL's pins, and its paths to them are timed on ref_clk. After ``ref_rst_n``
it holds its reset value, then loads PLL_CFG again. Software disables the
core before it changes the configuration, because the PLL relocks. A loss
of lock resets the core at once through the core reset event, and the core
leaves reset through the core reset synchronizer. The lock synchronizer in
the APB domain feeds only ``STATUS.pll_lock``. In test mode the event and
the lock synchronizer both take lock as 1 (section 2.4).

5. Latency
==========

The latency figures are counted in core_clk edges from the edge that
transfers a beat on the south port, which loads the south input register,
with no other traffic in flight. The budget from a query beat to every
slice input register is 6 cycles, planned as in the following table.

========  ============================================  ===========================================
Edge      Register                                      Distance from the south edge
========  ============================================  ===========================================
0         South input register                          At the pins
1         Ingress register                              About 20 um
2         Broadcast stage 1, tap of slices 0 and 1      About 110 um
3         Input register of slices 0 and 1              At their spine-facing edge
3         Broadcast stage 2, beside the PLL keep-out    About 225 um
4         Broadcast stage 3, tap of slices 2 and 3      About 340 um
5         Input register of slices 2 and 3              At their spine-facing edge
6         Budget, one edge spare
Measured  Input registers of slices 0 and 1, 2 and 3     Edges 3 and 5 in the latency simulation
========  ============================================  ===========================================

The result latency runs from the edge that transfers the last candidate beat
of a query on south to the edge that transfers its rank-0 result beat on
north, with ``north_ready`` at 1. The budget is 13 cycles, planned as in the
following table.

========  ============================================  ===========================================
Edge      Register                                      Distance from the south edge
========  ============================================  ===========================================
0         South input register                          At the pins
1         Ingress register, FIFO credit taken           About 20 um
2         Broadcast stage 1                             About 110 um
3         Broadcast stage 2, beside the PLL keep-out    About 225 um
4         Scorer input, FIFO bypassed                   About 340 um
5         32 products
6         Adder tree
7         Exact score of the last candidate
8         Top-10 compare
9         Top-10 insert, query complete
10        Rank-0 beat in the result buffer
11        North output register                         At the north pins
12        Transfer on north
13        Budget, one edge spare
Measured  Transfer on north                             Edge 11 in the bench (workload run)
========  ============================================  ===========================================

The stage counts above are planned, and the measured rows come from the
latency simulation and the bench's figure ``result_latency_cycles``. In
the placed top of run T30 the broadcast unit's data registers spread over
18 to 219 um (``lower_data``), 187 to 295 um (``east_data``) and 216 to
468 um (``upper_data``) of the spine, so no stage stands at its planned
distance, but the counts at the slice input registers are those of the
plan. A result comes
two edges inside its budget.

6. Floorplan
============

6.1 Slice
---------

The slice outline is derived in the following table. Utilization is taken
as the area of cells and macros over the core area. The average cell area
of 0.15 um2 is an estimate for about 15,500 scan flops at 0.36 um2 and the
other cells at about 0.09 um2.

==========================================  =================
Item                                        Area (um2)
==========================================  =================
12 code banks, 16.72 x 84 um                16,854
2 wide SRAMs, 33.25 x 46.8 um               3,112
Macros                                      19,966
Logic, 75,000 cells at 0.15 um2             11,250
Macros and logic                            31,216
Core at 62% utilization                     50,348
==========================================  =================

The result is a square of about 224 um, and the floorplan takes about
220 x 220 um. The outline is fixed at RTL freeze from the synthesized area
at 62%, so the top's sizes below move with it.

Synthesis gave 13,446 um2 of logic, with every flop counted as its scan
twin, against the 11,250 um2 above. At 62% this makes a core of 232.2 um,
and with margins of 1.08 um the built slice is 234.36 um square. The final
slice of run S20 holds 88,069 cells without taps and fill, 19,191 of them
flops.

.. figure:: figures/ann_slice_route.png
   :width: 400

   The routed slice of run S14. The twelve code banks stand in facing lane
   pairs on the north and south edges, and the centroid and codebook
   memories at the east edge, which faces the spine.

The code banks stand in lane pairs along the north and south edges, half
the lanes on each. The two banks of a lane face each other, so that their
pins meet the lane's read registers in the channel between them. A row of
three lanes holds 6 x 16.72 = 100 um of macro width, and the two rows take
2 x 84 = 168 um of the height. The LUT array, the lanes' adder trees and
their insertion lists fill the band between the rows. The centroid and
codebook SRAMs, the dot-product tree, the query buffer and the merge unit
sit next to the east edge.

The slice has 278 input and 51 output signal pins, all on its east edge on
M4 and M6. These horizontal layers keep their tracks when the slice is
mirrored about its vertical axis, so one abstract serves both images. On M4
alone, with a pin every fourth track (0.19 um), the 329 pins take about
63 um of the 234 um edge.

6.2 Top
-------

The die is derived in the following table.

==========================================  =================================
Item                                        Value
==========================================  =================================
PLL keep-out, 30 x 24 um and 5 um ring      40 x 34 um
Passage on each side of the keep-out        10 um
Spine column                                40 + 2 x 10 = 60 um
Die width                                   220 + 60 + 220 = 500 um
Channel between upper and lower slices      10 um at most
Die height                                  220 + 10 + 220 = 450 um
==========================================  =================================

The derived die is near-square, about 500 x 450 um, with the slices in its
four quadrants and the spine as a vertical column between them. The
keep-out sits at the die center. Each 10 um passage beside it has about
208 M5 and 156 M7 tracks, which carry half of the broadcast beat and the
lists of the upper slices with room to spare.

The built die is 530.928 x 480.87 um. It is larger than derived because the
slice came out at 234.36 um instead of 220 um (section 6.1), and a margin
of 1.08 um is kept at the west and east edges and about 1.1 um at the south
and north edges. The slices stand on the common grid of the M4 and M6
tracks (0.192 um), so the channel is the largest multiple of that grid that
does not exceed 10 um. The built sizes are compared with the derived ones in
the following table.

==========================================  ==============  ===============================
Item                                        Derived         Built
==========================================  ==============  ===============================
Slice                                       220 x 220 um    234.36 x 234.36 um
Spine column                                60 um           60.048 um
Passage on each side of the keep-out        10 um           10.036 um west, 10.012 um east
Channel between upper and lower slices      10 um at most   9.864 um
Die                                         500 x 450 um    530.928 x 480.87 um
==========================================  ==============  ===============================

The lower slices stand at y = 1.152 um and the upper ones at
y = 245.376 um. The PLL is placed at (250.476, 228.42) um, so its keep-out
spans 245.476 to 285.476 um in x and 223.42 to 257.42 um in y, and its
center lies within 0.02 um of the die's. The final spine of run T30 holds
64,459 cells without taps and fill, 19,677 of them flops, against the
estimate of 35,000 cells in section 2.1 (section 6.4 gives where they are).
Their 12,117 um2 of cell area fill about 44% of the column's 27,400 um2
outside the keep-out.

All functional ports except the results are on the south edge of the
spine, and the results and ``clk_north`` are on its north edge. The south
edge carries 485 pins, 382 functional and 103 for test. They are spread
evenly over the spine's edge between margins of 2 um, 0.116 um apart, and
alternate between M5 and M7, each on a track of its own layer. From west to
east they are the APB port with ``pclk`` and ``presetn``, the south channel
with ``clk_south`` between the low and high halves of the beat, the request
port, ``ref_clk``, the resets, the test controls, and the scan inputs and
outputs in pairs. The north edge carries 68 pins, 0.837 um apart on the same
layers, with ``clk_north`` between the halves of ``north_data``.

6.3 RTL freeze
--------------

The RTL is frozen at commit ``1c4f6f0``. The
outline follows from the synthesized sizes at that commit. The slice
synthesizes to 78,243 cells, 19,191 of them flops, and 13,446 um2 of logic
with every flop counted as its scan twin. With the 19,966 um2 of macros,
a starting utilization of 62% gives a core of 232.2 um square, and with
margins of 1.08 um a slice outline of 234.36 x 234.36 um. Four slices, the
spine column and the channels then give the die of 530.928 x 480.87 um
(section 6.2).

A later change to the RTL needs a reason from a report, a review finding or
a failing test, and is listed in this section with that reason. The
changes made since the freeze are given in the following table. None of
them changes the slice or the outline.

=========================  ============================================  ========================================
Change                     RTL and ports                                 Reason
=========================  ============================================  ========================================
Spine scan chains          ``scan_in`` and ``scan_out`` of ``ann_top``   The top's chain length check failed on
                           grow from 48 to 50 bits, and the spine's      8 spine chains of 2,325 to 2,420 flops
                           tie-off covers bits 40 to 49                  (design review, finding 22)
Lock in test mode          ``ann_reset_ctrl`` takes ``pll_lock |         In test mode lock reached three APB
                           test_mode`` for the core reset event and      registers in scan capture (design
                           ``u_lock_sync``, so lock counts as 1 in       review, finding 39)
                           test mode
Result buffer reservation  ``ann_exact_scorer`` reserves a result        Candidate beats of a query were held
                           buffer with a query's last candidate beat,    with ``north_ready`` at 1 while a full
                           and a query with no candidate takes none.     query and an empty one held both result
                           ``ann_results`` keeps the results in query    buffers (design review, finding 47)
                           order in a four-entry queue
Four result buffers        ``ann_results`` holds four result buffers,    Candidate beats were held with
                           one for each query slot, in place of two,     ``north_ready`` at 1 while a full query
                           and ``ann_exact_scorer`` counts four          and two of one candidate held both
                                                                         buffers (design review, finding 48)
=========================  ============================================  ========================================

6.4 Cells by unit
-----------------

Section 2.1 estimates 75,000 cells for a slice, with about 15,500 flops
(section 6.1), and 35,000 cells for the spine. The RTL synthesizes to
78,229 cells and 19,191 flops in the slice, the netlist of run S20, and to
56,152 cells and 19,677 flops in the spine, the netlist of run
T30. The flat synthesis reports no count by module, so each level
is synthesized a second time with every module kept, while logic is still
optimized over their borders, and a script counts the cells and flops
below each instance of the level's top (``make cells-by-unit``). That
synthesis gives 74,572 cells in the slice, 4.7% below the flat one with the
same flops, and 55,849 cells in the spine, 0.5% below it. Its
counts for the slice are given in the following table.

==================  ======================================  ======  ======
Unit                Instance                                Cells   Flops
==================  ======================================  ======  ======
Lanes, six          ``g_lane[*].u_lane``                    30,642  7,392
LUT array           ``u_lut_array``                         28,144  6,920
Dot-product tree    ``u_tree``                              8,179   1,325
Query buffer        ``u_query_buffer``                      2,097   2,054
Merge               ``u_merge``                             1,629   534
Rank select         ``u_rank_select``                       1,520   330
Sequencer           ``u_sequencer``                         504     100
Index load          ``u_load``                              306     270
Wide SRAM wrappers  ``u_centroid_ram``, ``u_codebook_ram``  16      0
Slice top module    ``ann_slice``                           1,535   266
Slice                                                       74,572  19,191
==================  ======================================  ======  ======

The slice's cells are close to the estimate, but its flops exceed it by
3,691. The LUT array alone holds 2,784 flops beyond its 4,096 LUT flops.
Every lane registers the code and the looked-up value of each of the 32
subspaces (2,304 flops) and its eight partial sums (480 flops).

The counts for the spine are given in the following table.

=================  ===================================  ==========  ==========
Unit               Instance                             Cells       Flops
=================  ===================================  ==========  ==========
Exact scorer       ``u_exact_scorer``                   14,518      3,707
Merge              ``u_cand_merge``                     10,850      3,813
Identity store     ``u_cand_queue``                     10,141      2,931
Results            ``u_results``                        7,624       2,065
Query store        ``u_query_store``                    4,142       4,096
Ingress            ``u_ingress``                        2,011       1,090
Top-10             ``u_top10``                          1,470       537
Broadcast          ``u_broadcast``                      1,367       813
Return             ``u_return``                         666         333
Core registers     ``u_core_regs``                      250         71
Request port       ``u_request_out``                    195         66
APB registers      ``u_apb_regs``                       155         47
PLL control        ``u_pll_ctrl``                       111         44
Identity pipeline  ``u_identity_pipe``                  85          44
Reset control      ``u_reset_ctrl``, ``u_enable_sync``  29          20
Clock muxes        three of ``ann_clock_mux``           6           0
Spine top module   ``ann_top``                          2,229       0
Spine                                                   55,849      19,677
=================  ===================================  ==========  ==========

The spine is where the estimate is off. The storage of its units comes to
14,164 bits: the query store's 4,096, the merge sets'
3,456, the identity store's 2,688, the candidate FIFO's 2,048, the four
result buffers' 1,840 and the result order's 36. The kit's plain flop (``DFFHQNx1``) has only an
inverted output and no enable pin, and synthesis keeps every register's
polarity. In the flat netlist 8,109 of the spine's flops have an
inverter at their data pin, and 9,859 an ``AO32`` or ``OAI22`` gate,
the form that a load enable or a synchronous reset takes in front of such a
flop. The flops and these cells alone come to 37,645, against the
estimate of 35,000 for the whole spine.

The exact scorer, the merge and the identity store hold 64% of the
spine's cells, and the results unit, with its four lists of 10 places of 46
bits and the multiplexer that picks the north beat's place, another 14%. The exact scorer holds the candidate FIFO of 8 beats of 256
bits and forms its 32 int8 products as 64 products of a query nibble and a
vector byte, which an adder tree sums into eight partial sums a beat. Its
cells besides its flops are these multipliers and adders and the FIFO's
write and read multiplexers. The merge holds two sets of 12 candidates of each slice, 96
entries of 36 bits, and loads the next head of each slice from that
slice's 24 entries. The identity store keeps 192 request identities of 14
bits in flops and reads its head through 12 banks of 16 entries.

The final layout of run T30 holds 64,459 spine cells, 8,307 more than
synthesis. They are buffers of the timing repairs,
hold buffers and the clock tree. Nothing in the design was padded or cut to
reach either figure.

7. Per-slice timing budgets
===========================

Every slice port is registered on both sides, so a path across the boundary
has a register at each end and only wire between. Each side owns half the
period less the skew that its port registers may stand off the mean clock
arrival, taken as 5% of the period. The slice constraints charge the
outside with the rest of the period, as derived in the following table.

===============================================  ======
Item                                             Value
===============================================  ======
Period                                           714 ps
Half the period, each side's share               357 ps
Port register skew against the mean arrival, 5%  -36 ps
Share of each side after skew                    321 ps
Outside delay on every slice port, 714 - 321     393 ps
Setup uncertainty                                -25 ps
Left for the slice's own path, 321 - 25          296 ps
===============================================  ======

The slice constraints set an input and output delay of 393 ps (max) and
0 ps (min) on every functional and scan port, from the mean clock arrival
at the port registers, and the slice's sign-off configuration checks the
same budget. In shift the same split of the 10 ns period gives an outside
delay of 10,000 - (5,000 - 36) = 5,036 ps. A register's clock to output or
setup and a few tens of um of wire use a small part of 296 ps.

The hold across the boundary depends on both clock trees and is checked by
flat timing. In run F16 every path across a slice boundary has at least
113.6 ps of setup slack at SS and 21.2 ps of hold slack at FF, in func mode
and in shift. The integration notes (Slices) give the slack of each slice.

8. Timing plan
==============

The SRAMs have a typical view only, so they carry a 10% derate and their
timing is an estimate. Their 218 ps read gives about 240 ps at the slow
corner, so every SRAM output is registered next to the macro.

The top's port budgets leave the inside paths in the following table, after
the 25 ps setup uncertainty. The south, request and result budgets count
from ``clk_south`` and ``clk_north`` at their pins, so the inside path also
gains or loses the offset between the forwarded clock and its port
registers, which flat timing puts at 4 to 17 ps (integration notes,
section 2.2). The APB budget counts from the mean arrival of ``pclk`` and
is taken before the skew of the port registers.

=============  ======================  ===========  =============
Interface      Outside budget          Period       Inside
=============  ======================  ===========  =============
South input    360 ps                  714 ps       329 ps
Request        290 ps                  714 ps       399 ps
Results        320 ps                  714 ps       369 ps
APB            4 ns                    10 ns        5,975 ps
=============  ======================  ===========  =============

Every functional port is registered next to its pin, so these are short
paths.

The only single-cycle loop is each lane's compare-and-insert over 12
entries. It must close with LVT and at most a few SLVT cells. The scorer's
top-10 insertion has four cycles a candidate and is not a single-cycle loop.
SLVT is capped at 25% of the cells of each level, and LVT is unrestricted.

Every SRAM input and the PLL configuration inputs (150 ps setup and 50 ps
hold to ``ref_clk`` at the PLL pin) need hold padding at the fast corner.
The crossings between the three functional clocks pass through
synchronizers or handshakes and keep a maximum-delay bound with no hold
check. None is cut by a clock group. Lock is bounded in the functional mode
only. In shift ``test_mode`` holds it off every register, so the shift
constraints carry no bound on it.

9. Power
========

The power estimate is built up in the following table at the slow corner,
beside the figures of the top's sign-off power check on the workload run
(run T30, with each slice from run S20).

==========================  ======  ===========  ============  ===========
Item                        Count   Each         Estimate      Measured
==========================  ======  ===========  ============  ===========
fakeram_256x128             48      3 mW         144 mW        331.5 mW
fakeram7_64x256             8       1.5 mW       12 mW         43.6 mW
PLL                         1       4 mW         4 mW          4.0 mW
Logic and clock tree        --      --           About 140 mW  129.0 mW
Block                       --      --           About 0.3 W   508.1 mW
==========================  ======  ===========  ============  ===========

The measured figures are taken at SS, where the cells leak several times
what they leak at TT. Leakage is still a small part, 1.3 mW in the spine and
3.3 mW in each slice. Each slice counts with the 116.5 mW of its own run. An
SRAM counts its Liberty power at the workload's activity plus the stated
power in the Each column, and the PLL counts its stated 4 mW only, so the
SRAM and PLL rows and the block's total are estimates in that sense. The
SRAMs make up the difference from the estimate (93.8 mW a slice against
39 mW), while the logic comes close to it. The activity comes from a run
without cell delays, so glitch power is left out.

At 0.63 V the block draws about 0.81 A, or 2.0 W/mm2 over the die.

The top's grid is a mesh on M8 and M9 fed from micro-bumps of 16 um on a
50 um pitch. The VDD and VSS arrays stand on the same 11 columns, and the
VSS array sits half a pitch (25 um) north of the VDD array. Both are aligned
to the PLL's center at (265.476, 240.42) um. The PLL pair takes the two VSS
sites just south and north of the center, and the VDD site over the PLL is
left out. This gives 98 VDD and 108 VSS bumps, with the columns from
x = 15.476 um, the VDD rows from y = 40.42 um and the VSS rows from
y = 15.42 um. Each bump becomes pin shapes of its net on the M9 straps under
its pad, 294 for VDD and 432 for VSS. The 98 VDD bumps carry about 8.2 mA
each.

M8 and M9 carry straps 1.5 um wide, one VDD and one VSS strap in every
5 um, which leaves the 1 um that straps over 1 um wide need between them.
M7 carries straps 0.544 um wide in VDD and VSS pairs 0.4 um apart, one pair
every 10.152 um. Each slice has its own grid on M1 to M6 with its supply
pins on M6 straps, which take vias from the M7 straps above them. The static
drop analysis feeds each of those M6 straps at its middle, so the M7 pitch
is chosen to place a pair across the center line of both slice columns
(x = 118.26 and 412.668 um). It divides the 294.408 um between the two
lines into 29. The spine's cells get M1 and M2 followpins and M5 and M6
straps, stacked up to the mesh through M7.

The PLL pair ``VDDPLL`` and ``VSSPLL`` runs on its own M9 straps, six of
1.6 um under each pad, from its bump to the PLL's M8 supply bars. The core
mesh on M8 and M9 is cut out around the keep-out and both pads with 2 um of
clearance, from 243.48 to 287.48 um in x and from 205.42 to 275.42 um in y.

Static IR drop is taken at the slow corner at the workload's power, with an
ideal supply on every bump pin shape. Most of the drop is in the top's
mesh, so the core budget is shared as in the following table, which also
gives the drop measured in sign-off.

==============  ========  ==========  =============================  ===================
Net             Limit     At 0.63 V   Measured                       Read from
==============  ========  ==========  =============================  ===================
Core, slice     0.5%      3.2 mV      VDD 0.41%, VSS 0.37%           Run S20
Core, top       2.5%      15.8 mV     VDD 2.02%, VSS 1.32%           Run T30
PLL pair        2.0%      12.6 mV     VDDPLL 0.53%, VSSPLL 1.15%     Run T30
==============  ========  ==========  =============================  ===================

In run T30 the top's worst drops, 12.7 mV on VDD and 8.3 mV on VSS, are
near the center of slice 0. The rows under the PLL ring's south side, where
the M5 straps stop 2 um short of the ring, draw their supply along the
rails from straps beyond the keep-out's width, so placement keeps cells
out of them but for the columns of the fixed mux and taps, and the fill
then fills them, so that the n-wells of the cells in those columns reach
a tap (design review, finding 55).
The PLL draws 6.3 mA, so 12.6 mV allows about 2 ohm from each of its bumps
to its pins, and the measured drop is 3.35 mV on ``VDDPLL`` and 7.23 mV on
``VSSPLL``. The drop figures rest on the stated power of the SRAMs and the
PLL, so they are estimates in that sense.

10. Test
========

Every register but the reset and lock synchronizers and the latched reset
event is a scan flop (``SDFH*``) on one of 50 chains, 10 in each slice and
10 in the spine. The chains are listed in the following table.

=========  ======  ==========================  ===========  ==========================
Level      Chains  Ports at the top            Scan flops   A chain
=========  ======  ==========================  ===========  ==========================
Slice i    10      ``scan_in[10i+9:10i]``      19,191       1,911 to 1,920
Spine      10      ``scan_in[49:40]``          19,663       1,966 to 1,967
Block      50      ``scan_in[49:0]``           96,427
=========  ======  ==========================  ===========  ==========================

``scan_out`` uses the same bit ranges. The lengths are those of the final
netlists, as the scan shift simulation of the top netlist with its four
slices counts them. The simulation shifts through all 50 chains and passes.

Chains are planned at under about 2,000 flops. The longest chain sets the
shift time of the block, and since the four result buffers the spine's
chains are the longest, 47 flops longer than the longest slice chain
(design review, finding 50). The spine has 19,677 flops, and the 19,663 of
them that have scan share its 10 chains, 1,966 or 1,967 each. The 95 flops of the
reference and APB domains open the last spine chain, which takes that
many fewer core flops. Chains are
stitched by placement after global placement, stitched again leaf by leaf
once the clock tree is built, and stay within one level. No chain ends on a
synchronizer's first stage.

Clock gates are ``ICGx*`` cells behind a wrapper, with the enable on ``ENA``
and ``scan_en`` on ``SE``. The LUT rows, idle lanes, the dot-product tree,
the query store entries and the exact scorer are gated. In shift the three
clock muxes select ``scan_clk``, and the PLL is bypassed.

In test mode lock is taken as 1 (section 2.4), so no scan flop captures a
value that depends on the PLL's lock. The scan capture simulation
(``make sim-capture-top``) runs on the top's final netlist with its four
slices. It loads, captures and unloads four patterns with lock steady, with
lock dropped at a random time between the last shift edge and the capture
edge, and with lock unknown. It passes when the dropped run changes no
unloaded bit and the unknown run leaves no bit unknown that the steady run
knows. Its bad input (``make sim-capture-top-unbounded``) gives
``u_apb_regs.core_down`` the lock net as its data in a copy of the
netlist, and must fail. A copy with the OR's ``test_mode`` input tied to 0
changed no capture, because synthesis folds ``test_mode`` into the
test-mode branch of the core reset event, so lock then reaches only the
asynchronous pins of the event and lock synchronizers. Four patterns are
few, and the simulation alone does not show that ``ctrl_enable`` and
``status_core_reset`` would catch lock. The bench's ``apb`` run covers
them (section 11).

11. Verification
================

The reference model and the self-checking testbench are written from the
interface specification. The bench drives the top's ports, checks every
result beat against the model and tests the slices where they stand. Its
runs cover bursts of queries, empty and short lists, long back-pressure on
``req_ready`` and ``north_ready``, index loads behind queries, and each
reset alone and together, in mid-traffic and at its minimum length. The
``apb`` run also enters test mode with every reset low, drops lock at a
random time in mid-traffic and expects ``STATUS``, ``CTRL`` and the traffic
to be undisturbed. The ``burst`` run holds ``north_ready`` at 0 while five
queries are sent and fails if any candidate beat waits, since the four
lists fit the four result buffers. It ends with queries of 48 candidates
around one query of none, two or three candidates and around two or three
queries of none, one or two, and with eight random rounds of four to six
full and small queries, with ``north_ready`` at 1
and the vectors held until the requests are out and then returned back to
back, and fails on any refused candidate beat.

The workload run loads a full index with equal partitions and streams
queries as fast as they are accepted. It prints the figures in the following
table.

==========================  ===========================================  =====  ========
Figure                      Meaning                                      Goal   Measured
==========================  ===========================================  =====  ========
``query_interval_cycles``   Mean cycles between accepted queries         256    256
``result_latency_cycles``   Last candidate beat in to first result out   13     11
==========================  ===========================================  =====  ========

The bench also binds a check to the query buffer, each lane and each lane
list of every slice, for the rules of section 3.6, one to each of the
three clock muxes, and one each to the exact scorer and the results unit
for the rules of section 4.3. These checks run in every RTL run of the bench. Flat
netlists instantiate none of the units, so the gate-level runs and the
sign-off command's mutant runs go without them. The checks are listed in
the following table, and each fails the bench on an edited copy of the RTL
that breaks its rule.

=================  =================  ==============================================================
Check              Unit               Fails when
=================  =================  ==============================================================
Query slots        Query buffer       The valid slots differ from those taken and not yet freed, a
                                      query beat meets a taken slot, or a free slot is released
Lane after reset   Lane               A stage is valid or the lane busy after an edge with reset low
Lane preparation   Lane               The lane is not busy in both cycles after its scan start
Insert and pop     Lane list          A code enters the list in the cycle of a pop
List order         Lane list          A valid place follows an invalid one, or scores above the
                                      place before it
Test clock         Clock mux          The output differs from ``scan_clk`` while ``test_mode`` is 1
Held beat          Exact scorer       A candidate beat waits that is not a query's last beat with no
                                      result buffer free, or the count of free buffers leaves 0 to 4
                                      or steps by more than one
Result buffers     Results            A list is written into a full buffer, the order queue is
                                      written while full, or a list at its head finds no full buffer
=================  =================  ==============================================================

The checks that the sign-off command does not make are short scripts of the
project:

- the latency simulation, which reads every slice input register for the
  6-cycle budget,
- a four-state simulation in which no control output is unknown after reset,
- a scan shift simulation through every chain,
- flat timing across both levels with extracted parasitics,
- the PLL pair's drop from the top's per-net report,
- a scan capture simulation of the top's final netlist with lock steady,
  dropped and unknown.

The latency simulation measures edges 3 and 5 (section 5), the four-state
simulation finds no unknown control output after reset, and the scan shift
simulation passes through all 50 chains (section 10). The capture
simulation is described in section 10. The flat timing and the PLL pair's
drop are given with the layout runs.
