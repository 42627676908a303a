# ============================================================================
# stall_net_slack.tcl : rr_core slack of the nets that the 1.3 ECO moved
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stall_settings.tcl]

set ::clock_tree_built 1
read_libraries {slow fast}
read_db $layout_dir/final.odb
source flow/common/net_slack.tcl
