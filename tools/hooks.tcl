# ===========================================================================
# hooks.tcl  Layout tool options beyond OpenROAD's commands
# ===========================================================================

# laypnr's tree builder spends skew on data paths unless bounded, and
# builds no inverters into the tree, so that macro clock pins can be hung
# on its nets without a change of edge
set clock_tree_options [list -max_skew $clock_max_skew -no_inverters]

# The hold repair keeps slack in hand beyond its margin unless told not
# to. At the top, that padding, sized at FF, took most of the setup window
# of the south inputs at SS (a path at +6.7 ps of hold on global routes
# was padded to +91.8 ps), so the top pads to its margin alone.
set hold_repair_options [expr {$level eq "ann_top" ? [list -hold_missed_only] : {}}]
