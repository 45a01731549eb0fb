# =============================================================================
# common.tcl : library loading and stage checkpoints
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $threads

proc read_libraries {} {
  global tech_lef cell_lefs macro_lefs liberty_files
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach liberty $liberty_files {
    read_liberty $liberty
  }
}

# Timing setup shared by every stage after the netlist is linked. scan_en and
# test_mode are released from case analysis, so that shift paths get their
# hold repair beside the functional ones.
proc read_timing {} {
  global platform func_sdc dont_use_cells hold_cells
  read_sdc $func_sdc
  unset_case_analysis [get_ports {scan_en test_mode}]
  source $platform/setRC.tcl
  set_dont_use $dont_use_cells
  unset_dont_use [get_lib_cells $hold_cells]
}

proc set_layers {} {
  global min_signal_layer max_signal_layer min_clock_layer
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
}

proc load_stage {stage} {
  global build
  read_libraries
  read_db $build/$stage.odb
  read_timing
  set_layers
}

# Cells added by the stage (repair buffers, scan gates) join the supplies
# before the database is written
proc save_stage {stage} {
  global build
  global_connect
  write_db $build/$stage.odb
  write_def $build/$stage.def
}

# Instance names are stored with escaped brackets, g_lane\[0\].u_ebuf
proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

# The unit of a cell: the first instance on its path below any generate scope
proc unit_of {name} {
  foreach part [lrange [split [string map {\\ ""} $name] .] 0 end-1] {
    if {![string match g_* $part]} {
      return $part
    }
  }
  return top
}

# Worst and total negative slack of each clock, setup and hold, and the
# worst setup paths with the units at both ends
proc report_mode_timing {mode file} {
  set out [open $file a]
  puts $out "mode $mode"
  puts $out [format "  %-10s %10s %12s %8s %10s" clock setup_wns setup_tns failing hold_wns]
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set worst {}
    set total 0.0
    set failing 0
    foreach end [find_timing_paths -path_group $clock -path_delay max -group_path_count 1000000 \
                   -endpoint_path_count 1 -sort_by_slack] {
      set slack [get_property $end slack]
      if {$worst eq ""} { set worst $slack }
      if {$slack >= 0} break
      set total [expr {$total + $slack}]
      incr failing
    }
    set hold [find_timing_paths -path_group $clock -path_delay min -group_path_count 1 -sort_by_slack]
    set hold_worst [expr {[llength $hold] ? [format %.1f [get_property [lindex $hold 0] slack]] : "-"}]
    set worst [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
    puts $out [format "  %-10s %10s %12.1f %8d %10s" $clock $worst $total $failing $hold_worst]
  }
  # a path between two clocks that lands in a clock's own group has no bound
  set clocks [lmap clock [all_clocks] { get_name $clock }]
  set unbounded {}
  foreach from $clocks {
    foreach to $clocks {
      if {$from eq $to} continue
      foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_group $to \
                     -group_path_count 3 -endpoint_path_count 1] {
        lappend unbounded "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
      }
    }
  }
  puts $out "  crossings without a bound: [llength $unbounded]"
  foreach path $unbounded {
    puts $out "    $path"
  }
  puts $out "  worst setup paths"
  set ends {}
  foreach end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1] {
    lappend ends [list [get_property $end slack] $end]
  }
  foreach entry [lrange [lsort -real -index 0 $ends] 0 19] {
    lassign $entry slack end
    set from [get_full_name [get_property $end startpoint]]
    set to   [get_full_name [get_property $end endpoint]]
    puts $out [format "  %9.1f  %-14s %-14s %s -> %s" $slack [unit_of $from] [unit_of $to] $from $to]
  }
  close $out
}

# Setup endpoints of each clock by path group, with the worst and total
# negative slack and the endpoints below 0 and below near_slack, read among
# those below scan_slack
proc path_group_of {from to} {
  foreach name [list $to $from] {
    if {[string first . $name] < 0} { return ports }
  }
  set units [list [unit_of $from] [unit_of $to]]
  if {[lsearch $units u_release] >= 0 || [string match *head_flags* $to] || [string match *has_data* $from]} {
    return release
  }
  foreach {group members} {crossbar u_xbar gearbox u_gearbox lane_datapath u_lane_dp
                           buffers u_ebuf trigger_capture {u_trigger u_capture u_stream_out}
                           registers {u_ahb_regs u_cfg_cdc u_status_cdc u_status_map}} {
    if {[lsearch $members [unit_of $to]] >= 0} { return $group }
  }
  return [unit_of $to]
}

proc report_path_groups {file {near_slack 20.0} {scan_slack 150.0}} {
  set out [open $file a]
  puts $out "setup by path group (ps)"
  puts $out [format "  %-10s %-16s %9s %11s %7s %7s %7s  %s" clock group wns tns below_0 below_20 listed worst_path]
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set groups {}
    foreach end [find_timing_paths -path_group $clock -path_delay max -group_path_count 1000000 \
                   -endpoint_path_count 1 -slack_max $scan_slack] {
      set slack [get_property $end slack]
      set from  [get_full_name [get_property $end startpoint]]
      set to    [get_full_name [get_property $end endpoint]]
      set group [path_group_of $from $to]
      if {![dict exists $groups $group]} {
        dict set groups $group [list $slack 0.0 0 0 0 "$from -> $to"]
      }
      lassign [dict get $groups $group] worst total below below_near listed path
      if {$slack < $worst} {
        set worst $slack
        set path "$from -> $to"
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr below
      }
      if {$slack < $near_slack} { incr below_near }
      incr listed
      dict set groups $group [list $worst $total $below $below_near $listed $path]
    }
    dict for {group entry} $groups {
      lassign $entry worst total below below_near listed path
      puts $out [format "  %-10s %-16s %9.1f %11.1f %7d %7d %7d  %s" $clock $group $worst $total $below $below_near $listed $path]
    }
  }
  close $out
}

# Arrival of each Gray pointer bit at its first synchronizer stage, from the
# other clock, with the latest bit and the spread of each bus
proc report_pointer_buses {file} {
  set arrivals {}
  foreach lane {0 1 2 3} {
    foreach {from to} [list rx_clk$lane core_clk core_clk rx_clk$lane] {
      set pins [get_pins -of_objects [all_registers -clock [get_clocks $to] -cells] \
                  -filter "full_name =~ g_lane?$lane?.u_ebuf*stage1*/D"]
      foreach end [find_timing_paths -from [get_clocks $from] -to $pins -path_delay max \
                     -group_path_count 1000 -endpoint_path_count 1] {
        set pin [get_full_name [get_property $end endpoint]]
        set arrival [get_property $end arrival]
        if {![dict exists $arrivals $pin] || [dict get $arrivals $pin] < $arrival} {
          dict set arrivals $pin $arrival
        }
      }
    }
  }
  set buses {}
  dict for {pin arrival} $arrivals {
    if {[regexp {^(.*)stage1\[\d+\]} $pin -> bus]} {
      dict lappend buses $bus $arrival
    }
  }
  set out [open $file a]
  puts $out "pointer buses"
  puts $out [format "  %-36s %5s %9s %9s" bus bits latest spread]
  dict for {bus times} $buses {
    set latest [tcl::mathfunc::max {*}$times]
    puts $out [format "  %-36s %5d %9.1f %9.1f" $bus [llength $times] $latest [expr {$latest - [tcl::mathfunc::min {*}$times]}]]
  }
  close $out
}

# Clock of every register, by instance name
proc register_clocks {} {
  set clocks {}
  foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -cells] {
      dict set clocks [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
    }
  }
  return $clocks
}

# Registers that reach a pin through at most a few gates
proc source_registers {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth == 0} { return {} }
  set found {}
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set found [concat $found [source_registers $input [expr {$depth - 1}]]]
      }
    }
  }
  return $found
}

# Gray pointer flops of the elastic buffers gathered with their first
# synchronizer stage, at the centre of each bus
proc gather_pointer_buses {pointer_bits} {
  set clocks [register_clocks]
  set groups {}
  set bits   {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain_name $inst]
    if {![regexp {^(g_lane\[\d\]\.u_ebuf\..*)stage1\[\d+\]} $name -> bus]} continue
    dict lappend groups $bus $inst
    dict incr bits $bus
    foreach source [source_registers [$inst findITerm D] 3] {
      if {[dict get $clocks [$source getName]] ne [dict get $clocks [$inst getName]]} {
        dict lappend groups $bus $source
      }
    }
  }
  dict for {bus members} $groups {
    if {[dict get $bits $bus] != $pointer_bits} continue
    set members [lsort -unique $members]
    set x 0
    set y 0
    foreach inst $members {
      lassign [$inst getLocation] left bottom
      incr x $left
      incr y $bottom
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    foreach inst $members {
      $inst setLocation $x $y
    }
    puts "pointer group ${bus}stage1: [llength $members] flops"
  }
}
