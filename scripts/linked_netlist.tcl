# =============================================================================
# linked_netlist.tcl : synthesized netlist linked, written as the final DEF
# =============================================================================

source [file join $::env(JRX_ROOT) flow common.tcl]

read_libraries
read_verilog $netlist
link_design $design

# The DEF is unplaced. It serves only the logic checks of a planted fault,
# which read the final netlist and need no layout.
write_def $build/final.def
