.. ===========================================================================
.. flat_timing_2.rst  Flat port budgets and the top's setup ECO
.. ===========================================================================

=====================================
Flat port budgets and the setup ECO
=====================================

1. Cause
========

Run F2 missed one output budget in func at SS by 33.5 ps, from the north
port's reset synchronizer (``u_reset_ctrl.u_north_port_reset_sync.u_stage2``)
to ``north_valid``, where the top's own sign-off had +28.1 ps. The top's
constraints count each port budget from the register nearest the mean
clock arrival. In the top alone the slices are macros and the mean is the
spine's. In the flat session the 76,820 slice registers join the 18,606 of
the spine, and the reference became a slice register
(``u_slice2/u_lut_array...stored[31]``) whose early arrival is 460 ps
against the port registers' 538 to 554 ps, with little clock path in
common.

2. Fix
======

Flat timing now runs two sessions for each mode and corner. The first
finds the spine register nearest the spine's mean arrival of each clock
and writes it out. The second reads the constraints with that register as
the reference, which the top's constraints take in place of their own
choice only when it is given. Sign-off never gives it.

With the spine's reference (``u_cand_merge.entry[1][695]``, 506.6 ps at
SS) the path reads -2.0 ps. The top alone, timed by the same timer from
the same database, picks the same register and reads the same -2.0 ps, so
the flat session adds no loss of its own. Sign-off's timer picks
``u_query_store.g_row[12].row_data[200]`` (506.5 ps) and reads +28.1 ps.
With that register as the reference the flat session reads +2.2 ps.

The rest was mended in the layout. The top's final stage now swaps every
cell on a path under 8 ps at SS to its SLVT twin, which has the same
footprint, so every wire stays. One cell was swapped, the synchronizer's
``DFFASRHQNx1`` itself, and the path's slack rose to +9.1 ps::

    ECO round 1: 1 cells to SLVT, worst setup 9.1 ps

3. Results
==========

The following table gives the flat figures before and after, in ps.

======  =======  ==================  ===========  ===========  ===========  ===========
Run     Commit   Reference           func SS      func FF      shift SS     shift FF
                                     setup        hold         setup        hold
======  =======  ==================  ===========  ===========  ===========  ===========
F2      8654d7a  slice register      -33.5        +10.2        +1164.2      +10.2
F3      8bd9e12  spine register      -2.0         +10.2        +1173.7      +10.2
F4      70554ee  spine register      +9.1         +10.2        +1173.7      +10.2
======  =======  ==================  ===========  ===========  ===========  ===========

Run F4 passes in every mode and corner, with no open endpoint, every PLL
``cfg`` bit checked and the lock path bounded. Two new bad inputs fail as
expected: a missing reference file stops the flat session, and a core
clock stopped at its mux leaves the reference session without a spine
register.

The swap gives one more SLVT cell at the top. Hold at FF through the
swapped flop is not timed in the final stage, which loads SS alone.
Sign-off's whole run on the new layout (run T10) read +12.0 ps of hold at
FF, as before the swap, and +41.6 ps of setup to ``north_valid``.
