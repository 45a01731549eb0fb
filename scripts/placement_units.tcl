# =============================================================================
# placement_units.tcl : unit of every placed cell, for the placement picture
# =============================================================================

source [file join $::env(JRX_ROOT) flow settings.tcl]

set def    $::env(JRX_DEF)
set table  $::env(JRX_TABLE)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def

set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

# -----------------------------------------------------------------------------
# Units by instance name
# -----------------------------------------------------------------------------
# The first pattern that matches a cell's name gives its unit. Only registers,
# clock gates, synchronizers and macros keep their RTL path in the flat
# netlist.
set units {
  lane_rx   {g_lane\[(\d)\]\.u_lane_rx\.}
  ebuf      {g_lane\[(\d)\]\.u_ebuf\.}
  release   {u_release\.}
  lane_dp   {g_dp\[(\d)\]\.u_lane_dp\.}
  gearbox   {g_dp\[(\d)\]\.u_gearbox\.}
  xbar      {u_xbar\.}
  capture   {u_(trigger|capture)\.}
  stream    {u_stream_out\.}
  regs      {u_(ahb_regs|status_map)\.}
  crossings {u_(cfg_cdc|status_cdc|core_rst_sync)\.|g_lane\[(\d)\]\.u_rx_rst_sync\.}
}

# Clock pins, scan links and the scan enable are left out of the walk, so
# that a cell joins the unit of the data it computes
set clock_pins   {CLK clk rclk wclk}
set skipped_pins [concat $clock_pins SE SI]

proc physical {master} {
  expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]}
}

set cells    {}
set macros   {}
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[physical $master]} {
    incr physical
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  set unit($inst) ""
  set lane($inst) ""
  foreach {key pattern} $units {
    if {[regexp $pattern $name -> first second]} {
      set unit($inst) $key
      foreach index [list $first $second] {
        if {[string is digit -strict $index]} { set lane($inst) $index }
      }
      break
    }
  }
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# -----------------------------------------------------------------------------
# Clock and scan enable trees
# -----------------------------------------------------------------------------
# A buffer or inverter whose output reaches only clock pins, or only scan
# enables, or further cells of the same tree, belongs to that tree and to no
# unit. The trees are found from the leaves up.
proc tree_sink {iterm pins tree} {
  global unit
  set inst [$iterm getInst]
  expr {[[$iterm getMTerm] getName] in $pins
        || ([info exists unit($inst)] && $unit($inst) eq $tree)}
}

proc mark_tree {cells pins tree} {
  global unit
  set marked 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst $cells {
      if {$unit($inst) ne ""} continue
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      set sinks 0
      set others 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
        foreach sink [$net getITerms] {
          if {![$sink isInputSignal]} continue
          if {[tree_sink $sink $pins $tree]} { incr sinks } else { incr others }
        }
      }
      if {$sinks > 0 && $others == 0} {
        set unit($inst) $tree
        incr marked
        set changed 1
      }
    }
  }
  return $marked
}

set clock_tree [mark_tree $cells $clock_pins clock]
set scan_tree  [mark_tree $cells SE scan_enable]

# -----------------------------------------------------------------------------
# Unnamed cells by connection
# -----------------------------------------------------------------------------
# A cell joins the unit that most of the named cells it feeds belong to,
# nearest first. Cells that feed no named cell (output port buffers) then
# join the unit that drives them.
proc walk {frontier direction} {
  global unit lane skipped_pins
  set reached 0
  while {[llength $frontier]} {
    array unset votes
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {$direction eq "back"} {
          if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in $skipped_pins} continue
        } elseif {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
          if {$direction eq "back" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
          set neighbour [$other getInst]
          if {![info exists unit($neighbour)] || $unit($neighbour) ne ""} continue
          set key "$unit($inst)/$lane($inst)"
          if {[info exists votes($neighbour,$key)]} {
            incr votes($neighbour,$key)
          } else {
            set votes($neighbour,$key) 1
          }
        }
      }
    }
    # A tie goes to the first key in sorted order, so that every run agrees
    array unset best
    foreach entry [lsort [array names votes]] {
      set comma [string last , $entry]
      set neighbour [string range $entry 0 [expr {$comma - 1}]]
      if {![info exists best($neighbour)] || $votes($entry) > [lindex $best($neighbour) 1]} {
        set best($neighbour) [list [string range $entry [expr {$comma + 1}] end] $votes($entry)]
      }
    }
    set frontier {}
    foreach neighbour [array names best] {
      lassign [split [lindex $best($neighbour) 0] /] unit($neighbour) lane($neighbour)
      lappend frontier $neighbour
      incr reached
    }
  }
  return $reached
}

proc named {insts} {
  global unit
  set found {}
  foreach inst $insts {
    if {$unit($inst) ni {"" clock scan_enable}} { lappend found $inst }
  }
  return $found
}

set seeds    [named [concat $cells $macros]]
set backward [walk $seeds back]
set forward  [walk [named $cells] forward]
puts [format "cells: %d by name, %d by the cells they feed, %d by their drivers, %d in clock trees, %d in the scan enable tree, %d physical left out" \
        [llength $seeds] $backward $forward $clock_tree $scan_tree $physical]

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------
proc um {value} {
  global scale
  format %.3f [expr {$value / $scale}]
}

proc box_fields {box} {
  join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { um $value }] ,
}

set out [open $table w]
puts $out "kind,name,unit,lane,x0,y0,x1,y1"
puts $out "die,[file tail $def],,,[box_fields [$block getDieArea]]"
puts $out "core,,,,[box_fields [$block getCoreArea]]"

foreach inst $macros {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {g_lane\[(\d)\]\.u_ebuf} $name -> index]} {
    set label EB$index
  } elseif {[regexp {u_capture\.g_macro\[(\d)\]} $name -> index]} {
    set label CAP$index
  } else {
    error "macro $name belongs to no known unit"
  }
  puts $out "macro,$label,$unit($inst),$lane($inst),[box_fields [$inst getBBox]]"
}

set counts [dict create]
foreach inst $cells {
  set key [expr {$unit($inst) eq "" ? "other" : $unit($inst)}]
  dict incr counts $key
  set name [expr {$key eq "other" ? [$inst getName] : ""}]
  puts $out "cell,$name,$key,$lane($inst),[box_fields [$inst getBBox]]"
}

# Pin groups by port name
set pin_groups {
  clocks  {^(rx_clk\d|core_clk|hclk)$}
  lanes   {^rx_(data|rst)}
  streams {^(smp|evt)_}
  ahb     {^(h[a-z]+|irq)}
  south   {^(core_rst_n|scan_|test_mode)}
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set group ""
  foreach {key pattern} $pin_groups {
    if {[regexp $pattern $name]} {
      set group $key
      break
    }
  }
  if {$group eq ""} {
    error "port $name belongs to no pin group"
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "pin,$name,$group,,[box_fields $box]"
    }
  }
}
close $out

dict for {key count} $counts {
  puts [format "  %-10s %6d" $key $count]
}
puts "table: $table"
