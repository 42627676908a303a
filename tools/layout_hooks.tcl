# ============================================================================
# layout_hooks.tcl : laypnr options for the layout stages
# ============================================================================

# laypnr's tree builder spends skew on data paths unless -max_skew bounds it.
proc clock_tree_options {} {
  list -max_skew $::clock_skew_aim
}
