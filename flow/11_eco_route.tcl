# =============================================================================
# 11_eco_route.tcl : detailed routing of the changed nets and timing
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

read_corner_libraries
read_db $build/10_eco_edit.odb
set_layers

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
# The wires of unchanged nets are kept and routing goes on from them
set drc_report $build/11_eco_route_drc.rpt
file delete $drc_report
detailed_route \
  -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $max_signal_layer \
  -output_drc $drc_report \
  -verbose 1

set stream [open $drc_report]
set route_violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
set antenna_violations [check_antennas -report_file $build/11_eco_route_antenna.rpt]
puts "router violations: $route_violations, antenna violations: $antenna_violations"

# Saved before extraction, which drops the router's patches
save_stage 11_eco_route
if {$route_violations || $antenna_violations} {
  error "violations after routing, see $drc_report and $build/11_eco_route_antenna.rpt"
}

# -----------------------------------------------------------------------------
# Extraction and timing
# -----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/11_eco_route.spef

load_scenes $build/11_eco_route.spef
write_lines $build/11_eco_route_timing.txt [scene_slacks routed]
write_lines $build/11_eco_route_timing.txt \
  [register_slacks routed [recorded_cells $build/10_eco_edit_cells.txt {added changed rewired} SDFH*]] a
