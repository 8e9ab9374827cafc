.. ===========================================================================
.. top_scan_chains.rst  Spine scan chains on 10 port pairs
.. ===========================================================================

===============================
Spine scan chains on 10 pairs
===============================

1. Cause
========

The top's chain length check failed on every spine chain. The spine's
18,695 scan flops shared 8 chains, and the 95 flops of the reference and
APB domains opened the last one, so the chains held 2,325 flops and the
last 2,420. That is over the planned bound of about 2,000 and 500 flops
longer than the longest slice chain, so the spine alone set the shift
time of the block. The same check on the top rebuilt at ``b32c1de``
gave::

    FAIL  scan_chain  scan_in[40] to scan_out[40]  2325 flops, limit 2000
    FAIL  scan_chain  scan_in[47] to scan_out[47]  2420 flops, limit 2000
    check_layout ann_top: FAIL, 8 of 35 items failed

2. Fix
======

The top's scan ports grow from 48 to 50 bits. The slices keep bits 0 to
39, and the spine takes 10 chains on bits 40 to 49, whose tie-off in the
RTL covers the two new pairs. The new pins follow the existing pairs at
the east end of the spine's south edge, which now holds 485 pins at
0.116 um instead of 481 at 0.117 um.

The stitch gives every spine chain the same share of all spine scan
flops. The last chain's two columns are narrower by the 95 reference and
APB flops that open it, so that chain is no longer the longest. The
placement stage reported::

    Scan chain 40: 1870 flops, x 236.7 to 242.2 um, in at 236.7 5.8, out at 241.4 7.1
    Scan chain 49: 1869 flops, x 288.3 to 294.2 um, in at 255.9 4.8, out at 291.2 48.3

3. Results
==========

Both tops were built from an empty top build folder on the same slice
build, with 4 threads. The top at ``b32c1de`` repeats the figures of
runs T7 and T10 (+1.3 ps after routing, one flop swapped to SLVT and
+9.1 ps after the final stage). The new top (run T11) was built from the
files of commit ``1df785a``. The figures are given in the following
table.

=========================================  ==========================  ==========================
Figure                                     Before (``b32c1de``)        After (``1df785a``)
=========================================  ==========================  ==========================
Spine chains                               8                           10
Spine chain length (flops)                 2,325 (seven), 2,420        1,869 (five), 1,870 (five)
Longest chain of the block (flops)         2,420, spine                1,920, slice
Shifts of the top's scan simulation        2,932                       2,432
Top chain length check                     FAIL, 8 of 35 items         PASS, 0 of 37 items
Setup at SS after routing (ps)             +1.3                        +14.3
Hold at FF after routing, func (ps)        +12.1                       +10.4
Hold at FF after routing, shift (ps)       +12.1                       +9.3
Cells after routing                        61,595                      61,319
SLVT share                                 11.5%                       8.5%
Final stage's setup ECO                    1 cell, +9.1 ps             0 cells, +14.3 ps
=========================================  ==========================  ==========================

The scan shift simulation of the new top netlist with its four slices
passes through all 50 chains::

    chain 40 length 1870 ok
    chain 49 length 1869 ok
    50 chains, 95459 flops on passing chains, 2432 shifts

Its cut-chain case still fails as it should, on chain 43 with the output
unknown after 3,000 shifts. The layout check's two chain cases fail on
the new top as expected, on ``scan_in[46]`` (broken) and ``scan_in[49]``
(ends on a synchronizer stage). Equivalence of the final top to the RTL
passed in 24 s, ``make test`` passed, and sign-off's lock and design
checks passed.

The timing of the new top was checked by the runs in the following
table. Sign-off ran its placement, macro, grid, routing, constraint and
slack checks on the final top, as CI does, and passed all six. Its worst
hold is now a shift path from ``south_data[150]`` into ``u_ingress``.

=========================================  ==========================  ==========================
Check                                      Run T10 or F4               Run T11
=========================================  ==========================  ==========================
Sign-off worst setup, at SS (ps)           +9.7                        +18.7
Sign-off worst hold, at FF (ps)            +12.0                       +8.9
Flat setup at SS, func / shift (ps)        +9.1 / +1173.7              +11.9 / +1160.0
Flat hold at FF, func / shift (ps)         +10.2 / +10.2               +10.2 / +8.3
Clock tree check                           PASS                        PASS
Vt and wiring checks of the top            PASS                        PASS
=========================================  ==========================  ==========================

4. Not checked
==============

The whole sign-off runs of both levels were not run on the new top. The
new layout has 276 fewer cells than the top rebuilt at ``b32c1de`` and a
lower SLVT share, so the top's figures in ``runs/signoff.csv`` are
expected to move, and its record check was not run. The slice's own
checks were not run again, because its sources did not change.
