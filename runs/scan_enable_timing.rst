.. ===========================================================================
.. scan_enable_timing.rst  Scan enable timed in shift mode
.. ===========================================================================

===============================
Scan enable timed in shift mode
===============================

1. Cause
========

Sign-off held ``scan_en`` at 0 in functional mode and at 1 in shift, at
both levels. Its tree to the scan enable of 95,459 flops and the test
enable of 776 clock gates was therefore bounded only in the layout flow.
There the top's functional constraints bound it by a maximum delay with no
hold check, and its shift scenes held it at 1 as sign-off did, so no stage
repaired its hold. Holding it at 1 also left the capture paths untimed at
the shift clock.

A top built from the same commit without the fix (4 threads), timed by
flat timing with the new shift constraints, missed hold from ``scan_en``
into the PLL configuration register::

    FAIL  scan_enable       shift ss                      setup 3705.2 ps, change at least 1615.2 ps before the next edge, hold -91.4 ps, change at least 677.5 ps after the last edge
    FAIL  scan_enable       shift ff                      setup 4670.4 ps, change at least 911.5 ps before the next edge, hold -56.3 ps, change at least 422.4 ps after the last edge

2. Fix
======

The shift constraints of both levels now time ``scan_en`` as an input on
``scan_clk``, with the outside share of the other ports in shift mode and
from the same reference: 5,036 ps in the slice and 4 ns at the top, 0 ps
early. The functional mode still holds it at 0. The slice's layout flow
times it against the core clock over 14 periods, and now takes the same
5,036 ps outside, so the flow closes it to the shift mode's bound (4 ps
tighter), hold included. The top's flow times it in its shift scenes from
the clock tree on. No flow script was changed.

Flat timing gained an item that reports the worst setup and hold from
``scan_en`` in shift mode, and fails when either has no path. A bad input
that holds ``scan_en`` at 1 fails it::

    FAIL  scan_enable       shift ss                      no setup path, no hold path

Each level buffers ``scan_en`` as a tree, counted from the final
netlists. In the slice, 501 buffers, 91 inverters and 4 delay cells reach
its 19,378 pins through 4 to 12 cells. In the spine, 480 buffers and 2
delay cells reach 18,723 pins and the four slice pins through 4 to 24
cells. The two delay cells (``hold6743``, ``hold6744``) were inserted by
the hold repair of the clock tree stage on the branch to the PLL
controller's request synchronizer. Only the shift scenes can ask for
them, because the functional mode has no hold check from ``scan_en``.

3. Results
==========

Both levels were built again with 4 threads. The timing checks of
sign-off (``--only slack,constrained,sdc,clocks,electrical,exceptions``)
ran on the slice as run S10 and on the top as run T12, and flat timing of
both levels is run F7. Every check passed, and the verdicts of S10 and T12
are PARTIAL only because the other checks did not run. The own clock tree
check passed too.

The following table gives the worst slack from ``scan_en`` in shift mode
at each level and corner, in ps. The top's run times the slices by their
timing views, and the flat run by their netlists and parasitics.

========  ======  ======  ===========  =========  ===========
Level     Run     Corner  Setup        Hold       Endpoints
========  ======  ======  ===========  =========  ===========
Slice     S10     SS      +4,283.9     +62.9      19,378
Slice     S10     TT      +4,459.6     +45.7      19,378
Slice     S10     FF      +4,548.7     +37.3      19,378
Top       T12     SS      +4,225.8     +98.1      18,727
Top       T12     TT      +4,706.9     +65.6      18,727
Top       T12     FF      +4,971.4     +48.0      18,727
Flat      F7      SS      +4,210.7     +105.1     --
Flat      F7      FF      +4,965.8     +53.3      --
========  ======  ======  ===========  =========  ===========

The slice's worst setup path in shift mode is now the one from ``scan_en``
to the test enable of a lane's clock gate. From F7, a change of
``scan_en`` must come at least 1,112.0 ps before the next rising edge of
``scan_clk`` at SS and 482.9 ps after the last, which the integration
notes (Scan) state as 1.2 ns and 0.5 ns. Earlier builds on this branch
gave 1,189.0 and 1,533.9 ps before the edge, so the figures move with
each layout.

The following table gives the figures of the top built without the fix
and with it, from the same commit of the flow, in ps. The flow's figures
are those of its routing stage, and the shift figures are flat timing
with the new constraints.

================================  ===============  ===============
Figure                            Without the fix  With it (F7)
================================  ===============  ===============
Flow setup, func, SS              +24.7            +24.4
Flow hold, func, FF               +10.5            +7.2
Flat setup, shift, SS             +1,139.0         +1,144.3
Flat hold, shift, SS              -91.4            +29.7
Flat hold, shift, FF              -56.3            +7.2
``scan_en`` setup, SS             +3,705.2         +4,210.7
``scan_en`` hold, SS              -91.4            +105.1
``scan_en`` hold, FF              -56.3            +53.3
================================  ===============  ===============

4. Unchecked
============

No whole sign-off run was made, so ``runs/signoff.csv`` still holds the
earlier timed endpoints and exceptions. Equivalence, the scan shift
simulations and the layout checks were not run on these layouts.

The bad inputs of the timing checks all failed as expected on the first
build of this branch, before the forwarded-clock budgets. On the final
build the new scan enable case and the five flat cases before
``flat_clock_stopped`` failed as expected. The flat session of that case,
in functional mode with the core clock stopped, had not ended after
35 minutes and was stopped, so it and the cases after it were not run
there.
