# =============================================================================
# astragal_jrx.toml : sign-off configuration of the flat level
# =============================================================================

include = "signoff/astragal_jrx.limits.toml"
design  = "design.json"

# The layout folder; the register polarity step is judged alone on a linked
# netlist with -D flow=build/polarity_check/flow
[vars]
flow = "build/flow"

[files]
synth = "build/synth/astragal_jrx.v"
def   = "$flow/final.def"
gds   = "$flow/final.gds"

# -----------------------------------------------------------------------------
# Macros: the project's own models, because the kit's have wrong ports or OR
# their writes
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/astragal_jrx_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/astragal_jrx_shift.sdc"]

# -----------------------------------------------------------------------------
# Scan, added in the layout
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after the floorplan and chains are stitched after global placement"

# -----------------------------------------------------------------------------
# Pin timing
# -----------------------------------------------------------------------------
[[timing.offset]]
name   = ["g_lane[*].u_lane_rx.raw*"]
reason = "the lane input registers and their two copies run on an early branch of rx_clkN, about 45 to 55 ps before the rest of the lane at SS, because rx_data is timed from the rx_clk edge at the pin and every picosecond of latency there is padded on 80 inputs"

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------
# Reset pins
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "rx_rst*_n"]
to     = ["u_core_rst_sync.stage1", "g_lane[*].u_rx_rst_sync.stage1"]
reason = "asynchronous reset pins, each sampled by the two-flop reset synchronizer of its domain"

# Elastic buffers, between rx_clkN and core_clk
[[crossing]]
scheme   = "synchroniser"
from     = ["g_lane[*].u_ebuf.wr_gray", "g_lane[*].u_ebuf.rd_gray"]
to       = ["g_lane[*].u_ebuf.u_wr_gray_sync.stage1", "g_lane[*].u_ebuf.u_rd_gray_sync.stage1"]
reason   = "Gray pointers, one bit changing a word. Only a lane reset clears them. The lane then writes nothing until the core has returned its reset level, and once the core sees that level it takes no new word from the synchronized write pointer, so a value caught mid-change never moves either side. A core reset clears neither pointer."

[[crossing]]
scheme   = "synchroniser"
from     = ["g_lane[*].u_ebuf.wr_lock_q"]
to       = ["g_lane[*].u_ebuf.u_lock_sync.stage1"]
reason   = "lane lock level into the core"

[[crossing]]
scheme = "qualified"
from   = ["g_lane[*].u_ebuf.flag_array"]
to     = ["g_lane[*].u_ebuf.head_flags"]
reason = "flag entries are read only below the synchronized Gray write pointer, so the entry is still"

[[crossing]]
scheme = "synchroniser"
from   = ["u_release.restart_req", "g_lane[*].u_ebuf.u_restart_sync.stage2"]
reason = "restart request held until the lane acknowledges, and its acknowledge"

# Reset levels between domains
[[crossing]]
scheme = "synchroniser"
from   = ["g_lane[*].u_ebuf.u_rd_peer.seen_out", "g_lane[*].u_ebuf.u_wr_peer.level_out",
          "u_cfg_cdc.g_lane[*].u_hclk_peer.level_out", "u_cfg_cdc.g_lane[*].u_hclk_peer.seen_out",
          "u_cfg_cdc.g_lane[*].u_rx_peer.level_out", "u_cfg_cdc.g_lane[*].u_rx_peer.seen_out",
          "u_cfg_cdc.u_core_peer.level_out", "u_cfg_cdc.u_core_peer.seen_out",
          "u_cfg_cdc.u_hclk_core_peer.level_out", "u_cfg_cdc.u_hclk_core_peer.seen_out",
          "u_status_cdc.u_core_peer.level_out", "u_status_cdc.u_core_peer.seen_out",
          "u_status_cdc.u_hclk_peer.level_out", "u_status_cdc.u_hclk_peer.seen_out"]
reason = "a domain's reset as a level held until the other domain has seen it, and the echo that ends it"

# Register file to the lanes and the core. The request and acknowledge
# toggles pass two flops more than the reset-level synchronizers, so that a
# reset level always arrives first, and stages = 4 holds them to that.
[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_cdc.g_lane[*].u_apply.request", "u_cfg_cdc.g_lane[*].u_apply.acknowledge",
          "u_cfg_cdc.u_core_apply.request", "u_cfg_cdc.u_core_apply.acknowledge"]
stages = 4
reason = "apply handshakes, request and acknowledge toggles"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_cdc.u_cmd_sync.toggle"]
stages = 4
reason = "command toggles (arm, force, drain, clear) into the core"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_cdc.g_lane[*].held"]
to     = ["u_cfg_cdc.g_lane[*].shadow"]
reason = "lane configuration loads on a synchronized apply, while the register file refuses writes"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.link_*", "u_ahb_regs.align_*", "u_ahb_regs.trigctl_*",
          "u_ahb_regs.g_xbar[*].g_part[*].select", "u_ahb_regs.g_stage[*].g_kind[*].g_word[*].value"]
to     = ["u_cfg_cdc.core_cfg", "u_cfg_cdc.xbar_sel", "u_cfg_cdc.g_trig[*].mask", "u_cfg_cdc.g_trig[*].value"]
reason = "core configuration, crossbar selects and trigger words load on a synchronized apply, while the register file refuses writes"

# Status reads and interrupt events, core to register file
[[crossing]]
scheme = "synchroniser"
from   = ["u_status_cdc.u_read.request", "u_status_cdc.u_read.acknowledge",
          "u_status_cdc.u_event.request", "u_status_cdc.u_event.acknowledge"]
stages = 4
reason = "status read and interrupt event handshakes"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.status_addr"]
to     = ["u_status_cdc.status_addr"]
reason = "status address held from the request until the acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_status_cdc.read_data"]
to     = ["u_status_cdc.status_data_h"]
reason = "status data held from the acknowledge until the register file takes it"

[[crossing]]
scheme = "qualified"
from   = ["u_status_cdc.event_sent"]
to     = ["u_status_cdc.irq_event_h"]
reason = "interrupt events held until their handshake completes"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["hburst", "hprot", "htrans[0]"]
reason = "AHB-Lite burst and protection signals carry nothing a register slave needs, and htrans[0] only tells SEQ from NONSEQ, which this slave treats alike"

# -----------------------------------------------------------------------------
# Hand-off views, committed in views/ and built by make handoff
# -----------------------------------------------------------------------------
[[rebuilt]]
committed = "views/astragal_jrx.lef"
built     = "build/handoff/astragal_jrx.lef"

[[rebuilt]]
committed = "views/astragal_jrx_func.sdc"
built     = "build/handoff/astragal_jrx_func.sdc"

[[rebuilt]]
committed = "views/astragal_jrx_shift.sdc"
built     = "build/handoff/astragal_jrx_shift.sdc"

[[rebuilt]]
committed = "views/astragal_jrx_SS.lib"
built     = "build/handoff/astragal_jrx_SS.lib"

[[rebuilt]]
committed = "views/astragal_jrx_FF.lib"
built     = "build/handoff/astragal_jrx_FF.lib"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# Both clocks run at the grade: the core through the period option and the
# lanes 90,909 ppm fast (1,818.2 ps)
[power]
workload = "test=workload,seed=1,offset_ppm=-90909"

# -----------------------------------------------------------------------------
# Goals of the 1.1 GHz core and 550 MHz lane speed grade, set for release
# 1.3 and kept unchanged by release 1.4
# -----------------------------------------------------------------------------
# Periods are the longest that sign-off allows. Cells and area are release
# 1.2's figures plus 3%. Power is the part of 1.2's 61.78 mW that scales with
# the clocks, times 1.1, with leakage and the fixed macro figures added
# (66.4 mW), and about 1.1 mW for faster cells.
[[goal]]
figure = "period_core_clk_ns"
max    = 0.909

[[goal]]
figure = "period_rx_clk0_ns"
max    = 1.818

[[goal]]
figure = "period_rx_clk1_ns"
max    = 1.818

[[goal]]
figure = "period_rx_clk2_ns"
max    = 1.818

[[goal]]
figure = "period_rx_clk3_ns"
max    = 1.818

[[goal]]
figure = "placed_cells"
max    = 71500

[[goal]]
figure = "cell_area_um2"
max    = 10150

[[goal]]
figure = "power_mw"
max    = 67.5

# -----------------------------------------------------------------------------
# Planted faults, each undoing the fix of a review finding
# -----------------------------------------------------------------------------
[[fault]]
name  = "anchor_pairing_off"
patch = "tests/faults/anchor_pairing_off.patch"
fails = "bench:run/test=limits,seed=1"

[[fault]]
name  = "release_waits_deglitch"
patch = "tests/faults/release_waits_deglitch.patch"
fails = "bench:run/test=limits,seed=1"

[[fault]]
name  = "octet_step_off"
patch = "tests/faults/octet_step_off.patch"
fails = "bench:run/test=f8b10b,seed=1"

[[fault]]
name  = "descrambler_cold"
patch = "tests/faults/descrambler_cold.patch"
fails = "bench:run/test=workload,seed=1,offset_ppm=-90909"

[[fault]]
name  = "toggle_guard_off"
patch = "tests/faults/toggle_guard_off.patch"
fails = "bench:run/test=toggles,seed=1"

# The top-level bench never meets the one-cycle race, so the unit testbench
# of the register file and its crossings judges this one
[[fault]]
name    = "request_path_short"
patch   = "tests/faults/request_path_short.patch"
command = "make unit-jrx_regs"
says    = "phantom request on handshake"

[[fault]]
name  = "lane_link_unrefused"
patch = "tests/faults/lane_link_unrefused.patch"
fails = "bench:run/test=ahb,seed=1"

[[fault]]
name  = "gearbox_unthrottled"
patch = "tests/faults/gearbox_unthrottled.patch"
fails = "bench:run/test=gearbox,seed=1"

# Release 1.0's whole-word ILAS flag, which marked the set after the ILAS at
# F = 3 with an odd K
[[fault]]
name  = "ilas_mark_word"
patch = "tests/faults/ilas_mark_word.patch"
fails = "bench:run/test=gearbox,seed=1"

# A lane at exactly the window is not over it, so the release must come
[[fault]]
name  = "window_edge_exclusive"
patch = "tests/faults/window_edge_exclusive.patch"
fails = "bench:run/test=limits,seed=1"

# Synthesis and the crossing search take several minutes, so these two run at
# a release only
[[fault]]
name    = "request_path_short_crossings"
patch   = "tests/faults/request_path_short.patch"
build   = "make fault-netlist THREADS=4"
fails   = "crossings:synchroniser/u_cfg_cdc.g_lane[*].u_apply.request"
release = true

[[fault]]
name    = "gray_bit_unsynced"
patch   = "tests/faults/gray_bit_unsynced.patch"
build   = "make fault-netlist THREADS=4"
fails   = "crossings:unlisted/func"
release = true
