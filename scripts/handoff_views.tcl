# =============================================================================
# handoff_views.tcl : block abstract, constraints and timing views
# =============================================================================

source $::env(JRX_ROOT)/flow/settings.tcl

set view   $::env(JRX_VIEW)
set output $::env(JRX_OUTPUT)

set ::clock_tree_built 1

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# A timing view is written with its own corner loaded alone. With both
# corners in one session the fast view takes the slow clock-to-output.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
switch -- $view {
  lef          { set corner "" }
  func - shift { set corner SS }
  SS - FF      { set corner $view }
  default      { error "unknown view '$view', expected lef, func, shift, SS or FF" }
}
if {$corner ne ""} {
  foreach liberty $liberty_files {
    read_liberty [string map [list _SS_ _${corner}_] $liberty]
  }
}
read_db $build/final.odb

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $output
  exit
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
if {$view in {func shift}} {
  read_sdc [set ${view}_sdc]
  set_propagated_clock [all_clocks]
  read_spef $build/final.spef
  write_sdc $output
  exit
}

# -----------------------------------------------------------------------------
# Timing view
# -----------------------------------------------------------------------------
# The constraints come without set_driving_cell, which would name the slow
# library and add the port driver's delay to every arc
read_sdc $::env(JRX_SDC)
read_spef $build/final.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $output
