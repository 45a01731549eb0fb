# =============================================================================
# 2_floorplan.tcl : outline, macros, pins, taps and scan flops
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_libraries
read_verilog $netlist
link_design $design

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------
# The swap comes before the constraints are read, because replacing a flop
# drops the exceptions that name its pins
set block [ord::get_db_block]
swap_scan_flops [$block findNet scan_en]

read_timing

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$core_margin + $core_width}]
set core_top    [expr {$core_margin + $core_height}]
set die_right   [expr {$core_right + $core_margin}]
set die_top     [expr {$core_top + $core_margin}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_right $die_top] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set_layers

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
proc find_macro {master prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string first $prefix [plain_name $inst]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master under $prefix, found [llength $found]"
  }
  return [lindex $found 0]
}

proc snap {value step} {
  expr {round($value / $step) * $step}
}

# elastic buffers, one in each lane slice, lane 0 at the north edge
set slice_height [expr {$core_height / 4.0}]
set ebuf_height  28.0
foreach lane {0 1 2 3} {
  set inst   [find_macro $ebuf_master "g_lane\[$lane\].u_ebuf."]
  set column [expr {$lane % 2 ? $ebuf_east_x : $ebuf_west_x}]
  set centre [expr {$core_height - ($lane + 0.5) * $slice_height}]
  set bottom [expr {min(max($centre - $ebuf_height / 2, 0), $core_height - $ebuf_height)}]
  place_macro -macro_name [$inst getName] -orientation R0 \
    -location [list [expr {$core_left + [snap $column $site_width]}] [expr {$core_bottom + [snap $bottom $row_height]}]]
}

# capture memories: macro m holds bits 64m to 64m+63, so 0 and 1 go north and
# 2 and 3 south, the first of each pair mirrored to face its channel
set capture_width  16.72
set capture_height 42.0
set east_x [snap [expr {$core_width - $capture_setback - $capture_width}] $site_width]
set west_x [snap [expr {$east_x - $capture_channel - $capture_width}] $site_width]
foreach {index x y orient} [list \
    0 $west_x [expr {$core_height - $capture_height}] MY \
    1 $east_x [expr {$core_height - $capture_height}] R0 \
    2 $west_x 0 MY \
    3 $east_x 0 R0] {
  set inst [find_macro $capture_master "u_capture.g_macro\[$index\]."]
  place_macro -macro_name [$inst getName] -orientation $orient \
    -location [list [expr {$core_left + $x}] [expr {$core_bottom + [snap $y $row_height]}]]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# -----------------------------------------------------------------------------
# Register file region
# -----------------------------------------------------------------------------
# The lanes, crossbar, trigger and capture settle where their pins and macros
# put them. The register file's banks feed shadows beside the crossbar and the
# trigger, which would pull it east, so its registers are held at the north
# centre below the AHB pins. The placer closes a region to every other cell, so
# the box is sized to the registers alone and their logic stays outside it.
set scale  [$block getDbUnitsPerMicron]
set region [odb::dbRegion_create $block register_file]
set group  [odb::dbGroup_create $region register_file]
set area   0.0
foreach inst [$block getInsts] {
  if {[string first u_ahb_regs. [plain_name $inst]] == 0} {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($scale * $scale)}]
  }
}
set width  [expr {sqrt($area / $register_file_density * $register_file_aspect)}]
set height [expr {$width / $register_file_aspect}]
odb::dbBox_create $region \
  [expr {round(($die_right - $width) / 2 * $scale)}] [expr {round(($core_top - $height) * $scale)}] \
  [expr {round(($die_right + $width) / 2 * $scale)}] [expr {round($core_top * $scale)}]
$region setRegionType INCLUSIVE
puts [format "register file region: %.1f x %.1f um for %.0f um2 of registers" $width $height $area]

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Release 1.0 placed the lanes on the west edge, each in its own slice with its
# clock in the middle, the streams on the east edge, the AHB pins and hclk at
# the north centre, and core_clk with the resets and scan at the south centre.
# Those places are frozen in the block's abstract, which every release shares
# with the chip, so each pin is put back exactly where the abstract has it.
set abstract $root/views/$design.lef
set frozen   [dict create]
set stream   [open $abstract]
set pin      ""
while {[gets $stream line] >= 0} {
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    set layer ""
  } elseif {[regexp {^  END (\S+)$} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^ +LAYER (\S+) ;} $line -> found]} {
    set layer $found
  } elseif {$pin ne "" && [regexp {^ +RECT +(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
    dict lappend frozen $pin [list $layer $x0 $y0 $x1 $y1]
  }
}
close $stream

set placed 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[[$port getNet] getSigType] in {POWER GROUND}} continue
  if {![dict exists $frozen $name] || [llength [dict get $frozen $name]] != 1} {
    error "pin $name has no single shape in $abstract"
  }
  lassign [lindex [dict get $frozen $name] 0] layer x0 y0 x1 y1
  place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  incr placed
}
puts "pins: $placed placed as in $abstract"

# -----------------------------------------------------------------------------
# Taps and keep-outs
# -----------------------------------------------------------------------------
# Rows are cut around each macro by the halo, which leaves that ring free of cells
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_floorplan
