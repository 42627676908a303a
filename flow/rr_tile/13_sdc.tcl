# ============================================================================
# 13_sdc.tcl : rr_tile hand-off SDC of one mode
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

# Each mode gets a session of its own, because the port budgets name a
# reference register that cannot be replaced once set.
set mode $::env(LAYOUT_MODE)
file mkdir $abstract_dir

read_libraries slow
read_db $layout_dir/final.odb
read_view_constraints $mode
write_sdc $abstract_dir/${design}_$mode.sdc
