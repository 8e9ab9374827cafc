.. ===========================================================================
.. top_ir_drop.rst  Static drop of the top's mesh
.. ===========================================================================

=========================
Static drop of the top
=========================

1. Cause
========

The top's sign-off IR check feeds each net over its bump pads on M9 and
takes every slice as one load of 117 mW. The analysis spreads that load
over the slice's M6 supply straps and joins each strap at its middle, so
the whole of a slice's current enters the top grid along the vertical
centre line of the slice. With M7 straps of 0.544 um every 10 um, half a
pitch apart for VDD and VSS, the nearest M7 via to that line was 1.9 to
3.1 um away, and most of the drop lay in the M6 strap between them and in
the V6 cuts. The largest currents in the first run's current report were
3.4 to 3.7 mA on M6 segments ending at x = 118.26 um, the centre of the
west slices.

The VDD bumps were also half a pitch west of the VSS bumps, so the VSS
columns passed 2.8 um from the slice centres and the VDD columns 22 um
away. VSS therefore dropped less than VDD in every run.

2. Fix
======

Both bump arrays now stand on the same columns, with the VSS array 25 um
north of the VDD array. The PLL still takes the two VSS sites just south
and north of its centre, and the VDD site over the PLL is left out. The M7
straps run in VDD and VSS pairs, 0.4 um apart, every 10.152 um. That pitch
is the gap between the two slice columns (294.408 um) divided by 29, so a
pair straddles the centre line of every slice.

Candidate grids were first compared by a static analysis of the pdn stage
with only the slices' power, which gave the same 3.55% and 2.90% as
sign-off on the old grid. Wider M7 straps (1.0 um) and a 5 um M7 pitch
gained 0.2 to 0.6 points. The pairs on the centre lines gained 0.8 on VDD
and 1.6 on VSS, and the common bump columns took VDD from 2.79% to 2.03%.
These trial figures are from scripts that were not kept.

3. Results
==========

The sign-off IR check on the routed top gave the figures in the following
table, at the slow corner and 0.63 V.

========  =======  ===================================  ========  ========  =======  =======
Run       Commit   Grid                                 VDD       VSS       VDDPLL   VSSPLL
========  =======  ===================================  ========  ========  =======  =======
T5        bd2ef3a  M8 and M9 1.6 um every 10 um         5.3%      3.9%      --       --
T6        8f0cca6  M8 and M9 1.5 um every 5 um          3.56%     2.90%     0.53%    1.15%
T7        23f5674  T6, M7 pairs, common bump columns    2.03%     1.76%     0.53%    1.15%
========  =======  ===================================  ========  ========  =======  =======

The limit is 2.5% at the top and 2.0% for the PLL pair. The PLL pair's
drop was also read by the project's own script from the per-net results
of run T7: 3.35 mV on VDDPLL and 7.23 mV on VSSPLL against 12.6 mV.

Run T7 routed with no router violation and +1.3 ps of setup slack at the
end of routing. In the same sign-off run, slack, placement, grid and
macros passed. Its routing check did not finish, because a router
process was stopped when the machine ran out of memory, so routing is left
to the whole sign-off run.
