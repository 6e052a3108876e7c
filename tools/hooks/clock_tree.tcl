# Options of the tree builder for flow/cts.tcl
# It spends skew on data paths unless a limit bounds it.
lappend clock_tree_options -max_skew $clock_skew_target
