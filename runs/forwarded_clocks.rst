.. ===========================================================================
.. forwarded_clocks.rst  Port budgets from the forwarded clocks
.. ===========================================================================

==================================
Port budgets from forwarded clocks
==================================

1. Cause
========

The south, request and result budgets counted from the mean arrival of
core_clk at the port registers, which the host cannot see. The host clocks
its side from ``clk_south`` and ``clk_north``, so the budgets now count
from those pins, and the half-period bound that held each forwarded edge
near the mean is gone.

The tree builder had taken each forwarded clock buffer for a register and
hung it on a leaf beside the south or north port registers. In run T10 the
pin therefore saw the edge a leaf buffer and the port buffer after those
registers. Timed from the pins on that layout, the worst port path was the
request input at -1.1 ps at SS, and every south input still carried the
hold padding that the mean reference had asked for (about 180 ps at SS on
``south_data[142]``).

=======================================  =========  ==========
Forwarded clock at SS, layout of T10     Pin (ps)   Registers
=======================================  =========  ==========
``clk_south`` (leaf 241, edge buffer)    610.3      545 to 557
``clk_north`` (leaf 157, edge buffer)    601.0      534 to 554
=======================================  =========  ==========

2. Fix
======

The tree stage now finds the leaf net that clocks most of each forwarded
clock's port registers and tries that net and up to three nets above it
on the same branch as the forwarded buffer's input, keeping the one whose
arrival at the pin comes nearest the registers' mean at SS. The choice
and every candidate are written to ``cts.forwarded.rpt``. Flat timing
checks each interface and direction against its forwarded clock, fails
on a miss or on a budget that counts from another clock (bad input
``south_budget_mean``, which fails south input setup at -19.4 ps), and
writes the table of section 3.

A variant that also moved the buffer beside the chosen net and sized it
for the wire to the pin balanced as well, but gave the same slack, so the
simpler one stands.

Two more changes were needed to route the top with the 50 scan ports.
Global routing found the spine's channels beside the PLL keep-out up to 9
wires over capacity, and detailed routing ended with 2,460 violations
there, all between x = 220 and 300 um and y = 220 and 260 um. Soft
blockages 10 um wide beside the keep-out keep the global placer out of
those channels, and the congestion report fell from about 2,500 entries
to 42 with a clean detailed route. A run that left hold repair out of the
global-route step, to save the hold cells that its estimate of the gated
clock nets (up to 145 ps on one net) asks for, did not route, and was
dropped. A first sign-off of the new constraints found five pins over the
slew limit after the routed hold rounds, so each routed round now also
counts and repairs slew violations.

3. Result
=========

Run F6 is flat timing of both levels at commit ``e52bf1b``. Every
interface passes in both directions at both corners, and each forwarded
clock arrives within the span of its port registers.

=========  =========  =========  ==========  ==========  ===============  ===============
Corner     Interface  Direction  Setup (ps)  Hold (ps)   Pin (ps)         Registers (ps)
=========  =========  =========  ==========  ==========  ===============  ===============
SS         South      In         +30.2       +103.9      453.8 to 519.3   455.1 to 527.0
SS         Request    In         +49.1       +154.3      453.8 to 519.3   455.0 to 525.8
SS         Results    Out        +134.7      +90.9       468.2 to 535.9   455.6 to 534.5
FF         Request    Out        +251.6      +51.1       278.6 to 317.9   280.7 to 325.0
FF         Results    Out        +229.7      +44.8       284.8 to 325.0   277.0 to 324.6
=========  =========  =========  ==========  ==========  ===============  ===============

The whole design reads +11.9 ps setup at SS and +10.2 ps hold at FF in the
functional mode. The routed top carries 3,588 hold cells, against 2,567 in
run T10. The full table of every interface is in the integration notes
(section 2.2).

4. Not checked
==============

The forwarded clocks are balanced on the estimate of the placed tree, and
the extracted offset is only read, not bounded, by flat timing. The
sign-off command's own checks of these constraints are in the whole runs
of the release build.
