.. ===========================================================================
.. ann_slice_signoff_1.rst  First whole sign-off of the slice
.. ===========================================================================

=================================
First whole sign-off of the slice
=================================

1. Runs
=======

The routed slice (LANES = 6) was streamed to GDS and the whole sign-off
configuration of the slice was run on it with 4 cores. It ended in
SIGNOFF FAIL with 22 checks passed and bench, coverage, mutants, gatesim,
ir and record failed. The IR drop belongs to the layout, and its fix
brought a hold miss on one port path. Each fix was judged by rerunning the
failed checks alone, and the final layout then went through the whole
sign-off once more. The runs are listed below.

========  =========================================  ===========  ========  =========
Run       Checks                                     Layout       Wall      Peak RSS
========  =========================================  ===========  ========  =========
full      all                                        5.4 um M5    42 min    10.5 GB
ir        ir                                         2.7 um M5    17 min    5.0 GB
recheck   slack, electrical, clocks, routing, decks  2.7 um M5    32 min    8.4 GB
hold      slack, electrical                          hold repair  9 min     2.9 GB
final     all                                        hold repair  57 min    9.3 GB
========  =========================================  ===========  ========  =========

The peak is that of the largest single process. Sign-off
runs of the top shared the machine during the final run, which is why it
took longer than the first.

2. GDS
======

The GDS is streamed from the final DEF by ``make gds-ann_slice``. The DEF
reader draws each placed cell from its LEF, so those cells are emptied and
then filled from the kit's cell GDS of every flavour. Pins stay on datatype
251 and labels on datatype 2, as the platform's layer map gives them, and
sign-off's deck reads them there. The platform has no layout for either
SRAM, so both stay as outlines and sign-off takes them as black boxes made
of their LEF pins. The top cell is ``ann_slice``, 234.36 x 234.36 um, and
every one of the 331 ports has its label on its pin.

3. Static IR drop
=================

The first run failed the IR check on both rails against the slice's share
of 0.5%:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1735 s
           fail drop/VDD: 0.90413 % (at most 0.5), 5.7 mV at input248 (232.956, 67.77)
           fail drop/VSS: 1.0717 % (at most 0.5), 6.75 mV at input248 (232.956, 68.04)

The average drop was 0.2 mV and the middle band between the SRAM rows
peaked at 1.9 mV. All 450 cell supply pins over the limit sat at row ends: at the
core's east edge next to the centroid and codebook memories, and at the
ends of rows in the lane channels and beside the code banks. Rows stop 1.08
um short of every SRAM, so an M5 strap that falls in that halo gives the
row no via stack. With straps every 5.4 um, a row end could then lie 5 um
from its nearest stack, and the port buffers and SRAM clock buffers there
drew up to 76 uA through a single stack and a thin M1 and M2 rail.

The M5 straps now stand every 2.7 um, half the M6 pitch. The M6 straps,
which are the supply pins, are unchanged, so the pins and the abstract keep
their places. The rerun of the IR check alone gave 0.39% on both rails.

4. Hold on a port path
======================

The layout rebuilt with the new grid failed hold on one endpoint in both
modes:

.. code-block:: text

   FAIL  slack        30 of 36 items passed, 611 s
           fail hold/func/FF: -0.007852 ns (at least 0), lut_shift[0] to shift[0]$_DFF_P_/D; 1 of 40749 endpoints miss

The flow had fixed this path after the clock tree with a delay cell
(``HB1xp67``) as the input's port buffer, at +29 ps. In the routing stage,
the slew repair that follows hold repair sized that cell up to a
``BUFx2`` in SLVT. The path fell to -0.8 ps at once and to -7.2 ps on the
second global route, and nothing repaired it again. The routing stage now
repairs hold once more after the slew repair, which added 84 hold buffers. The rerun of the slack and
electrical checks gave +5.7 ps of hold.

The wider M5 grid cost setup slack. The worst path is still a port input
into the broadcast register (``scan_in[4]`` to ``beat_data[34]``), at +16.0
ps against +48.1 ps with the old grid.

5. Figures
==========

The main figures of the first and the final layout are compared below.

==============================  ===========  ===========
Figure                          First        Final
==============================  ===========  ===========
IR drop VDD / VSS (%)           0.90 / 1.07  0.39 / 0.36
Worst IR drop (mV)              6.75         2.45
Setup slack (ps)                +48.1        +16.0
Hold slack (ps)                 +3.6         +5.7
Power (mW, estimate)            115.2        117.0
Cell area (um2)                 14,460       14,451
Wire length (um)                859,057      873,737
DRC beyond stock classes        0            0
DRC markers in stock classes    52,021       76,577
Router violations               0            0
==============================  ===========  ===========

The stock markers grew with the via stacks of the denser grid. They lie in
the 11 rule classes that stock blocks break too, and are not judged.

6. Final run
============

The result lines of the final run follow.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 32 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    6 of 6 items passed, 43 s
   PASS  grid         7 of 7 items passed, 57 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  crossings    2 of 2 items passed, 147 s
   PASS  lvs          7 of 7 items passed, 243 s
   PASS  equiv        6 of 6 items passed, 726 s
   PASS  rtl          6 of 6 items passed, 952 s
   PASS  parasitics   3 of 3 items passed, 1473 s
   PASS  electrical   13 of 13 items passed, 1473 s
   PASS  slack        36 of 36 items passed, 1474 s
   PASS  corners      11 of 11 items passed, 1474 s
   PASS  macros       11 of 11 items passed, 1544 s
   PASS  power        3 of 3 items passed, 1958 s
   PASS  exceptions   3 of 3 items passed, 2076 s
   PASS  clocks       10 of 10 items passed, 2077 s
   PASS  constrained  19 of 19 items passed, 2077 s
   PASS  sdc          20 of 20 items passed, 2077 s
   PASS  coverage     3 of 3 items passed, 2168 s
   PASS  bench        14 of 14 items passed, 2304 s
   PASS  ir           2 of 2 items passed, 2394 s
   PASS  routing      6 of 6 items passed, 2515 s
   FAIL  gatesim      0 of 22 items passed, 2596 s
           fail synth/test=workload: fails from ones: BENCH FAIL at 0.357 ns, cycle 0: result beat with no query outstanding
   PASS  drc          3 of 3 items passed, 3173 s
   PASS  mutants      2 of 2 items passed, 3417 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ann_slice: run once with --record, and commit it
   SIGNOFF FAIL ann_slice (not signed off): 26 passed; failed: gatesim, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every gate simulation run fails on both netlists from the all-ones start
only, at cycle 0, on a result beat that the bench sees before reset has
acted. The record check fails because the run table of sign-off figures
has no row for the slice yet. Both stand as open items with their figures.
The verdict with those items listed was not run again.

7. Not checked
==============

The following was not checked by these runs:

- The inside of the SRAMs, which have no layout and are black boxes in DRC
  and LVS. Their power is the stated 3 mW and 1.5 mW, so the power and IR
  figures are estimates, as are timing paths through their typical-only
  views.
- DRC ran on 116 of the die's 576 windows of 10 um.
- LVS traced metal and vias to the cells' pins, and extracted no device.
- Equivalence was proved with ``scan_en`` at 0 only, and the shift mode
  was not searched for crossings.
- Glitch power, since the activity comes from a simulation without delays.
- The first run's bench, coverage and mutant failures came from a bench
  that has since changed, and the final run passed all three.
