# ============================================================================
# stall_4_views.tcl : rr_core release 1.3 views of one corner
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stall_settings.tcl]

# Each corner gets a session of its own, because with several corners loaded
# every view takes the slow corner's clock-to-output.
set corner $::env(LAYOUT_CORNER)
set views_dir $layout_dir/views
file mkdir $views_dir

read_libraries $corner
read_db $layout_dir/final.odb

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The case on scan_en is lifted, so that the view holds the capture and the
# shift arcs alike. The scan ports' setup paths are false in func mode only,
# so they are taken back, or the view would have no setup arcs on scan_in
# for shift. The SDC of each mode is written by 13_sdc.tcl.
read_view_constraints func
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -setup -from [get_ports scan_in*]
unset_path_exceptions -setup -to [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views_dir/${design}_$corner.spef
read_spef $views_dir/${design}_$corner.spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  write_verilog -remove_cells [physical_masters] $views_dir/$design.v
}
