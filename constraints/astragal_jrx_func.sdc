# =============================================================================
# astragal_jrx_func.sdc : functional mode constraints (ps, fF)
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# Speed grade of 1.1 GHz core and 550 MHz lanes. The layout closed at these
# periods serves the 1.0 GHz grade unchanged, because hold does not depend on
# the period and no path is multicycle or on the falling edge.
set core_period    909
set lane_period   1818
set hclk_period   4000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rx_clk0  -period $lane_period [get_ports rx_clk0]
create_clock -name rx_clk1  -period $lane_period [get_ports rx_clk1]
create_clock -name rx_clk2  -period $lane_period [get_ports rx_clk2]
create_clock -name rx_clk3  -period $lane_period [get_ports rx_clk3]
create_clock -name hclk     -period $hclk_period [get_ports hclk]

# Uncertainties stay at 3% of the 1.0 GHz grade's periods, above 3% of these
set_clock_uncertainty -setup  30 [get_clocks core_clk]
set_clock_uncertainty -setup  60 [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold   10 [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Scan is off: every scan flop takes D, and scan_out is held low by test_mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] astragal_jrx_common.sdc]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# lanes, west
# The adjacent PHY launches rx_dataN on the rx_clkN edge at the pin, so the
# lane budgets count from that edge: the launch side is the ideal port clock
# and only the capture side carries the tree latency. Hold repair in the
# layout therefore pads the lanes for the PHY, and sign-off reads the same form.
foreach lane {0 1 2 3} {
  set_input_delay -clock rx_clk$lane -max 800 [get_ports rx_data$lane*]
  set_input_delay -clock rx_clk$lane -min   0 [get_ports rx_data$lane*]
}

# sample and event streams, east
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 450 [get_ports {smp_* evt_*}]
set_output_delay {*}$outside -min   0 [get_ports {smp_* evt_*}]

# AHB-Lite and interrupt, north
set ahb_inputs  [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata* irq}]
set outside [at_mean_arrival hclk]
set_input_delay  {*}$outside -max 2000 $ahb_inputs
set_input_delay  {*}$outside -min    0 $ahb_inputs
set_output_delay {*}$outside -max 2000 $ahb_outputs
set_output_delay {*}$outside -min    0 $ahb_outputs
