.. ===========================================================================
.. slice_tree_route.rst  Slice clock tree and routing
.. ===========================================================================

==========================
Slice clock tree and route
==========================

The first clock tree of the slice put the 14 SRAM clock pins on a tree of
their own, and hold repair at FF then needed about 17,800 buffers. Each SRAM
now gets its own clock buffer on the register tree, the scan chains are
restitched by clock leaf after the tree, and the kit's delay cells are
allowed for hold. Hold repair then took about 1,900 buffers (run S3, +19.6
ps setup after the tree).

The first detailed route left 16,600 violations, all at the pins of the two
64x256 memories. Those macros stood off the M4 track grid, so none of their
512 data pins, one per M4 track, could be reached. Macros are now snapped
to the track grid, and run S4 routed with no violation and ``check_drc``
clean.

===========  =======  ========  ==========  ======
Run          WNS ps   Hold ps   Violations  Cells
===========  =======  ========  ==========  ======
First route  --       --        16,600      --
S4 route     +42.3    +7.4      0           88,249
===========  =======  ========  ==========  ======

Sign-off's timing, placement, macros, grid and routing checks read the
routed slice (run S5) at +47.0 ps setup and +1.3 ps hold in both modes at
SS and FF. DRC, LVS, IR drop, power and the function group were not run in
that pass.
