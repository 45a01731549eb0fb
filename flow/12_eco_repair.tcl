# =============================================================================
# 12_eco_repair.tcl : setup and hold repair with new cells only
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

read_corner_libraries
read_db $build/11_eco_route.odb
set_layers
load_scenes $build/11_eco_route.spef
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_cells]

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Start cells
# -----------------------------------------------------------------------------
# Repair may size the new cone cells and add buffers and delay cells, but
# never resize, move or remove a cell of the routed 1.0 layout
set new_cells [recorded_cells $build/10_eco_edit_cells.txt added]
set before {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  dict set before $name [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[lsearch -exact $new_cells $name] < 0} {
    $inst setDoNotTouch 1
  }
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# The extracted wires of the 1.0 layout gave hold within 1.5 ps of sign-off
# at FF, so 5 ps of hold margin is kept, well under the 15 ps that the placed
# stages padded to. Ends that meet the margin get no padding, since repair
# otherwise pads 1.0's narrow ends all over the die for coupling that sign-off
# already counts. Cell moves and changes of the clock tree are left out.
global_route -start_incremental
repair_timing -setup -setup_margin 10 -skip_cell_moves -skip_last_gasp -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin 5 -hold_missed_only -skip_cell_moves

set added {}
set resized {}
set present {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  dict set present $name 1
  if {![dict exists $before $name]} {
    lappend added $inst
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
foreach name [dict keys $before] {
  if {![dict exists $present $name]} {
    error "eco: repair removed $name"
  }
}
foreach inst $resized {
  if {[lsearch -exact $new_cells [plain_name $inst]] < 0} {
    error "eco: repair resized the start cell [plain_name $inst]"
  }
}

set index 0
foreach inst $added {
  $inst rename eco_repair_$index
  incr index
}
puts "eco: repair added [llength $added] cells and resized [llength $resized] new cells"

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set statuses {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} continue
  dict set statuses [$inst getId] [list $inst [$inst getPlacementStatus] [$inst getLocation]]
  $inst setPlacementStatus LOCKED
}
detailed_placement
set moved 0
dict for {id entry} $statuses {
  lassign $entry inst status location
  $inst setPlacementStatus $status
  if {[$inst getLocation] ne $location} { incr moved }
}
if {$moved} {
  error "eco: $moved cells moved in legalization"
}
check_placement -verbose

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------
# The nets of added cells changed their pins, and those of resized cells
# their pin shapes
set rerouted {}
foreach inst [concat $added $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [lsearch -exact $rerouted [$net getName]] >= 0} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
  }
}
global_route -end_incremental -congestion_report_file $build/12_eco_repair_congestion.rpt

set drc_report $build/12_eco_repair_drc.rpt
file delete $drc_report
detailed_route \
  -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $max_signal_layer \
  -output_drc $drc_report \
  -verbose 1

set stream [open $drc_report]
set route_violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
set antenna_violations [check_antennas -report_file $build/12_eco_repair_antenna.rpt]
puts "router violations: $route_violations, antenna violations: $antenna_violations"

save_stage 12_eco_repair
if {$route_violations || $antenna_violations} {
  error "violations after routing, see $drc_report and $build/12_eco_repair_antenna.rpt"
}

# -----------------------------------------------------------------------------
# Records
# -----------------------------------------------------------------------------
write_lines $build/12_eco_repair_cells.txt [concat \
  [lmap inst $added { cell_record added $inst }] \
  [lmap inst $resized { cell_record resized $inst }]]
write_lines $build/12_eco_repair_nets.txt $rerouted
