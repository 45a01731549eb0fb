# =============================================================================
# 9_repair.tcl : timing repair on the routed, extracted layout
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

# -----------------------------------------------------------------------------
# Design at both corners, each with its own parasitics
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
read_db $build/8_drt.odb
set ::clock_tree_built 1
read_timing
set_layers
set_propagated_clock [all_clocks]

# The parasitics are read for each corner. Read once, the fast corner's hold
# came out a few picoseconds away from sign-off's.
proc read_extracted {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
read_extracted $build/8_drt.spef

set report $build/9_repair_timing.txt
file delete $report
report_mode_timing func $report

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Pins of every net and place of every cell, to find the wires that the
# repair breaks
proc layout_state {} {
  set nets  {}
  set cells {}
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [list $nets $cells]
}

lassign [layout_state] nets_before cells_before

global_route -start_incremental
repair_timing -setup -setup_margin $post_route_setup_margin
repair_timing -hold -hold_margin $post_route_hold_margin
detailed_placement

# A net whose pins changed, or whose cells were resized or moved, loses its
# wire and is routed again
lassign [layout_state] nets_after cells_after
set moved {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    dict set moved $name 1
  }
}
set block    [ord::get_db_block]
set rerouted 0
dict for {name pins} $nets_after {
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
  if {!$changed} {
    foreach pin $pins {
      if {[dict exists $moved [lindex $pin 0]]} {
        set changed 1
        break
      }
    }
  }
  if {!$changed} continue
  set net  [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "post-route repair: [dict size $moved] cells added, resized or moved, $rerouted nets routed again"
global_route -end_incremental

# -----------------------------------------------------------------------------
# Detailed route of the changed nets
# -----------------------------------------------------------------------------
set drc_report $build/9_repair_drc.rpt
file delete $drc_report
detailed_route \
  -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $max_signal_layer \
  -output_drc $drc_report \
  -verbose 1

set stream [open $drc_report]
set route_violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
set antenna_violations [check_antennas -report_file $build/9_repair_antenna.rpt]
puts "router violations: $route_violations, antenna violations: $antenna_violations"

save_stage 9_repair
if {$route_violations || $antenna_violations} {
  error "violations after the repair, see $drc_report and $build/9_repair_antenna.rpt"
}

# -----------------------------------------------------------------------------
# Extraction and reports
# -----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_repair.spef
read_extracted $build/9_repair.spef

set out [open $report a]
puts $out "after the repair"
close $out
report_mode_timing func $report
report_path_groups $report
