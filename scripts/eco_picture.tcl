# =============================================================================
# eco_picture.tcl : picture of the area that the ECO changed
# =============================================================================

source [file join $::env(JRX_ROOT) flow settings.tcl]

set def     $::env(JRX_DEF)
set cells   $::env(JRX_CELLS)
set picture $::env(JRX_PICTURE)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def

# -----------------------------------------------------------------------------
# Added cells and their area
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set added {}
set stream [open $cells]
foreach line [split [read $stream] \n] {
  if {[lindex $line 0] eq "added"} {
    lappend added [lindex $line 1]
  }
}
close $stream
if {[llength $added] == 0} {
  error "no added cells in $cells"
}

set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach name $added {
  # the database keeps brackets escaped
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "added cell $name is not in $def"
  }
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin] / double($scale))}]
  set y0 [expr {min($y0, [$box yMin] / double($scale))}]
  set x1 [expr {max($x1, [$box xMax] / double($scale))}]
  set y1 [expr {max($y1, [$box yMax] / double($scale))}]
  select -type Inst -name [$inst getName] -highlight 2
}

# -----------------------------------------------------------------------------
# View
# -----------------------------------------------------------------------------
# Only the cells are drawn, with the added ones highlighted, because the
# wires of this dense area hide every cell
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Misc/Scale bar" visible true

set margin 8.0
set area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
file delete $picture
save_image -area $area -resolution [expr {([lindex $area 2] - [lindex $area 0]) / 900.0}] $picture

if {![file exists $picture] || [file size $picture] == 0} {
  error "no picture written to $picture"
}
puts "picture: $picture, [file size $picture] bytes, area $area um"
