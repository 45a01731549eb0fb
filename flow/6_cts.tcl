# =============================================================================
# 6_cts.tcl : clock trees, port budgets and timing repair
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

# -----------------------------------------------------------------------------
# Design at both corners
# -----------------------------------------------------------------------------
# Hold is repaired at FF as well as SS. The macros have one typical view,
# which serves both corners.
define_corners slow fast
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach liberty $liberty_files {
  read_liberty -corner slow $liberty
  read_liberty -corner fast [string map {_SS_ _FF_} $liberty]
}
read_db $build/5_dplace.odb
read_timing
set_layers

# The platform prices clock wires at 51 ohm/um, which is M2. The trees run on
# M4 to M7, so they are estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# -----------------------------------------------------------------------------
# Roots
# -----------------------------------------------------------------------------
# Each clock gets its root buffer right inside its pin: core_clk at the south
# centre, rx_clkN at the west edge of lane N's slice, hclk at the north centre.
# The trunk to the sinks is then driven from inside the block, whatever
# drives the pin.
set clock_vt          L
set clock_root_cell   BUFx24_ASAP7_75t_$clock_vt
set clock_tree_cells  [lmap size {4 6f 8 12f 16f} { string cat BUFx $size _ASAP7_75t_ $clock_vt }]
set clock_ports       {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk}
set root_inset        2.0

set block  [ord::get_db_block]
set scale  [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set left   [expr {[$core xMin] / double($scale) + $root_inset}]
set right  [expr {[$core xMax] / double($scale) - $root_inset}]
set bottom [expr {[$core yMin] / double($scale) + $root_inset}]
set top    [expr {[$core yMax] / double($scale) - $root_inset}]
set clock_roots {}
foreach port $clock_ports {
  set pin [[$block findBTerm $port] getBBox]
  set x [expr {min(max([$pin xCenter] / double($scale), $left), $right)}]
  set y [expr {min(max([$pin yCenter] / double($scale), $bottom), $top)}]
  lappend clock_roots [insert_buffer -net $port -buffer_cell $clock_root_cell -location [list $x $y] \
                         -buffer_name ${port}_root -net_name ${port}_root]
}
detailed_placement

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------
# LVT buffers keep the SS insertion delay near 230 ps, well inside 350, and
# leave the SLVT share to the logic. The tree takes 40 ps of the 80 ps skew
# target, and routing and OCV have the rest. The upper half of each tree,
# where the long trunks are, gets the doubled spacing rule.
#
# The macro clock pins stay on the trees of their registers: wclk of each
# elastic buffer on its lane clock, rclk and the capture memories' clk on
# core_clk. The tree builder balances them with the flops beside them, so they
# need no branch of their own.
clock_tree_synthesis \
  -root_buf $clock_root_cell \
  -buf_list $clock_tree_cells \
  -max_skew 40 \
  -apply_ndr half
set_dont_touch $clock_roots

# -----------------------------------------------------------------------------
# Lane input branches
# -----------------------------------------------------------------------------
# The PHY launches rx_dataN with the rx_clkN edge at the pin, so every
# picosecond of tree latency at the registers that take the lane word is paid
# in hold cells on all 80 inputs. These registers and the two copies behind
# them are moved to a branch of their own, fed from the clock port beside the
# tree's root, and so clocked about one tree level early. Their paths into the
# front end pass the comma search or the shifter, which hold that much at FF.
# A branch that lands more than branch_skew before the lane's latest register
# at SS takes a weaker root, one size at a time, and then a further stage.
# That keeps 20 ps of the 80 ps skew target for routing.
set branch_root_cell  BUFx24_ASAP7_75t_$clock_vt
set branch_root_sizes [lmap size {16f 12f 8 6f 4} { string cat BUFx $size _ASAP7_75t_ $clock_vt }]
set branch_leaf_cell  BUFx12f_ASAP7_75t_$clock_vt
set branch_leaf_load  48
set branch_skew       60.0

proc centre_of {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] left bottom
    incr x $left
    incr y $bottom
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc new_clock_cell {master name input output location} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# Buffers of the tree left without loads go, up to the first that still drives
proc remove_bare_buffers {nets} {
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
    set driver [lindex [$net getITerms] 0]
    set inst   [$driver getInst]
    if {![$driver isOutputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    lappend nets $input
  }
}

# Root beside the registers on the clock port, and one leaf for each
# branch_leaf_load registers, taken in rows
proc build_lane_branch {lane registers} {
  global branch_root_cell branch_leaf_cell branch_leaf_load
  set block [ord::get_db_block]
  set trunk [odb::dbNet_create $block rx_clk${lane}_lane_input]
  set root  [new_clock_cell $branch_root_cell rx_clk${lane}_lane_input_root \
               [$block findNet rx_clk$lane] $trunk [centre_of $registers]]

  set rows    [lsort -integer -index 1 [lmap inst $registers { list $inst [lindex [$inst getLocation] 1] }]]
  set leaves  [expr {int(ceil([llength $rows] / double($branch_leaf_load)))}]
  set share   [expr {double([llength $rows]) / $leaves}]
  set cells   [list $root]
  set emptied {}
  for {set leaf 0} {$leaf < $leaves} {incr leaf} {
    set members [lmap entry [lrange $rows [expr {int(round($leaf * $share))}] \
                               [expr {int(round(($leaf + 1) * $share)) - 1}]] { lindex $entry 0 }]
    set net [odb::dbNet_create $block rx_clk${lane}_lane_input_$leaf]
    lappend cells [new_clock_cell $branch_leaf_cell rx_clk${lane}_lane_input_leaf_$leaf \
                     $trunk $net [centre_of $members]]
    foreach inst $members {
      set pin [$inst findITerm CLK]
      lappend emptied [$pin getNet]
      $pin disconnect
      $pin connect $net
    }
  }
  remove_bare_buffers [lsort -unique $emptied]
  return $cells
}

# Latest register of the lane and earliest of its branch, at SS without derates
proc branch_skew {lane registers} {
  set latest 0.0
  foreach pin [all_registers -clock [get_clocks rx_clk$lane] -clock_pins] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  set earliest $latest
  foreach inst $registers {
    set earliest [expr {min($earliest, [get_property [get_pins "[plain_name $inst]/CLK"] arrival_max_rise])}]
  }
  expr {$latest - $earliest}
}

set branch_cells {}
set lane_registers {}
foreach lane {0 1 2 3} {
  dict set lane_registers $lane [lane_input_registers $lane]
  lappend branch_cells {*}[build_lane_branch $lane [dict get $lane_registers $lane]]
}
detailed_placement
estimate_parasitics -placement
unset_timing_derate

foreach lane {0 1 2 3} {
  set registers [dict get $lane_registers $lane]
  set root      [$block findInst rx_clk${lane}_lane_input_root]
  set sizes     $branch_root_sizes
  set stages    0
  while {[set skew [branch_skew $lane $registers]] > $branch_skew && $stages < 3} {
    if {[llength $sizes]} {
      set sizes [lassign $sizes size]
      $root swapMaster [[ord::get_db] findMaster $size]
    } else {
      incr stages
      set net   [odb::dbNet_create $block rx_clk${lane}_lane_input_feed_$stages]
      set input [[$root findITerm A] getNet]
      [$root findITerm A] disconnect
      [$root findITerm A] connect $net
      $root swapMaster [[ord::get_db] findMaster $branch_root_cell]
      lappend branch_cells [new_clock_cell $branch_root_cell rx_clk${lane}_lane_input_stage_$stages \
                              $input $net [centre_of $registers]]
      set sizes $branch_root_sizes
      detailed_placement
    }
    estimate_parasitics -placement
  }
  puts [format "lane input branch rx_clk%d: %d registers, root %s, %d added stages, %.1f ps before the latest register" \
          $lane [llength $registers] [[$root getMaster] getName] $stages $skew]
}
set_dont_touch [get_cells [lmap inst $branch_cells { plain_name $inst }]]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# The port delays count from the mean clock arrival at the registers, which
# the constraints find once the tree is built
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Setup repair changes only the cells of failing paths. Sizing the whole
# design for slack bought 60 ps more on core_clk for 5,000 larger or faster
# cells, which the power target pays for. Hold is padded to 15 ps at both
# corners, which the later repairs and the extracted wires take back a little.
repair_design
repair_timing -setup -setup_margin 20 -few_cells
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

save_stage 6_cts

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
set report $build/6_cts_timing.txt
file delete $report
estimate_parasitics -placement
report_mode_timing func $report
report_cts -out_file $build/6_cts_tree.txt

# scan_en reaches every scan flop through the buffers that repair put in
set scan_tree $build/6_cts_scan_en.txt
set stream [open $scan_tree w]
set nets  [list [$block findNet scan_en]]
set level 0
while {[llength $nets]} {
  set next {}
  set buffers 0
  set widest 0
  foreach net $nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      set master [[$iterm getInst] getMaster]
      if {[$master getType] eq "CORE" && [regexp {^(BUF|INV|HB)} [$master getName]]} {
        incr buffers
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  puts $stream [format "level %2d  nets %4d  buffers %4d  largest fanout %3d" $level [llength $nets] $buffers $widest]
  set nets $next
  incr level
}
close $stream

# The tree's own latency and skew, without the OCV derates of the constraints
set clocks $build/6_cts_clocks.txt
file delete $clocks
unset_timing_derate
foreach corner {slow fast} {
  tee -file $clocks -append -quiet "report_clock_latency -scenes $corner -digits 1"
}
