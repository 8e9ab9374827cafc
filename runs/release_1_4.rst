.. ===========================================================================
.. release_1_4.rst  Release 1.4 sign-off
.. ===========================================================================

====================
Release 1.4 sign-off
====================

1. Change
=========

Release 1.4 gives the results unit four result buffers, one for each query
that the host may keep outstanding, in place of two, and the exact scorer
counts four (design review, findings 48 to 53). The slice's RTL is
unchanged. With two buffers, a query of 48 candidates followed by two of
one candidate left the third query's last beat waiting for the first list
to leave, and the fourth query's vector beats were refused with
``north_ready`` at 1.

The bench's ``burst`` run now fails on any refused candidate beat in every
small-query case, and gained cases and eight random rounds. Its phase
with ``north_ready`` at 0 sends five queries and fails if any candidate
beat waits. The following table gives the refused or held cycles of the
new bench on the release 1.3 RTL (two buffers) and on release 1.4.

=====================================  ==================  ===========
Phase, queries (candidates)            Two buffers         Four
=====================================  ==================  ===========
``north_ready`` at 0, five queries     1,664 held          0
48, 0, 48 / 48, 2, 48 / 48, 3, 48      0                   0
48, 0, 0, 48                           0                   0
48, 1, 1, 48                           7, first at t+19    0
48, 2, 2, 48                           0                   0
48, 0, 0, 0, 48 / 48, 1, 1, 1, 48      0                   0
48, 2, 2, 2, 48                        0                   0
Eight random rounds                    0                   0
=====================================  ==================  ===========

Cycle t is the transfer of the first query's last vector beat. The run on
two buffers fails on the first two rows and passes the rest. Two bad
inputs of the unit checks no longer failed, since with a buffer for each
query slot a last beat never finds them all full. The held-beat check's
bad input now makes the last beat wait while one buffer is free, and the
write check's holds both buffer selects at buffer 0
(``single_result_buffer``), which fires in the ``burst``, ``holds`` and
``random`` runs. Dropping the scorer's wait for a buffer changes no run of
the bench (design review, finding 53).

2. Runs on the development build
================================

The top was built by make on the development build from the RTL of commit
``462d142``. The runs on it are given in the following table.

===============================  ======  ===========  ==========================================
Run                              Name    Time (min)   Result
===============================  ======  ===========  ==========================================
Layout of the top                --      18           Route +20.0 / +6.3 ps, no violation
Record groups, ``--record``      T26     33           PARTIAL, 8 passed, 16 figures recorded
Lock, design, mutants, coverage  --      37           PARTIAL, 4 passed
``flat-timing``                  F14     4            PASS in both modes at SS and FF
``check-handoff``                H9      6            PASS, every comparison equal
``output-loads``                 L5      4            PASS
===============================  ======  ===========  ==========================================

T26 is sign-off's bench, size, placement, routing, power, slack,
constraint and exception groups, the groups whose figures the record
holds. Their figures went to ``runs/signoff.csv``. The layout's own
checks, both equivalence proofs, the clock tree, the scan shift and
capture of the top, the X check, the worst paths and every bad input of
the bench, the layout and timing checks passed on the same build.

The first hand-off check failed its flat part in shift at SS, 8.3 ps
apart against its 3 ps bound, on the path from ``rst_n`` to
``north_valid``. The hand-off constraints count the port budgets from
``u_exact_scorer.high_product[10][8]``, and flat timing's own search had
chosen ``u_cand_queue.empty[2]``. Both sit at the 616 ps mean arrival, but
their late and early arrivals differ by about 4 ps each::

    hand-off   launch 663.3 ps  capture 568.6 ps  slack 1185.5 ps
    flat       launch 659.2 ps  capture 572.9 ps  slack 1193.8 ps

Flat timing and the output load sweep now take the register that the
hand-off constraints name (design review, finding 54). F14 and H9 ran
after that change, and L5 after the same change to the load sweep.

3. Figures
==========

The main figures of the top are given in the following table beside
release 1.3's (run T25).

==================================  ===============  ===============
Figure                              Release 1.3      Release 1.4
==================================  ===============  ===============
Setup slack, SS (ps)                +23.0            +20.2
Hold slack, FF (ps)                 +6.2             +6.2
Flat setup / hold (ps)              +22.9 / +6.1     +20.0 / +6.3
Forwarded-clock setup / hold (ps)   +54.2 / +50.6    +20.0 / +34.9
Power, workload at SS (mW)          506.1            509.0
Cells synthesized                   52,313           56,152
Cells placed, without fill          60,580           65,528
Flops                               18,734           19,677
Longest spine chain                 1,872            1,967
Wire length (um)                    578,951          604,065
Excepted / timed endpoints          2,876 / 96,287   2,882 / 101,002
Line / branch coverage              99.8% / 99.6%    99.8% / 99.6%
Mutants caught, all / control       93.3% / 95.0%    93.3% / 95.0%
Load limit, clk_north / clk_south   47 / 46 fF       22 / 35 fF
==================================  ===============  ===============

The worst setup path at SS now runs from ``north_ready`` to
``u_results.u_north_out.port_data[63]``, through about 196 ps of hold
buffers, at +20.0 ps flat. The results unit stands at 347 to 398 um, about
70 um further south than in release 1.3. The survivors of the top's mutant
check are mutants 2, 31 and 105, as in release 1.3.

4. Release call
===============

One ``make signoff SIGNOFF_FLAGS=--release`` call ran on a clean clone of
commit ``e511c3e``, with an empty build folder and an empty home, and
took 228 minutes. Its top has the layout of run T26: the place, route and
final DEFs are the same file by their checksums. The steps are given in
the following table. The memory peaks include the runs on the development
build that went on beside the call from its top run onwards.

==========================  ======  ===========  ==============================================
Step                        Name    Time (min)   Result
==========================  ======  ===========  ==============================================
Build of both levels        --      47           Slice and top layouts, extraction and views
``ann_slice``, whole        S18     60           SIGNOFF PASS, 29 passed, record compared
``ann_top``, whole          T27     101          SIGNOFF FAIL, 29 passed, failed: ir
Own checks                  --      20           Every one passed
``flat-timing``             F15     3            PASS, +20.0 / +6.3 ps
``check-handoff``           H10     5            PASS, every comparison equal
``output-loads``            L6      4            PASS, limits 35, 22 and 48 fF
``power-sources``           P3      1            PASS, 530.2 mW at TT with stated power
==========================  ======  ===========  ==============================================

The memory in use peaked at 30.9 GiB in the slice's run and 39.0 GiB in
the top's. The top's IR check failed on both core nets::

    FAIL  ir           2 of 4 items passed, 3474 s
            fail drop/VDD: 3.2163 % (at most 2.5), 20.3 mV at clkbuf_leaf_14__019830_ (265.194, 222.75)
            fail drop/VSS: 4.4879 % (at most 2.5), 28.3 mV at clkbuf_11_8_0__019830_ (266.166, 223.02)

Every other check of the top passed, its record check among them, with
the slice's and the PLL's views. The call's output load sweep ran before
the sweep took its reference register from the hand-off constraints; its
limits equal those of L5.

5. IR drop under the PLL ring
=============================

The worst drops stand in a band of eight rows, from y = 221.4 to 223.4 um,
just south of the PLL's keep-out. Below it the drop falls to about 3 mV.
The worst drop on VSS in each 10 um bin of the spine around the PLL is
given in the following table, in mV, for release 1.3's layout (run T25)
and for this one (run T27).

============  =====  =====  =====  =====  =====  =====
Rows (um)     240    250    260    270    280    Run
============  =====  =====  =====  =====  =====  =====
220 to 230    5.6    8.6    11.3   11.5   8.0    T25
220 to 230    12.5   25.4   28.3   26.1   13.1   T27
210 to 220    2.4    2.9    2.8    2.7    2.2    T27
============  =====  =====  =====  =====  =====  =====

In those rows the M5 straps stop 2 um short of the ring, so that the PLL's
nets can climb to their pins on M5 tracks, and the rails draw their
supply from straps beyond the keep-out's width, about 20 um away. The
clock tree's root buffers, placed beside the fixed core clock mux, stood
there. Placement now keeps movable cells out of those rows across the
keep-out's width, and leaves open the columns of the fixed mux and taps,
where seven small cells stand (design review, finding 55).

The top built with that change is run T28, on the development build at
commit ``cc27b9c``. Its runs are given in the following table.

===============================================  ===========================================
Run                                              Result
===============================================  ===========================================
Layout of the top                                Route +36.8 / +6.9 ps, no router violation
Sign-off's IR group                              PASS, VDD 2.02%, VSS 1.32%, PLL pair 0.53%
                                                 and 1.15%
Placement, macro, grid, routing, SDC,            PARTIAL, 7 passed, +36.8 / +6.9 ps
constraint and slack groups
Flat timing                                      PASS, +36.8 / +6.9 ps
Layout, VT, wiring, equivalence, scan shift      PASS
and capture checks
===============================================  ===========================================

Its worst VDD drop, 12.7 mV, is that of the slice's own grid, and its
worst VSS drop is 8.3 mV. Its cell area is 12,116.6 um2 and its wire
length 601,419 um, within 1% of the record. The worst setup path at SS is
in the exact scorer's multipliers again, and the path from ``north_ready``
has +61.5 ps. The hand-off check on T28's views, against T28's slack
group, passed, and the output load sweep gives 61 fF for ``clk_south``
and 49 fF for ``clk_north``. The data outputs take only 17 fF, because the
hold repair put an ``HB1xp67`` buffer between ``req_valid``'s port buffer
and its pin, and that buffer's transition passes 320 ps at 18 fF.

6. Release call on b67b542
==========================

A second ``make signoff SIGNOFF_FLAGS=--release`` call ran on a clean
clone of commit ``b67b542``, which builds the layout of run T28: its
place, route and final DEFs and the slice's final DEF are the same files
as those of the development build by their checksums. The build took 23
minutes. The slice's whole run (S19) ended in SIGNOFF PASS, 29 passed,
with its record check, in 41 minutes. The top's whole run (T29) was
stopped after about 20 minutes, when its LVS check had failed::

    FAIL  lvs          6 of 7 items passed, 873 s
            fail wells: 4 n-wells reach no tap (fill every row): 272.214,223.2225 um,
            272.214,222.21 um, 272.214,222.75 um, 272.214,221.67 um

By then its size, structure, placement, design, crossings, parasitics,
electrical, slack, corners and grid checks had passed.

The four wells belong to cells in the open column of the core clock mux,
at x = 271.9 to 272.4 um, in the rows under the PLL ring's south side.
The placement blockages of those rows stayed in the database up to the
fill, which placed no filler under them. The cells of that column were
then cut off along their rows from the taps, at x = 260.9 and 285.9 um.
The final stage now removes the blockages of those rows before the fill
(commit ``bc5e184``). On the development build the rebuilt final top has
fill in every row of the band but the one that the PLL's keep-out
overlaps, and sign-off's LVS and DRC checks passed on it (7 of 7 and 3 of
3 items). The change touches only the final stage, so the routed database
is that of run T28.

7. Release call on bc5e184
==========================

One ``make signoff SIGNOFF_FLAGS=--release`` call ran on a clean clone of
commit ``bc5e184``, with an empty build folder and an empty home, and
took 135 minutes. Its top has the routed layout of run T28: the top's
place and route DEFs and the slice's route and final DEFs are the same
files as those of the development build by their checksums, and the
top's final DEF differs from T28's by the fill under the PLL ring alone.
The development build's LVS and DRC checks of section 6 and the drawing
of the layout picture ran beside the call's build. The steps are given in
the following table.

==========================  ======  ===========  ==============================================
Step                        Name    Time (min)   Result
==========================  ======  ===========  ==============================================
Build of both levels        --      26           Slice and top layouts, extraction and views
``ann_slice``, whole        S20     37           SIGNOFF PASS, 29 passed, record compared
``ann_top``, whole          T30     60           SIGNOFF PASS, 30 passed, record compared
Own checks                  --      12           Every one passed
``flat-timing``             F16     2            PASS, +36.8 / +6.9 ps
``check-handoff``           H11     3            PASS, every comparison equal
``output-loads``            L7      2            PASS, limits 61, 49 and 17 fF
``power-sources``           P4      0.4          PASS, 529.0 mW at TT with stated power
==========================  ======  ===========  ==============================================

The memory in use peaked at 28.7 GiB in the slice's run and 35.4 GiB in
the top's. The top's record check compared its figures with those of run
T26 and passed within its bounds, 2% of each figure and 2% of the 10 ns
period for a slack::

    PASS  record       18 of 18 items passed, 0 s
    figures: ... cell_area_um2=12117 wire_length_um=6.0142e+05 power_mw=508.14
    period_ns=10 setup_slack_ns=0.03678 hold_slack_ns=0.006919 ...
    SIGNOFF PASS ann_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The main figures of the release layout are given in the following table
beside those of run T26, whose figures the record holds. T26's static
drop and load limits are those of runs T27 and L6, on the same layout.

==================================  ===============  ===============
Figure                              T26              T30
==================================  ===============  ===============
Setup slack, SS (ps)                +20.2            +36.8
Hold slack, FF (ps)                 +6.2             +6.9
Flat setup / hold (ps)              +20.0 / +6.3     +36.8 / +6.9
Forwarded-clock setup / hold (ps)   +20.0 / +34.9    +61.5 / +40.8
Power, workload at SS (mW)          509.0            508.1
Cells placed, without fill          65,528           64,459
Cell area (um2)                     12,219.7         12,116.6
Wire length (um)                    604,065          601,419
Top static drop, VDD / VSS          3.22% / 4.49%    2.02% / 1.32%
SLVT share, placed / final          5.0% / 6.9%      5.3% / 8.3%
Load limit, clk_south / clk_north   35 / 22 fF       61 / 49 fF
Load limit, data outputs            48 fF            17 fF
==================================  ===============  ===============

The worst setup path at SS runs inside the exact scorer, from
``u_exact_scorer.low_product[14][0]`` to ``u_exact_scorer.partial[3][13]``,
with no hold cell on it. The survivors of the top's mutant check are
mutants 2, 31 and 105, as in release 1.3. The data outputs' load limit is set by the ``HB1xp67`` hold buffer
that drives ``req_valid`` (design review, finding 56).

8. Not checked
==============

The power and IR drop figures rest on the SRAMs' stated power and
typical-only models, and the top's on the slice's views, so they are
estimates. The comparison of the top's Liberty views in sign-off's timer
was not made again. The fix of the ``req_valid`` driver was not tried.
CI was not run here on commit ``bc5e184``, whose change from ``b67b542``,
on which CI passed at its landing, is the fill of the final stage.
