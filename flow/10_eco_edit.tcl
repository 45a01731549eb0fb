# =============================================================================
# 10_eco_edit.tcl : ILAS half-word cones patched into the routed layout
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

# -----------------------------------------------------------------------------
# Routed release 1.0
# -----------------------------------------------------------------------------
read_libraries
read_db $::env(JRX_START)/final.odb
set ::clock_tree_built 1
read_timing
set_layers

set block [ord::get_db_block]
set db    [ord::get_db]

# -----------------------------------------------------------------------------
# Cones of the patched synthesis
# -----------------------------------------------------------------------------
set changed_registers {
  g_dp[*].u_gearbox.held_ilas[*]
  g_dp[*].u_gearbox.gb_ilas
  g_dp[*].u_lane_dp.dp_ilas_high
}
set cone_file $build/10_eco_cones.tcl
set command [list python3 $root/scripts/eco_cones.py $netlist --output $cone_file]
foreach lef [concat $cell_lefs $macro_lefs] {
  lappend command --lef $lef
}
foreach pattern $changed_registers {
  lappend command --register $pattern
}
puts [exec {*}$command]
source $cone_file

set registers {}
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    dict set registers [register_base [$inst getName]] $inst
  }
}

# The same adjustments as the first global route, so that the new wires see
# the capacity that the old ones were routed in
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$max_signal_layer 0.15
global_route -start_incremental

# -----------------------------------------------------------------------------
# Old cones out
# -----------------------------------------------------------------------------
# Each changed register lets go of its D net, and the cells behind it that
# then drive nothing are removed. Only cells of those cones are candidates.
set clocks [register_clocks]
set start_pins {}
set old_cells {}
set changed {}
set added_registers {}
foreach entry $cone_registers {
  lassign $entry base name master
  if {![dict exists $registers $base]} {
    lappend added_registers $entry
    continue
  }
  set inst [dict get $registers $base]
  set d_pin [$inst findITerm D]
  set net [$d_pin getNet]
  lappend old_cells {*}[old_cone $net]
  touch $net
  $d_pin disconnect
  lappend changed $inst
}
set old_cells [lsort -unique $old_cells]
set removed [sweep_dead_cells $old_cells]
puts "eco: [llength $changed] registers changed, [llength $removed] of the [llength $old_cells] cells of their old cones removed"

# -----------------------------------------------------------------------------
# New registers
# -----------------------------------------------------------------------------
# Each takes the SDFH twin of its synthesized flop, as the scan swap did, and
# the clock leaf net and scan enable of the register that synthesis put on
# the same clock with the nearest name
set nets {}
set new_registers {}
foreach entry $added_registers {
  lassign $entry base name master d_net clock_net qn_net siblings
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    error "eco: no scan twin for $master of $name"
  }
  set sibling ""
  foreach candidate $siblings {
    if {[dict exists $registers $candidate]} {
      set sibling [dict get $registers $candidate]
      break
    }
  }
  if {$sibling eq ""} {
    error "eco: no register of the routed layout shares the clock of $name"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [database_name $name]]
  foreach pin {CLK SE} {
    set net [[$sibling findITerm $pin] getNet]
    touch $net
    [$inst findITerm $pin] connect $net
  }
  $inst setLocation {*}[$sibling getLocation]
  $inst setPlacementStatus PLACED
  dict set registers $base $inst
  dict set nets $qn_net [odb::dbNet_create $block eco_net_[dict size $nets]]
  [$inst findITerm QN] connect [dict get $nets $qn_net]
  lappend changed $inst
  lappend new_registers [list $inst $sibling]
  dict set clocks [$inst getName] [dict get $clocks [$sibling getName]]
}

# -----------------------------------------------------------------------------
# New cones
# -----------------------------------------------------------------------------
# Cone ends map to the routed layout by register name. Every other net of a
# cone is new.
set sources {}
foreach entry $cone_sources {
  lassign $entry net kind name pin
  switch $kind {
    register {
      if {![dict exists $registers $name]} {
        error "eco: cone end $name is no register of the layout"
      }
      set source [[[dict get $registers $name] findITerm $pin] getNet]
    }
    port {
      set source [[$block findBTerm [database_name $name]] getNet]
    }
    macro {
      set source [[[$block findInst [database_name $name]] findITerm $pin] getNet]
    }
  }
  if {$source eq "NULL"} {
    error "eco: cone end $name $pin has no net in the layout"
  }
  dict set sources $net $source
}

proc cone_net {net} {
  global sources nets block
  if {[dict exists $sources $net]} {
    touch [dict get $sources $net]
    return [dict get $sources $net]
  }
  if {![dict exists $nets $net]} {
    dict set nets $net [odb::dbNet_create $block eco_net_[dict size $nets]]
  }
  dict get $nets $net
}

set cells {}
foreach entry $cone_cells {
  lassign $entry name master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] eco_cell_[llength $cells]]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect [cone_net $net]
  }
  lappend cells $inst
}

foreach entry $cone_registers {
  lassign $entry base name master d_net
  [[dict get $registers $base] findITerm D] connect [cone_net $d_net]
}
puts "eco: [llength $new_registers] registers, [llength $cells] cone cells and [dict size $nets] nets added"

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# Every site is filled in the routed layout, so the fill of the finish stage
# comes out first. It goes back after routing.
set fill_removed 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts "eco: $fill_removed fill cells removed"

# New cells start at the middle of the changed registers and then move to the
# middle of the pins they connect to. A source that repair buffered counts at
# the copy of its signal nearest to the cell, which the cell then takes.
set x 0
set y 0
foreach inst $changed {
  lassign [$inst getLocation] u v
  incr x $u
  incr y $v
}
foreach inst $cells {
  $inst setLocation [expr {$x / [llength $changed]}] [expr {$y / [llength $changed]}]
  $inst setPlacementStatus PLACED
}

set copies {}
dict for {net source} $sources {
  foreach copy [buffered_copies $source] {
    dict set copies [$copy getName] $source
  }
}
proc take_nearest_copies {cells} {
  global copies
  foreach inst $cells {
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || ![dict exists $copies [[$iterm getNet] getName]]} continue
      set nearest [nearest_copy [buffered_copies [dict get $copies [[$iterm getNet] getName]]] $x $y]
      if {$nearest ne [$iterm getNet]} {
        touch $nearest
        $iterm disconnect
        $iterm connect $nearest
      }
    }
  }
}

for {set round 0} {$round < 4} {incr round} {
  take_nearest_copies $cells
  foreach inst $cells {
    set x 0
    set y 0
    set pins 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        lassign [[$other getInst] getLocation] u v
        incr x $u
        incr y $v
        incr pins
      }
    }
    if {$pins} {
      $inst setLocation [expr {$x / $pins}] [expr {$y / $pins}]
    }
  }
}

# Every start cell is locked while the new cells are legalized, and gets its
# own status back after
set new_cells [concat $cells [lmap entry $new_registers { lindex $entry 0 }]]
set is_new {}
foreach inst $new_cells {
  dict set is_new [$inst getId] 1
}
set start_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $is_new [$inst getId]]} continue
  dict set start_cells [$inst getId] [list $inst [$inst getPlacementStatus] [$inst getLocation]]
  $inst setPlacementStatus LOCKED
}
detailed_placement
set moved 0
dict for {id entry} $start_cells {
  lassign $entry inst status location
  $inst setPlacementStatus $status
  if {[$inst getLocation] ne $location} { incr moved }
}
if {$moved} {
  error "eco: $moved start cells moved in legalization"
}
take_nearest_copies $cells

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# A new flop follows the nearest flop of its clock in a chain. A synchronizer's
# first stage is passed over, since its chain must go straight on to the
# second stage.
set links {}
foreach entry $new_registers {
  lassign $entry inst sibling
  set clock [dict get $clocks [$inst getName]]
  lassign [$inst getLocation] x y
  set previous ""
  set best_distance {}
  foreach candidate [$block getInsts] {
    if {$candidate eq $inst || ![string match SDFH* [[$candidate getMaster] getName]]} continue
    if {![dict exists $clocks [$candidate getName]] || [dict get $clocks [$candidate getName]] ne $clock} continue
    if {[string match *stage1* [$candidate getName]] || [dict exists $is_new [$candidate getId]]} continue
    lassign [$candidate getLocation] u v
    set distance [expr {abs($u - $x) + abs($v - $y)}]
    if {$previous eq "" || $distance < $best_distance} {
      set previous $candidate
      set best_distance $distance
    }
  }
  set chain_net [[$previous findITerm QN] getNet]
  set link [scan_link $chain_net]
  if {$link eq ""} {
    error "eco: no scan chain leaves [plain_name $previous]"
  }
  set next [$link getInst]
  touch $chain_net
  touch [$link getNet]
  $link disconnect
  $link connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $chain_net
  lappend links [list [plain_name $inst] [plain_name $previous] [plain_name $next] $clock [[[$inst findITerm CLK] getNet] getName]]
  puts "eco: [plain_name $inst] stitched after [plain_name $previous], before [plain_name $next]"
}

# -----------------------------------------------------------------------------
# Wires of the changed nets
# -----------------------------------------------------------------------------
# A net whose pins changed loses its wires and is routed again. New nets have
# none yet.
set rerouted {}
dict for {name pins} $start_pins {
  set net [$block findNet $name]
  if {$net eq "NULL" || [pin_names $net] eq $pins || [string match eco_net_* $name]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
global_route -end_incremental -congestion_report_file $build/10_eco_edit_congestion.rpt
check_placement -verbose

save_stage 10_eco_edit

# -----------------------------------------------------------------------------
# Records
# -----------------------------------------------------------------------------
set lines $removed
foreach inst $new_cells {
  lappend lines [cell_record added $inst]
}
foreach inst $changed {
  if {![dict exists $is_new [$inst getId]]} {
    lappend lines [cell_record changed $inst]
  }
}
foreach entry $links {
  lassign $entry name previous next
  foreach neighbour [list $previous $next] {
    lappend lines [cell_record rewired [$block findInst [database_name $neighbour]]]
  }
}
write_lines $build/10_eco_edit_cells.txt $lines
write_lines $build/10_eco_edit_nets.txt [concat $rerouted [lmap net [dict values $nets] { $net getName }]]
write_lines $build/10_eco_edit_scan.txt [lmap entry $links { format "%s after %s before %s, clock %s on leaf net %s" {*}$entry }]
puts "eco: [llength $removed] cells removed, [llength $new_cells] added, [llength $rerouted] nets rerouted and [dict size $nets] new"
