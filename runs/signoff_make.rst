.. ===========================================================================
.. signoff_make.rst  Sign-off of both levels from a clean checkout
.. ===========================================================================

==================================
Sign-off from a clean checkout
==================================

1. Run
======

``make signoff`` ran once on a fresh clone of commit ``70554ee`` with an
empty build folder. It built both levels from synthesis to GDS, with the
slice's abstract and timing views and the top's hand-off views, ran the
whole sign-off configuration of the slice (run S9) and then of the top
(run T10), each with 8 threads, and then the project's own checks. The
whole command took 116 minutes, of which the slice's sign-off took 39
and the top's 65. Its steps are listed in the following table.

==================================  ======================================================
Step                                Result
==================================  ======================================================
Sign-off, ``ann_slice`` (S9)        SIGNOFF PASS, 28 passed
Sign-off, ``ann_top`` (T10)         SIGNOFF PASS, 30 passed
``check-layout-ann_slice``          PASS, 53 items
``check-layout-ann_top``            FAIL, 8 of 35 items (spine chains, listed)
``check-vt-ann_slice``              PASS, SLVT 8.4% of the placed cells
``check-vt-ann_top``                PASS, SLVT 4.3% of the placed cells
``check-wiring-ann_top``            PASS, 9 items
``equivalence-ann_slice``           EQUIVALENT in 30 s
``equivalence-ann_top``             EQUIVALENT in 28 s
``flat-timing``                     PASS in both modes at SS and FF (run F4)
``check-clock-tree``                PASS at both levels, both modes, SS and FF
``check-pll-drop``                  PASS, 0.53% on VDDPLL and 1.15% on VSSPLL
``sim-scan-slice``                  BENCH PASS, 10 chains of the slice netlist
``sim-scan-top``                    BENCH PASS, 48 chains, 95,459 flops
``sim-xcheck``                      BENCH PASS
==================================  ======================================================

The command ends in failure on ``check-layout-ann_top`` alone. Its eight
failed items are the spine's eight chains of 2,325 to 2,420 flops against
the check's limit of 2,000 (the plan's bound of about 2,000), the miss that ``signoff/pending`` lists.

2. Figures
==========

Both sign-off runs gave the figures of runs S8 and T9 again: their
``record`` check compared 17 figures of the slice and 18 of the top with
``runs/signoff.csv`` and found them equal. The top's final stage now swaps
one flop to SLVT (flat timing, second record). In sign-off that moves
the output path to ``north_valid`` from +28.1 to +41.6 ps, and leaves the
top's worst setup path (+9.7 ps, from ``south_data[142]`` into
``u_ingress``) and its hold (+12.0 ps) where they were. The main figures
are given in the following table.

==================================  =================  =================
Figure                              ann_slice (S9)     ann_top (T10)
==================================  =================  =================
Setup slack, func, SS (ps)          +16.0              +9.7
Hold slack, func, FF (ps)           +5.7               +12.0
Static IR drop, VDD (%)             0.39               2.03
Power, workload at SS (mW)          117.0              508.3
Cells, final layout                 88,519             61,605
Router violations                   0                  0
DRC beyond stock classes            0                  0
==================================  =================  =================

The power and IR drop figures rest on the SRAMs' stated power and
typical-only models, and the top's on the slice's views, so they are
estimates.

The SLVT check (``check-vt``) of ``make signoff`` reads each level's placed
DEF, as CI runs it. It printed these lines:

.. code-block:: text

   PASS  slvt_share          85112 cells: LVT 77980, RVT 0, SLVT 7132      8.4%, at most 25%
   check_vt ann_slice: PASS, 0 of 2 items failed
   PASS  slvt_share          58040 cells: LVT 55538, RVT 0, SLVT 2502      4.3%, at most 25%
   check_vt ann_top: PASS, 0 of 2 items failed

The same check was then run on the final DEFs of the same build, the
layouts that runs S9 and T10 judged (``make check-vt-ann_slice
check-vt-ann_top`` with ``PLACED_DEF_LEVEL`` set to each final DEF):

.. code-block:: text

   PASS  slvt_share          88519 cells: LVT 82020, RVT 0, SLVT 6499      7.3%, at most 25%
   check_vt ann_slice: PASS, 0 of 2 items failed
   PASS  slvt_share          61605 cells: LVT 54519, RVT 0, SLVT 7086      11.5%, at most 25%
   check_vt ann_top: PASS, 0 of 2 items failed

Both counts leave out taps, fillers and decaps, and at the top the slices
and the PLL, so the top's figures are the spine's own. The figures are
given by level in the following table.

=========  ========  =======  ======  =====  ===========
Level      Layout    Cells    LVT     SLVT   SLVT share
=========  ========  =======  ======  =====  ===========
ann_slice  placed    85,112   77,980  7,132  8.4%
ann_slice  final     88,519   82,020  6,499  7.3%
ann_top    placed    58,040   55,538  2,502  4.3%
ann_top    final     61,605   54,519  7,086  11.5%
=========  ========  =======  ======  =====  ===========

Between placement and the final layout the spine's SLVT cells rise from
2,502 to 7,086, mostly buffers, inverters and full adders of the later
timing repairs, while the slice's fall a little. Both levels stay well
under the specification's cap of 25%.

3. Bench and mutants
====================

The bench then gained the lane list probes of section 4. The mutant and
coverage checks alone were run on that bench at commit ``17c796d``, the
slice as run M3 and the top as run M4, and the gate-level simulations of
both levels as runs G1 and G2 on the netlists of S9 and T10. The results
are given in the following table.

========================================  =================  =================
Figure                                    ann_slice (M3)     ann_top (M4)
========================================  =================  =================
Line / branch coverage (%)                99.7 / 99.0        99.8 / 99.5
Mutants caught, all / control (%)         93.3 / 90.0        96.7 / 95.0
Gate-level simulation (G1, G2)            24 of 24 passed    24 of 24 passed
========================================  =================  =================

4. Surviving mutants
====================

The partitions run now fills each lane's list with exact scores, sends
twelve probes that land at places 0 to 11 and differ from the list first
in one chosen 4-bit group, and then codes below the list that tie with
place 11, cross every group boundary and change sign. Each lane of each
slice shows its list alone once. With it, slice mutants 101 and 104 are
caught, and the slice's control share rises from 80.0% to 90.0%.

The six mutants that survive are listed in the following table. For each,
no test from the ports was found, and the last column gives the reason.
The reasons were found by reading the mutated logic and were not shown by
a run.

=====  ======  ===============================================  =============================================
Level  Mutant  Change                                           Why no port test was found
=====  ======  ===============================================  =============================================
slice  24      ``ann_lane.sv:334``, one ``stage_valid`` flop    At most one stale code enters that lane's list
               of lane 3 reset to 1                             after reset, and the next scan start clears
                                                                the list before the merge reads it
slice  103     ``ann_lane.sv:334``, one ``stage_valid`` flop    As for mutant 24
               of lane 4 not reset
slice  102     ``ann_lane.sv:311``, lane 1's ``busy`` without   Every lane has the same preparation flops from
               its two preparation terms                        the same scan start, so the merge still sees
                                                                the lanes busy. Only lane 1's clock gate
                                                                closes early, while its data is unused
slice  31      ``ann_query_buffer.sv:48``, slot release         A query would be lost only with seven queries
               inverted                                         inside the block, and the ingress admits at
                                                                most four
top    2       ``ann_lane_list.sv:102``, shift-up enable of     It acts only when an insert meets a pop with
               entry 9 stuck at 0                               entry 9 above entry 8. Inserts come only while
                                                                the lanes scan, pops only once they are idle,
                                                                and the list is always sorted
top    104     ``ann_slice_sequencer.sv:159``, no reset of      The flop is read only while ``issue_valid`` is
               ``issue_build``                                  1, and is written in the cycle that
                                                                ``issue_valid`` rises
=====  ======  ===============================================  =============================================

Each of these mutants is now answered by a unit check of the bench or by a
proof, as the record of the unit checks gives (runs M5 to M8).

5. Not checked
==============

Sign-off's whole runs were made before the lane list probes were added,
so the bench, coverage, mutant and gate-level figures of S9 and T10 are
those of the earlier bench. The new bench was judged by runs M3, M4, G1
and G2 alone. What the whole runs leave unchecked is listed in the record
of the whole sign-off runs (section 5), and holds here too.
