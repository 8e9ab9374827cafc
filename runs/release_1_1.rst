.. ===========================================================================
.. release_1_1.rst  Release 1.1 sign-off from a clean checkout
.. ===========================================================================

=======================
Release 1.1 sign-off
=======================

1. Run
======

``make signoff SIGNOFF_FLAGS=--release`` ran once on a fresh clone of
commit ``91d46e0``, with an empty build folder and an empty home folder,
with the default of 8 jobs for the sign-off command. It built both levels
from synthesis to GDS, with the slice's views, the extraction of both
levels and the top's hand-off set, ran the whole configuration of the
sign-off command on each level with its release bars, and then every own
check of the project on the same build. The steps are given in the
following table, with the peak of the machine's memory in use during each,
sampled every 10 s by the call itself. Nothing else ran on the machine
during the build and the two whole runs.

====================================  ===========  ===========  ===============================================
Step                                  Time (min)   Peak (GiB)   Result
====================================  ===========  ===========  ===============================================
Build, both levels to GDS and views   29.4         --           Done
Sign-off, ``ann_slice`` (S14)         42.6         28.5         SIGNOFF PASS with the release bars, 29 passed
Sign-off, ``ann_top`` (T22)           60.4         34.2         SIGNOFF FAIL, 29 passed, record failed
``check-layout-ann_slice``                         0.9          PASS, 53 items
``check-layout-ann_top``                           --           PASS, 37 items
``check-vt-ann_slice``                             0.9          PASS, SLVT 7.2% final, 8.9% placed
``check-vt-ann_top``                               1.1          PASS, SLVT 11.1% final, 5.8% placed
``check-wiring-ann_top``                           1.5          PASS, 9 items
``equivalence-ann_slice``                          2.7          EQUIVALENT in 26 s
``equivalence-ann_top``                            2.7          EQUIVALENT in 26 s
``flat-timing``                                    2.7          PASS in both modes at SS and FF (run F10)
``check-handoff``                                  2.2          FAIL, one comparison 3.3 ps apart (run H4)
``check-clock-tree``                               2.7          PASS at both levels, both modes, SS and FF
``check-pll-drop``                                 --           PASS, 0.53% on VDDPLL and 1.15% on VSSPLL
``sim-scan-slice``                                 --           BENCH PASS, 10 chains
``sim-scan-top``                                   --           BENCH PASS, 50 chains
``sim-xcheck``                                     --           BENCH PASS
``worst-paths``                                    2.8          PASS, worst +29.6 ps
``output-loads``                                   2.6          PASS (run L1)
``power-sources``                                  3.1          PASS, 526.0 mW at TT
Whole call                            141.3        34.2         Two steps failed
====================================  ===========  ===========  ===============================================

The own checks took 9.0 minutes together. A peak of -- means that no
sample of 10 s fell in the step.

The slice's whole run passed. The top's whole run passed 29 checks and
failed its record check on one figure::

    FAIL  record       17 of 18 items passed, 0 s
            fail excepted_endpoints: 2880, recorded as 2882 (within 0.02)

The record had been written by runs of the sign-off command on a
development build (runs S13 and T20). In that build the top's synthesis
stage had not run again after the slice's abstract changed, because its
stamp did not cover the slice's views, so the top's netlist (52,351 cells)
and layout differed from those of the clean build (52,312 cells). The
stage now takes the slice's views as inputs (commit ``c9907e0``). The
record was then written again by runs of the top's groups with
``--record`` on the release build itself (section 3), and the top's whole
run was repeated against it (section 4).

2. Figures
==========

The main figures of the two whole runs are given in the following table.

==================================  =================  =================
Figure                              ann_slice (S14)    ann_top (T22)
==================================  =================  =================
Setup slack, SS (ps)                +28.7              +32.9
Hold slack, FF (ps)                 +12.1              +6.5
Power, workload at SS (mW)          116.5              505.8
Static IR drop, VDD / VSS           0.41% / 0.37%      2.02% / 1.99%
Line / branch coverage              99.7% / 99.0%      99.8% / 99.5%
Mutants caught, all / control       93.3% / 90.0%      96.7% / 95.0%
Cells synthesized                   78,229             52,312
Cells placed, without fill          88,069             60,437
==================================  =================  =================

Flat timing of both levels on the same build (run F10) is given in the
following table.

======  ======  ==========  ==========
Mode    Corner  Setup (ps)  Hold (ps)
======  ======  ==========  ==========
func    SS      +29.6       +15.1
func    FF      +182.2      +6.5
shift   SS      +1,150.1    +15.1
shift   FF      +1,538.1    +6.5
======  ======  ==========  ==========

The hand-off check (run H4) timed the block from the hand-off set alone.
Flat, it agrees with flat timing within 1.1 ps in both modes at SS and
FF. On the slice's views it agrees with sign-off within 0.2 ps but in one
place, the functional setup at SS, where it gives +29.6 ps against
sign-off's +32.9 ps and fails its 3 ps bound. The path is the same in both
(``u_exact_scorer.query_operand[10]`` to ``low_product[1][10]``). The
project's timer gives it 2.2 ps more delay and 1.1 ps less reconvergence
credit than sign-off's timer on the same netlist and parasitics.

3. Record
=========

After the release call, the top's groups were run on the release build
with ``--record`` (size, placement, routing, slack, exceptions, sdc,
constrained, clocks and power, 8 jobs, all passed). They wrote the top's
figures of ``runs/signoff.csv`` again, as given in the following table.
The slice's figures, written by run S13 on the same slice layout, were
within their bounds in S14 and stay as they are.

======================  ==========  ==========
Figure                  Before      After
======================  ==========  ==========
Synthesized cells       52,351      52,312
Cell area (um2)         11,476.1    11,515.9
Excepted endpoints      2,882       2,880
Timed endpoints         96,166      96,165
Setup slack (ns)        0.036071    0.032924
Hold slack (ns)         0.006127    0.006458
Power (mW)              505.665     505.833
Wire length (um)        581,973     574,012
======================  ==========  ==========

4. Top's whole run again
========================

The top's whole run with the release bars was then repeated on the release
build, against the new record, with 8 jobs (run T23). It passed every
check in 59 minutes::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ann_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

5. Not checked
==============

The release call itself did not pass: the top passed only in the repeated
run, and no single call has yet passed both levels and every own check.
The hand-off check's miss is a difference between two timers, and the
check was not changed. The
power and IR drop figures rest on the SRAMs' stated power and
typical-only models, and the top's on the slice's views, so they are
estimates. The crossing of ``lock`` in shift mode is taken on its reason.
