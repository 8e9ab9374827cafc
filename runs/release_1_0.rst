.. ===========================================================================
.. release_1_0.rst  Release 1.0 sign-off from a clean checkout
.. ===========================================================================

=======================
Release 1.0 sign-off
=======================

1. Run
======

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14`` ran once on a
fresh clone of commit ``a0e2309``, with an empty build folder and an empty
home folder. It built both levels from synthesis to GDS, with the slice's
abstract and timing views, the extraction of both levels and the top's
hand-off views, ran the whole configuration of the sign-off command on
each level with its release bars, and then every own check of the
project on the same build. Every step passed. The call took 77.5
minutes, as given in the following table.

====================================  ===========  ===================================================
Step                                  Time (min)   Result
====================================  ===========  ===================================================
Build, both levels to GDS and views   7.5          Done
Sign-off, ``ann_slice`` (S12)         26.4         SIGNOFF PASS with the release bars, 29 passed
Sign-off, ``ann_top`` (T14)           39.0         SIGNOFF PASS with the release bars, 30 passed
Own checks, in the order below        4.6          All passed
``check-layout-ann_slice``                         PASS, 53 items
``check-layout-ann_top``                           PASS, 37 items
``check-vt-ann_slice``                             PASS, SLVT 8.9% of the placed cells
``check-vt-ann_top``                               PASS, SLVT 3.7% of the placed cells
``check-wiring-ann_top``                           PASS, 9 items
``equivalence-ann_slice``                          EQUIVALENT in 27 s
``equivalence-ann_top``                            EQUIVALENT in 23 s
``flat-timing``                                    PASS in both modes at SS and FF (run F9)
``check-handoff``                                  PASS, within 1.0 ps of sign-off (run H3)
``check-clock-tree``                               PASS at both levels, both modes, SS and FF
``check-pll-drop``                                 PASS, 0.53% on VDDPLL and 1.15% on VSSPLL
``sim-scan-slice``                                 BENCH PASS, 10 chains
``sim-scan-top``                                   BENCH PASS, 50 chains
``sim-xcheck``                                     BENCH PASS
====================================  ===========  ===================================================

The sign-off command refuses ``--record`` in a release run, so the
release call compares its figures with the record that an earlier build
of the same layout wrote (section 3). The layout is the same: the DEF of
both levels and their extracted parasitics are equal line for line,
dates aside, in both builds. ``signoff/pending`` is empty.

2. Figures
==========

The main figures are given in the following table. The record check of
both whole runs compared them with ``runs/signoff.csv`` and found every
one within its bound.

==================================  =================  =================
Figure                              ann_slice (S12)    ann_top (T14)
==================================  =================  =================
Setup slack, SS (ps)                +29.2              +37.8
Hold slack, FF (ps)                 +4.9               +5.4
Static IR drop, VDD (%)             0.41               2.02
Power, workload at SS (mW)          116.5              506.3
Line / branch coverage (%)          99.7 / 99.0        99.8 / 99.5
Mutants caught, all / control (%)   93.3 / 90.0        96.7 / 95.0
Cells, final layout                 87,823             61,881
Router and DRC violations           0                  0
==================================  =================  =================

Flat timing of both levels (run F9), on the parasitics of the extraction
stage, is given in the following lines of its output. Every core-clock
interface passes against its forwarded clock with at least +42.0 ps of
setup and +38.0 ps of hold (integration notes, section 2.2).

.. code-block:: text

   mode   corner    setup wns    setup tns     hold wns     hold tns
   func   ss             37.5          0.0         28.0          0.0
   func   ff            192.3          0.0          4.8          0.0
   shift  ss           1137.2          0.0         28.0          0.0
   shift  ff           1488.5          0.0          4.8          0.0
   flat-timing: PASS

3. First build and the hand-off fix
===================================

A first release build, on a clean clone of commit ``a9a5670``, gave the
same layout. Its two whole runs stopped at once, because the call then
asked for ``--release`` and ``--record`` together. The record was written
by runs of the sign-off command's groups alone with ``--record`` (bench,
size, placement, routing, slack, exceptions, sdc and power on both levels,
then constrained and clocks, and the top's power again once the slice's
whole run had written the slice's power), and that ``runs/signoff.csv``
is the one the release call compared with. Two fixes followed on that
build: the bench's unit checks moved to a file that only the project's
own simulator runs compile (commit ``6fdc2c7``), and the top's crossing
entries gained the lock crossing in shift mode (commit ``4a3aeec``). The
whole runs then passed with the release bars (runs S11 and T13, with the
figures above).

One own check failed on that build. The hand-off check (run H2) timed the
top from the hand-off files at +24.4 ps of setup in func at SS, 13.4 ps
below sign-off's +37.8 ps, as in the following lines. The hand-off SPEF
was then the router's own extraction, which reads about 8% more
capacitance than the kit's extraction rules on the top's nets (101.2 pF
against 93.0 pF in all), and flat timing, which read the same parasitics,
gave the same +24.4 ps (run F8).

.. code-block:: text

   FAIL  setup             func ss                       24.4 ps, sign-off 37.8 ps, -13.4 ps apart (at most 8)
   FAIL  setup             shift ff                      1553.8 ps, sign-off 1544.9 ps, +8.9 ps apart (at most 8)

A new stage extracts each filled level with the kit's rules and the
platform's via resistances, and the top's hand-off views, flat timing and
the clock tree check read it (commits ``e1ad46a`` to ``a0e2309``). The
hand-off check now allows 3 ps. Its results in the release call (run H3)
are given in the following lines, and each Liberty view of the top agrees
with the netlist at its ports within 0.4 ps.

.. code-block:: text

   mode   corner        setup     sign-off         hold     sign-off
   func   ss             37.5         37.8         28.0         28.1
   func   ff            192.3        192.2          5.7          5.7
   shift  ss           1227.3       1227.8         26.5         27.5
   shift  ff           1544.8       1544.9          5.7          5.4
   check-handoff: PASS

Flat timing's hold at FF moved from +7.2 ps to +4.8 ps with the new
parasitics, inside a slice, against the slice's own sign-off figure of
+4.9 ps.

4. Not checked
==============

The power and IR drop figures rest on the SRAMs' stated power and
typical-only models, and the top's on the slice's views, so they are
estimates. The crossing of ``lock`` in shift mode is taken on its reason
and not verified by the sign-off command.

The slice's timing views, which the top's sign-off and hand-off use, are
still written on the router's own extraction of the slice. Their port
constraints differ by up to 12 ps from views written on the kit's
extraction of the same routed slice. Such views were written once at SS
and FF in a session outside the project's checks, and the hand-off files
were timed with them in place of the slice's views. The top's worst setup
and hold in both modes came out as in section 3, and its worst slack
across the slice boundaries moved by 2.7 ps at most, as given in the
following table (func mode, ps). Flat timing, which reads the kit's
extraction of both levels, is not affected. A trial build of the top on
such views, with the slice's abstract stage reading the extraction,
gave a different top layout. Sign-off's slack check passed on it with
+14.3 ps of setup at SS and +10.4 ps of hold at FF, against +37.8 ps and
+5.4 ps here, and flat timing gave +14.3 ps. The trial was not taken into
the release.

======  ======  ===========  ===========  ============  ============
Corner  Check   Into slices  Into slices  Out of        Out of
                (views)      (kit)        slices        slices (kit)
                                          (views)
======  ======  ===========  ===========  ============  ============
SS      Setup   +127.6       +130.3       +315.5        +314.9
SS      Hold    +168.4       +167.6       +49.7         +48.9
FF      Setup   +379.1       +381.8       +469.7        +467.7
FF      Hold    +82.2        +80.2        +19.7         +20.4
======  ======  ===========  ===========  ============  ============

Sign-off's mutant check lists six survivors, which the project's unit
checks and a sequential proof answer outside its bench (record of the unit
checks).
