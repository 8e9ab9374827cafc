.. ===========================================================================
.. eco_1_2.rst  Release 1.2 ECO on the routed top
.. ===========================================================================

=================================
Release 1.2 ECO on the routed top
=================================

1. Cause
========

In release 1.1 the reset synchronizers pass their ports straight through
in test mode, so the PLL's asynchronous ``lock`` reached ``core_down``,
``ctrl_enable`` and ``status_core_reset`` of the APB domain through
``core_event_raw_n``, and the non-scan ``u_lock_sync`` flops captured it
for ``STATUS.lock``. The PLL runs from ``scan_clk`` in test mode and may
lock or lose lock at any time, so every scan pattern had to mask those
registers. The change bounds lock with ``test_mode`` ahead of both loads
(``lock_bounded = pll_lock | test_mode``), so that in test mode the reset
event follows the three reset ports alone and ``STATUS.lock`` reads 1
(specification, Release 1.2 change).

The frozen design stays as release 1.1 built it. The RTL and bench change
is a set of patches in ``eco/`` that make applies to a copy under
``build/ann_top_eco/src``, and the layout change is a scripted stage on the
final database of release 1.1's top (``make eco-ann_top``).

2. The stage
============

The patched RTL's synthesis shows one new ``OR2x2`` of ``test_mode`` and
lock in the cone of the reset event and the lock synchronizer. It also
regroups the AND of the reset event, which the stage does not copy, since
only the OR changes the function. The stage takes lock from the last net of
its repair buffer chain (``_018861_``, ``net7``, ``net4``, ``net8916``,
``net6``, ``net8887``, ``net3``), whose three loads it moves to the new
gate's output, and ``test_mode`` from the net of its buffer tree nearest
the gate (``net1``). The gate goes into the sites of three fill cells
beside those loads, and no other cell moves. In a scratch session from the
edited DEF, every other net within 20 um of the changed nets' pins is made
special with its wires as special wires (8,942 nets, 196,955 shapes), the
rest are dropped from that session, and the three changed nets are routed
globally and in detail. Their wiring is spliced into the edited DEF, and
the last step puts back fill where the gate left sites free and saves the
database. The report of run E1 reads::

    lock nets from u_pll/lock: _018861_ -> net7 -> net4 -> net8916 -> net6 -> net8887 -> net3
    loads of net3: u_reset_ctrl.u_lock_sync.u_stage1/D, _087511_/E, _054909_/C
    fill removed: FILLER_28_4655, FILLER_28_4657, FILLER_28_4659
    cell added: u_reset_ctrl.lock_bounded_or (OR2x2_ASAP7_75t_L) at (252.45, 8.64) um, R0
    nets routed again: net3, net1, u_reset_ctrl.lock_bounded
    fill added: 0 cells

The detailed router reported no violation on the new wires. The three nets
are given in the following table.

=============================  ===========  ==========  ====
Net                            Before (um)  After (um)  Pins
=============================  ===========  ==========  ====
``net3`` (lock)                35.1         33.9        2
``net1`` (``test_mode``)       44.3         44.4        9
``u_reset_ctrl.lock_bounded``  --           2.1         4
=============================  ===========  ==========  ====

The stage repairs nothing else. Lock is bounded at 10 ns in functional
mode and starts no path in shift, and ``test_mode`` is held constant in
both modes, so no timing path changes by more than the gate's load on
``net1`` and ``net3``. The whole stage took 12 s.

3. Targets
==========

The targets of sign-off's frozen check were set from the patched
synthesis's cone and run E1, before the final run, as goals of at most one
cell added, no cell removed or moved, and three nets rerouted. No margin
was added. The stage runs on a fixed thread count from content stamps, so
it repeats exactly, and the router is given only the three changed nets,
so no other net can be rerouted. A run that needs more has done something
the change does not call for and must fail. Fill is not counted by the
check, so the three fill cells need no exception.

4. Results
==========

Run E1 was the stage on a scratch copy of release 1.1's build, at commit
``76c4e0f``. Runs E2 and E3 judged the ECO's top on the development build,
with the groups of sign-off's whole run in several calls. Run E2
(``76c4e0f``) ran the frozen, crossings, routing, placement and
exceptions groups, and all passed. Its frozen check read::

    PASS  frozen       6 of 6 items passed
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass placement: 0 changes
            pass clock_tree: 0 changes

with ``cells_added`` 1, ``cells_removed`` 0, ``cells_resized`` 0,
``cells_moved`` 0 and ``nets_rerouted`` 3. Run E3 (``b7ecdce`` to
``6bd74d4``, same layout) wrote the record's figures with the size,
placement, routing, slack, exceptions, sdc, constrained, clocks and power
groups, and then ran the remaining groups. Lock, design, equiv, rtl,
structure, macros, grid, IR drop, DRC, LVS, corners, parasitics and
electrical passed. Gatesim failed the ``apb`` run at gate level, because
the patched copy that it read had been written before the bench patch and
still expected the old behaviour. The sign-off call did not write that
copy, which is mended (design review, finding 46), and gatesim on a fresh
copy passed 24 of 24 items. The goals failed in that call only because
their figures come from groups that it did not run. The project's own
checks on the same build passed: flat timing, the clock tree, worst paths,
the layout, VT and wiring checks, the scan shift of all 50 chains, the
capture simulation, and both equivalence proofs.

Timing before and after is given in the following table.

=================================  ============  ============
Figure                             Release 1.1   Release 1.2
=================================  ============  ============
Sign-off setup at SS (T24, E3)     +32.9 ps      +32.9 ps
Sign-off hold at FF (T24, E3)      +6.5 ps       +6.5 ps
Flat setup at SS (F11, E3 build)   +29.6 ps      +29.6 ps
Flat hold at FF (F11, E3 build)    +6.5 ps       +6.5 ps
Excepted endpoints                 2,882         2,867
Timed endpoints                    96,165        96,163
Power, workload at SS              505.8 mW      505.8 mW
=================================  ============  ============

The 15 excepted and two timed endpoints fewer are the shift-mode paths
from lock, which the ECO's shift constraints no longer bound.

In the first release 1.2 call (run E4, release 1.2 sign-off, first call)
the stage gave the same files as in run E1, and the whole run of
``ann_top_eco`` passed 30 checks, the frozen check, the goals, gatesim,
DRC and LVS among them. It failed only its record check, because the
record's figures of run E3 had left out the bench group's three figures,
which have since been recorded.

5. Unchecked and open
=====================

- The functional proof against release 1.1's netlist runs with the
  control rule off, so glitches on clocks and resets are not judged by it.
- With its four patterns, the capture simulation finds release 1.1's
  fault at ``u_apb_regs.core_down`` only. ``ctrl_enable`` and
  ``status_core_reset`` showed no difference on release 1.1's netlist.
- The four-state capture counts only the bits that the steady capture
  knows. The steady capture holds 6,677 unknown bits in the slices'
  chains and none in the spine's.
- The DEF read in the stage's last step marks the four supply ports
  special. Sign-off's ports and pins checks found no change.
