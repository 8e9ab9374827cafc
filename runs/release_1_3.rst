.. ===========================================================================
.. release_1_3.rst  Release 1.3 sign-off
.. ===========================================================================

====================
Release 1.3 sign-off
====================

1. Change
=========

Release 1.3 is built from the RTL at full size. It holds two changes to
release 1.1's RTL. Lock is ORed with ``test_mode`` ahead of the core reset
event and the lock synchronizer, the change that release 1.2 had made as
an ECO on release 1.1's routed top. The exact scorer reserves a result
buffer with a query's last candidate beat instead of its first, and a
query with no candidate takes no buffer, its result held in a four-entry
order queue of the results unit (design review, finding 47). The slice's
RTL is unchanged. The ECO's patches, stage and configuration are removed,
the top's shift constraints lose the bound on lock, and its sign-off
configuration loses the shift-mode lock crossing.

The bench's ``burst`` run gained a last phase with queries of 48
candidates around queries of none, two or three and two empty queries in
a row, their vectors held until every request is out and then returned
back to back, with ``north_ready`` at 1. It fails on any refused candidate
beat. The refused cycles are given in the following table.

======================  =======================  ================
Queries (candidates)    RTL before the change    Release 1.3
======================  =======================  ================
48, 0, 48               14, first at t+12        0
48, 2, 48               6                        0
48, 3, 48               2                        0
48, 0, 0, 48            24                       0
48, 1, 1, 48            16                       7, first at t+19
48, 1, 1, 1, 48         0                        0
======================  =======================  ================

Cycle t is the transfer of the first query's last vector beat. The last two
rows are printed and not judged. In the case of 48, 1 and 1 candidates the
third query's last beat waits while the first two lists fill both result
buffers, until the first list has been sent, and the fourth query's beats
fill the candidate FIFO behind it. In the last row the host's limit of four
outstanding queries holds the fifth back.

2. Runs
=======

Both levels were built by make on the development build at commit
``2dea247``, whose RTL, constraints and flow are those of the release. The
runs are given in the following table. The slice's whole run ran beside
the project's bad-input checks, and the last 23 minutes of the top's
beside the first steps of a CI run.

==========================  ======  ===========  ==========================================
Run                         Name    Time (min)   Result
==========================  ======  ===========  ==========================================
``ann_slice``, whole        S17     60           SIGNOFF PASS, 28 passed, figures recorded
``ann_top``, layout groups  --      21           PARTIAL, 6 passed, figures recorded
``ann_top``, whole          T25     97           SIGNOFF PASS, 29 passed, figures recorded
``flat-timing``             F13     5            PASS in both modes at SS and FF
``check-handoff``           H8      7            PASS, every comparison equals sign-offs
``output-loads``            L4      --           PASS
``power-sources``           P2      --           PASS, 526.7 mW at TT with stated power
==========================  ======  ===========  ==========================================

The whole runs wrote their figures to ``runs/signoff.csv`` with
``--record``, so their record check was not compared. The slice's figures
equal those of release 1.1's run S16. The top's figures are its own. Its
record check was not run against a record written by an earlier run, and
no call with the release bars was made.

3. Figures
==========

The main figures of the top are given in the following table beside
release 1.1's (run T24).

==================================  ===============  ===============
Figure                              Release 1.1      Release 1.3
==================================  ===============  ===============
Setup slack, SS (ps)                +32.9            +23.0
Hold slack, FF (ps)                 +6.5             +6.2
Flat setup / hold (ps)              +29.6 / +6.5     +22.9 / +6.1
Power, workload at SS (mW)          505.8            506.1
Static IR drop, VDD / VSS           2.02% / 1.99%    2.02% / 1.82%
PLL pair drop, VDDPLL / VSSPLL      0.53% / 1.15%    0.53% / 1.15%
Cells synthesized                   52,312           52,313
Cells placed, without fill          60,437           60,580
Flops                               18,709           18,734
Excepted / timed endpoints          2,880 / 96,165   2,876 / 96,287
Line / branch coverage              99.8% / 99.5%    99.8% / 99.6%
Mutants caught, all / control       93.3% / 95.0%    93.3% / 95.0%
==================================  ===============  ===============

The worst setup path at SS runs from ``u_exact_scorer.low_product[30][0]``
to ``u_exact_scorer.partial[7][17]``, one of the multiplier paths that set
it in release 1.1 as well (run record Top setup margin across builds). The
order queue adds 25 flops to the results unit, and the shift-mode lock
crossing's exception is gone. The worst hold at FF is 6.2 ps.

The survivors of the top's mutant check are mutants 2, 31 and 105. Mutant
105 holds ``issue_build`` through a reset, the edit that release 1.1's
draw numbered 104, which ``make prove-mutant-104`` proves to change no
output outside reset. Mutant 31 is caught by the clock mux unit check
(``make sim-bench-cases``, case ``ref_mux_functional_leg``).

4. Own checks
=============

Every own check passed on the build: the layout, VT and wiring checks of
both levels, both equivalence proofs (37 and 38 s), flat timing, the clock
tree, the PLL pair's drop, the scan shift of both levels, the scan capture
with lock steady, dropped and unknown, the four-state simulation, the
worst paths, the output loads and the power by source. The bad inputs of
the layout, timing and bench checks and of the scan capture failed as they
must. Two bad inputs were replaced, because they no longer failed on the
new netlist. Setting ``test_mode`` to 0 in shift took ``scan_clk`` off the
spine's registers, so flat timing stopped before its lock item. It now
holds the other input of lock's OR gate at 0, and lock then reaches nine
reset and lock synchronizer flops. Tying open that OR in the netlist
changed no capture in 4 or 16 patterns, because synthesis folds
``test_mode`` into the test-mode branch of the core reset event. The scan
capture's bad input now gives ``core_down`` the lock net, and both of its
comparisons fail at chain 49 bit 1853.

5. Not checked
==============

No ``make signoff`` call was made on a clean checkout of the release, so
the release bars were not applied and the record check was not compared
in a whole run. The power and IR drop figures rest on the SRAMs' stated
power and typical-only models, and the top's on the slice's views, so they
are estimates. The comparison of the top's Liberty views in sign-off's
timer (run record Hand-off check in sign-off's timer) was not made again.
The case of 48, 1 and 1 candidates stays open.
