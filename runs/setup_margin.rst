.. ===========================================================================
.. setup_margin.rst  Top setup margin across builds
.. ===========================================================================

==============================
Top setup margin across builds
==============================

1. Two builds, two margins
==========================

Release 1.0 signed the top off at +37.8 ps of setup at SS (run T14). A
trial top built on slice views written from the kit's extraction of the
slice, which differ from the release's views by 12 ps at most in their
port figures, came out at +14.3 ps (run T15, commit ``ff0babe`` with the
slice's abstract stage reading ``extract.spef``). Both were rebuilt here
and their 20 worst setup paths read with ``make worst-paths``, which
times both levels as one design in the functional mode at SS and splits
each path's delay into cells, wire and clock. The clock term is the
launch clock's arrival less the capture clock's and the reconvergence
credit, so a positive value is skew against the path.

The following table gives the paths by unit.

=====  ============================  =====  ==============  ==========  =========  ==========  ==========
Run    Start to end                  Paths  Slack (ps)      Cells (ps)  Wire (ps)  Clock (ps)  Hold cells
=====  ============================  =====  ==============  ==========  =========  ==========  ==========
T14    exact scorer to top 10        2      +37.5 to +43.9  515 to 520  14 to 21   +20         1
T14    exact scorer, internal        2      +37.7 to +39.2  474 to 476  42         +38         3
T14    reset control to registers    7      +38.8 to +44.7  487 to 499  32 to 39   +31 to +32  3 to 4
T14    slices, internal              8      +40.1 to +43.2  512 to 513  1 to 2     +21 to +25  0
T14    results to ``north_data``     1      +42.0           231         16         +16         4
T15    ``south_data`` to ingress     18     +14.3 to +22.8  234 to 292  0 to 15    none        3 to 7
T15    ``south_kind`` to ingress     2      +15.6 to +16.6  280         8          none        5
=====  ============================  =====  ==============  ==========  =========  ==========  ==========

In T15 every one of the 20 paths runs from a south input to its ingress
register, and almost all of its delay is the port buffer and the hold
cells in front of the register. The worst path, from ``south_data[217]``,
reads as follows at SS, and has 96.9 ps of hold slack at FF::

     888.3 v south_data[217] (in)
      50.7 v input5095/Y (HB1xp67_ASAP7_75t_L)
      96.1 v hold6793/Y (HB4xp67_ASAP7_75t_L)
      81.5 v hold6794/Y (HB4xp67_ASAP7_75t_L)
      61.4 v hold9111/Y (HB3xp67_ASAP7_75t_L)
    1178.0   data arrival time
    1192.3   data required time
      14.3   slack (MET)

The same path in T14 had two hold cells, +56.5 ps of hold and +122.8 ps
of setup. The south inputs are budgeted at 360 ps outside against
``clk_south``, so their window between hold at FF and setup at SS is
narrow, and a hold cell costs about 2.4 times its FF delay at SS.

2. Cause
========

The hold cells on the south inputs were sized far beyond their need. The
padding was traced stage by stage on a build with router-extracted slice
views (run T18 below). On global routes, before the repair, the path from
``south_data[230]`` had +6.7 ps of hold at FF against a margin of 12 ps.
The repair padded it to +91.8 ps, which took its setup at SS from 221.1
to 21.9 ps. Run with the layout tool's option that pads only up to the
margin, the same repair left it at +23.2 ps of hold and 257.5 ps of setup,
and inserted 599 hold cells over the top where it had inserted 2,960. The
hold repair had kept slack in hand beyond its margin, and how much of it
landed on a narrow window such as the south inputs' depended on the
build. In T14 it fell on paths with room to spare, in T15 on the south
inputs. The setup repair is not the cause: on the same global routes it
left that path's hold and setup unchanged.

A first fix gave the functional inputs a hold budget of 1 ns in shift
mode, where their check against the mean arrival counts the 5% derate on
both clock paths with no reconvergence credit. It removed the shift-mode
part of the padding but not the overshoot, and the worst setup fell to
+10.9 and +13.2 ps (runs T16 and T17). Sign-off's constraint check then
failed it, because every shift-mode input budget must reach down to 0, so
it was taken back.

3. Fix and result
=================

The top's hold repairs, at the clock tree, on global routes and on the
extracted rounds, pad to their margin alone (``tools/hooks.tcl``). The
hold margins are unchanged: 6 ps at the clock tree and on the extracted
rounds, 12 ps on global routes. The repair rounds after detailed routing
now also time the kit's extraction of the saved DEF, as sign-off does,
in place of the router's own extraction.

Each fix was built twice, on slice views from the kit's extraction (as
the release now writes them) and on slice views from the router's own
extraction of the same slice (as release 1.0 wrote them). The comparison
build's abstract stage extracts the slice in its own session. The
following table gives the top's worst setup at SS and hold at FF on the
kit's extraction, from timing of both levels as one design where such a
run was made (T14, T15, T18 to T21 for setup, T14, T18 and T20 for hold)
and from the flow's extracted repair rounds otherwise.

=====  =======  ===================================  ===========  ========
Run    Commit   Flow                                 Setup (ps)   Hold (ps)
=====  =======  ===================================  ===========  ========
T14    a0e2309  Release 1.0, router views            +37.5        +4.8
T15    ff0babe  Release 1.0, kit views               +14.3        --
T16    5c34319  Shift budget 1 ns, kit views         +10.9        +9.2
T17    5c34319  Shift budget 1 ns, router views      +13.2        +9.4
T18    7e8ea64  Pad to margin, kit views             +28.5        +6.4
T19    7e8ea64  Pad to margin, router views          +25.5        +6.7
T20    8f57e1f  Pad to margin, shift budget 0, kit   +35.5        +6.2
T21    8f57e1f  Same, router views                   +36.5        +6.2
T22    91d46e0  Release 1.1, clean build             +29.6        +6.5
=====  =======  ===================================  ===========  ========

The two builds of the final flow (T20, T21) lie 1.0 ps apart, where T14
and T15 lay 23.2 ps apart. The top of T20 was synthesized on earlier slice
views than the release's, because the synthesis stage did not yet take
them as inputs, so the release's clean build (T22) has another top
netlist and layout. Sign-off gives it +32.9 ps of setup and flat timing
+29.6 ps, 5.9 ps below T20 and 6.9 ps below T21. Over the three builds
of the final flow the worst setup moved by 6.9 ps, against 23.2 ps between
T14 and T15, and in each of them the worst path is the exact scorer's. The 20 worst paths of T20, T21 and T22 are of
the same kinds, as given in the following table.

=====  ============================  =====  ==============  ==========  =========  ==========  ==========
Run    Start to end                  Paths  Slack (ps)      Cells (ps)  Wire (ps)  Clock (ps)  Hold cells
=====  ============================  =====  ==============  ==========  =========  ==========  ==========
T20    ``north_ready`` to results    7      +35.5 to +40.5  270 to 280  10 to 14   none        1
T20    exact scorer, internal        5      +36.1 to +43.1  475 to 522  2          +31 to +35  0
T20    slices, internal              8      +40.1 to +43.2  512 to 513  1 to 2     +21 to +25  0
T21    ``north_ready`` to results    9      +36.5 to +44.4  292 to 301  3 to 10    none        2 to 3
T21    slices, internal              9      +40.1 to +46.7  512 to 532  1 to 2     +8 to +25   0
T21    exact scorer                  2      +44.7 to +46.6  494 to 499  3 to 14    +35 to +54  0
T22    exact scorer                  11     +29.6 to +43.7  468 to 509  3 to 12    +18 to +36  0
T22    slices, internal              8      +40.1 to +43.2  512 to 513  1 to 2     +21 to +25  0
T22    ``north_ready`` to results    1      +40.5           308         5          none        2
=====  ============================  =====  ==============  ==========  =========  ==========  ==========

The exact scorer's paths run from its product and operand registers,
behind one clock gate, to its partial sums, behind another. The two
gated trees split high in the core tree, so each side carries about
200 ps of clock path of its own, and the 5% derate on it sets about
35 ps of skew against the path. That term is the same in every build
here and is left as it is.

4. Not checked
==============

Runs T15 to T21 were timed by the project's own timing and the flow's
reports only. The sign-off command's checks ran on the release build
(run T22, Release 1.1 sign-off). The comparison builds (T17, T19, T21)
were made with a patched abstract stage that is not committed. Paths
behind the exact scorer's clock gates were not changed.
