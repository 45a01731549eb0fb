# =============================================================================
# eco_procs.tcl : procedures shared by the ECO stages
# =============================================================================

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
# The list of the finish stage, which the ECO takes out and puts back
set fill_masters {}
foreach vt {R L SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${master}_ASAP7_75t_$vt
  }
}

# -----------------------------------------------------------------------------
# Names and places
# -----------------------------------------------------------------------------
# Register names of synthesis without the suffix it adds ($_SDFF_PP0_)
proc register_base {name} {
  lindex [split [string map {\\ ""} $name] \$] 0
}

# Names as the database stores them, with escaped brackets
proc database_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc location_um {inst} {
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  list [expr {$x / double($scale)}] [expr {$y / double($scale)}]
}

# One line of the cell list: what happened, name, cell and place in um
proc cell_record {action inst} {
  lassign [location_um $inst] x y
  format "%-8s %-58s %-24s %9.3f %9.3f" $action [plain_name $inst] [[$inst getMaster] getName] $x $y
}

# Names of a cell list with one of the given actions
proc recorded_cells {file actions {pattern *}} {
  set stream [open $file]
  set names {}
  foreach line [split [read $stream] \n] {
    lassign $line action name master
    if {[lsearch -exact $actions $action] >= 0 && [string match $pattern $master]} {
      lappend names $name
    }
  }
  close $stream
  return $names
}

proc is_register {inst} {
  regexp {^(SDFH|DFF)} [[$inst getMaster] getName]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The pins of a net as the routed layout has them, kept before the first
# edit that touches the net, so that only nets whose pins end up changed are
# routed again
proc pin_names {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}

proc touch {net} {
  global start_pins
  if {![dict exists $start_pins [$net getName]]} {
    dict set start_pins [$net getName] [pin_names $net]
  }
}

# -----------------------------------------------------------------------------
# Old cones
# -----------------------------------------------------------------------------
# Logic behind a net, up to registers, macros, ties and ports
proc old_cone {net} {
  set cone {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_register $inst] || [$master isBlock] || [string match TIE* [$master getName]]} continue
    dict set cone [$inst getId] $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  dict values $cone
}

# Removes the cells of the old cones that no longer drive anything, over and
# over, since each removal can free the cells before it. Returns the records
# of the cells removed.
proc sweep_dead_cells {candidates} {
  set records {}
  set alive [dict create]
  foreach inst $candidates {
    dict set alive [$inst getId] $inst
  }
  set removed 1
  while {$removed} {
    set removed 0
    dict for {id inst} $alive {
      set loads 0
      foreach net [output_nets $inst] {
        incr loads [load_count $net]
      }
      if {$loads} continue
      lappend records [cell_record removed $inst]
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          lappend nets [$iterm getNet]
          touch [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      dict unset alive $id
      incr removed
    }
  }
  return $records
}

# -----------------------------------------------------------------------------
# Copies of a signal
# -----------------------------------------------------------------------------
# A register output reaches its loads through repair buffers, and every net
# of that tree carries the same signal
proc buffered_copies {net} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      lappend copies {*}[output_nets $inst]
    }
  }
  return $copies
}

# The copy whose driver stands nearest to a point, in database units
proc nearest_copy {copies x y} {
  set best {}
  set best_distance {}
  foreach net $copies {
    lassign [[[net_driver $net] getInst] getLocation] u v
    set distance [expr {abs($u - $x) + abs($v - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# The input pin on a flop's QN net where its chain goes on: the next flop's
# SI, the scan_out gate, or a buffer that serves only the chain on the way
proc scan_link {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      return $iterm
    }
    if {[string match scan_out_gate_* [plain_name $inst]]} {
      return $iterm
    }
    if {[regexp {^(BUF|HB)} $master] && $depth < 8} {
      set output [lindex [output_nets $inst] 0]
      set found [scan_link $output [expr {$depth + 1}]]
      if {$found eq ""} continue
      if {[load_count $output] == 1} {
        return $iterm
      }
      return $found
    }
  }
  return ""
}

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------
# Both modes at both corners, one scene each, with the routed parasitics.
# The constraints place the port budgets at the mean clock arrival of the
# built tree.
proc load_scenes {spef} {
  global func_sdc shift_sdc platform slow_libraries fast_libraries
  set ::clock_tree_built 1
  read_sdc -mode func $func_sdc
  read_sdc -mode shift $shift_sdc
  source $platform/setRC.tcl
  read_spef -name routed $spef
  foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $slow_libraries -spef routed
    define_scene ${mode}_fast -mode $mode -liberty $fast_libraries -spef routed
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}

proc read_corner_libraries {} {
  global tech_lef cell_lefs macro_lefs liberty_files slow_libraries fast_libraries
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  set slow_libraries $liberty_files
  set fast_libraries [lmap liberty $liberty_files { string map {_SS_ _FF_} $liberty }]
  foreach liberty [concat $slow_libraries $fast_libraries] {
    if {![info exists read($liberty)]} {
      read_liberty $liberty
      set read($liberty) 1
    }
  }
}

proc worst_path {scene delay} {
  set paths [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "no $delay path in scene $scene"
  }
  lindex $paths 0
}

# Worst setup and hold of every scene with its endpoint, and the endpoints
# that fail, as table rows
proc scene_slacks {title} {
  set rows {}
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    foreach delay {max min} {
      set path [worst_path $scene $delay]
      set failing [llength [find_timing_paths -scenes $scene -path_delay $delay -slack_max 0 \
                              -group_path_count 100000 -endpoint_path_count 1]]
      lappend rows [format "%-10s %-10s %-5s %9.1f %7d  %s" $title $scene [expr {$delay eq "max" ? "setup" : "hold"}] \
                      [get_property $path slack] $failing [get_full_name [get_property $path endpoint]]]
    }
  }
  return $rows
}

# Setup and hold at the D and SI pins of the registers that the ECO changed,
# added or rewired, in every scene
proc register_slacks {title names} {
  set rows {}
  foreach name $names {
    set inst [[ord::get_db_block] findInst [database_name $name]]
    foreach pin {D SI} {
      set slacks {}
      foreach scene {func_slow func_fast shift_slow shift_fast} {
        foreach delay {max min} {
          set paths [find_timing_paths -to [get_pins "[$inst getName]/$pin"] \
                       -scenes $scene -path_delay $delay -group_path_count 1]
          lappend slacks [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "-"}]
        }
      }
      lappend rows [format "%-10s %-50s %-2s %s" $title $name $pin [join [lmap slack $slacks { format %8s $slack }] ""]]
    }
  }
  return $rows
}

proc write_lines {file lines {access w}} {
  set stream [open $file $access]
  foreach line $lines {
    puts $stream $line
  }
  close $stream
}
