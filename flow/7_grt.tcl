# =============================================================================
# 7_grt.tcl : global routing and repair on routed estimates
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
read_db $build/6_cts.odb
source $platform/setRC.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_timing
set_layers
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
# M2 and M3 keep a quarter of their tracks for pin access. Above them the
# wires are long and straight, so M4 to M7 keep 15%. With a quarter on every
# layer the first routes overflowed only the horizontal layers (M2, M4, M6),
# which carry the 256-bit buses along the block.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$max_signal_layer 0.15
global_route -congestion_iterations 100 -congestion_report_file $build/7_grt_congestion.rpt -verbose

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10 -few_cells

# -----------------------------------------------------------------------------
# Threshold voltage recovery
# -----------------------------------------------------------------------------
# Timing-driven placement and repair take LVT and SLVT cells wherever a path
# gains, also far from the critical ones. Each such cell off the clock network
# whose worst setup slack is at least vt_recover_from goes back to RVT, and
# back again if that leaves it under vt_recover_keep. The sizes match, so
# nothing moves.
set db       [ord::get_db]
set block    [ord::get_db_block]
set returned 0
foreach flavour {SL L} {
  foreach cell [get_cells -filter "ref_name =~ *_ASAP7_75t_$flavour"] {
    set inst [$block findInst [get_full_name $cell]]
    set out  [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || $out eq "" || [llength [get_property $out clocks]]} continue
    set slack [get_property $out slack_max]
    if {![string is double -strict $slack] || $slack < $vt_recover_from} continue
    set master [[$inst getMaster] getName]
    set rvt    [$db findMaster [regsub {_ASAP7_75t_S?L$} $master _ASAP7_75t_R]]
    if {$rvt eq "NULL"} continue
    $inst swapMaster $rvt
    if {[get_property $out slack_max] < $vt_recover_keep} {
      $inst swapMaster [$db findMaster $master]
    } else {
      incr returned
    }
  }
}
puts "threshold voltage: $returned cells returned to RVT"

repair_timing -hold -hold_margin 15

# A scan input is timed from the mean clock arrival at the port registers and
# lands on the SI pin of its chain's first flop, so its hold slack follows
# where that flop sits in the tree. Extraction took these paths about 7 ps
# further than others below the repair's margin, so the sixteen of them get a
# delay cell wherever the estimate leaves less than scan_in_hold_margin.
set padded 0
foreach port [get_ports scan_in*] {
  set path [lindex [find_timing_paths -from $port -path_delay min -group_path_count 1] 0]
  if {$path eq "" || [get_property $path slack] >= $scan_in_hold_margin} continue
  set name [string map {[ _ ] ""} [get_name $port]]
  insert_buffer -load_pins [list [get_property $path endpoint]] -buffer_cell $scan_in_hold_cell \
    -buffer_name ${name}_hold -net_name ${name}_hold
  incr padded
}
puts "scan inputs: $padded of [llength [get_ports scan_in*]] given a delay cell for hold"

detailed_placement
global_route -end_incremental -congestion_report_file $build/7_grt_congestion.rpt
check_placement -verbose

save_stage 7_grt

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
set report $build/7_grt_timing.txt
file delete $report
estimate_parasitics -global_routing
report_mode_timing func $report
report_path_groups $report

set clocks $build/7_grt_clocks.txt
file delete $clocks
unset_timing_derate
foreach corner {slow fast} {
  tee -file $clocks -append -quiet "report_clock_latency -scenes $corner -digits 1"
}
