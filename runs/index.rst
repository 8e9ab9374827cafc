.. ===========================================================================
.. index.rst  Table of layout runs
.. ===========================================================================

================
Runs of the flow
================

Each run below is a full-size build of one level at LANES = 6, with 8
threads. Slack is setup at SS and hold at FF, as the flow reports it
(estimated wires up to the clock tree, extracted parasitics after routing),
unless the row names a sign-off run. Area is the standard-cell area without
macros.

===  =========  ===========  =======  ========  ========  =========  ========  ===  ==========
Run  Level      Stage        Commit   WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2)
===  =========  ===========  =======  ========  ========  =========  ========  ===  ==========
S1   ann_slice  place        ec73606  -11.6     -36.4     --         --        --   13,298
S2   ann_slice  place        ba2b85f  +22.4     0         --         --        --   14,214
S3   ann_slice  cts          dce953a  +19.6     0         --         --        --   14,504
S4   ann_slice  route        b1d0302  +42.3     0         +7.4       0         0    14,583
S5   ann_slice  sign-off     b1d0302  +47.0     0         +1.3       --        0    14,460
T1   ann_top    place        8cc0037  +11.3     0         --         --        --   10,837
T2   ann_top    cts          86a26c4  +2.7      0         +6.6       --        --   11,463
T3   ann_top    route        5444994  +3.2      0         --         0         0    11,670
T4   ann_top    sign-off     47e2eef  +9.1      0         +3.6       --        0    11,486
S6   ann_slice  sign-off ir  6de8889  --        --        --         --        --   --
F1   both       flat         a070f2c  +7.7      0         +8.3       --        --   --
T5   ann_top    sign-off ir  bd2ef3a  --        --        --         --        --   --
T6   ann_top    sign-off ir  8f0cca6  --        --        --         --        --   --
T7   ann_top    route        23f5674  +1.3      0         --         0         0    11,730
S7   ann_slice  sign-off     3c99ff9  +16.0     0         +5.7       --        0    14,451
T8   ann_top    sign-off     f74fef5  +9.7      0         +12.0      --        0    11,571
S8   ann_slice  sign-off     f74fef5  +16.0     0         +5.7       --        0    14,451
T9   ann_top    sign-off     8654d7a  +9.7      0         +12.0      --        0    11,571
F2   both       flat         8654d7a  -33.5     -36.0     +10.2      --        --   --
M1   ann_top    mutants      dd26023  --        --        --         --        --   --
M2   ann_slice  mutants      dd26023  --        --        --         --        --   --
F3   both       flat         8bd9e12  -2.0      -2.0      +10.2      --        --   --
F4   both       flat         70554ee  +9.1      0         +10.2      --        --   --
S9   ann_slice  sign-off     70554ee  +16.0     0         +5.7       --        0    14,451
T10  ann_top    sign-off     70554ee  +9.7      0         +12.0      --        0    11,571
M3   ann_slice  mutants      17c796d  --        --        --         --        --   --
M4   ann_top    mutants      17c796d  --        --        --         --        --   --
G1   ann_slice  gatesim      17c796d  --        --        --         --        --   --
G2   ann_top    gatesim      17c796d  --        --        --         --        --   --
T11  ann_top    route        1df785a  +14.3     0         +9.3       0         0    11,731
F6   both       flat         e52bf1b  +11.9     0         +10.2      --        --   --
H1   ann_top    hand-off     1ab2680  +9.1      --        +12.1      --        --   --
M5   ann_slice  mutants      819d458  --        --        --         --        --   --
M6   ann_top    mutants      819d458  --        --        --         --        --   --
M7   ann_slice  mutants      109adfb  --        --        --         --        --   --
M8   ann_top    mutants      109adfb  --        --        --         --        --   --
S10  ann_slice  sign-off     7532233  +29.2     0         +4.9       --        --   --
T12  ann_top    sign-off     7532233  +37.8     0         +5.4       --        --   --
F7   both       flat         aff4c7a  +24.4     0         +7.2       --        --   --
S11  ann_slice  sign-off     6fdc2c7  +29.2     0         +4.9       --        0    14,398
T13  ann_top    sign-off     4a3aeec  +37.8     0         +5.4       --        0    11,612
F8   both       flat         a9a5670  +24.4     0         +7.2       --        --   --
H2   ann_top    hand-off     4a3aeec  +24.4     --        --         --        --   --
S12  ann_slice  sign-off     a0e2309  +29.2     0         +4.9       --        0    14,398
T14  ann_top    sign-off     a0e2309  +37.8     0         +5.4       --        0    11,612
F9   both       flat         a0e2309  +37.5     0         +4.8       --        --   --
H3   ann_top    hand-off     a0e2309  +37.5     --        +5.7       --        --   --
T15  ann_top    flat         ff0babe  +14.3     0         --         --        --   --
T16  ann_top    route        5c34319  +10.9     0         +9.2       0         --   --
T17  ann_top    route        5c34319  +13.2     0         +9.4       0         --   --
T18  ann_top    flat         7e8ea64  +28.5     0         +6.4       --        --   --
T19  ann_top    flat         7e8ea64  +25.5     0         +6.7       --        --   --
T20  ann_top    flat         8f57e1f  +35.5     0         +6.2       --        --   11,635
T21  ann_top    flat         8f57e1f  +36.5     0         +6.2       --        --   --
S13  ann_slice  sign-off     8f57e1f  +28.7     0         +12.1      --        0    14,412
S14  ann_slice  sign-off     91d46e0  +28.7     0         +12.1      --        0    14,412
T22  ann_top    sign-off     91d46e0  +32.9     0         +6.5       --        0    11,516
F10  both       flat         91d46e0  +29.6     0         +6.5       --        --   --
H4   ann_top    hand-off     91d46e0  +29.6     --        +6.5       --        --   --
L1   ann_top    output load  91d46e0  --        --        --         --        --   --
P1   ann_top    power        91d46e0  --        --        --         --        --   --
T23  ann_top    sign-off     91d46e0  +32.9     0         +6.5       --        0    11,516
H5   ann_top    hand-off     d5b0b0b  +32.9     --        +6.5       --        --   --
S15  ann_slice  sign-off     4f3b7a1  +28.7     0         +12.1      --        0    14,412
T24  ann_top    sign-off     4f3b7a1  +32.9     0         +6.5       --        0    11,516
F11  both       flat         4f3b7a1  +29.6     0         +6.5       --        --   --
H6   ann_top    hand-off     4f3b7a1  +32.9     --        +6.5       --        --   --
L2   ann_top    output load  4f3b7a1  --        --        --         --        --   --
E1   ann_top    ECO          76c4e0f  --        --        --         --        0    11,516
E2   ann_top    sign-off     76c4e0f  --        --        --         --        0    --
E3   ann_top    sign-off     b7ecdce  +32.9     0         +6.5       --        0    11,516
S16  ann_slice  sign-off     6bd74d4  +28.7     0         +12.1      --        0    14,412
E4   ann_top    sign-off     6bd74d4  +32.9     0         +6.5       --        0    11,516
F12  both       flat         6bd74d4  +29.6     0         +6.5       --        --   --
H7   ann_top    hand-off     6bd74d4  +32.9     --        +6.5       --        --   --
L3   ann_top    output load  6bd74d4  --        --        --         --        --   --
S17  ann_slice  sign-off     5386e1b  +28.7     0         +12.1      --        0    14,412
T25  ann_top    sign-off     d24419a  +23.0     0         +6.2       --        0    11,541
F13  both       flat         2dea247  +22.9     0         +6.1       --        --   --
H8   ann_top    hand-off     2dea247  +23.0     --        +6.2       --        --   --
L4   ann_top    output load  2dea247  --        --        --         --        --   --
P2   ann_top    power        2dea247  --        --        --         --        --   --
T26  ann_top    sign-off     462d142  +20.2     0         +6.2       --        --   12,220
F14  both       flat         6fcf351  +20.0     0         +6.3       --        --   --
H9   ann_top    hand-off     6fcf351  +20.2     --        +6.2       --        --   --
L5   ann_top    output load  ba7a8c3  --        --        --         --        --   --
S18  ann_slice  sign-off     e511c3e  +28.7     0         +12.1      --        0    14,412
T27  ann_top    sign-off     e511c3e  +20.2     0         +6.2       --        0    12,220
F15  both       flat         e511c3e  +20.0     0         +6.3       --        --   --
H10  ann_top    hand-off     e511c3e  +20.2     --        +6.2       --        --   --
L6   ann_top    output load  e511c3e  --        --        --         --        --   --
P3   ann_top    power        e511c3e  --        --        --         --        --   --
T28  ann_top    route        cc27b9c  +36.8     0         +6.9       --        --   12,117
S19  ann_slice  sign-off     b67b542  +28.7     0         +12.1      --        0    14,412
T29  ann_top    sign-off     b67b542  --        --        --         --        --   --
S20  ann_slice  sign-off     bc5e184  +28.7     0         +12.1      --        0    14,412
T30  ann_top    sign-off     bc5e184  +36.8     0         +6.9       --        0    12,117
F16  both       flat         bc5e184  +36.8     0         +6.9       --        --   --
H11  ann_top    hand-off     bc5e184  +36.8     --        +6.9       --        --   --
L7   ann_top    output load  bc5e184  --        --        --         --        --   --
P4   ann_top    power        bc5e184  --        --        --         --        --   --
===  =========  ===========  =======  ========  ========  =========  ========  ===  ==========

The records of the runs that decided something are in this folder:
slice placement and pipeline depth (S1, S2), slice clock tree and routing
(S3, S4), top clock tree and routing (T1 to T3), and the first flat timing
of both levels (F1). Run T4 is the sign-off command's placement, macro,
grid, routing, constraint and slack checks on the final top, timed with the
slice and PLL views. Run S6 reran the slice's IR check after the M5 straps
were halved in pitch: the static drop fell from 0.90% (VDD) and 1.07% (VSS)
to 0.39% on both. Runs T5 to T7 are the top's static drop, which fell
from 5.3% to 2.03% on VDD as the mesh was made denser and the M7 straps
were moved onto the slices' centre lines (top IR drop).

Runs S7 to T9 are whole runs of the sign-off command (whole sign-off runs).
The slice passed in S7 and again in S8 on a rebuilt layout with the same
figures, and the top passed in T9, once the slice's own run had judged the
rebuilt slice. Run F2 is the project's flat timing of both levels at the
commit of T9. Its one miss is an output budget that the flat session
measures from a slice register and sign-off from a spine register, which
runs F3 and F4 closed.
Runs M1 and M2 are the bench, mutant and coverage checks alone, after the
bench was strengthened against the mutants that survived S8 and T8.

Runs F3 and F4 are flat timing with the port budgets counted from the
spine's own reference registers, before and after the top's setup ECO
(flat timing, second record). Runs S9 and T10 are the whole sign-off runs
of ``make signoff`` on a clean checkout, and M3, M4, G1 and G2 the bench's
mutant, coverage and gate-level checks after the lane list probes were
added (sign-off from a clean checkout). The SLVT counts of that build's
placed and final layouts are in the same record. The cells and flops of
each unit, from a second synthesis of each level at the same RTL that
keeps every module, are written by ``make cells-by-unit`` to
``cells_by_unit.txt`` in this folder.

Run T11 is the top rebuilt with 10 spine chains on 50 scan ports, which
brought every spine chain under the longest slice chain (spine scan
chains on 10 pairs).

Run F6 is flat timing after the south, request and result budgets were
made to count from the forwarded clocks at their pins, with each forwarded
clock taken from its port registers' branch of the tree and the channels
beside the PLL keep-out kept free of logic (port budgets from forwarded
clocks).

Run H1 is the top timed from its hand-off views alone, with the slice's
and PLL's timing views, in both modes at SS and FF. Its worst setup and
hold lie within 7.1 ps of sign-off's on the same layout, and each Liberty
view of the top agrees with the netlist at its ports within 1.1 ps
(hand-off views of the top).

Runs M5 and M6 are the mutant and coverage checks after the bench gained
its unit checks of the query slots, the lanes and their lists, which
answer the six surviving mutants, and M7 and M8 the same checks after the
50-bit scan ports were merged (unit checks).

Runs S10, T12 and F7 time ``scan_en`` in shift mode at both levels, on
layouts built again with 4 threads (scan enable timed in shift mode).
S10 and T12 are the timing checks of the sign-off command alone.

Runs S11, T13, F8 and H2 are the first release build (release 1.0
sign-off, section 3): the whole runs of the sign-off command with its
release bars on both levels, flat timing of both levels and the hand-off
check, which failed, all on one build of a clean clone.

Runs S12, T14, F9 and H3 are the release build of one ``make signoff``
call with the release bars (release 1.0 sign-off), on the same layout as
S11 and T13. Flat timing and the hand-off views read the extraction stage
of each level, and the hand-off check agrees with sign-off within 1.0 ps.

Runs T15 to T21 are the top built twice for each step of the setup margin
work, once on slice views from the kit's extraction and once, in T17, T19
and T21, on views from the router's own extraction of the same slice
(top setup margin across builds). T15 is the trial top of release 1.0's
layout flow on the kit's views. Hold in T19 and T21 is the flow's
extracted figure. The top of T20 was synthesized on earlier slice views,
because the synthesis stage did not yet take them as inputs, so its
layout is not the release's. Run S13 is the slice's whole sign-off run
with ``--record`` on the layout of T20.

Runs S14, T22, F10, H4 and L1 are the release build of one ``make
signoff`` call with the release bars (release 1.1 sign-off). S14 passed,
T22 failed only its record check, and H4 failed by 0.3 ps on one
comparison. Run P1 is the power by source at SS, TT and FF on the same
build. The top's figures in ``signoff.csv`` were then written again by
runs of its groups with ``--record`` on that build, and run T23 is the
top's whole run with the release bars on the same build against that
record, which ended in SIGNOFF PASS.

Run H5 is the hand-off check on the same build, with its comparison with
sign-off made in sign-off's own timer. All eight figures equal sign-off's
(hand-off check in sign-off's timer).

Runs S15, T24, F11, H6 and L2 are the release build of one ``make
signoff`` call with the release bars, which passed every step: SIGNOFF
PASS at both levels and every own check (release 1.1 sign-off in one
call). Its layouts and sign-off figures are those of S14 and T22.

Runs E1 to E3 are the release 1.2 ECO on release 1.1's final top (release
1.2 ECO on the routed top). E1 is the stage on a scratch copy of the
build, whose DRC figure is the detailed router's on the three rerouted
nets. E2 and E3 are groups of the sign-off configuration ``ann_top_eco``
on the development build: E2 the frozen, crossings, routing, placement
and exceptions groups, E3 the record's groups and then the rest, in which
gatesim first failed on a stale patched copy and passed on a fresh one.

Runs S16, E4, F12, H7 and L3 are the build of the first release 1.2 call
of ``make signoff`` with the release bars, in which the slice passed and
the shipped top (``ann_top_eco``) failed only its record check, on three
bench figures that its record lacked (release 1.2 sign-off, first call).
F12, H7 and L3 ran on the ECO's top. Its layout is that of runs E1 to E3.

Runs S17, T25, F13, H8, L4 and P2 are release 1.3, built by make from the
RTL at commit ``2dea247`` on the development build, with the sign-off runs
made at the commits given (release 1.3 sign-off). S17 and T25 are whole
runs with ``--record``, both in SIGNOFF PASS. T25's layout is new, so its
figures differ from T24's. The slice's equal S16's.

Runs T26, F14, H9 and L5 are the top with four result buffers, built by
make from the RTL at commit ``462d142`` on the development build (release
1.4 sign-off). T26 is sign-off's groups whose figures the record holds,
run with ``--record``. Its route stage gave +20.0 ps of setup at SS, +6.3
ps of hold at FF and no violation. F14 and L5 take their port reference
register from the hand-off constraints, which the first hand-off check of
this layout showed was needed.

Runs S18, T27, F15, H10, L6 and P3 are the release call of ``make
signoff`` with the release bars on a clean clone of commit ``e511c3e``
(release 1.4 sign-off). S18 passed, and T27 failed only its IR check, on
the layout of T26. Run T28 is the top built with the rows under the PLL
ring's south side kept free of cells, with sign-off's IR and layout
groups, flat timing and the own checks of its layout. Its row gives the
flow's route stage and sign-off's slack group, which agree.

Runs S19 and T29 are a release call on a clean clone of commit ``b67b542``,
which builds the layout of T28 (release 1.4 sign-off). S19 passed, and
T29 was stopped after its LVS check had failed on four n-wells without a
tap under the PLL ring. Its slack check had passed, but its report was
not kept, so its row gives no figure.
Runs S20, T30, F16, H11, L7 and P4 are the release call on a clean clone
of commit ``bc5e184``, whose final stage fills those rows. The top's
routed layout is that of T28.
