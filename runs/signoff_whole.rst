.. ===========================================================================
.. signoff_whole.rst  Whole sign-off runs of both levels
.. ===========================================================================

==================================
Whole sign-off runs of both levels
==================================

1. Runs
=======

Both levels were rebuilt from a clean build folder, from synthesis to GDS,
the slice's abstract and timing views, and the top's views. The whole
sign-off configuration of each level then ran on that build, the slice
with 8 threads and the top with 10, each with ``--record`` so that the
figures in ``runs/signoff.csv`` come from these runs. The runs are listed
in the following table.

======  =========  =======  =======  ============================  ========
Run     Level      Commit   Wall     Verdict                       Passed
======  =========  =======  =======  ============================  ========
S7      ann_slice  3c99ff9  --       SIGNOFF PASS                  27
T8      ann_top    f74fef5  58 min   SIGNOFF FAIL (levels)         28
S8      ann_slice  f74fef5  45 min   SIGNOFF PASS                  27
T9      ann_top    8654d7a  64 min   SIGNOFF PASS                  29
======  =========  =======  =======  ============================  ========

Run S7 ran on an earlier build of the same layout. Between S7 and S8 no
file that the slice's build or sign-off reads changed, and S8 recorded
the same 15 figures as S7 to the last digit.

2. The levels check
===================

Run T8 passed every check of the top but one:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail ann_slice: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL ann_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The top reads the slice's GDS, LEF and Liberty from the new build, and the
levels check wants a PASS of the slice's own run on that same GDS in the
build folder. The build was new, so the slice's whole run (S8) came next,
and the top's whole run was repeated on the same build (T9).

3. Figures
==========

The main figures of both levels are given in the following table.

==================================  =================  =================
Figure                              ann_slice (S8)     ann_top (T9)
==================================  =================  =================
Setup slack, func, SS (ps)          +16.0              +9.7
Hold slack, func, FF (ps)           +5.7               +12.0
Setup slack, shift, SS (ps)         --                 +1,257.6
Clock latency / skew (ps)           319 / 19.6         653 / 47.4
Clock slew at TT (ps)               29.0               24.5
Static IR drop, VDD / VSS (%)       0.39 / 0.36        2.03 / 1.76
PLL pair drop, VDD / VSS (%)        --                 0.53 / 1.15
Power, workload at SS (mW)          117.0              508.3
Synthesized cells                   78,229             52,568
Placed cells                        88,519             61,605
Flops                               19,191             18,709
Cell area (um2)                     14,451             11,572
Wire length (um)                    873,737            602,323
Router violations                   0                  0
DRC beyond stock classes            0                  0
Line / branch coverage (%)          99.7 / 99.0        99.8 / 99.1
Mutants caught, all / control (%)   93.3 / 80.0        86.7 / 85.0
==================================  =================  =================

The top's power and IR drop count each slice with the 117.0 mW of its own
run, so the spine draws 40.2 mW. In run T8, whose levels check had no
slice run to read, the slices counted with their Liberty power alone, and
VDD dropped 1.65%. With the slices' own power the worst VDD drop is 2.03%
at the centre of the south-west slice. The top's latency is the scan
clock's at SS, the largest of its clocks, and its core clock reaches the
spine's registers at a mean of 514 ps at SS.

4. Final run of the top
=======================

The result lines of run T9 follow.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 40 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 85 s
   PASS  crossings    10 of 10 items passed, 136 s
   PASS  equiv        6 of 6 items passed, 261 s
   PASS  bench        17 of 17 items passed, 537 s
   PASS  grid         11 of 11 items passed, 616 s
   PASS  parasitics   3 of 3 items passed, 667 s
   PASS  electrical   13 of 13 items passed, 670 s
   PASS  placement    4 of 4 items passed, 672 s
   PASS  slack        45 of 45 items passed, 682 s
   PASS  corners      11 of 11 items passed, 684 s
   PASS  rtl          7 of 7 items passed, 871 s
   PASS  lvs          7 of 7 items passed, 1049 s
   PASS  coverage     3 of 3 items passed, 1353 s
   PASS  macros       11 of 11 items passed, 1484 s
   PASS  exceptions   3 of 3 items passed, 1516 s
   PASS  clocks       13 of 13 items passed, 1516 s
   PASS  constrained  19 of 19 items passed, 1517 s
   PASS  sdc          22 of 22 items passed, 1518 s
   PASS  power        4 of 4 items passed, 1635 s
   PASS  gatesim      24 of 24 items passed, 1691 s
   PASS  ir           4 of 4 items passed, 2047 s
   PASS  routing      6 of 6 items passed, 2286 s
   PASS  mutants      2 of 2 items passed, 3337 s
   PASS  drc          3 of 3 items passed, 3843 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ann_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

5. Not checked
==============

The following was not checked by these runs:

- The inside of the SRAMs and the PLL, which have no layout and are black
  boxes in DRC and LVS. Power and IR drop take their stated power.
- Paths inside a slice at the top, which the top times through the
  slice's Liberty views. The project's flat timing covers them.
- The shift mode was not searched for crossings, and equivalence was
  proved with ``scan_en`` at 0 only.
- Glitch power, since the activity comes from a simulation without delays.
- The scan chains, which sign-off does not trace. The project's scan shift
  simulations flush every chain of both netlists.
- Mutants that survived: two of 30 and four of 20 at the slice, four of 30
  and three of 20 at the top. They are listed in section 6.

6. Surviving mutants
====================

The mutants that the bench did not catch in runs S8 and T8 are listed in
the following table. The bench was then strengthened from the interface
specification: port gates are judged from the first sample after
``rst_n`` falls, queries after a core reset must return ten invalid
places, ``PLL_CFG`` is written while the reference clock is stopped, the
APB run ends in test mode, and the partitions run gives every slice the
same index, so that the merge meets equal scores. The mutant check alone
was run again on the new bench (runs M1 and M2, commit ``dd26023``), with
the same draw. The last column gives the result.

=====  ======  =======  ============================================================  ========
Level  Mutant  Draw     Change                                                        Now
=====  ======  =======  ============================================================  ========
slice  24      all      ``ann_lane.sv:334``, stage valid cleared to 1 in place of 0   survives
slice  31      all      ``ann_query_buffer.sv:48``, release valid inverted            survives
slice  102     control  ``ann_lane.sv:311``, prepare terms of ``busy`` stuck at 0     survives
slice  103     control  ``ann_lane.sv:334``, lane reset of ``stage_valid`` stuck      survives
slice  104     control  ``ann_lane_list.sv:67``, equal-group term of ``greater``      survives
slice  107     control  ``ann_lane.sv:72``, reset of ``count_low`` inverted           caught
top    2       all      ``ann_lane_list.sv:102``, one entry's ``moved`` stuck at 0    survives
top    19      all      ``ann_reset_ctrl.sv:66``, ``rst_n`` in test mode stuck at 1   caught
top    21      all      ``ann_pll_ctrl.sv:63``, PLL configuration request never set   caught
top    31      all      ``ann_clock_mux.sv:15``, reference clock mux select stuck     caught
top    103     control  ``ann_lane_list.sv:92``, one bit of list ``valid`` reset 1    caught
top    104     control  ``ann_slice_sequencer.sv:159``, sequencer reset inactive      survives
top    106     control  ``ann_top.sv:623``, south port reset term of ``south_ready``  caught
=====  ======  =======  ============================================================  ========

At the top 29 of 30 and 19 of 20 are now caught (96.7% and 95.0%). At the
slice the figures stay at 93.3% and 80.0%: mutant 107 is caught, and a
new survivor, 101 (``ann_lane_list.sv:59``, a group compare of ``greater``
stuck at 1), takes its place among the 20 control mutants. The slice's
six survivors and the top's two remain open, each wanting a test that
reaches its lane or list state directly.
Slice mutants 101 and 104 were caught later by the lane list probes
(run M3, in the record of the sign-off from a clean checkout).
