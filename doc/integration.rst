.. ===========================================================================
.. integration.rst  Integration notes for schongau-ann
.. ===========================================================================

=================================
schongau-ann integration notes
=================================

1. Block
========

schongau-ann is one hardened block, ``ann_top``, of 530.928 x 480.87 um in
ASAP7. It contains the spine, four instances of the hardened slice
``ann_slice`` and its own PLL at the die center. It takes its reference
clock, APB clock and resets from the chip, makes its 1.4 GHz core clock
itself and forwards that clock to the host on the edges where the host
meets it. The chip carries 32 instances, one for each HBM3 channel.

The ports and their formats are given in the interface specification. The
following table gives where each interface meets the chip.

======================  ==========  ===============  =================
Interface               Edge        Clock            Outside budget
======================  ==========  ===============  =================
South input             South       ``clk_south``    360 ps
Request                 South       ``clk_south``    290 ps
Results                 North       ``clk_north``    320 ps
APB                     South       ``pclk``         4 ns
Clocks and resets       South       --               Asynchronous
Test                    South       ``scan_clk``     In the constraints
======================  ==========  ===============  =================

A budget applies in both directions of its interface, so ``south_ready``,
``req_ready`` and ``north_ready`` have the same outside delay as the data.
The budgets are met with every port driven by a ``BUFx2_ASAP7_75t_L`` and
loaded with 10 fF.

2. Clocks
=========

2.1 Supplied clocks
-------------------

The chip supplies the clocks in the following table. They are asynchronous
to each other and to the core clock.

===========  ===========  =============================================
Port         Frequency    Use
===========  ===========  =============================================
ref_clk      100 MHz      PLL reference and PLL configuration register
pclk         100 MHz      APB registers
scan_clk     100 MHz      Scan shift, with ``test_mode`` at 1
===========  ===========  =============================================

The 25 ps setup uncertainty of the core clock includes the PLL's jitter. The
core stays in reset until the PLL has locked, so ``ref_clk`` must run before
the core can start.

2.2 Forwarded clocks
--------------------

The core clock is made inside the block, so the host has no other clock that
it could share with the south, request and result interfaces. The block
drives it out on ``clk_south`` and ``clk_north``, taken from the balanced
core tree next to the port registers of each edge. The host must clock the
registers that face the south and request interfaces from ``clk_south``,
and those that face the result interface from ``clk_north``.

The outside budgets count from the mean arrival of the core clock at the
block's port registers, not from the forwarded clock pins. The host's timing
must allow for the delay between the two, which depends on the final clock
tree and is reported with the block's timing.

3. Host rules
=============

The host must keep the flow-control rules of the interface specification
(Flow control). The notes below show what the rules mean at the chip.

A query takes about 635 cycles from its first beat to its last result beat,
plus the host's latency from a request to the first beat of its candidate
vector. Four queries outstanding at one every 256 cycles cover 1,024 cycles,
so the block runs at its full rate while that latency stays under about
380 cycles. A slower host lowers the rate only.

The block can hold 192 requests (4 x 48) without a returned vector, which
is the most that four outstanding queries can issue. ``req_ready`` and
``north_ready`` must never wait for another port of the block, since the
block may need the host to take requests and results before it takes more
south beats.

The host returns candidate vectors in request order, four beats each, and
sends none for a query with no valid candidate. The request's identity
travels only inside the block, so a vector returned out of order is scored
under the wrong identity and is not detected.

Before it writes ``PLL_CFG`` or ``LUT_SHIFT``, software clears
``CTRL.enable`` and waits until ``QUERY_COUNT`` has reached the number of
queries sent. A ``PLL_CFG`` write then resets the core when lock drops, and
software handles it as any other core reset.

4. Resets
=========

Every reset port is asserted asynchronously and released synchronously to
its own clock inside the block, so the chip may drive them from any source.
A reset of any domain also resets the core. The effect of each reset and
the minimum length of each port are given in the interface specification
(Resets).

At power-up the chip holds all three reset ports low while ``ref_clk`` and
``pclk`` start, then releases them in any order. The core leaves reset once
the PLL has locked and the APB domain has recorded the reset. Once
``STATUS.core_running`` is 1, software clears ``STATUS.core_reset``, writes
``LUT_SHIFT`` and sets ``CTRL.enable``. The host sends the index loads and
then queries once ``south_ready`` is 1.

After every later core reset, whether from ``rst_n``, ``presetn``,
``ref_rst_n`` or a loss of lock, ``STATUS.core_reset`` is 1 and the core is
disabled. The host drops all of its outstanding queries and any candidate
vectors it has not yet sent, and software sets ``CTRL.enable`` again. The
host also reloads the index, because the interface does not specify that
the index survives a core reset.

5. PLL
======

5.1 Keep-out
------------

The PLL is a 30 x 24 um black box at the die center with a 5 um ring
around it, which makes a 40 x 34 um keep-out. The requirement bars cells
from the ring and signal wiring over the PLL and its ring on M1 to M7. The
block reads it as in the following table.

===============  ============  ====================================================
Region           Layers        Allowed
===============  ============  ====================================================
PLL              M1 to M7      The PLL's own pins and its supply connections
Ring             Cells         None
Ring             M1 to M7      The PLL's own signal nets, straight across, south side
PLL and ring     M8, M9        The PLL pair's own straps, core mesh cut out
===============  ============  ====================================================

The PLL's own signal nets are ``ref_clk``, ``cfg[11:0]``, ``clk_out`` and
``lock``, 15 in all. Their pins are on the PLL's south edge, which faces the
core clock mux just outside the ring. The configuration register stands at
the spine's south end with the APB registers. Each net crosses the ring
straight, at right angles to the PLL's edge, on the shortest path to its
pin. No other net is routed over the keep-out, and
the broadcast bus passes it in two halves through the 10 um passages on
either side.

5.2 Supply
----------

The PLL has its own supply pair, ``VDDPLL`` and ``VSSPLL``, at core voltage.
Each comes from a dedicated bump on a site of the VSS array, ``VDDPLL`` on
the site just south of the PLL's center and ``VSSPLL`` on the one just north
of it (section 7.1). Each runs on six M9 straps of 1.6 um from its pad to the
PLL's M8 supply bars, and the core mesh is cut out around them. The pair
draws 4 mW and must stay within 2.0% static drop. The chip connects the two
bumps to its PLL supply at the core voltage.

5.3 Clock and configuration
---------------------------

``clk_out`` drives only the core clock mux, which keeps its load under
15 fF. The 12 configuration inputs come from a register on ``ref_clk``,
which holds 150 ps setup and 50 ps hold to ``ref_clk`` at the PLL pin.
Lock is asynchronous and is synchronized inside the block.

6. Slices
=========

The four slices are one hardened block placed four times. The west slices
are placed R0 and the east slices MY, so the slice's east edge always
faces the spine. One LEF abstract, one Liberty view and one GDS serve all
four. The abstract allows mirroring about the vertical axis, and its pins
are on M4 and M6 only, whose horizontal tracks keep their positions in the
mirrored image. The slice's supply pins are on M6 straps, which the top
reaches through M7 vias.

The slices carry no port of the block, and the chip never connects to them
directly. Their per-port budgets are derived in the design specification
(Per-slice timing budgets).

7. Power
========

7.1 Bumps
---------

The block's core grid is a mesh on M8 and M9 fed from micro-bumps of 16 um
on a 50 um pitch. VDD and VSS each have their own array. The two arrays
stand on the same columns, and the VSS array sits half a pitch (25 um) north
of the VDD array. Both are aligned to the PLL's center at
(265.476, 240.42) um. The PLL pair takes the two VSS sites just south and
north of that center, and the VDD site over the PLL is left out. The bump
centers are given in the following table, in um from the block's lower left
corner.

=======  =====  ====================================  ====================================
Net      Bumps  Columns (x)                           Rows (y)
=======  =====  ====================================  ====================================
VDD      98     11, from 15.476 to 515.476            9, from 40.42 to 440.42
VSS      108    11, from 15.476 to 515.476            10, from 15.42 to 465.42
VDDPLL   1      265.476                               215.42
VSSPLL   1      265.476                               265.42
=======  =====  ====================================  ====================================

Columns and rows are 50 um apart. The VDD array leaves out its site at
(265.476, 240.42), over the PLL, and the VSS array leaves out the two sites
of the PLL pair. Each bump is a pin of its net on the M9 straps under its
pad, with 294 pin shapes for VDD, 432 for VSS and 6 for each PLL net, and
the abstract carries them. After a build, ``build/ann_top/bumps.tsv`` lists
every bump with its net, center (x, y) and pad size, from which the chip's
bump map can be made.

7.2 Current and drop
--------------------

The block draws 508.9 mW at SS on the workload run, which is about 0.81 A at
0.63 V, or 8.2 mA for each VDD bump. Each slice counts with the 117 mW of
its own run, and the SRAMs and the PLL count with their stated power, so
the figure is an estimate in that sense. It is taken at SS, where the cells
leak several times what they leak at TT. It lies well above the estimate of
about 0.3 W in the design specification (Power), mainly because the SRAMs
count 375 mW in it against 156 mW in the estimate.

The static drop is taken at SS with an ideal supply on every bump pin shape.
The drop in the package and the chip's own grid comes on top of it. The
figures from sign-off are given in the following table.

=============================  ======  =================
Net                            Limit   Measured
=============================  ======  =================
VDD, top                       2.5%    2.03% (12.8 mV)
VSS, top                       2.5%    1.76% (11.1 mV)
VDD and VSS inside a slice     0.5%    0.39% and 0.36%
VDDPLL                         2.0%    0.53% (3.35 mV)
VSSPLL                         2.0%    1.15% (7.23 mV)
=============================  ======  =================

8. Scan
=======

Every register of both levels but the reset and lock synchronizers and the
latched reset event is on one of 48 scan chains. The chains are mapped to
the ports as in the following table.

====================  =====================  ========
Scan in               Scan out               Level
====================  =====================  ========
``scan_in[9:0]``      ``scan_out[9:0]``      Slice 0
``scan_in[19:10]``    ``scan_out[19:10]``    Slice 1
``scan_in[29:20]``    ``scan_out[29:20]``    Slice 2
``scan_in[39:30]``    ``scan_out[39:30]``    Slice 3
``scan_in[47:40]``    ``scan_out[47:40]``    Spine
====================  =====================  ========

Chains are stitched by placement, so their order and lengths are those of
the final netlist. Each slice chain holds 1,911 to 1,920 flops, seven spine
chains hold 2,325 and ``scan_in[47]`` leads to one of 2,420, as given in the
design specification (Test). In shift, ``test_mode`` and ``scan_en`` are 1.
Every clock root is then switched to ``scan_clk``, the PLL is bypassed, every
clock gate is forced on, and the reset synchronizers pass the reset ports
straight through, so the tester controls every domain's reset from the
ports and holds them high while it shifts. ``test_mode`` is static and must
be 0 in functional operation.

9. Hand-off views
=================

9.1 Files
---------

The block is handed off as the files in the following table, all under
``build/ann_top/views/``. The target ``make views-ann_top`` builds them
from the filled top, after the GDS of both levels.

==========================  ==========================================================
File                        Contents
==========================  ==========================================================
ann_top.gds                 Layout, with the slice's GDS and the kit's cells merged in
ann_top.lef                 Abstract, with the signal pins and the bump pins on M9
ann_top_ss.lib              Timing view at SS, 0.63 V and 100 C
ann_top_tt.lib              Timing view at TT, 0.70 V and 25 C
ann_top_ff.lib              Timing view at FF, 0.77 V and 0 C
ann_top.v                   Netlist of the filled top, without fill and tap cells
ann_top.spef                Parasitics extracted from the routed top
ann_top_func.sdc            Functional constraints, as the timer holds them
ann_top_shift.sdc           Scan shift constraints, as the timer holds them
ann_slice.lef, ann_slice_*  Slice abstract and timing views at SS, TT and FF
ann_pll.lef, ann_pll_*      PLL abstract and timing views at SS, TT and FF
ann_top.sha256              Checksum of every file above
==========================  ==========================================================

The first line of each view that the block's flow writes names its kind,
its corner or mode, the stage it was taken from, the script that wrote it
and the commit. The chip times the block from the netlist, the parasitics
and the SDC of each mode, with the slice's and the PLL's timing views and
the kit's cells at the same corner. ``make check-handoff`` times it so from
these files alone and compares the worst setup and hold of each mode at
SS and FF with the figures of the top's sign-off run. It also times each
Liberty view of the top at its ports against the netlist.

The PLL and the slices' SRAMs have no layout in this block and stand in the
GDS as outlines, so their layout must be merged at the chip. The timing
views and the SDC leave out the port drivers, which the chip sets. The
timing views are also written without the on-chip variation derate, which
the chip puts on their arcs.

9.2 Timing
----------

The Liberty views are timed in the functional mode with ``scan_en`` at 0.
They hold arcs only for ports that are timed against a clock entering at a
port of the block:

- the APB ports, with setup and hold against ``pclk`` and clock to output
  from it,
- ``pclk`` and ``ref_clk`` themselves, with their insertion delay, pulse
  width and minimum period,
- the reset ports, checked against ``pclk``, and ``ref_rst_n`` also against
  ``ref_clk``,
- combinational arcs from ``rst_n`` to ``south_ready``, ``req_valid`` and
  ``north_valid``, which the core reset holds low, and from ``presetn`` to
  ``apb_ready``.

``scan_in[47]`` also carries a check against ``ref_clk``, because its chain
opens with the reference domain's registers. It has no meaning in
functional operation.

The south, request and result ports are timed against core_clk, which
starts at the PLL's output inside the block and reaches the chip only as
``clk_south`` and ``clk_north``. A Liberty view can relate an arc only to a
clock that enters at one of its pins, so these ports have no arcs in it.
The host interface is closed instead by the outside budgets of section 1,
which count from the mean arrival of the core clock at the block's port
registers (section 2.2). The hand-off SDC holds them as input and output
delays against core_clk, with a reference pin that stands for that mean
arrival, and defines ``clk_south`` and ``clk_north`` as clocks generated
from core_clk.
