.. ===========================================================================
.. handoff_timer.rst  Hand-off check in sign-off's timer
.. ===========================================================================

==================================
Hand-off check in sign-off's timer
==================================

1. Failure
==========

On the release 1.1 build (commit ``91d46e0``), the hand-off check timed the
top on the slice's views and failed one of its eight comparisons with
sign-off (run H4)::

    FAIL  setup             func ss                       29.6 ps, sign-off 32.9 ps, -3.3 ps apart (at most 3)

Both timers report the same path, from ``u_exact_scorer.query_operand[10]``
to ``low_product[1][10]``, on the same netlist, parasitics and
constraints. The project's timer gives it 2.2 ps more cell and wire delay
and 1.1 ps less clock reconvergence credit. The same timer also gives a
path from an input port to an output port no reconvergence credit,
although both budgets count from one reference pin. The check had added
that credit itself (91.1 ps at SS in shift mode), so it read sign-off's
figure through its own correction and not through the views.

2. Cause and fix
================

The views were not at fault: the difference lies between two timers. The
check's comparison with sign-off now runs in OpenROAD, the timer of the
sign-off command, so that a difference can only come from the hand-off
files. The port-to-port correction is dropped, because that timer gives
the credit itself.

A first session in OpenROAD had crashed in shift mode. The script asked
for an arrival in the middle of its walk over the path ends, and the new
search freed the ends that were still to be read. Every slack is now read
before any other timing command.

The flat comparison and the comparison of the Liberty views with the
netlist stay in the project's timer, because flat timing and the views
come from that timer.

A bad input was added: the hand-off SDC with the core clock 10 ps short.
The check fails on it with::

    FAIL  setup             func ss                       22.9 ps, sign-off 32.9 ps, -10.0 ps apart (at most 3)

All 12 bad inputs of the check fail as expected.

3. Results
==========

The check ran on the hand-off set of the release 1.1 build with the new
script (run H5, commit ``d5b0b0b``). Its comparisons with sign-off are
given in the following table, beside those of run H4.

======  ======  ==========  ==========  ==========  ==========
Mode    Corner  Setup H4    Setup H5    Sign-off    Hold H5
======  ======  ==========  ==========  ==========  ==========
func    SS      +29.6       +32.9       +32.9       +15.1
func    FF      +182.2      +182.1      +182.1      +6.5
shift   SS      +1,240.1    +1,240.3    +1,240.3    +15.1
shift   FF      +1,592.2    +1,592.3    +1,592.3    +6.5
======  ======  ==========  ==========  ==========  ==========

Hold equals sign-off's in all four, as it did in H4. The flat comparison
is unchanged and within 1.1 ps of flat timing. The check took 3.0 minutes.

4. Liberty views in sign-off's timer
====================================

In a trial, the comparison of the top's Liberty views with its netlist was
run in OpenROAD as well. The views agree with the netlist within 3 ps at
most ports, but are up to 11.1 ps pessimistic at SS at the hold check of
``north_valid`` (493.6 ps in the view, 504.7 ps in the netlist), and up to
7.0 ps at ``req_valid`` and ``south_ready``. The netlist gets
reconvergence credit there that the views were written without. Views
written by OpenROAD's own timing model command on the same layout were
315 ps optimistic at the hold check of ``apb_ready`` at SS, so the views
are still written by the project's timer. A chip timed in OpenROAD on the
top's views therefore sees at most 11.1 ps less margin than the block has,
at checks with more than 90 ps of slack.

5. Not checked
==============

The flat comparison was not run in OpenROAD. It is compared with flat
timing, which runs in the project's timer because OpenROAD cannot read the
flow's databases. The trial views written by OpenROAD were not checked
further.
