.. ===========================================================================
.. handoff_views.rst  Hand-off views of the top and their check
.. ===========================================================================

==========================
Hand-off views of the top
==========================

1. Cause
========

The top's hand-off folder held its abstract, a Liberty view at each
corner, the netlist with every fill cell, the parasitics and the
functional SDC. It held no shift SDC and none of the slice's views, which
its netlist instantiates four times, and no view named the corner, stage
or commit it came from. The GDS stood outside the folder, and ``make
gds-ann_top`` on an empty build folder stopped at the top's GDS, which
merges the slice's GDS that no rule had built::

    ERROR: RuntimeError: Unable to open file: /var/cache/schongau-views/ann_slice//final.gds (errno=2) in Layout.read
    ann_top gds: FAILED

2. Fix
======

The top's GDS now needs the slice's, and ``make views-ann_top`` writes
every file of the integration notes' hand-off list (section 9.1) into
``build/ann_top/views/``. Each Liberty view comes from a session with its
own corner loaded alone. Each SDC comes from a session of its mode with
SS and FF loaded and the parasitics read first, so that every reference
pin of a port budget is the register nearest the mean arrival at both
corners. The first line of each view names its kind, corner or mode,
stage, script and commit, for example::

    /* ann_top view=liberty corner=ff mode=func stage=final made_by=flow/ann_top/views.tcl commit=1ab2680aa7b5 */

The chip is taken to time the block from the top's netlist, parasitics and
SDC of each mode, with the slice's and PLL's Liberty views and the kit's
cells at the same corner, as the top's sign-off does. ``make
check-handoff`` times it so in a fresh session for each mode at SS and
FF, reading the hand-off folder alone after checking it against its
checksum list. It adds sign-off's port driver (``BUFx2_ASAP7_75t_L`` on
every input), which the hand-off SDC leaves to the chip, and compares the
worst setup and hold with sign-off's. It also checks each view's header,
the supply and temperature of each Liberty view, and the abstract's pins
against the netlist's ports. Each Liberty view of the top is then read as
one cell and timed at its ports against the netlist at the same corner,
with the clocks and case analysis that the SDC sets on ports.

The project's timer gives a path from an input port to an output port no
clock reconvergence credit, although both budgets count from the same
reference pin. Sign-off's timer gives it. The check adds the spread
between the late and early arrival at that pin to such a path and notes
it. In shift mode the worst setup path is of this kind (``rst_n`` to
``north_valid``)::

    NOTE  setup_ports  shift ss  1168.0 ps from rst_n to north_valid, 1262.8 ps with 94.8 ps credit at u_query_store.g_row[12].row_data[194]$_DFF_P_/CLK

3. Results
==========

Run H1 built the top and its views with 4 threads at commit ``1ab2680``,
and timed them with ``make check-handoff``. The sign-off figures are those
of ``signoff run signoff/ann_top.toml -D stage=final --only slack`` on the
same layout, which gave the figures of run T10. The following table gives
both, in ps.

=====  ======  ========  ========  =====  ========  ========  =====
Mode   Corner  Setup     Sign-off  Apart  Hold      Sign-off  Apart
=====  ======  ========  ========  =====  ========  ========  =====
func   SS      +9.1      +9.7      -0.5   +29.2     +29.0     +0.1
func   FF      +152.9    +151.4    +1.5   +12.1     +12.0     +0.1
shift  SS      +1262.8   +1257.6   +5.2   +29.2     +29.0     +0.1
shift  FF      +1575.3   +1568.2   +7.1   +12.1     +12.0     +0.1
=====  ======  ========  ========  =====  ========  ========  =====

A clean clone at the same commit built the same views with ``make
views-ann_top`` from an empty build folder in 11 minutes, the slice's and
the top's flows and both GDS included. Every view but the GDS has the
same checksum, and the check passed on it with the same figures. The GDS
differs in 1,326 bytes, the first of them in the library's date stamp,
and was not compared further.

The check allows 8 ps. The shift figures are furthest apart on the
``rst_n`` path, which crosses the die in about 710 ps of cells and wire.
The hand-off parasitics come from the route stage's extraction and
sign-off extracts its own, and with the two the path's delay differs by
5.2 ps at SS and 7.1 ps at FF.

The Liberty views agree with the netlist at every timed port check::

    PASS  model  ss  131 port checks, largest difference -1.1 ps at north_valid max (at most 3)
    PASS  model  tt  131 port checks, largest difference -0.3 ps at presetn max (at most 3)
    PASS  model  ff  131 port checks, largest difference -0.5 ps at north_valid min (at most 3)

Five bad inputs fail with the expected lines (``make
check-handoff-bad-inputs``). An SS Liberty view of the top relabelled FF,
which stands for a view written with both corners loaded, passes every
header and supply check and fails only at the ports. The slice's SS view in place of
its FF view also moves the worst hold at FF from +12.1 to -1.4 ps::

    FAIL  input   ann_top.spef      missing from build/flat/cases/handoff_missing_spef/handoff/inputs
    FAIL  model   ff                131 port checks, largest difference -396.2 ps at presetn max (at most 3)
    FAIL  header  ann_slice_ff.lib  corner=ss, not ff
    FAIL  header  ann_top_shift.sdc mode=func, not shift
    FAIL  error   handoff_timing    no sign-off report build/flat/cases/absent.json

4. Not checked
==============

The GDS is copied and checksummed but not read by the check. TT is timed
at the ports of the Liberty view only, not against sign-off. The Liberty
views hold no arcs for the south, request and result ports (integration
notes, section 9.2), so the 131 port checks cover the APB, reset and
reference ports alone. Paths between a register and a port keep the
timer's figure, with no credit added. One of them sets the worst setup in
func at FF (``south_valid`` to ``u_ingress.input_valid``), 1.5 ps from
sign-off's figure.

The check ran on the layout tool's timer, as the other own timing checks
do. Run once with the open timers (``sta`` and ``openroad``) in shift
mode at SS, it failed: the worst setup read +9,227.5 ps, a path between
two registers, which suggests that the port budgets of the hand-off SDC
were not applied. The cause was not looked into.

The run used the constraints of commit ``b32c1de``, whose core budgets
count from the mean register arrival. With the later constraints, whose
south, request and result budgets count from ``clk_south`` and
``clk_north`` at their pins, the views session wrote the functional SDC
and the check ran unchanged on this layout (functional setup -1.1 ps at
SS, hold +11.8 ps at FF), but was not compared with sign-off, whose
figures belong to the earlier constraints. The top at commit ``50a2df0``,
which has those constraints, 10 spine chains and the matching tree stage,
was built with 4 threads and stopped in the route stage with 2,575
violations left, so no hand-off of it was made.
