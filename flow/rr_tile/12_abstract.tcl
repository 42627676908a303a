# ============================================================================
# 12_abstract.tcl : rr_tile hand-off views of one corner
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

# Each corner gets a session of its own, because with several corners loaded
# every view takes the slow corner's clock-to-output.
set corner $::env(LAYOUT_CORNER)
file mkdir $abstract_dir

read_libraries $corner
read_db $layout_dir/final.odb

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The case on scan_en is lifted, so that the view holds the capture and the
# shift arcs alike. The SDC of each mode is written by 13_sdc.tcl.
read_view_constraints func
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so the three files differ only by
# name.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $abstract_dir/${design}_$corner.spef
read_spef $abstract_dir/${design}_$corner.spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name ${design}_$corner $abstract_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$design.lef
  write_verilog -remove_cells [physical_masters] $abstract_dir/$design.v
}
