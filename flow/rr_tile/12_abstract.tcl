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
# The ports get no driving cell, since the top's own cells drive them and
# the driver would otherwise be counted into every arc. The case on scan_en
# is lifted, so that the view holds the capture and the shift arcs alike.
set ::clock_tree_built 1
set ::sdc_port_drivers 0
read_constraints
if {$corner eq "slow"} {
  write_sdc $abstract_dir/$design.sdc
}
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
