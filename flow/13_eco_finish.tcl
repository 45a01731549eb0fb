# =============================================================================
# 13_eco_finish.tcl : fill, final checks and views of the ECO layout
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

read_corner_libraries
read_db $build/12_eco_repair.odb
set_layers

# -----------------------------------------------------------------------------
# Cell fill
# -----------------------------------------------------------------------------
# The fill of the finish stage goes back into every gap
filler_placement $fill_masters
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Final checks
# -----------------------------------------------------------------------------
set drc_report $build/13_eco_finish_drc.rpt
file delete $drc_report
detailed_route -check_only -output_drc $drc_report
set stream [open $drc_report]
set route_violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
set antenna_violations [check_antennas -report_file $build/13_eco_finish_antenna.rpt]
puts "router violations: $route_violations, antenna violations: $antenna_violations"
if {$route_violations || $antenna_violations} {
  error "violations after fill, see $drc_report and $build/13_eco_finish_antenna.rpt"
}

save_stage 13_eco_finish

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
write_db  $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_R {*}$fill_masters] $build/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
load_scenes $build/final.spef
set registers [recorded_cells $build/10_eco_edit_cells.txt {added changed rewired} SDFH*]
write_lines $build/13_eco_finish_timing.txt [concat [scene_slacks final] [register_slacks final $registers]]

# Every 10 um window of the die, counted from its lower-left corner, that
# holds a cell the ECO added, removed or rewired
set block  [ord::get_db_block]
set db     [ord::get_db]
set scale  [$block getDbUnitsPerMicron]
set window 10.0
set windows {}
foreach file [list $build/10_eco_edit_cells.txt $build/12_eco_repair_cells.txt] {
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[llength $line] < 5} continue
    lassign $line action name master x y
    set cell [$db findMaster $master]
    set right [expr {$x + [$cell getWidth] / double($scale)}]
    set top   [expr {$y + [$cell getHeight] / double($scale)}]
    for {set column [expr {int($x / $window)}]} {$column <= int($right / $window)} {incr column} {
      for {set row [expr {int($y / $window)}]} {$row <= int($top / $window)} {incr row} {
        dict lappend windows [list $column $row] "$action $name"
      }
    }
  }
  close $stream
}
set lines [list [format "%-6s %-4s %-18s %s" column row "area (um)" cells]]
foreach key [lsort -dictionary [dict keys $windows]] {
  lassign $key column row
  set area [format "%g-%g, %g-%g" [expr {$column * $window}] [expr {($column + 1) * $window}] \
              [expr {$row * $window}] [expr {($row + 1) * $window}]]
  set counts {}
  foreach entry [dict get $windows $key] {
    dict incr counts [lindex $entry 0]
  }
  lappend lines [format "%-6d %-4d %-18s %s" $column $row $area [join [lmap {action count} $counts { string cat $count " " $action }] ", "]]
}
write_lines $build/13_eco_finish_windows.txt $lines
