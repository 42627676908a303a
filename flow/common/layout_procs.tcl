# ============================================================================
# layout_procs.tcl : router report and netlist helpers
# ============================================================================

# Markers in a report of the router's checker. A report with text but no
# marker that can be read stops the stage rather than count as clean.
proc router_markers {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set count [regexp -all -line {^\s*violation type} $text]
  if {!$count && [string trim $text] ne ""} {
    error "no marker read from $report, which is not empty"
  }
  return $count
}

# Masters of the cells without logic, which the written netlists leave out.
# They have no Liberty cell, so they are named from the LEF.
proc physical_masters {} {
  global physical_only
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach pattern $physical_only {
        if {[string match $pattern [$master getName]]} {
          lappend masters [$master getName]
        }
      }
    }
  }
  return $masters
}
