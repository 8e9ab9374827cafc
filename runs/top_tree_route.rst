.. ===========================================================================
.. top_tree_route.rst  Top clock tree and routing
.. ===========================================================================

========================
Top clock tree and route
========================

The top placed at +11.3 ps (run T1) once the reference and APB flops opened
the last spine chain, so that no scan path crosses between ``ref_clk`` and
``core_clk``. The first tree with unbuffered slice clock pins saw 1.5 pF and
1,807 ps of slew; the slices' clock pins now hang on the register tree.

After the first tree the spine's registers saw the clock between 258 and
522 ps, and in shift mode the reference and APB trees stood 420 ps from the
core tree. The trees are now built with the shift mode loaded beside the
functional one, and each clock leaf of the spine chains is stitched whole
in one column. The shift trees then came within 45 ps of the core tree,
shift hold met at both corners, and hold repair added 1,129 buffers instead
of 3,632 (run T2).

The first routes left 138 violations around the PLL ring and at the slices'
pin edges. The ring openings and the PLL abstract's pin channels were
widened to the wide-metal spacing, the spine's M6 straps were stopped 1 um
from the slices' pin edges and its M5 straps 2 um south of the ring. Run T3
routed with no violation, and the PLL's 15 nets reach its pins on M5.

===========  =======  ========  ==========
Run          WNS ps   Hold ps   Violations
===========  =======  ========  ==========
T1 place     +11.3    --        --
T2 cts       +2.7     +6.6      --
First route  --       --        138
T3 route     +3.2     --        0
===========  =======  ========  ==========
