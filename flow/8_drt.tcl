# =============================================================================
# 8_drt.tcl : detailed routing, antenna check and extraction
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

# -----------------------------------------------------------------------------
# Design at both corners
# -----------------------------------------------------------------------------
define_corners slow fast
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach liberty $liberty_files {
  read_liberty -corner slow $liberty
  read_liberty -corner fast [string map {_SS_ _FF_} $liberty]
}
read_db $build/7_grt.odb
source $platform/setRC.tcl
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_timing
set_layers
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
set drc_report $build/8_drt_drc.rpt
file delete $drc_report
detailed_route \
  -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $max_signal_layer \
  -output_drc $drc_report \
  -verbose 1

set stream [open $drc_report]
set route_violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
set antenna_violations [check_antennas -report_file $build/8_drt_antenna.rpt]
puts "router violations: $route_violations, antenna violations: $antenna_violations"

# The database is written before extraction, which drops the router's patches.
# A route with violations is saved for a look and then stops the flow.
save_stage 8_drt
if {$route_violations || $antenna_violations} {
  error "violations after routing, see $drc_report and $build/8_drt_antenna.rpt"
}

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_drt.spef
read_spef $build/8_drt.spef

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
set report $build/8_drt_timing.txt
file delete $report
report_mode_timing func $report
report_path_groups $report

set clocks $build/8_drt_clocks.txt
file delete $clocks
unset_timing_derate
foreach corner {slow fast} {
  tee -file $clocks -append -quiet "report_clock_latency -scenes $corner -digits 1"
}
