# =============================================================================
# clock_heavy_leaf.tcl : one clock leaf with a heavy wire
# =============================================================================

# The leaf net of the first core_clk register of the east output stage carries
# 300 fF more, as a leaf routed the long way round would. On the release 1.3
# layout 150 fF gave 79.9 ps of skew, under the limit, so the load was doubled.
set names {}
foreach cell [all_registers -clock [get_clocks core_clk] -cells] {
  if {[string match *u_stream_out* [get_full_name $cell]]} {
    lappend names [get_full_name $cell]
  }
}
set register [lindex [lsort $names] 0]
set leaf     [get_nets -of_objects [get_pins $register/CLK]]
set_load 300 $leaf
puts "case: [get_full_name $leaf], the clock leaf of $register, carries 300 fF more"
