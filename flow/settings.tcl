# =============================================================================
# settings.tcl : layout settings of astragal_jrx, by stage
# =============================================================================

set design                  astragal_jrx
set root                    $::env(JRX_ROOT)
set build                   $::env(JRX_BUILD)
set platform                $::env(FLOW_HOME)/platforms/asap7
set netlist                 [expr {[info exists ::env(JRX_NETLIST)] ? $::env(JRX_NETLIST) : "$root/build/synth/$design.v"}]
set func_sdc                $root/constraints/${design}_func.sdc
set shift_sdc               $root/constraints/${design}_shift.sdc

# -----------------------------------------------------------------------------
# Libraries (slow corner, all three Vt flavours)
# -----------------------------------------------------------------------------
set tech_lef                $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform/lef/fakeregfile_64x64.lef \
  $platform/lef/fakeram_256x64.lef]

set liberty_files {}
foreach vt {RVT LVT SLVT} {
  lappend liberty_files \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
lappend liberty_files \
  $platform/lib/NLDM/fakeregfile_64x64.lib \
  $platform/lib/NLDM/fakeram_256x64.lib

# As in synthesis: no xp cells, and no flops but DFFHQN and its scan twin
set dont_use_cells          {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7* DFFASRHQN*_ASAP7* DHL*_ASAP7* DLL*_ASAP7*}

# The HB delay cells are xp cells too, but are freed for hold repair. Padding
# the lane inputs for the rx_clk pin edge took 3,584 buffers without them and
# 1,900 delay cells with them.
set hold_cells              {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}

set threads                   8

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Outline, from the synthesized netlist at RTL freeze (one trigger stage):
#   standard cells, 62,153 with 10,870 flops       8,434 um2
#   scan swap, 0.073 um2 a flop                       792 um2
#   macros, 4 x 8.36 x 28.0 + 4 x 16.72 x 42.0     3,745 um2
#   core at 48% starting utilization              27,024 um2
#   2:1 core, sqrt(27,024 / 2) = 116.2 um high, or 431 rows of 0.27 um
#   and 4,310 sites of 0.054 um, 47.9% at the start
set core_width              232.740
set core_height             116.370
set core_margin               1.080
set site                    asap7sc7p5t
set row_height                0.270
set site_width                0.054

# Placed utilization grows from the start by taps and repair buffers
set start_utilization         0.48
set max_placed_utilization    0.55

# Elastic buffers: EB0 and EB2 in the west column, EB1 and EB3 in the east
# column, one in each lane slice, pins facing west to the front end. A front
# end and its buffer's write side take about 800 um2, which at 60% in a
# 29.3 um slice sets the west column at 46 um. The east column stands a
# 14 um row and two halos further on.
set ebuf_master             fakeregfile_64x64
set ebuf_west_x              46.000
set ebuf_east_x              70.560

# Capture memories: two pairs at the north-east and south-east corners, each
# facing its own channel, set back from the east edge for the output registers
set capture_master          fakeram_256x64
set capture_channel          18.144
set capture_setback          16.200

# Keep-out rows around every macro
set macro_halo                1.080

# Register file region, at 65% density and twice as wide as it is tall
set register_file_density     0.65
set register_file_aspect      2.0

# Pins: horizontal layer on the west and east edges, vertical layer on the
# north and south edges
set pin_layer_hor           M4
set pin_layer_ver           M5
set ahb_pin_span             60.000
set south_pin_span           60.000

# Taps 25 um apart in each row keep every cell within the kit's 30 um of one
set tap_cell                TAPCELL_ASAP7_75t_R
set tap_distance             25

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
# Strap pitch for 3% static drop at SS (18.9 mV), fed from the M7 straps.
# The cells alone (45 mW over 23,700 um2, 3.0 uA/um2) drop 6.6 mV through
# the rails, M5 and M6. The binding load is a buffer macro: 4.2 mW by its
# Liberty view at 10% activity plus the 1.2 mW that the specification adds,
# 8.5 mA in 8.4 x 28 um, which climbs to the M6 straps that cross the macro
# and runs along them (1.3 ohm/um) to the nearest M7 strap. The grid
# analysis at placement gave for the worst rail:
#   M6 every 10.8 um, M7 every 21.6 um     42 mV
#   M6 every  5.4 um, M7 every 21.6 um     15 mV
#   M6 every  5.4 um, M7 every 10.8 um     13 mV, kept for its margin
set rail_width                0.018
set m5_width                  0.120
set m5_pitch                 10.800
set m5_offset                 2.700
set m6_width                  0.288
set m6_pitch                  5.400
set m6_offset                 2.700
set m7_width                  0.544
set m7_pitch                 10.800
set m7_offset                 5.400
set v6_cut_pitch            {0.080 0.080}

# The macro grids stop short of the cut rows, so that the rails of the first
# row beside a macro still reach the core straps
set macro_grid_halo           0.540
set macro_m5_width            0.120
set macro_m5_pitch            2.160
set macro_m5_offset           0.540

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# Gray pointers of the elastic buffers, grouped with their synchronizers
set pointer_bits              7

set port_buffer_cell        BUFx2_ASAP7_75t_R

set min_signal_layer        M2
set max_signal_layer        M7
set min_clock_layer         M4
set place_density             0.60
set place_seed                1

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# One chain for each lane, ten for core_clk and two for hclk. The order fixes
# which scan_in and scan_out port each chain uses.
set scan_chains {
  rx_clk0  rx_clk1  rx_clk2  rx_clk3
  core_clk core_clk core_clk core_clk core_clk
  core_clk core_clk core_clk core_clk core_clk
  hclk     hclk
}
set scan_bin                  5.000
set scan_out_gate           AND2x2_ASAP7_75t_R

# Setup slack at global route from which an LVT or SLVT cell is tried at RVT,
# and the slack that it must keep there, 10% and 6% of the core_clk period
set vt_recover_from          91.0
set vt_recover_keep          55.0

# Margins of the repair after detailed routing, on extracted parasitics. The
# stage's setup reads about 10 ps under sign-off's and its hold within 1 ps,
# and each picosecond of hold margin above the routed worst costs hundreds of
# delay cells on the scan links.
set post_route_setup_margin  20.0
set post_route_hold_margin   11.0

# Hold margin of the scan input paths at global route, and the delay cell
# that pads them
set scan_in_hold_margin      25.0
set scan_in_hold_cell       HB1xp67_ASAP7_75t_R
