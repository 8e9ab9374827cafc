.. ===========================================================================
.. unit_checks.rst  Unit checks and the surviving mutants
.. ===========================================================================

======================================
Unit checks and the surviving mutants
======================================

1. Cause
========

Six mutants survived the bench in runs M3 and M4 (sign-off from a clean
checkout, section 4). Each changes a state inside one unit that no port
of the bench's runs showed, and the specification did not state that
state. The mutants are listed in the following table, with the change as
the sign-off command's mutant netlist makes it.

=====  ======  ===================================================================
Level  Mutant  Change
=====  ======  ===================================================================
slice  24      Stage 8 valid bit of lane 3 keeps its value while ``reset_n`` is low
slice  103     Stage 7 valid bit of lane 4 keeps its value while ``reset_n`` is low
slice  102     Lane 1's ``busy`` without its two preparation terms
slice  31      Query slot freed in a cycle without a release while the tree's
               operand points at it, and not by its release
top    2       List place 9 of one lane also takes the pop's value when an insert
               above place 8 meets a pop
top    104     ``issue_build`` of slice 0's sequencer takes its next value while
               ``reset_n`` is low
=====  ======  ===================================================================

Mutants 24 and 103 were described earlier as a flop reset to 1 and a flop
without reset. Both keep their flop's value through a reset of any length,
so a lane with a code in that stage leaves the reset with it, and a stale
code enters its list. The next scan start empties the list before the
merge reads it, so no port changes.

2. Fix
======

The design specification (section 3.6) now states the query slots, a
lane's busy and pipeline valid bits after a reset edge, and the order of a
lane's list, and that an insert never meets a pop. The bench binds a check
of these rules to the query buffer, each lane and each lane list (design
specification, section 11). The checks run in every RTL run of the bench.
Flat netlists hold none of these modules, so the gate-level runs and the
mutant runs of the sign-off command build without them.

Each check was run on an edited copy of the RTL in ``tests/cases/``
(``make sim-bench-cases``, all 12 bench runs for each case, in the
simulator's four-state mode). Four copies carry the edits of slice
mutants 24, 103, 102 and 31. A lane edit acts in the mutant's own lane of
each slice, which the copy finds by its instance name. The other two break
the rules that top mutant 2 needs broken: a lane whose ``busy`` leaves out
its last four stages, so that the merge pops a list while codes still
enter it, and a list compare without the score's sign.
Every case failed the bench with the message of its check, for example::

    ERROR: tb/ann_tb.sv:2203: BENCH FAIL lane after a reset edge: pipeline valid x0000000, busy x
           Time: 2499  Scope: ann_tb.dut.u_slice0.g_lane[3].u_lane.u_state_check
    ERROR: tb/ann_tb.sv:2210: BENCH FAIL lane not busy 1 cycles after its scan start
           Time: 2205903  Scope: ann_tb.dut.u_slice0.g_lane[1].u_lane.u_state_check
    ERROR: tb/ann_tb.sv:2138: BENCH FAIL query slots 00 valid, 01 taken by queries
           Time: 2021691  Scope: ann_tb.dut.u_slice0.u_query_buffer.u_slot_check

In the copies of mutants 31 and 102 the bench's own port checks found no
error in any run, and only the unit check failed. The mutant flop of
mutants 24 and 103 is unknown from the start in four-state runs and stays
so through the first reset. From a start of ones, as the sign-off
command repeats a mutant run, the check read ``pipeline valid 10000000,
busy 1`` (mutant 24) and ``01000000`` (mutant 103) in the run
``crossing_resets``.

Top mutant 2 acts only when an insert meets a pop while place 9 scores
above place 8. The checks ``Insert and pop`` and ``List order`` found
neither in any RTL run, so the mutant is listed as unable to act.

Top mutant 104 changes ``issue_build`` in the cycle after the first edge
of a reset, which the tree reads only with ``issue_valid``. A miter of the
sequencer and a copy with the mutant's edit (``make prove-mutant-104``)
starts both from one state of any value, lets every reset last at least
two edges, as the core's reset synchronizer releases it, and asserts that
every output agrees outside reset and every register but ``issue_build``
agrees always. The proof passed by induction at depth 4 in under a
second, and its covers show that the edit acts and that a LUT build
follows a reset::

    [sequencer_prove] summary: successful proof by k-induction.
    [sequencer_prove] DONE (PASS, rc=0)
    [sequencer_cover] summary:   reached cover statement ... sequencer_miter.sv:130.5-130.39 step 1
    [sequencer_cover] summary:   reached cover statement ... sequencer_miter.sv:131.5-131.83 step 131

The same proof on a copy that keeps ``issue_valid`` through a reset
(``make prove-mutant-104-case``) failed at step 1 with a counterexample.

3. Results
==========

The sign-off command's mutant and coverage checks were run for each level
with 4 threads on commit ``819d458`` (runs M5 and M6), and again after the
merge that widened the scan ports to 50 bits, which changed the bench and
the top's RTL, on commit ``109adfb`` (runs M7 and M8). On the merged tree
the bench also passed its 12 runs in the simulator, and all six cases
failed again. In runs M5 and M6 the coverage and mutant checks took 584 s
and 1,037 s at the slice and 632 s and 1,586 s at the top, and passed::

    PASS  mutants      2 of 2 items passed, 1037 s
            note: survivor 24 (all): rtl/ann_lane.sv:334: 'stage_valid[stage] <= 1'b0' inverted, ...
    PASS  mutants      2 of 2 items passed, 1586 s
            note: survivor 2 (all): rtl/ann_lane_list.sv:102: u_slice1.g_lane[1].u_lane.u_list.moved[9] ...

Runs M7 and M8 gave the same figures and the same survivors. The results
against runs M3 and M4 are given in the following table.

==================================  ===========  ===========  ===========  ===========
Figure                              Slice M3     Slice M5/M7  Top M4       Top M6/M8
==================================  ===========  ===========  ===========  ===========
Line / branch coverage (%)          99.7 / 99.0  99.7 / 99.0  99.8 / 99.5  99.8 / 99.5
Mutants caught, all / control (%)   93.3 / 90.0  93.3 / 90.0  96.7 / 95.0  96.7 / 95.0
Survivors                           4            4            2            2
==================================  ===========  ===========  ===========  ===========

The sign-off command still counts the six mutants as survivors, because
its mutant runs build the bench on the flat mutated netlist. What each
now meets is given in the following table.

=====  ======  =======================================================  ==========================
Level  Mutant  Answer                                                   Shown by
=====  ======  =======================================================  ==========================
slice  24      Check ``Lane after reset``                               Case ``lane_valid_held``
slice  103     Check ``Lane after reset``                               Case ``lane_valid_kept``
slice  102     Check ``Lane preparation``                               Case ``lane_busy_late``
slice  31      Check ``Query slots``                                    Case ``slot_release_inverted``
top    2       Unable to act: checks ``Insert and pop`` and             Every RTL bench run
               ``List order`` hold
top    104     Equivalent at the sequencer's outputs outside reset      ``prove-mutant-104``
=====  ======  =======================================================  ==========================

With the checks in place, the clean bench passed all 12 runs in the
simulator (``make sim-bench``) and the nine runs from random start states
(``make sim-random-start``). The coverage checks of runs M5 to M8 build
the RTL bench in Verilator, with the checks inside each lane, and each
ended all 12 runs in BENCH PASS. The code that the mutant runs build from
holds no check.

4. Not checked
==============

The unit checks do not run on netlists, so the gate-level runs and the
sign-off command's mutant runs are without them. The gate-level runs were
not repeated. A lint-only Verilator build of the bench with the slice's
flat gate-level netlist from an earlier whole sign-off run, as that run's
gate-level check built it, ended without error. The copies of mutants 24
and 103 passed the runs ``core_resets``, ``crossing_resets`` and
``workload`` from a start of zeros, because no reset of these runs met
lane 3 or 4 with a code in the mutant's stage. They fail from unknown or
all-ones starts only.
The proof of mutant 104 covers the sequencer alone. Inside a reset the
mutant's ``issue_build`` may differ for one cycle, and the tree's build
flags, which have no reset, may take that value. They are read only with
their stage's valid bit, which the reset clears, and this was argued from
the RTL, not proven. A reset of a single edge was not considered, because
the core's reset is never that short. The separate Verilator build of the
bench (``make sim-bench-verilator``) was not run.
