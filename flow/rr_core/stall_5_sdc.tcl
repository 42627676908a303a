# ============================================================================
# stall_5_sdc.tcl : rr_core release 1.3 SDC of one mode
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stall_settings.tcl]

# Each mode gets a session of its own, because the port budgets name a
# reference register that cannot be replaced once set.
set mode $::env(LAYOUT_MODE)
set views_dir $layout_dir/views
file mkdir $views_dir

read_libraries slow
read_db $layout_dir/final.odb
read_view_constraints $mode
write_sdc $views_dir/${design}_$mode.sdc
