.. ===========================================================================
.. release_1_1_final.rst  Release 1.1 sign-off in one call
.. ===========================================================================

=================================
Release 1.1 sign-off in one call
=================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--release`` ran once on a fresh clone of
commit ``4f3b7a1``, with an empty build folder and an empty home folder,
with the default of 8 jobs for the sign-off command. Nothing else ran on
the machine during the build and the two whole runs. The call differs
from the first release 1.1 call (release 1.1 sign-off) only in the
hand-off check, whose comparison with sign-off now runs in sign-off's own
timer (hand-off check in sign-off's timer).

The steps are given in the following table, with the peak of the
machine's memory in use during each, sampled every 10 s by the call
itself.

====================================  ===========  ===========  ===============================================
Step                                  Time (min)   Peak (GiB)   Result
====================================  ===========  ===========  ===============================================
Build, both levels to GDS and views   28.9         --           Done
Sign-off, ``ann_slice`` (S15)         38.1         32.1         SIGNOFF PASS with the release bars, 29 passed
Sign-off, ``ann_top`` (T24)           58.3         30.2         SIGNOFF PASS with the release bars, 30 passed
``check-layout-ann_slice``                         --           PASS, 53 items
``check-layout-ann_top``                           1.1          PASS, 37 items
``check-vt-ann_slice``                             1.2          PASS, SLVT 7.2% final, 8.9% placed
``check-vt-ann_top``                               --           PASS, SLVT 11.1% final, 5.8% placed
``check-wiring-ann_top``                           1.5          PASS, 9 items
``equivalence-ann_slice``                          2.5          EQUIVALENT in 23 s
``equivalence-ann_top``                            2.8          EQUIVALENT in 23 s
``flat-timing``                                    2.7          PASS in both modes at SS and FF (run F11)
``check-handoff``                                  2.1          PASS, every comparison within 1.1 ps (run H6)
``check-clock-tree``                               2.7          PASS at both levels, both modes, SS and FF
``check-pll-drop``                                 --           PASS, 0.53% on VDDPLL and 1.15% on VSSPLL
``sim-scan-slice``                                 --           BENCH PASS, 10 chains
``sim-scan-top``                                   --           BENCH PASS, 50 chains
``sim-xcheck``                                     --           BENCH PASS
``worst-paths``                                    2.8          PASS, worst +29.6 ps
``output-loads``                                   2.7          PASS (run L2)
``power-sources``                                  3.1          PASS, 526.0 mW at TT
Whole call                            136.1        32.1         All steps passed
====================================  ===========  ===========  ===============================================

The own checks took 10.9 minutes together. A peak of -- means that no
sample of 10 s fell in the step. The call ended with::

    SIGNOFF PASS ann_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ann_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff steps: all passed

``signoff/pending`` was empty.

2. Figures
==========

Both levels were rebuilt exactly as in the first release 1.1 call: the
synthesized netlists and final DEFs of both levels are the same files,
and every figure of both sign-off reports is the same, apart from the
time of the RTL simulation. The record check passed at both levels
against ``runs/signoff.csv``, which holds the figures of that build. The
main figures are given in the following table.

==================================  =================  =================
Figure                              ann_slice (S15)    ann_top (T24)
==================================  =================  =================
Setup slack, SS (ps)                +28.7              +32.9
Hold slack, FF (ps)                 +12.1              +6.5
Power, workload at SS (mW)          116.5              505.8
Static IR drop, VDD                 0.41%              2.02%
Mutants caught, all / control       93.3% / 90.0%      96.7% / 95.0%
Cells synthesized                   78,229             52,312
Cells placed, without fill          88,069             60,437
==================================  =================  =================

The hand-off check (run H6) timed the block from the hand-off set alone.
Its results are given in the following table, in ps.

======  ======  ==========  ==========  ==========  ==========  ==========  ==========
Mode    Corner  Setup,      Sign-off    Setup,      Flat        Hold,       Hold,
                views                   flat        timing      views       flat
======  ======  ==========  ==========  ==========  ==========  ==========  ==========
func    SS      +32.9       +32.9       +29.6       +29.6       +15.1       +15.1
func    FF      +182.1      +182.1      +182.2      +182.2      +6.5        +6.5
shift   SS      +1,240.3    +1,240.3    +1,149.0    +1,150.1    +15.1       +15.1
shift   FF      +1,592.3    +1,592.3    +1,538.5    +1,538.1    +6.5        +6.5
======  ======  ==========  ==========  ==========  ==========  ==========  ==========

Hold equals sign-off's and flat timing's figure in every row. The output
loads, the power by source at TT, the worst paths and the clock tree
figures are the same as in the first call.

3. Not checked
==============

The power and IR drop figures rest on the SRAMs' stated power and
typical-only models, and the top's on the slice's views, so they are
estimates. The crossing of ``lock`` in shift mode is taken on its reason,
and the tester must mask what it captures. CI ran on a clean clone of
commit ``0e8e8e6``, which holds this call's commit and adds only records
and documents, and passed all 25 steps in 59 minutes (3,536 s).
