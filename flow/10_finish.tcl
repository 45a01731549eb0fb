# =============================================================================
# 10_finish.tcl : cell fill, final checks and hand-off views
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
read_db $build/9_repair.odb
read_spef $build/9_repair.spef
set ::clock_tree_built 1
read_timing
set_layers
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Cell fill
# -----------------------------------------------------------------------------
# Decaps take the wide gaps and plain fillers the rest, down to the one-site
# filler, so that every row is closed from end to end. Each gap is filled in
# the Vt of the cells beside it, so every flavour is offered. The kit has no
# metal density rules and no fill pattern, so there is no metal fill.
set fill_cells {}
foreach vt {R L SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Final checks
# -----------------------------------------------------------------------------
# The decaps carry metal of their own, so the routed wires are checked again
set drc_report $build/10_finish_drc.rpt
file delete $drc_report
detailed_route -check_only -output_drc $drc_report
set stream [open $drc_report]
set route_violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
set antenna_violations [check_antennas -report_file $build/10_finish_antenna.rpt]
puts "router violations: $route_violations, antenna violations: $antenna_violations"
if {$route_violations || $antenna_violations} {
  error "violations after fill, see $drc_report and $build/10_finish_antenna.rpt"
}

save_stage 10_finish

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
write_db  $build/final.odb
write_def $build/final.def

set physical_cells [list TAPCELL_ASAP7_75t_R {*}$fill_cells]
write_verilog -remove_cells $physical_cells $build/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
set report $build/10_finish_timing.txt
file delete $report
report_mode_timing func $report
tee -file $build/10_finish_area.txt -quiet report_design_area

set clocks $build/10_finish_clocks.txt
file delete $clocks
unset_timing_derate
foreach corner {slow fast} {
  tee -file $clocks -append -quiet "report_clock_latency -scenes $corner -digits 1"
}
