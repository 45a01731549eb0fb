# =============================================================================
# 5_dplace.tcl : design repair and detailed placement
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 4_gplace

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
# Every switching port gets a buffer at its pin, outputs too, since the bus
# read data, hreadyout and the scan outputs leave straight from logic. Clock
# inputs are left out, because the clock tree stage puts its root buffer there.
#
# test_mode is held in every mode and stays without a buffer, because the
# scan chain trace finds the scan output gates by that net. The outputs are
# buffered first, since with test_mode held the scan outputs count as
# constant and would be passed by.
buffer_ports -outputs -buffer_cell $port_buffer_cell
set_case_analysis 0 [get_ports test_mode]
buffer_ports -inputs -buffer_cell $port_buffer_cell
unset_case_analysis [get_ports test_mode]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design

# -----------------------------------------------------------------------------
# Tie cells
# -----------------------------------------------------------------------------
# Repair gives every constant pin a tie cell of its own, 256 of them on the
# write masks of the elastic buffer macros. The constant pins of one
# instance share one tie cell instead.
set block   [ord::get_db_block]
set shared  [dict create]
set removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match TIE* [$master getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} continue
  set load [lindex $loads 0]
  set key  [list [$master getName] [[$load getInst] getName]]
  if {![dict exists $shared $key]} {
    dict set shared $key $net
    continue
  }
  $load disconnect
  $load connect [dict get $shared $key]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}
# Later repairs would split the shared nets again
set_dont_touch [lmap net [dict values $shared] { get_nets -quiet [$net getName] }]
puts "ties: $removed tie cells shared with another pin of the same instance"

# -----------------------------------------------------------------------------
# Detailed placement
# -----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 5_dplace

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
# Each mode with its own case analysis. The shift constraints are read over
# the functional ones, and replace every clock, budget and case value.
set report $build/5_dplace_timing.txt
file delete $report
estimate_parasitics -placement
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_mode_timing func $report
report_pointer_buses $report

read_sdc $shift_sdc
report_mode_timing shift $report
