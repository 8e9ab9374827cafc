.. ===========================================================================
.. design_review.rst  Review findings on the schongau-ann specification
.. ===========================================================================

==========================
schongau-ann design review
==========================

1. Findings
===========

The design specification was reviewed before design work began, by working
concrete cases through it: area and pins against the floorplan, timing
budgets across the boundaries and corners, the clock and power plans, and
the design's own hazards. Findings 1 to 15 were fixed in the design
specification. Findings 16 to 21 came from a second review of the same
specification and were fixed in the interface specification. Finding 22
came from the top's chain length check on the built layout, finding 25
from the sign-off command's mutant check of the bench, finding 26 from
a review of the sign-off constraints, and finding 27 from the hand-off
check of the first release build. Finding 39 is the test fault that
release 1.1 left open, and findings 40 to 44 came from the review of the
plan for the change that fixes it. Finding 45 came from the sign-off
command's mutant check of the changed bench, finding 46 from the first
sign-off runs of the changed top, and finding 47 from a case of the
flow-control rules worked through the built block. Finding 48 came from a
further case of the same rule, findings 49 to 53 from the review of the
change that mends it, finding 54 from the hand-off check of the top
built with that change, finding 55 from its release sign-off run, and
finding 56 from the output load sweep of the top built with the fix of
finding 55. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Four queries sent back to back reach every slice within 14 cycles,
       while a slice still needs the first for about 266 cycles. The second
       query overwrote the first, or was dropped and never freed its store
       entry.
     - Serious
     - Each slice holds two queries and returns a query credit when a LUT
       build ends. Ingress accepts a query only with a free store entry and
       a credit from every slice, and holds it in the skid buffer otherwise.
     - Bench run ``burst``, a burst of four queries
   * - 2
     - The tree's 4,096 MACs fill exactly 256 cycles. A LUT build that
       started when the scan ended lost the SRAM, register and tree
       pipeline depths twice, and a query took 262 to 265 cycles.
     - Serious
     - The tree never idles. Its reads are issued ahead, so the first LUT
       write of a query lands in the cycle after the last lookup of the one
       before.
     - Workload figure ``query_interval_cycles`` against 256
   * - 3
     - With ``req_ready`` low for 600 cycles, the next query's candidates
       met a full merge unit and were lost. A host that held ``req_ready``
       or ``north_ready`` until another port moved deadlocked the block.
     - Serious
     - Slices send their lists from an output buffer against set credits
       and hold their next scan, and the merge holds the sets of two
       queries. ``req_ready`` and ``north_ready`` must not wait for another
       port.
     - Bench runs ``holds`` and ``random``, long random low intervals on ``req_ready`` and
       ``north_ready``
   * - 4
     - After a lock loss in mid-traffic the core reset and relocked, the
       host sent the remaining vectors of lost queries, and the scorer
       scored them against empty entries while the host waited. A south
       beat could also be accepted in the first cycle of a reset.
     - Serious
     - Every valid and ready output is gated by its domain's synchronized
       reset. After any core reset the core stays disabled until software
       sets ``CTRL.enable``, and ``STATUS.core_reset`` records the reset.
     - Bench runs ``core_resets`` and ``pll``, each reset alone in mid-traffic, and a lock
       loss
   * - 5
     - Partitions holding 5 codes left 7 places of a list empty. A merge
       that always requested 48 candidates fetched one vector seven times,
       and a query before any load waited indefinitely for its 48th
       candidate.
     - Serious
     - List entries carry a valid bit, and only valid candidates are
       requested. The scorer is given the count (0 to 48), and unused
       result places are sent as invalid beats.
     - Bench run ``partitions``, all codes in one partition, empty partitions
       and with a query before any load
   * - 6
     - A clock gate whose enable resets to idle closes on the first edge of
       reset. The result buffer flags and list valid bits behind it kept
       their start values and could send a false result beat.
     - Serious
     - The synchronized reset of each domain opens every clock gate of
       that domain.
     - Gate-level simulation from random start states in sign-off, and the
       four-state simulation
   * - 7
     - An ASAP7 mesh at about 1.6 W/mm2 drops about 1.3% with bump pads as
       sources and 2.7% with point sources, against about 0.2% inside a
       hardened block, and a VDD and VSS checkerboard at 50 um doubles each
       bump's area. A split of 1.0% in the slice and 2.0% at the top failed
       at the top and left the slice's share unused.
     - Serious
     - The budget is 0.5% in the slice and 2.5% at the top. Each rail has
       its own 50 um bump array, the two arrays are interleaved, and bumps
       are given as pad sources. A script reads the PLL pair's 2.0% from
       the top's per-net drop.
     - Static drop check at both levels, and the PLL pair script
   * - 8
     - Rank of the next query writes the top-4 selector about 8 cycles
       into the current scan, which needs its four ranges for another
       120 cycles.
     - Minor
     - The four partitions and their scores are copied into scan registers
       when a scan starts.
     - Workload with queries whose best partitions differ
   * - 9
     - A candidate beat holds only vector data. A host that returned
       request 2 before request 1 swapped their identities in the results.
     - Minor
     - Vectors return in request order, and the scorer takes each identity
       and the query's count from the request unit.
     - Bench check of every result identity
   * - 10
     - The host latency that four outstanding queries cover was not given.
       A query takes about 670 cycles from first beat to last result beat,
       plus the host's latency.
     - Minor
     - Four queries at 256 cycles cover a host latency of up to about 355
       cycles, as the integration notes state. The bench's host answers in
       200 cycles.
     - Workload
   * - 11
     - M8 runs parallel to the cell rails, so most spine rails had no path
       to the M8 and M9 mesh.
     - Minor
     - The spine gets M1 and M2 followpins and M5 and M6 straps, stacked to
       the mesh through M7.
     - Power grid check at the top
   * - 12
     - ASAP7 has no scan flop with an asynchronous reset, but every
       register was to be a scan flop.
     - Minor
     - Reset and lock synchronizers are ``DFFASRHQNx1`` cells, off the
       chains and bypassed in test mode.
     - Scan shift simulation through every chain, and the scan target
       script
   * - 13
     - With a second query in each slice, about 15,500 flops a slice made
       8 chains of over 1,900 flops.
     - Minor
     - 10 chains in each slice and 8 in the spine, 48 scan ports at the
       top.
     - Scan target script
   * - 14
     - The PLL's own nets cannot reach its pins without crossing the ring,
       because M1 to M7 are barred over the keep-out and M8 and M9 carry
       power.
     - Minor
     - Only the PLL's own 15 signal nets cross the ring, straight, on the
       side of the configuration register. The integration notes state
       this reading of the keep-out.
     - Floorplan target script, which fails on any other net over the
       keep-out
   * - 15
     - The scorer's top-10 insertion was named a single-cycle loop,
       although each candidate takes four beats.
     - Minor
     - The timing plan names only the lanes' compare-and-insert as a
       single-cycle loop.
     - Setup timing of the top in sign-off
   * - 16
     - The south, request and result ports were timed to a clock made
       inside the block, which the host had no way to share, so no host
       register could meet their budgets.
     - Serious
     - The block forwards the core clock on ``clk_south`` and
       ``clk_north``, and the host clocks its interface registers from
       them.
     - Bench run with its host clocked from the forwarded clocks, and flat
       timing of the port paths
   * - 17
     - A slice with fewer than 12 candidates, or none, gave the spine no
       sign that its list had ended, so the merge waited for beats that
       never came.
     - Serious
     - Every query's list ends with a beat carrying ``cand_last``. An
       empty list is a single beat with ``cand_hit`` at 0.
     - Bench run ``partitions``, an empty slice list and short lists
   * - 18
     - When the scorer stalled, candidate beats already in the
       fixed-latency broadcast pipeline had nowhere to go and were lost.
     - Serious
     - A candidate FIFO at the scorer covers the round trip. Ingress sends
       candidate beats only against its credits, and a beat bypasses the
       FIFO when it is empty.
     - Bench run ``burst``, which holds ``north_ready`` low while candidate vectors
       stream
   * - 19
     - An index load behind four queries waited at ingress for their
       scans, the slices waited for merge sets, and the sets waited for
       candidate vectors queued behind the load.
     - Serious
     - The spine stores 4 x 48 request identities and frees a merge set
       once its requests are issued.
     - Bench run ``loads``, an index load behind four outstanding queries
   * - 20
     - ``ref_rst_n`` alone returned the PLL configuration register to its
       reset value and relocked the PLL under a running core.
     - Serious
     - Every reset port resets the core, and the configuration register
       loads PLL_CFG again after its reset.
     - Bench run ``pll``, ``ref_rst_n`` alone in mid-traffic and PLL_CFG away
       from its reset value
   * - 21
     - A core reset or lock dip shorter than a ``pclk`` cycle could end
       before the APB domain sampled it, so ``STATUS.core_reset`` stayed 0
       while the queries in flight were lost.
     - Serious
     - A set-only latched reset event records every core reset, the core
       stays in reset until the APB domain has recorded it, and the
       interface specification gives each reset a minimum length.
     - Bench runs ``core_resets``, ``crossing_resets`` and ``pll``, each reset at its minimum length, alone and
       together, from random start states, and with a short lock dip
   * - 22
     - The spine's 18,695 scan flops on 8 chains made chains of 2,325 to
       2,420 flops, over the planned bound of about 2,000 and longer than
       every slice chain (1,920 at most), so the spine set the shift time
       of the block.
     - Minor
     - The top has 50 scan ports, and the spine takes 10 chains on bits 40
       to 49. Its last chain, which the reference and APB flops open,
       takes that many fewer core flops, so every spine chain holds 1,869
       or 1,870.
     - Scan target script, and the scan shift simulation of the top
       netlist (run T11)
   * - 23
     - The top's hand-off held the functional SDC alone, none of its views
       named the corner, stage or commit it came from, the slice's timing
       views that its netlist needs were not in it, and ``make
       gds-ann_top`` stopped on a clean checkout because the slice's GDS
       was not built first.
     - Minor
     - ``make views-ann_top`` builds every file of the integration notes'
       hand-off list (section 9.1), the SDC of both modes among them,
       after the GDS of both levels. The first line of each view names
       what made it, and a checksum list closes the set.
     - Hand-off check (``make check-handoff``) and its five bad inputs
       (run H1)
   * - 24
     - The south, request and result budgets counted from the mean clock
       arrival at the port registers, which the host cannot see, and
       ``clk_south`` and ``clk_north`` left the tree on leaves that no
       flow script chose, about 60 ps after those registers. Flat timing
       only printed a note on them.
     - Serious
     - The budgets count from the forwarded clocks at their pins. The
       tree stage takes each forwarded clock from its port registers'
       branch, at the net whose arrival at the pin is nearest their mean,
       and flat timing fails any interface whose budget misses or counts
       from another clock.
     - Flat timing's interface checks and the bad input
       ``south_budget_mean`` (run F6)
   * - 25
     - Six mutants survived the bench: two lane pipeline valid bits kept
       through a reset, a lane not busy while it prepares a scan, a query
       slot freed without its release, the list's shift of place 9 on an
       insert that meets a pop, and the tree's build flag kept through a
       reset. None changed a port of the bench's runs, and the
       specification did not state the states they change.
     - Minor
     - The design specification states the query slots, the lane's busy
       and pipeline valid bits after a reset, and the list's order, and
       that an insert never meets a pop. The bench checks these at each
       unit. The build flag is proven to change no output of the sequencer
       outside reset.
     - Bench unit checks and their edited RTL copies, the sequencer's
       equivalence proof, and runs M5 to M8
   * - 26
     - Scan enable was never timed in sign-off. Both levels held
       ``scan_en`` at 0 in functional mode and at 1 in shift, so its tree to
       95,459 scan flops and 776 clock gates had bounds only in the layout
       flow. A slow tree after hold repair or the SLVT swap would fail
       patterns on the tester with every check passing. Timed in shift, a
       top built without the fix missed hold from ``scan_en`` by 91.4 ps
       at SS.
     - Serious
     - The shift constraints of both levels time ``scan_en`` as an input on
       ``scan_clk`` with the outside budget of the other test ports, which
       also times the capture paths at the shift clock. The integration
       notes (Scan) give the tester's limits on a change of ``scan_en``.
     - Sign-off's slack in shift mode (runs S10 and T12), and flat timing's
       scan enable item with a bad input that holds ``scan_en`` at 1
       (run F7)
   * - 27
     - The hand-off SPEF and flat timing took the router's own
       extraction, which reads about 8% more capacitance than the kit's
       extraction rules. The hand-off files timed the top at +24.4 ps of
       setup in func at SS, 13.4 ps below sign-off's +37.8 ps, and flat
       timing gave the same figure.
     - Minor
     - A stage of each level extracts the filled layout with the kit's
       rules and the platform's via resistances. The top's hand-off
       SPEF, Liberty views and SDC, flat timing and the clock tree check
       read that extraction, and the hand-off check allows 3 ps instead
       of 8.
     - Hand-off check, which agrees with sign-off within 1.0 ps in both
       modes at SS and FF (run H3), and flat timing (run F9)
   * - 28
     - The slice's timing views were written on the router's own
       extraction of the slice, while sign-off and flat timing extract it
       with the kit's rules. Their port constraints differed by up to
       12 ps, so the chip's timing of the slice instances would not be
       the block's.
     - Serious
     - The slice's abstract stage reads its final database and its
       extract stage, one corner a session, without the port drivers.
       The top is built on those views.
     - Hand-off check on the slice's views and flat (run H4), sign-off of
       the top built on them (run T22)
   * - 29
     - The top's worst setup at SS depended on the build: +37.8 ps in
       release 1.0 and +14.3 ps on slice views that differ by 12 ps at
       most. The hold repair kept slack in hand beyond its margin and, in
       the second build, put it on the south inputs, whose window between
       hold at FF and setup at SS is narrow (up to 7 hold cells, +96.9 ps
       of hold left on the worst path).
     - Serious
     - The top's hold repairs pad to their margin alone. The 20 worst
       setup paths of each build are read by ``make worst-paths``, and
       two builds that differ only in the slice views' extraction now lie
       1.0 ps apart. The release build signs off at +32.9 ps.
     - Runs T14, T15 and T18 to T21 (run record Top setup margin across
       builds), sign-off of run T22
   * - 30
     - The slice repaired hold only on global routes, which detailed
       routing then cut by 5 to 10 ps, and signed off at +4.9 ps of hold
       at FF with one RC set from the kit.
     - Minor
     - The slice has the top's repair rounds after detailed routing, on
       the kit's extraction of the saved DEF, with the same 6 ps margin.
       Its extracted hold went from +3.0 to +12.1 ps at an unchanged
       +30.8 ps of setup, and it signs off at +12.1 ps of hold against
       +4.9 ps in release 1.0. Flat timing's worst hold went from +4.8 ps,
       inside a slice, to +6.5 ps, in the spine.
     - Slice sign-off (runs S13 and S14), flat timing (run F10)
   * - 31
     - The hand-off set had no slice constraints, netlist or parasitics
       and no bump map, and the project's SDC finds the mean arrival
       through a helper of the sign-off installation. A set written with
       both corners loaded chose other reference registers than sign-off
       and timed shift setup at SS 10.1 ps below it.
     - Serious
     - The set holds the slice's netlist, extraction and the SDC of each
       mode and corner of both levels, as the timer holds them, and the
       bump map, all in the checksum list. The hand-off check also times
       the block flat from the set alone and fails any SDC that reads
       another file.
     - Hand-off check and its bad inputs, among them
       ``handoff_sdc_helper`` and ``handoff_unlisted`` (run H4)
   * - 32
     - The interfaces were closed with 10 fF on every output, the
       forwarded clocks included, and the integration notes gave no limit
       on the load that the chip may add.
     - Minor
     - ``make output-loads`` sweeps the load of each forwarded clock and
       of the data outputs, and the integration notes give the largest
       load, the slowest transition and the cost of each femtofarad.
     - Run L1 and the bad inputs of ``check-interface-bad-inputs``
   * - 33
     - The sign-off power adds the SRAMs' stated power to their Liberty
       power at an activity from a run without cell delays, and the notes
       gave no breakdown for supply planning.
     - Minor
     - ``make power-sources`` gives the power by source at each corner,
       and the integration notes name the figure to plan on.
     - Run P1
   * - 34
     - The SLVT check judged the placed DEF, while the cap applies to the
       signed-off layout. The top went from 3.7% placed to 9.7% final in
       release 1.0.
     - Minor
     - The check judges the final DEF and reports the placed one. A bad
       input leaves the placed share within the cap and puts the final
       one over it.
     - ``check-vt`` and the case ``top_slvt_over_cap``, release 1.1
       sign-off
   * - 35
     - The README's release call ran the sign-off command with 14 jobs.
       On a machine of 48 GiB the top's whole run was killed for memory,
       and a whole run of the slice beside other work was killed here as
       well.
     - Serious
     - ``make signoff`` runs 8 jobs by default and samples the machine's
       memory in use through every step. The README gives the call, its
       time (141 minutes) and its measured peak (34.2 GiB).
     - Release 1.1 sign-off
   * - 36
     - The specification and the integration notes gave figures of
       layouts that were no longer built (runs T10, F4 and others), and
       commit messages of earlier releases named tools by their names.
     - Minor
     - Every figure of the README, the specification and the integration
       notes names a run of the 1.1 build. Commit messages name tools by
       their role. Earlier commits are not rewritten.
     - Release 1.1 sign-off
   * - 37
     - The hand-off check times the set with the project's own timer and
       compares it with sign-off, which uses another. On the release
       build the two differ by 3.3 ps of setup in the functional mode at
       SS on one path of the exact scorer (2.2 ps of delay, 1.1 ps of
       reconvergence credit), and the check fails at its 3 ps bound. On
       the layout of run T20 they differed by 4.6 ps at FF on the
       ``north_ready`` paths and by up to 8.7 ps in shift at SS.
     - Minor
     - The part on the slice's views runs in OpenROAD, sign-off's timer,
       and drops its own correction of port-to-port paths, which that
       timer credits itself. The segmentation fault of an earlier trial
       came from the script, which asked for an arrival while it still
       held path ends that the new search freed. It now reads every slack
       first. A bad input with the core clock 10 ps short fails the check.
     - Hand-off check in sign-off's timer (run H4 failed, run H5 passed
       with all eight figures equal to sign-off's), and run H6 of the
       release call
   * - 38
     - The top's synthesis stage did not take the slice's views as inputs,
       so a build kept a top netlist synthesized on earlier slice views.
       The record written on such a build held another top layout, and
       the release's whole run of the top failed its record check on
       2,880 excepted endpoints against 2,882.
     - Serious
     - The stage takes the slice's abstract and Liberty views as inputs.
       The record was written again from the release build.
     - Release 1.1 sign-off (run T22 failed, run T23 passed on the same
       build against the new record), commit ``c9907e0``
   * - 39
     - In test mode the reset synchronizers pass their ports straight
       through, so the PLL's asynchronous ``lock`` reached ``core_down``,
       ``ctrl_enable`` and ``status_core_reset`` in capture through the
       core reset event, and the flops of ``u_lock_sync``, which have no
       scan, took it for ``STATUS`` bit 1. The PLL runs from ``scan_clk``
       in test mode and may lock or lose lock at any time, so every
       pattern had to mask those registers. Sign-off took the crossing in
       shift mode on its reason alone.
     - Medium
     - Lock ORed with ``test_mode`` feeds the core reset event and
       ``u_lock_sync``, so lock counts as 1 in test mode. The gate is in
       the RTL of the reset control.
     - ``make sim-capture-top`` on the top's final netlist, whose bad
       input ``make sim-capture-top-unbounded`` takes the bound off a copy
       of the netlist and must fail, and the bench's ``apb`` run. The
       capture patterns do not expose ``ctrl_enable`` and
       ``status_core_reset``, which the ``apb`` run covers.
   * - 40
     - The shift constraints bound lock by a ``set_max_delay`` from
       ``u_pll/lock``. Once ``test_mode`` holds lock off, that bound
       would match no path in shift.
     - Serious
     - The top's shift constraints have no bound on lock. The functional
       constraints keep lock's 10 ns bound.
     - Exceptions and constrained checks of ``ann_top`` in sign-off, and
       the lock check of flat timing, which expects lock held off in shift
       (bad input ``flat_lock_not_held``)
   * - 41
     - Goals for the cells and nets that an ECO on the routed top may
       change, taken from the synthesis count alone, would be missed,
       because the router moves neighbouring nets and clock trunks when
       it routes the change.
     - Serious
     - The change is built from the RTL in a new layout, so no ECO stage
       or patched copy remains.
     - Not applicable
   * - 42
     - The bench expected the behaviour of release 1.1, in which a loss of
       lock in test mode sets ``STATUS.core_reset`` and clears
       ``CTRL.enable``. A run on the RTL also sees neither a single scan
       flop's capture nor an unknown lock.
     - Serious
     - The ``apb`` run expects a loss of lock in test mode to leave
       ``STATUS``, ``CTRL`` and the traffic undisturbed. The cases of
       single flops and an unknown lock are in the netlist scan capture
       simulation and its four-state case.
     - The ``apb`` run and ``make sim-capture-top``
   * - 43
     - Lock taken as 0 in test mode would hold ``ctrl_enable`` and
       ``status_core_reset`` in synchronous reset and ``core_down`` at 1
       for all of test mode, so the APB write and core access paths could
       not be tested.
     - Medium
     - Lock counts as 1 in test mode. The gate is in the RTL of the reset
       control.
     - ``make sim-capture-top`` on the top's final netlist (bad input
       ``make sim-capture-top-unbounded``, which must fail) and the
       ``apb`` run
   * - 44
     - CI would not check the layout of the changed top.
     - Medium
     - CI runs sign-off's layout, constraint and slack groups, the early
       check and the project's own layout checks on the built top.
     - CI, see the README
   * - 45
     - Top mutant 31 holds the reference clock mux's select inverter
       input at 0, so that in test mode the reference domain and the PLL
       get ``ref_clk`` ORed with ``scan_clk``. Release 1.1's ``apb`` run
       caught it through the loss of lock that it waited for. The changed
       run no longer stops ``scan_clk``, lock has no effect in test mode,
       and the mutant survived the changed bench.
     - Minor
     - The bench's unit checks (``tb/ann_unit_checks.sv``) bind a check to
       each clock mux, whose output must follow ``scan_clk`` in test
       mode. The check needs the RTL hierarchy, so sign-off's mutant runs
       on a flat netlist still count the mutant as a survivor.
     - ``make sim-bench-cases``, case ``ref_mux_functional_leg``
   * - 46
     - The sign-off call built the ECO's layout but not the patched copy
       of the RTL and bench, which only the patched synthesis wrote. A run
       of ``ann_top_eco`` on a copy written before the bench patch ran
       the old ``apb`` expectation at gate level and failed it
       (``STATUS did not reach 5``).
     - Serious
     - The change is built from the RTL in a new layout, so no ECO stage
       or patched copy remains.
     - Not applicable
   * - 47
     - With ``req_ready`` and ``north_ready`` at 1, three queries sent
       back to back, the first and third with 48 candidates and the
       second with none, and their vectors returned back to back: a
       candidate beat of the third query waited with ``south_ready`` at 0
       for 14 cycles, because each query reserved a result buffer when
       its first candidate or its empty result started, and the empty
       query took the second buffer while the first query's list was
       still being sent. A query with two or three candidates in the
       middle did the same.
     - Medium
     - A query reserves its buffer with its last candidate beat, and a
       query with no candidate takes none. Its result waits in a
       four-entry order queue. The case of finding 48 needed four result
       buffers as well.
     - The ``burst`` run's last phase, which fails on any refused
       candidate beat with ``north_ready`` at 1 for a middle query of
       none, two or three candidates and for two empty queries in a row
       (14, 6, 2 and 24 refused cycles on the RTL before the change,
       none after), and the unit checks of the scorer and results with
       their bad inputs (``make sim-bench-cases``)
   * - 48
     - With ``req_ready`` and ``north_ready`` at 1, four queries sent back
       to back, the first and fourth with 48 candidates and the second and
       third with one, and their vectors returned back to back: a
       candidate beat of the fourth query waited with ``south_ready`` at 0
       for 7 cycles. The first list was being sent and the second held the
       other of two result buffers, so the third query's last beat waited
       for the first list to leave, and the fourth's beats filled the
       candidate FIFO behind it. With four queries outstanding, up to
       three lists wait for north while a fourth query is scored, so two
       buffers can't keep the rule.
     - Medium
     - ``ann_results`` holds four result buffers, one for each query slot,
       and ``ann_exact_scorer`` counts four. A query's last beat then
       always finds a buffer free, and with ``north_ready`` at 0 the four
       lists wait while the host's limit holds a fifth query back.
     - The ``burst`` run's small-query cases, each of which fails on any
       refused candidate beat with ``north_ready`` at 1: 48,1,1,48 (7
       refused cycles with two buffers, none with four), 48,2,2,48,
       48,0,0,0,48, 48,1,1,1,48, 48,2,2,2,48 and eight random rounds of
       four to six queries, and its phase with ``north_ready`` at 0, which
       fails on any held candidate beat (1,664 held cycles with two
       buffers, none with four)
   * - 49
     - The two added buffers hold 920 more bits in the spine, which adds
       943 flops to the top. The storage of the spine's units goes
       from 13,244 to 14,164 bits.
     - Low
     - None needed. The top's cell area is 12,219.7 um2 in a core of
       28,202.7 um2, and the die and the outline stay as they are.
     - Synthesis and placement in run T26 (sign-off's size and placement
       groups)
   * - 50
     - The spine's 10 scan chains grow from 1,872 flops to 1,966 and 1,967
       flops, 33 under the project's chain length bound of 2,000 and 47
       over the longest slice chain of 1,920, which the design
       specification asked no spine chain to pass. The shift of the block
       grows by those 47 cycles, 2.4%.
     - Low
     - The design specification (Test) now states that the spine's chains
       set the shift length. An 11th spine chain would change the top's
       scan ports, which the plan fixes at 50 bits.
     - ``make check-layout-ann_top`` in run T26
   * - 51
     - The north beat now selects its place from one of four buffers, a
       wider multiplexer in front of the north port's register, and the
       placer moved the results unit from 424 to 461 um to 347 to 398 um,
       about 70 um further from the north pins.
     - Low
     - None needed. The top meets its timing. The path from
       ``north_ready`` to the north port's output register runs through
       the hold buffers that the port's hold budget asks for, and not
       through the buffers' multiplexer. In the release layout it has
       +61.5 ps at SS, and ``clk_north`` takes up to 49 fF of load
       (integration notes, Output loads, run L7).
     - Sign-off's slack check and flat timing in runs T30 and F16
   * - 52
     - The added flops draw clock and internal power.
     - Low
     - None needed. The top's power estimate is 508.1 mW against
       506.1 mW with two buffers.
     - Sign-off's power check in run T30
   * - 53
     - With a buffer for each query slot, a query's last beat never meets a
       full set of buffers, so the scorer's wait for a buffer can't act.
       Dropping it changed no run of the bench, and the bad input that
       dropped it no longer failed. A mutant of that wait can't be caught
       by any test.
     - Low
     - The wait stays as the guard of the buffer count. The held-beat
       check's bad input now makes the last beat wait with one buffer
       free, and the result buffers' write check has a bad input that
       holds both selects at buffer 0.
     - ``make sim-bench-cases`` (``scorer_beat_waits``,
       ``single_result_buffer``)
   * - 54
     - The hand-off check's flat part timed shift setup at SS 8.3 ps below
       flat timing, against its bound of 3 ps, on the path from ``rst_n``
       to ``north_valid``. The hand-off constraints, written by sign-off's
       timer with the slices as macros, count the port budgets from
       ``u_exact_scorer.high_product[10][8]``, and flat timing's own
       search chose ``u_cand_queue.empty[2]``. Both sit at the 616 ps mean
       arrival, but their early and late arrivals differ by about 4 ps
       each, and an input-to-output path adds both.
     - Medium
     - Flat timing and the output load sweep take the reference register
       that the hand-off constraints of the same mode and corner name, and
       fail when the file is missing or names more than one register for a
       clock.
     - Hand-off check in run H9 (1185.5 ps in both), flat timing's bad
       input ``flat_reference_sdc_missing``
   * - 55
     - The static drop of the top with four result buffers was 3.22% on
       VDD and 4.49% on VSS, against 2.5%, at clock buffers in the eight
       rows under the PLL ring's south side. The M5 straps stop 2 um short
       of the ring there, so that the PLL's nets can climb to their pins,
       and the rails draw their supply from straps beyond the keep-out's
       width. The clock tree's root buffers beside the fixed core clock mux
       stood in those rows, where release 1.3's layout had 11.5 mV.
     - Serious
     - Placement keeps movable cells out of those rows across the
       keep-out's width, except in the columns of the fixed mux and taps.
       The final stage removes those blockages before the fill, so that
       the rows are filled and the n-wells of the cells in the open
       columns reach a tap.
     - Sign-off's IR check in the release run T30 (VDD 2.02%, VSS
       1.32%)
   * - 56
     - In the top built with the fix of finding 55, the hold repair of the
       clock tree stage put an ``HB1xp67`` hold buffer between the port
       buffer of ``req_valid`` and its pin, where the pin's load is the
       buffer's only load. Every other output is driven by its port
       buffer. The hold buffer's transition passes the 320 ps limit at
       18 fF at SS, so the data outputs take at most 17 fF, and each
       femtofarad above 10 fF costs ``req_valid`` 8.0 ps of setup at SS.
     - Low
     - Not fixed in this release. The interfaces are closed at 10 fF, and
       the integration notes (Output loads) give 17 fF with the advice
       to buffer ``req_valid`` next to the pin above it. A fix would keep
       the hold padding of an output ahead of its port buffer, for
       example by barring the repair from the nets between the port
       buffers and the pins. That was not tried.
     - ``make output-loads``, run L7

2. Findings against the records
===============================

Once both levels were built and signed off from a clean checkout, the
documents were checked against the constraints and the run records. Every
figure that no record supported, or that differed from its record, is
listed in the following table with the run or record that now supports
it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The README gave the SLVT share of runs S9 and T10 as 7.3% and
       11.5%, but no record held either figure, and 7.3% was the slice's
       placement figure of run S2.
     - Minor
     - The own SLVT check's counts of that build are recorded by level,
       8.4% and 4.3% on the placed layouts and 7.3% and 11.5% on the
       final ones, and the README gives both.
     - Record of the sign-off from a clean checkout (section 2), runs S9
       and T10
   * - R2
     - The per-slice budget in the specification left 302 ps after an
       outside delay of 357 ps and 30 ps of skew. The slice constraints
       and sign-off apply 393 ps with 36 ps of skew, which leaves 296 ps.
     - Minor
     - The specification derives the budget that the constraints apply,
       and the integration notes give the flat slack across each slice
       boundary.
     - Slice slack check with the 393 ps port budget (run S9), flat
       timing (run F4)
   * - R3
     - The specification and the integration notes gave the block's
       power as 508.9 mW, while the top's sign-off records 508.3 mW.
     - Minor
     - Both give the power of the top's latest sign-off run and name it,
       508.3 mW in run T10 and 506.3 mW in the release run T14, and the
       specification's power table gives the logic row of the same run.
     - Power check of runs T10 and T14
   * - R4
     - The spine synthesizes to 52,568 cells and holds 61,605 in its final
       layout, against the plan's 35,000, and no document showed where
       the cells are.
     - Minor
     - The specification gives the cells and flops of every unit of both
       levels. The spine's storage and the cells at its flops' data pins
       alone exceed the estimate, so the estimate is what is off. Nothing
       was padded or cut.
     - Cells by unit (``make cells-by-unit``), runs S9 and T10
   * - R5
     - The specification had ``clk_out`` drive the core clock mux alone,
       but the tree builder puts a ``BUFx16f`` between them.
     - Minor
     - The specification and the integration notes give the built
       connection and its load, 2.88 fF at SS against the PLL's 15 fF.
     - Capacitance check of run T10
   * - R6
     - The integration notes gave no test mode entry, no reset length in
       test mode and no list of the layouts that the chip must merge.
     - Minor
     - They give the entry sequence that the clock muxes and reset logic
       need, the minimum length of each reset in both modes, and the PLL
       and SRAM cells to merge.
     - Bench run ``apb``, which enters test mode with every reset low
       (bench check of run T10)
