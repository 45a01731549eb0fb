# =============================================================================
# check_floorplan.tcl : placed design against the floorplan and scan targets
# =============================================================================

set failures 0

proc result {item ok text} {
  global failures
  if {!$ok} { incr failures }
  puts [format "%-4s  %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
}

# Runs one check. A check that stops on an error counts as failed.
proc check {item body} {
  if {[catch {uplevel 1 $body} message]} {
    result $item 0 "could not be checked: $message"
  }
}

# The layers are taken from the database before the constraints are read
if {[catch {
  source $::env(JRX_ROOT)/flow/common.tcl
  read_libraries
  read_db $build/$::env(JRX_STAGE).odb
  set block       [ord::get_db_block]
  set routed_from [$block getMinRoutingLayer]
  set routed_to   [$block getMaxRoutingLayer]
  read_timing
} message]} {
  puts "FAIL  design                 could not be read: $message"
  exit 1
}

set scale [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc um {value} {
  expr {$value / double($::scale)}
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# -----------------------------------------------------------------------------
# Outline and utilization
# -----------------------------------------------------------------------------
# The outline was frozen at RTL freeze and stays for every release, so the die
# is held to those figures and not to the settings alone
set frozen_die_width  234.90
set frozen_die_height 118.53

check outline {
  set width  [um [$core dx]]
  set height [um [$core dy]]
  set ok [expr {abs($width - $core_width) < 0.01 && abs($height - $core_height) < 0.01
                && abs($width / $height - 2.0) < 0.01
                && abs([um [$die dx]] - $frozen_die_width) < 0.005
                && abs([um [$die dy]] - $frozen_die_height) < 0.005}]
  result outline $ok [format "core %.2f x %.2f um, settings %.2f x %.2f, ratio %.3f, die %.2f x %.2f (frozen %.2f x %.2f)" \
    $width $height $core_width $core_height [expr {$width / $height}] \
    [um [$die dx]] [um [$die dy]] $frozen_die_width $frozen_die_height]
}

# A smaller netlist in the frozen outline starts below the utilization from
# which the outline was sized, so only the ceiling is held
check utilization {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
  set ok [expr {$utilization <= $max_placed_utilization}]
  result utilization $ok [format "%.1f%% of the core (outline sized at %.0f%%), at most %.0f%% placed" \
    [expr {100 * $utilization}] [expr {100 * $start_utilization}] [expr {100 * $max_placed_utilization}]]
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
proc macro_box {inst} {
  set box [$inst getBBox]
  list [um [expr {[$box xMin] - [$::core xMin]}]] [um [expr {[$box yMin] - [$::core yMin]}]] \
       [um [expr {[$box xMax] - [$::core xMin]}]] [um [expr {[$box yMax] - [$::core yMin]}]]
}

proc find_macro {master prefix} {
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq $master && [string first $prefix [plain_name $inst]] == 0} {
      return $inst
    }
  }
  error "no $master under $prefix"
}

check macro_orientation {
  set slice_height [expr {$core_height / 4.0}]
  set faults {}
  foreach lane {0 1 2 3} {
    set inst [find_macro $ebuf_master "g_lane\[$lane\].u_ebuf."]
    lassign [macro_box $inst] left bottom right top
    set column [expr {$lane % 2 ? $ebuf_east_x : $ebuf_west_x}]
    set slice_top [expr {$core_height - $lane * $slice_height}]
    set middle [expr {($bottom + $top) / 2}]
    if {[$inst getOrient] ne "R0"} { lappend faults "EB$lane is [$inst getOrient]" }
    if {abs($left - $column) > 0.5} { lappend faults [format "EB%d at x %.2f, column %.2f" $lane $left $column] }
    if {$middle < $slice_top - $slice_height || $middle > $slice_top} { lappend faults "EB$lane outside lane slice $lane" }
  }
  foreach {index orient edge} {0 MY north 1 R0 north 2 MY south 3 R0 south} {
    set inst [find_macro $capture_master "u_capture.g_macro\[$index\]."]
    lassign [macro_box $inst] left bottom right top
    if {[$inst getOrient] ne $orient} { lappend faults "capture $index is [$inst getOrient], not $orient" }
    set gap [expr {$edge eq "north" ? $core_height - $top : $bottom}]
    if {$gap > $row_height} { lappend faults [format "capture %d stands %.2f um off the %s edge" $index $gap $edge] }
  }
  foreach {west east} {0 1 2 3} {
    set channel [expr {[lindex [macro_box [find_macro $capture_master "u_capture.g_macro\[$east\]."]] 0]
                     - [lindex [macro_box [find_macro $capture_master "u_capture.g_macro\[$west\]."]] 2]}]
    if {$channel < 18.0} { lappend faults [format "channel between capture %d and %d is %.2f um" $west $east $channel] }
  }
  set setback [expr {$core_width - [lindex [macro_box [find_macro $capture_master "u_capture.g_macro\[1\]."]] 2]}]
  if {$setback < 14.0 + $macro_halo} { lappend faults [format "capture pairs stand %.2f um from the east edge" $setback] }
  result macro_orientation [expr {[llength $faults] == 0 && [llength $macros] == 8}] \
    [expr {[llength $faults] ? [join $faults ", "] : "8 macros in their slices, columns, corners and orientations"}]
}

check keep_outs {
  set halo [expr {round($macro_halo * $scale) - 1}]
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
      set keep_out [$macro getBBox]
      if {[$box xMax] > [$keep_out xMin] - $halo && [$box xMin] < [$keep_out xMax] + $halo
          && [$box yMax] > [$keep_out yMin] - $halo && [$box yMin] < [$keep_out yMax] + $halo} {
        lappend intruders [plain_name $inst]
      }
    }
  }
  result keep_outs [expr {[llength $intruders] == 0}] \
    [expr {[llength $intruders] ? "[llength $intruders] cells within $macro_halo um of a macro, such as [lindex $intruders 0]" \
                                 : "no cell within $macro_halo um of a macro"}]
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
proc pin_centre {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
       [[$box getTechLayer] getName]
}

proc pin_edge {x y} {
  set right [um [$::die xMax]]
  set top   [um [$::die yMax]]
  if {$x < 0.1} { return west }
  if {$x > $right - 0.1} { return east }
  if {$y < 0.1} { return south }
  if {$y > $top - 0.1} { return north }
  return inside
}

check pin_sides {
  set die_top    [um [$die yMax]]
  set die_middle [expr {[um [$die xMax]] / 2}]
  set slice      [expr {$core_height / 4.0}]
  set faults {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [pin_centre $name] x y layer
    set edge [pin_edge $x $y]
    incr count
    if {[regexp {^rx_(?:clk|data|rst)(\d)} $name -> lane]} {
      set slice_top [expr {$core_margin + $core_height - $lane * $slice}]
      if {$edge ne "west" || $y < $slice_top - $slice || $y > $slice_top} {
        lappend faults "$name on the $edge edge at y $y, outside lane slice $lane"
      }
    } elseif {[regexp {^(smp|evt)_} $name]} {
      if {$edge ne "east"} { lappend faults "$name on the $edge edge" }
    } elseif {[regexp {^(h|irq)} $name]} {
      if {$edge ne "north" || abs($x - $die_middle) > $ahb_pin_span / 2} {
        lappend faults "$name on the $edge edge at x $x, away from the north centre"
      }
    } else {
      if {$edge ne "south" || abs($x - $die_middle) > $south_pin_span / 2} {
        lappend faults "$name on the $edge edge at x $x, away from the south centre"
      }
    }
    if {$layer ni [list $pin_layer_hor $pin_layer_ver]} { lappend faults "$name on $layer" }
  }
  lassign [pin_centre core_clk] x y
  if {abs($x - $die_middle) > 1.0} { lappend faults "core_clk at x $x, not at the south centre" }
  result pin_sides [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? "[llength $faults] faults, such as [lindex $faults 0]" : "$count ports on their edges and lane slices"}]
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# Nets reached from a net through buffers and inverters, which repair may add
proc through_buffers {net} {
  set reached [list $net]
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
          lappend reached [$out getNet]
        }
      }
    }
  }
  return $reached
}

proc scan_loads {net} {
  set loads {}
  foreach reached [through_buffers $net] {
    foreach iterm [$reached getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc scan_ports {net} {
  set ports {}
  foreach reached [through_buffers $net] {
    foreach bterm [$reached getBTerms] { lappend ports [$bterm getName] }
  }
  return $ports
}

check scan_chains {
  set domain {}
  foreach clock [lsort -unique $scan_chains] {
    foreach cell [all_registers -clock $clock -cells] {
      dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
    }
  }
  set test_mode [$block findNet test_mode]
  set seen {}
  set faults {}
  set lengths {}
  set chain 0
  foreach clock $scan_chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    while 1 {
      set next {}
      set gate {}
      foreach iterm [scan_loads $net] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} { lappend next [$iterm getInst] }
        if {$pin eq "A" && [string match scan_out_gate* [[$iterm getInst] getName]]} { lappend gate [$iterm getInst] }
      }
      if {[llength $next] > 1} { lappend faults "chain $chain forks after $length flops"; break }
      if {[llength $next] == 0} break
      set flop [lindex $next 0]
      set name [$flop getName]
      if {[dict exists $seen $name]} { lappend faults "chain $chain loops at [plain_name $flop]"; break }
      dict set seen $name $chain
      if {![dict exists $domain $name] || [dict get $domain $name] ne $clock} {
        lappend faults "chain $chain ($clock) holds [plain_name $flop] of [expr {[dict exists $domain $name] ? [dict get $domain $name] : "no clock"}]"
      }
      set last $flop
      set net [[$flop findITerm QN] getNet]
      incr length
    }
    if {$length == 0} { lappend faults "chain $chain is empty" }
    if {$last ne "" && [string match *stage1* [plain_name $last]]} {
      lappend faults "chain $chain ends on the synchronizer first stage [plain_name $last]"
    }
    if {[llength $gate] != 1} {
      lappend faults "chain $chain does not end on its scan_out gate"
    } else {
      set gate [lindex $gate 0]
      if {[[$gate findITerm B] getNet] ni [through_buffers $test_mode]} { lappend faults "chain $chain gate is not held by test_mode" }
      if {"scan_out\[$chain\]" ni [scan_ports [[$gate findITerm Y] getNet]]} {
        lappend faults "chain $chain gate does not drive scan_out\[$chain\]"
      }
    }
    lappend lengths $length
    incr chain
  }
  set flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
  }
  if {[dict size $seen] != $flops} { lappend faults "[dict size $seen] of $flops scan flops are in a chain" }
  if {$chain != 16} { lappend faults "$chain chains, not 16" }
  result scan_chains [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? "[llength $faults] faults, such as [lindex $faults 0]" \
                             : "$chain chains of $flops flops, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] long, each in one clock"}]
}

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
check routing_layers {
  set tech   [$block getTech]
  set lowest [[$tech findRoutingLayer $routed_from] getName]
  set top    [[$tech findRoutingLayer $routed_to] getName]
  set faults {}
  if {$lowest ne $min_signal_layer || $top ne $max_signal_layer} {
    lappend faults "design routes on $lowest to $top, settings $min_signal_layer to $max_signal_layer"
  }
  if {[[$tech findLayer $max_signal_layer] getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
    lappend faults "settings route above M7"
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        set layer [$wire getTechLayer]
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
          lappend faults "[$net getName] has a wire on [$layer getName]"
        }
      }
    }
  }
  foreach supply {VDD VSS} {
    set layers {}
    foreach bterm [[$block findNet $supply] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
      }
    }
    if {[lsort -unique $layers] ne "M7"} { lappend faults "$supply pins on [lsort -unique $layers]" }
  }
  result routing_layers [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join $faults ", "] : "signals on $lowest to $top, supply pins on M7"}]
}

puts [expr {$failures ? "check_floorplan: $failures items failed" : "check_floorplan: all items passed"}]
exit [expr {$failures ? 1 : 0}]
