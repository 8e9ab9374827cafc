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
drives it out on ``clk_south`` and ``clk_north``. The host must clock the
registers that face the south and request interfaces from ``clk_south``,
and those that face the result interface from ``clk_north``.

Each forwarded clock is taken from the core tree on the branch that feeds
its own port registers. The clock tree stage moves the forwarded clock's
buffer up that branch to the net whose arrival at the pin comes nearest
the mean arrival at those registers, and sizes the buffer, which drives
the wire to the port. The common part of the two clock paths is then
credited in every check between the pin and a port register.

The outside budgets of section 1 count from the rising edge of the
forwarded clock at its pin, in both directions:

- An input may change no earlier than the forwarded edge at the pin
  (0 ps) and must be stable at the pin no later than its budget after it.
- An output changes no earlier than the forwarded edge at the pin and is
  stable at the pin no later than its budget before the next edge.

The host's clock to output, board and package delays, setup and hold
must fit within these windows, with the pin's edge as the reference.

The following table gives, for each interface and direction, the worst
slack of its port paths and the arrival of the forwarded clock at its pin
against the earliest and latest clock arrival at the interface's port
registers. Arrivals are from the PLL's output, early to late with the 5%
derates. The figures are from flat timing of both levels with extracted
parasitics (run F16).

=========  =========  =========  ==========  ==========  ===============  ===============
Corner     Interface  Direction  Setup (ps)  Hold (ps)   Pin (ps)         Registers (ps)
=========  =========  =========  ==========  ==========  ===============  ===============
SS         South      In              +80.8      +105.7  464.8 to 529.9   471.4 to 548.4
SS         South      Out             +77.9      +172.6  464.8 to 529.9   472.0 to 546.6
SS         Request    Out            +114.3      +106.4  464.8 to 529.9   473.1 to 546.9
SS         Request    In              +88.2      +108.7  464.8 to 529.9   473.0 to 546.9
SS         Results    Out             +71.2       +86.2  457.3 to 522.0   459.6 to 538.0
SS         Results    In              +61.5      +107.2  457.3 to 522.0   459.6 to 537.9
FF         South      In             +195.5       +50.5  282.4 to 321.2   286.5 to 333.5
FF         South      Out            +189.9       +89.2  282.4 to 321.2   287.6 to 332.2
FF         Request    Out            +246.9       +55.1  282.4 to 321.2   288.1 to 333.5
FF         Request    In             +223.0       +53.3  282.4 to 321.2   288.0 to 333.5
FF         Results    Out            +191.4       +40.8  282.0 to 321.1   283.7 to 331.4
FF         Results    In             +198.3       +54.4  282.0 to 321.1   283.7 to 331.4
=========  =========  =========  ==========  ==========  ===============  ===============

2.3 Output loads
----------------

The interfaces are closed with 10 fF on every output, ``clk_south`` and
``clk_north`` included. A larger load on a forwarded clock delays its edge
at the pin, and because the budgets count from that edge, both sides of
every check of its interfaces move. The inputs lose setup and the outputs
lose hold by the delay that the load adds, while the inputs gain hold and
the outputs gain setup by about 10% less, because those checks take the
early edge. A larger load on a data output delays only that output's own
path.

``make output-loads`` times both levels flat, in both modes at SS and FF,
with the load on one group of outputs raised and every other output left
at 10 fF. The groups are each forwarded clock alone and the data outputs
of the south, request and result interfaces together. The loads run from
10 fF through 20, 40, 80 and 160 fF, doubling further while the budgets
hold, and the step to the first miss is then halved down to 1 fF. A load
passes when every interface check of section 2.2 is met and no port driver
exceeds its Liberty limit of transition or capacitance.

The limits of run L7 are given in the following table. The limits of the
forwarded clocks were set by an interface check of the functional mode,
and that of the data outputs by the transition limit of the driver of
``req_valid``, all at SS. The transition is the slowest at the port at
that load.

==================  ==========  ==============  ======================================
Outputs             Load        Transition      First miss
==================  ==========  ==============  ======================================
``clk_south``       61 fF       222.8 ps        South input setup at 62 fF, SS
``clk_north``       49 fF       178.3 ps        Result input setup at 50 fF, SS
Data outputs        17 fF       314.4 ps        Driver transition limit at 18 fF, SS
==================  ==========  ==============  ======================================

The port drivers stay within their Liberty limits up to these loads.
``req_valid`` is driven by an ``HB1xp67`` hold buffer, which the hold
repair put between the port's buffer and its pin. At 18 fF its transition
exceeds the 320 ps limit at SS, and at 23 fF its capacitance exceeds the
23.04 fF limit at FF, in both modes (design review, finding 56). The other
data outputs are driven by their port buffers. A chip that loads
``req_valid`` with more than 17 fF should buffer it next to the pin.

The cost of each femtofarad above 10 fF is given in the following table,
from the loads of 10 and 40 fF in run L7. On a forwarded clock it is the
delay of the edge at the pin, which each losing check gives up in full.
On the data outputs it is the setup slack lost by ``req_valid``.

==================  ==========  ==========  ======================================
Outputs             SS          FF          Checks that lose it
==================  ==========  ==========  ======================================
``clk_south``       1.57 ps/fF  0.79 ps/fF  South and request input setup,
                                            south and request output hold
``clk_north``       1.56 ps/fF  0.78 ps/fF  Result input setup, result output hold
Data outputs        8.02 ps/fF  3.64 ps/fF  Output setup of the loaded port
==================  ==========  ==========  ======================================

Above about 92 fF the port drivers are beyond the loads of their Liberty
tables, so the timer's figures there are extrapolated. The groups were
loaded one at a time, and a load on a clock and its data together was not
timed. In shift the forwarded clocks carry no budget, so their load
changed no slack, and a load on the data outputs raised their hold slack.
In shift the budgets held up to 160 fF, and the drivers' Liberty limits
stopped ``clk_south`` at 88 fF, ``clk_north`` at 88 fF and the data
outputs at 17 fF, at SS. The data outputs' limit above therefore holds in
both modes.

3. Host rules
=============

The host must keep the flow-control rules of the interface specification
(Flow control). The notes below show what the rules mean at the chip.

A query takes about 670 cycles from its first beat to its last result beat,
plus the host's latency from a request to the first beat of its candidate
vector. Four queries outstanding at one every 256 cycles cover 1,024 cycles,
so the block runs at its full rate while that latency stays under about
355 cycles. A slower host lowers the rate only.

The block can hold 192 requests (4 x 48) without a returned vector, which
is the most that four outstanding queries can issue. ``req_ready`` and
``north_ready`` must never wait for another port of the block, since the
block may need the host to take requests and results before it takes more
south beats.

The host returns candidate vectors in request order, four beats each, and
sends none for a query with no valid candidate. The request's identity
travels only inside the block, so a vector returned out of order is scored
under the wrong identity and is not detected.

Before it writes ``PLL_CFG`` or ``LUT_SHIFT``, the host stops sending
queries, and software waits until ``QUERY_COUNT`` has reached the number of
queries sent and then clears ``CTRL.enable``. A ``PLL_CFG`` write then
resets the core when lock drops, and software handles it as any other core
reset.

4. Resets
=========

4.1 Reset ports
---------------

Every reset port is asserted asynchronously and released synchronously to
its own clock inside the block, through a two-flop synchronizer, so the
chip may drive them from any source. A reset of any domain also resets the
core. The effect of each reset is given in the interface specification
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

4.2 Minimum lengths
-------------------

Each reset port must be held low for at least the time in the following
table. The functional figures are those of the interface specification
(Resets, Minimum lengths). In test mode the synchronizers are bypassed,
every domain runs on ``scan_clk`` (10 ns), and the tester holds
``presetn`` and ``ref_rst_n`` low together with ``rst_n`` (section 4.3).

=========  ==========  =====================  ==============================================
Port       Functional  Test mode              Covers
=========  ==========  =====================  ==============================================
rst_n      30 ns       5 ``scan_clk`` cycles  Two ``pclk`` edges that record the event, and
                                              one to spare. In test mode, the cleared
                                              ``CTRL.enable`` passing its synchronizer into
                                              the core
presetn    30 ns       With ``rst_n``         Two ``pclk`` edges of its synchronizer, and
                                              one to spare
ref_rst_n  30 ns       With ``rst_n``         Two ``ref_clk`` edges of its synchronizer, and
                                              one to spare
=========  ==========  =====================  ==============================================

4.3 Test mode entry
-------------------

``test_mode`` is static and is 0 in functional operation. Each clock mux is
a plain AND-OR cell (``AO22x2``) with no protection against a cut pulse, so
``test_mode`` changes only while every domain is held in reset. The tester
enters test mode in this order:

1. Drive ``rst_n``, ``presetn`` and ``ref_rst_n`` low, with ``scan_en`` at
   0 and ``scan_clk`` held low.
2. Set ``test_mode`` to 1. ``scan_clk`` now clocks the core, the reference
   domain and the APB domain, and is also the PLL's reference.
3. Run ``scan_clk`` at up to 100 MHz and keep the three resets low for at
   least 5 of its cycles.
4. Release the three resets together. The block takes the PLL's ``lock``
   as 1 in test mode, so the core reset event follows the three reset
   ports alone, and the PLL may lock or lose lock at any time.
5. Set ``scan_en`` to 1 to shift and to 0 to capture (section 8).

To leave test mode, the tester drives the three resets low again, stops
``scan_clk`` low, sets ``test_mode`` to 0 and then follows the power-up
order of section 4.1, in which the PLL locks again.

5. PLL
======

5.1 Views
---------

The PLL comes with a data sheet only. Its abstract and timing views are
written from the data sheet's figures by a script of the block
(``views/ann_pll_views.tcl``), as the abstract ``ann_pll.lef`` and the
Liberty views ``ann_pll_ss.lib``, ``ann_pll_tt.lib`` and ``ann_pll_ff.lib``.
They are given in the following table.

================  ========================================================
View              Contents
================  ========================================================
Abstract          30 x 24 um block. Signal pins on M5 at the south edge,
                  0.96 um apart, from ``ref_clk`` at x = 8.304 um through
                  ``cfg[0]`` to ``cfg[11]`` and ``lock`` to ``clk_out`` at
                  x = 21.744 um. Two supply bars of 2 um on M8 for each
                  net across the full width, ``VDDPLL`` at y = 4 and 8 um
                  and ``VSSPLL`` at y = 16 and 20 um. Obstructions over
                  the whole block on M1 to M7, with M5 open at the pins
Liberty           Setup of 150 ps and hold of 50 ps of ``cfg`` to the
                  rising ``ref_clk``. The arc from ``ref_clk`` to
                  ``clk_out``, with at most 15 fF on ``clk_out``. ``lock``
                  with no arc, since it is asynchronous. Pin loads of
                  0.8 fF on ``ref_clk`` and 0.5 fF on each ``cfg`` bit
================  ========================================================

The views hold no layout. The PLL stands in the block's GDS as an outline
only, and its layout must be merged at the chip (section 9.1).

5.2 Keep-out
------------

The PLL is placed at (250.476, 228.42) um, at the die center, with a 5 um
ring around it. This makes a keep-out of 40 x 34 um, from 245.476 to
285.476 um in x and from 223.42 to 257.42 um in y. The requirement bars
cells from the ring and signal wiring over the PLL and its ring on M1 to
M7. The block reads it as in the following table.

============  ========  ===============================================================
Region        Layers    Allowed
============  ========  ===============================================================
PLL           M1 to M7  The PLL's own pins and its supply connections
Ring          Cells     None
Ring          M1 to M7  The PLL's own signal nets, straight across the south side on M5
PLL and ring  M8, M9    The PLL pair's own straps, core mesh cut out
============  ========  ===============================================================

The block's layout holds a placement blockage over the keep-out and routing
blockages on M1 to M7 over the ring. On M5 the ring's south side is left
open only in a 0.192 um slot at each of the 15 signal pins. The PLL's own
signal nets are ``ref_clk``, ``cfg[11:0]``, ``lock`` and ``clk_out``. Each
crosses the ring straight, at right angles to the PLL's edge, on the
shortest path to its pin. On the placed and routed top of run T30, the
project's own layout checks find no cell in the keep-out, the 15 PLL nets
as the only nets that cross the ring on M5, and
no other net over the keep-out on any of M1 to M7. The broadcast bus passes the keep-out in two halves through the 10 um
passages on either side.

5.3 Supply
----------

The PLL has its own supply pair, ``VDDPLL`` and ``VSSPLL``, at core voltage.
Each comes from a dedicated bump on a site of the VSS array, ``VDDPLL`` at
(265.476, 215.42) um just south of the PLL's center and ``VSSPLL`` at
(265.476, 265.42) um just north of it. Each runs on six M9 straps of
1.6 um from its pad to the PLL's M8 supply bars, and the core mesh on M8
and M9 is cut out around the keep-out and both pads with 2 um of clearance.
The chip connects the two bumps to its PLL supply at the core voltage.

The pair draws 4 mW, which is 6.3 mA at 0.63 V, and must stay within 2.0%
(12.6 mV) of static drop. In run T30 the drop is 3.35 mV (0.53%) on
``VDDPLL`` and 7.23 mV (1.15%) on ``VSSPLL``, read by the project's own
check from sign-off's per-net report.

5.4 Clock and configuration
---------------------------

``clk_out`` may drive at most 15 fF. It leads only to the core clock mux,
which is fixed just outside the ring below the pin. As built, the tree
builder puts one ``BUFx16f`` between the two, beside the mux, and
``clk_out`` drives only that buffer's input and its wire. Sign-off's
capacitance check of run T30 reads 3.39 fF on ``clk_out`` at FF, where it
is the pin nearest its limit. At SS and TT other pins are nearer their
own limits, so the check names no figure for ``clk_out`` there.

The 12 configuration inputs come from a register on ``ref_clk`` at the
spine's south end, beside the APB registers. Lock is asynchronous. A loss
of lock resets the core at once through the core reset event, and a
synchronizer in the APB domain carries lock to ``STATUS``. In the
functional mode the lock paths are bounded by one ``pclk`` period, and
have no hold check because the view gives ``lock`` no arc. In test mode
``test_mode`` holds lock off every register, so the shift constraints
carry no bound on it, and flat timing checks that no path from
``u_pll/lock`` reaches a register or port in shift.

Flat timing of run F16 checks every ``cfg`` bit against the PLL's setup and
hold and times the lock paths, in the functional mode as in the following
table. In shift the ``cfg`` figures are the same.

============================  ===================  =================  =================
Check                         Limit                Worst slack at SS  Worst slack at FF
============================  ===================  =================  =================
``cfg`` setup to ``ref_clk``  150 ps               +9,509.3 ps        +9,655.8 ps
``cfg`` hold to ``ref_clk``   50 ps                +141.3 ps          +53.2 ps
``lock``, 10 paths            10 ns maximum delay  +9,337.1 ps        +9,625.9 ps
============================  ===================  =================  =================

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
directly. Every slice port is registered on both sides of the boundary.
The budgets that the slice constraints and the slice's sign-off
configuration apply are given in the following table, counted from the
mean clock arrival at the slice's port registers. They are derived in the
design specification (Per-slice timing budgets).

==============================  =====  ========================  =====================
Ports                           Mode   Outside delay, max / min  Left inside the slice
==============================  =====  ========================  =====================
Every functional and scan port  func   393 / 0 ps                296 ps
Every port                      shift  5,036 / 0 ps              4,939 ps
==============================  =====  ========================  =====================

Flat timing of run F16 times the top with the four slice netlists and their
parasitics in place of the slice's views. Its worst slack across each
slice boundary is given in the following table, in ps, with setup at SS
and hold at FF in func mode unless the column says otherwise. "In" runs
from a spine register to a slice input register, "out" from a slice
output register to a spine register. In shift every setup slack exceeds
4.3 ns, and the hold out of each slice is the same as in func mode.

============  ========  =========  =======  ========  ==============
Slice         Setup in  Setup out  Hold in  Hold out  Hold in, shift
============  ========  =========  =======  ========  ==============
``u_slice0``    +113.6     +415.2    +71.9     +21.2           +33.0
``u_slice1``    +115.6     +416.3    +78.1     +21.2           +21.6
``u_slice2``    +146.4     +342.9    +75.4     +51.4           +75.4
``u_slice3``    +138.2     +360.0    +75.7     +27.5           +75.7
============  ========  =========  =======  ========  ==============

Slice 0 has the least setup slack into it, and slices 0 and 1 the least
hold slack out of them. No path across a slice boundary fails in
either mode at SS or FF.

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
of the PLL pair. After a build, ``build/ann_top/bumps.tsv`` lists every
bump with its net, center (x, y) and pad size of 16 um, from which the
chip's bump map can be made. In the build of run T30 it lists these 208
bumps. The hand-off set carries the same file as ``ann_top_bumps.tsv``
(section 9.1).

Each bump is a pin of its net on the M9 straps under its pad. The block
has no other supply pins, and its abstract carries these pin shapes, as
given in the following table.

======  =====  ==========================  =======================================
Net     Bumps  Pin shapes on M9            Shape size (um)
======  =====  ==========================  =======================================
VDD     98     294, three under each bump  1.5 x 16
VSS     108    432, four under each bump   1.5 x 16, and 0.5 x 16 at the west edge
VDDPLL  1      6                           1.6 x 16
VSSPLL  1      6                           1.6 x 16
======  =====  ==========================  =======================================

All four nets are at core voltage, 0.63 V at SS. The chip ties ``VDDPLL``
and ``VSSPLL`` to its PLL supply, apart from the core's.

7.2 Current and drop
--------------------

The block draws 508.1 mW at SS on the workload run of run T30, which is
about 0.81 A at 0.63 V, or 8.2 mA for each VDD bump. Each slice counts
with the 116.5 mW of its own run (run S20), and the SRAMs and the PLL
count with their stated power, so the figure is an estimate in that sense.
It is taken at SS, where the cells leak several times what they leak at
TT. It lies well above the estimate of about 0.3 W in the design
specification (Power), mainly because the SRAMs count 375 mW in it
against 156 mW in the estimate. Section 7.3 breaks the figure down by
source and gives the figure on which the chip should plan its supply.

The static drop is taken at SS, at the 508.1 mW of run T30, with an
ideal supply on every bump pin shape.
The drop in the package and the chip's own grid comes on top of it. The
figures from sign-off are given in the following table, the slice's from
run S20 and the top's from run T30.

=============================  ======  =================
Net                            Limit   Measured
=============================  ======  =================
VDD, top                       2.5%    2.02% (12.7 mV)
VSS, top                       2.5%    1.32% (8.31 mV)
VDD and VSS inside a slice     0.5%    0.41% and 0.37%
VDDPLL                         2.0%    0.53% (3.35 mV)
VSSPLL                         2.0%    1.15% (7.23 mV)
=============================  ======  =================

7.3 Power by source
-------------------

``make power-sources`` times both levels flat at each corner of
``POWER_CORNERS`` (TT unless set) and gives every pin the activity of
sign-off's workload run, the top's run on the spine and the slice's run on
each of the four slices, as sign-off counts them. It reports the timer's
groups of standard cells and the Liberty power of the SRAMs and the PLL,
and adds the stated power of each SRAM and of the PLL from the sign-off
limits. On release 1.1's build the same sum at SS gave the power of
sign-off within 0.01 mW (runs P1 and T24). That comparison was not made
again, because run P4 ran at TT only.

Run P4 is ``make power-sources`` on the layout of run T30, with
the workload activity of runs T30 and S20. Its breakdown at TT
(0.70 V, 25 C) is given in the following table, in mW.

==================================  =====  ========  ========  ========
Source                              Count  Dynamic   Leakage   Total
==================================  =====  ========  ========  ========
Standard cells, sequential          --     76.0      0.3       76.3
Standard cells, clock tree          --     40.4      0.0       40.5
Standard cells, combinational       --     32.6      0.6       33.1
``fakeram_256x128``, Liberty        48     181.3     6.2       187.5
``fakeram7_64x256``, Liberty        8      30.6      1.0       31.6
PLL, Liberty                        1      0.0       0.0       0.0
Liberty total                       --     360.9     8.1       369.0
``fakeram_256x128``, stated 3 mW    48     --        --        144.0
``fakeram7_64x256``, stated 1.5 mW  8      --        --        12.0
PLL, stated                         1      --        --        4.0
Block                               --     --        --        529.0
==================================  =====  ========  ========  ========

The block's power at each corner is given in the following table, with
the current that it draws at the corner's supply. The SS row is
sign-off's power check, with each slice from its own run. FF was not
measured on this build, and its row is that of run P1 on release 1.1's
build.

======  ==============  ==============  =======  ========  =======  ==============
Corner  Supply          Standard cells  Leakage  Block     Current  Run
======  ==============  ==============  =======  ========  =======  ==============
SS      0.63 V, 100 C   129.0 mW        14.7 mW  508.1 mW  0.81 A   T30 and S20
TT      0.70 V, 25 C    149.9 mW        8.1 mW   529.0 mW  0.76 A   P4
FF      0.77 V, 0 C     191.5 mW        7.7 mW   570.7 mW  0.74 A   P1, release 1.1
======  ==============  ==============  =======  ========  =======  ==============

The chip should plan its supply current on the SS figure of section 7.2,
508.1 mW or 0.81 A, because the block draws the most current there and
the static drop is taken at it. The power is largest at FF, because the
cells' dynamic power grows with the supply while their leakage stays
small, so the chip's power and thermal budget should take the FF figure.

Some parts cannot be separated further:

- The SRAM views are typical only and serve every corner, so their Liberty
  power (219.1 mW) is the same at each. Their stated power is a single
  figure and cannot be split into dynamic power and leakage. Both are
  counted, as sign-off counts them.
- The PLL's Liberty view holds no power, so the PLL counts only its stated
  4 mW.
- The clock tree group holds the buffers and gates of the clock network.
  The clock pins of the registers count under sequential.
- The breakdown does not split the spine's cells from the slices'.
- The activity comes from a run without cell delays, so glitch power is
  left out at every corner.

8. Scan
=======

Every register of both levels but the reset and lock synchronizers and the
latched reset event is on one of 50 scan chains. The chains are mapped to
the ports as in the following table.

====================  =====================  ========
Scan in               Scan out               Level
====================  =====================  ========
``scan_in[9:0]``      ``scan_out[9:0]``      Slice 0
``scan_in[19:10]``    ``scan_out[19:10]``    Slice 1
``scan_in[29:20]``    ``scan_out[29:20]``    Slice 2
``scan_in[39:30]``    ``scan_out[39:30]``    Slice 3
``scan_in[49:40]``    ``scan_out[49:40]``    Spine
====================  =====================  ========

Chains are stitched by placement, so their order and lengths are those of
the final netlist. Each slice chain holds 1,911 to 1,920 flops and each
spine chain 1,966 or 1,967, as given in the design specification (Test).
In test mode ``test_mode`` is 1. Every clock root is then switched to
``scan_clk``, the PLL is bypassed, and the reset synchronizers pass the
reset ports straight through, so the tester controls every domain's reset
from the ports and holds them high while it shifts. ``scan_en`` is 1 while
the chains shift, which also forces every clock gate on, and 0 for each
capture. ``test_mode`` is static and must be 0 in functional operation.

In test mode the PLL still runs from ``scan_clk`` and may lock or lose
lock at any time, but lock has no effect there. The block takes its
``lock`` output as 1 in test mode, both for the core reset event and for
the lock synchronizer. A loss of lock changes no register, ``STATUS`` bit 1
(PLL lock) reads 1, and no captured value depends on lock, so the tester
needs no mask for it.

``scan_en`` reaches all 96,427 scan flops and 776 clock gates of both levels
through a buffer tree in each level. Sign-off times it as an input on
``scan_clk`` with the 4 ns outside budget of the other test ports. On the
current layout the tester must change ``scan_en`` at least 1.2 ns before
the next rising edge of ``scan_clk`` at the ports, and no sooner than
0.5 ns after the last one. These limits are taken from flat timing across
both levels (run F16), whose figures are given in the following table and
count from a change at the port. They belong to this layout, and flat
timing reports them again for every new one.

======  ============  ==================  ==========  ==================
Corner  Setup slack   Change before edge  Hold slack  Change after edge
======  ============  ==================  ==========  ==================
SS      4,138.9 ps    1,172.8 ps          122.1 ps    471.0 ps
FF      4,953.5 ps    622.4 ps            54.1 ps     317.9 ps
======  ============  ==================  ==========  ==================

9. Hand-off views
=================

9.1 Files
---------

The block is handed off as the files in the following table, all under
``build/ann_top/views/``. The target ``make views-ann_top`` builds them
from the final top, after its GDS and the extraction of both levels. The
shift SDC has no bound on ``lock`` (section 5.4).

=======================  ==========================================================
File                     Contents
=======================  ==========================================================
ann_top.gds              Layout, with the slice's GDS and the kit's cells merged in
ann_top.lef              Abstract, with the signal pins and the bump pins on M9
ann_top_ss.lib           Timing view at SS, 0.63 V and 100 C
ann_top_tt.lib           Timing view at TT, 0.70 V and 25 C
ann_top_ff.lib           Timing view at FF, 0.77 V and 0 C
ann_top.v                Netlist of the filled top, without fill and tap cells
ann_top.spef             Parasitics of the filled top, from the kit's extraction rules
ann_top_func_ss.sdc      Functional constraints at SS, as the timer holds them,
                         and at TT and FF in ``_tt`` and ``_ff``
ann_top_shift_ss.sdc     Scan shift constraints at SS, as the timer holds them,
                         and at TT and FF in ``_tt`` and ``_ff``
ann_top_bumps.tsv        Bump map, one line for each bump
ann_slice.lef            Slice abstract
ann_slice_ss.lib         Slice timing view at SS
ann_slice_tt.lib         Slice timing view at TT
ann_slice_ff.lib         Slice timing view at FF
ann_slice.v              Netlist of the final slice, without fill and tap cells
ann_slice.spef           Parasitics of the filled slice, from the kit's extraction rules
ann_slice_func_ss.sdc    Slice functional constraints at SS, and at TT and FF
ann_slice_shift_ss.sdc   Slice scan shift constraints at SS, and at TT and FF
ann_pll.lef, ann_pll_*   PLL abstract and timing views at SS, TT and FF
ann_top.sha256           Checksum of every file above
=======================  ==========================================================

The first line of each file that the block's flow writes names its kind,
its corner or mode, the stage it was taken from, the script that wrote it
and the commit, as a comment of the file's format. The PLL's views carry
the line of their own generator instead.

Every SDC of the set is written by the timer from the constraints as it
holds them, with each port budget resolved to a number and a reference
pin. Each corner has its own file, because the reference pin of a
budget is the register nearest the mean clock arrival at that corner, as
sign-off takes it. The SDC files read no other file and need no helper.
The project's
own constraints, which find the mean clock arrival through a helper of the
sign-off installation, are not part of the set.

The bump map is a tab-separated file. Its first line is the header
described above, its second line names the columns, and each further line
gives one bump. The columns are given in the following table.

=======  =====  ===============================================================
Column   Unit   Contents
=======  =====  ===============================================================
net      --     Supply net of the bump: VDD, VSS, VDDPLL or VSSPLL
x_um     um     Pad center in x, from the block's lower left corner
y_um     um     Pad center in y, from the block's lower left corner
size_um  um     Side of the square pad on M9
=======  =====  ===============================================================

The PLL and the slices' SRAMs have no layout in this block. Each stands in
the GDS as a cell of its own name that holds only its outline on layer
100/0, so the chip must merge the layouts in the following table, by cell
name, before its DRC and LVS.

===================  =====  =================================  ============
Cell                 Count  Placed in                          Size (um)
===================  =====  =================================  ============
``ann_pll``          1      ``ann_top``, at (250.476, 228.42)  30 x 24
``fakeram_256x128``  48     ``ann_slice``, 12 in each slice    16.72 x 84
``fakeram7_64x256``  8      ``ann_slice``, 2 in each slice     33.25 x 46.8
===================  =====  =================================  ============

The timing views and the SDC leave out the port drivers, which the chip
sets.
The timing views are also written without the on-chip variation derate,
which the chip puts on their arcs.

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

``scan_in[49]`` also carries a check against ``ref_clk``, because its chain
opens with the reference domain's registers. It has no meaning in
functional operation.

The south, request and result ports are timed against ``clk_south`` and
``clk_north``, which are generated inside the block from core_clk, and
core_clk starts at the PLL's output. A Liberty view can relate an arc only
to a clock that enters at one of its pins, so these ports have no arcs in
it. The host interface is closed instead by the outside budgets of section
1, which count from the forwarded clocks at their pins (section 2.2). The
hand-off SDC holds them as input and output delays against ``clk_south``
and ``clk_north``, defined as clocks generated from core_clk on those
ports.

9.3 Check of the set
--------------------

The chip can time the block in two ways. It can time the top's netlist,
parasitics and the SDC of each mode and corner with the slice's and the
PLL's timing views, or it can time the block flat, with the slice's netlist and
parasitics under each of the four slice instances in place of the slice's
views. Both ways take the kit's cells at the corner, and the flat way also
takes the SRAMs' derate from the slice's SDC of the same mode, because the
SRAMs have typical views only.

``make check-handoff`` checks the set against its checksum list, which
must list every file of the folder, and then times the block from a copy
of the set alone, in both modes at SS and FF. It adds a ``BUFx2_ASAP7_75t_L``
driver on every input, as sign-off and flat timing do. It makes the
comparisons in the following table, each within 3 ps
(``HANDOFF_TOLERANCE``, and ``HANDOFF_MODEL_TOLERANCE`` at the Liberty
views' ports). It also checks each file's header, the supply and
temperature of each Liberty view, and that no SDC of the set reads another
file. The comparison with sign-off is timed in OpenROAD, the sign-off
command's timer, so that a difference comes from the files and not from
the timers. The other two parts run in the project's timer, in which flat
timing and the Liberty views are made.

==========================  ====================================  ================================
Part                        Block timed from                      Compared with
==========================  ====================================  ================================
Top on the slice's views    ann_top.v, ann_top.spef, the SDC of   Worst setup and hold of the
                            the mode and corner, the slice's and  top's sign-off run
                            the PLL's Liberty views
Flat                        ann_top.v, ann_top.spef, ann_slice.v  Worst setup and hold of
                            and ann_slice.spef under each slice,  ``make flat-timing``, which
                            the SDC of the mode and corner, the   reads the layout databases and
                            PLL's Liberty view                    extractions of both levels
Liberty view at its ports   Each of ann_top_ss.lib, _tt and _ff   ann_top.v and ann_top.spef at
                                                                  the same corner
==========================  ====================================  ================================

The worst slack of run H11 is given in the following table, in ps, with
the figures that each part is compared with.

=====  ======  ===========  ========  ==========  ========  ===========  ========  ==========  ========
Mode   Corner  Setup,       Sign-off  Setup,      Flat      Hold,        Sign-off  Hold,       Flat
               views                  flat        timing    views                  flat        timing
=====  ======  ===========  ========  ==========  ========  ===========  ========  ==========  ========
func   SS      +36.8        +36.8     +36.8       +36.8     +18.6        +18.6     +18.6       +18.6
func   FF      +192.9       +192.9    +189.9      +189.9    +6.9         +6.9      +6.9        +6.9
shift  SS      +1,412.9     +1,412.9  +1,317.0    +1,317.0  +18.6        +18.6     +18.6       +18.6
shift  FF      +1,687.2     +1,687.2  +1,635.0    +1,635.0  +6.9         +6.9      +6.9        +6.9
=====  ======  ===========  ========  ==========  ========  ===========  ========  ==========  ========

The part on the slice's views gives sign-off's figures exactly, and the
flat part gives those of flat timing exactly. In the functional mode the
flat setup figure equals sign-off's at SS and lies 3.0 ps below it at FF.
At SS the worst setup path of both levels runs inside the exact scorer,
from ``u_exact_scorer.low_product[14][0]`` to
``u_exact_scorer.partial[3][13]`` (``make worst-paths``). In shift mode
the flat figures lie about 96 ps (SS) and 52 ps (FF) below sign-off's.
The flat part's worst path there runs from ``presetn`` to ``apb_ready``,
an input-to-output path, and the project's timer, which flat timing also
uses, credits such a path nothing for the spread of late and early
arrival at its budgets' reference pin. The constraint files name the
reference registers that sign-off's timer finds, one set for each corner.

The top's Liberty views agree with the netlist within 0.8 ps at every port
in the project's timer, at SS, TT and FF (run H11). Timed in sign-off's timer on
release 1.1's build, they were up to 11.1 ps pessimistic at the hold
checks of ``north_valid``, ``req_valid`` and ``south_ready``, which had
more than 90 ps of slack, because the netlist gets reconvergence credit
there that the views were written without (run record Hand-off check in
sign-off's timer). That comparison was not made again.
