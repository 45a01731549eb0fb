# =============================================================================
# worst_paths.tcl : worst path of each clock and kind in one mode
# =============================================================================

source [file join $::env(JRX_ROOT) flow settings.tcl]

set mode     $::env(JRX_MODE)
set corner   $::env(JRX_CORNER)
set database $::env(JRX_DB)
set spef     $::env(JRX_SPEF)
set table    $::env(JRX_TABLE)
set title    "WORST PATHS $mode $corner"

proc give_up {message} {
  global title
  puts "FAIL  $message"
  puts "$title: FAIL"
  exit 1
}

# -----------------------------------------------------------------------------
# Design in the mode and at the corner
# -----------------------------------------------------------------------------
# Setup is taken at SS and hold at FF, as sign-off judges them
switch -- $corner {
  SS      { set side max }
  FF      {
    set side min
    set liberty_files [string map {_SS_ _FF_} $liberty_files]
  }
  default { give_up "no corner named '$corner'" }
}
if {$mode ni {func shift}} {
  give_up "no mode named '$mode'"
}

# Port delays count from the register nearest the mean clock arrival, and
# several registers can lie within a picosecond or two of it, so the session
# reads the constraints as sign-off applied them in this mode and at this
# corner, which name sign-off's own reference registers (R24: 2.1 ps apart on
# an hclk input at FF). Sign-off writes them in ns.
set sdc [file join [file dirname [file dirname $spef]] timing $mode $corner effective.sdc]

# Sign-off times with its own copies of the sequential libraries, whose clock
# gate arcs carry no 'when' condition. Those copies are read where they exist,
# so that gated clocks and the mean clock arrival at the ports come out as in
# sign-off.
set copies $::env(JRX_LIBERTY_COPIES)
set liberty_files [lmap liberty $liberty_files {
  expr {[file exists $copies$liberty] ? "$copies$liberty" : $liberty}
}]
set copied [llength [lsearch -all -glob $liberty_files $copies*]]
if {$copied == 0} {
  give_up "no sign-off copy of a library under $copies"
}

foreach file [concat $tech_lef $cell_lefs $macro_lefs $liberty_files $database $sdc $spef] {
  if {![file readable $file] || [file size $file] == 0} {
    give_up "cannot read $file"
  }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach liberty $liberty_files {
  read_liberty $liberty
}
read_db $database

# Sign-off reads the parasitics after the constraints, so this session does
# the same
set_cmd_units -time ns
read_sdc $sdc
set_cmd_units -time ps
set_propagated_clock [all_clocks]
read_spef $spef
puts "INFO  $mode $corner  [file tail $database] with parasitics from $spef, $copied libraries from sign-off"

# -----------------------------------------------------------------------------
# Worst path of every endpoint
# -----------------------------------------------------------------------------
proc ps {seconds} {
  expr {$seconds * 1e12}
}

proc on_macro {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  [[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock
}

# Centre of a pin's cell, or of a port's pin shape, in um
proc location {pin} {
  set block [ord::get_db_block]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  if {[$pin is_top_level_port]} {
    set box [[lindex [[$block findBTerm [get_full_name $pin]] getBPins] 0] getBBox]
  } else {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2 / $scale}] [expr {([$box yMin] + [$box yMax]) / 2 / $scale}]
}

# A bound from an asynchronous reset pin has no launch clock
proc clock_name {clock} {
  expr {$clock in {"" NULL} ? "pin" : [get_name $clock]}
}

proc kind_of {end} {
  set start [get_property $end startpoint]
  set stop  [get_property $end endpoint]
  if {[$end is_path_delay]} {
    return bound
  } elseif {[$start is_top_level_port] || [$stop is_top_level_port]} {
    return port
  } elseif {[get_name $stop] eq "SI"} {
    return scan
  } elseif {[on_macro $start] || [on_macro $stop]} {
    return macro
  }
  return register
}

set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
if {[llength $ends] == 0} {
  give_up "no timed endpoint"
}

set worst_slack  1e30
array set worst  {}
array set counts {}
foreach end $ends {
  set slack [get_property $end slack]
  if {![string is double -strict $slack]} continue
  set kind    [kind_of $end]
  set capture [clock_name [$end target_clk]]
  if {$kind eq "bound"} {
    set clock "[clock_name [get_property $end startpoint_clock]] to $capture"
  } else {
    set clock $capture
  }
  set key "$kind,$clock"
  incr counts($key)
  if {![info exists worst($key)] || $slack < [get_property $worst($key) slack]} {
    set worst($key) $end
  }
  set worst_slack [expr {min($worst_slack, $slack)}]
}

# -----------------------------------------------------------------------------
# Stages, wire and clocks of each worst path
# -----------------------------------------------------------------------------
# Each step's delay goes to the wire when it ends on a cell input and to the
# cell when it ends on a cell output. A register's path starts at its output,
# so its clock-to-output delay is not among the stages.
set out [open $table w]
puts $out [join {mode corner side kind clock start end slack_ps arrival_ps required_ps stages
                 cell_ps wire_ps longest_wire_ps length_um start_macro end_macro endpoints} \t]
foreach key [lsort [array names worst]] {
  lassign [split $key ,] kind clock
  set end    $worst($key)
  set start  [get_property $end startpoint]
  set stop   [get_property $end endpoint]
  set points [get_property $end points]

  set stages  0
  set cell    0.0
  set wire    0.0
  set longest 0.0
  set length  0.0
  set before  ""
  set from    {}
  foreach point $points {
    set pin     [get_property $point pin]
    set arrival [get_property $point arrival]
    set here    [location $pin]
    if {$before ne ""} {
      set step [expr {$arrival - $before}]
      if {[$pin is_top_level_port] || [sta::pin_direction $pin] eq "input"} {
        set wire    [expr {$wire + $step}]
        set longest [expr {max($longest, $step)}]
        set length  [expr {$length + abs([lindex $here 0] - [lindex $from 0]) + abs([lindex $here 1] - [lindex $from 1])}]
      } else {
        set cell [expr {$cell + $step}]
        incr stages
      }
    }
    set before $arrival
    set from   $here
  }

  puts $out [join [list $mode $corner $side $kind $clock [get_full_name $start] [get_full_name $stop] \
                     [format %.1f [get_property $end slack]] \
                     [format %.1f [ps [$end data_arrival_time]]] \
                     [format %.1f [ps [$end data_required_time]]] \
                     $stages [format %.1f $cell] [format %.1f $wire] [format %.1f $longest] [format %.1f $length] \
                     [on_macro $start] [on_macro $stop] $counts($key)] \t]
  puts [format "%-8s %-22s %8.1f ps  %s -> %s" $kind $clock [get_property $end slack] \
          [get_full_name $start] [get_full_name $stop]]
}
puts $out [join [list $mode $corner $side worst all "" "" [format %.1f $worst_slack]] \t]
close $out

puts "$title: PASS ([llength $ends] endpoints, [array size worst] groups, worst [format %.1f $worst_slack] ps, table $table)"
exit 0
