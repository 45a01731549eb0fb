# =============================================================================
# astragal_jrx_eco.toml : sign-off configuration of the release 1.1 ECO
# =============================================================================

include = "signoff/astragal_jrx.limits.toml"
design  = "build/eco/design.json"

# The patched RTL's synthesis, so that equivalence proves the ECO layout
# against the new function
[files]
synth = "build/eco/synth/astragal_jrx.v"
def   = "build/eco/flow/final.def"
gds   = "build/eco/flow/final.gds"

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
gated_by = ["g_lane[*].u_ebuf.u_wr_peer.u_peer_sync.stage2", "g_lane[*].u_ebuf.u_rd_peer.u_peer_sync.stage2",
            "g_lane[*].u_ebuf.u_restart_sync.stage2"]
reason   = "Gray pointers, one bit changing a word; each side clears its synchronizer while the other side is in reset or restarting"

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
# Hand-off views of the ECO layout, built by make eco-handoff. The abstract
# and the mode constraints equal those of release 1.0.
# -----------------------------------------------------------------------------
[[rebuilt]]
committed = "views/astragal_jrx.lef"
built     = "build/eco/handoff/astragal_jrx.lef"

[[rebuilt]]
committed = "views/astragal_jrx_func.sdc"
built     = "build/eco/handoff/astragal_jrx_func.sdc"

[[rebuilt]]
committed = "views/astragal_jrx_shift.sdc"
built     = "build/eco/handoff/astragal_jrx_shift.sdc"

[[rebuilt]]
committed = "views/1.1/astragal_jrx_SS.lib"
built     = "build/eco/handoff/astragal_jrx_SS.lib"

[[rebuilt]]
committed = "views/1.1/astragal_jrx_FF.lib"
built     = "build/eco/handoff/astragal_jrx_FF.lib"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
[power]
workload = "test=workload,seed=1"

# -----------------------------------------------------------------------------
# Routed layout of release 1.0
# -----------------------------------------------------------------------------
[frozen]
start  = "build/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # old cones of g_dp[0].u_gearbox.held_ilas and gb_ilas
  "_064095_", "_064096_", "_064097_", "_064198_", "_065004_", "_065005_", "_065006_",
  "_065007_", "_065008_", "_065270_", "_065271_", "_065272_", "_065304_", "_065305_",
  "_065306_", "_098724_", "_098725_", "_098726_", "_098727_", "_098728_",
  # new flop, a sink of clknet_leaf_29_core_clk_root5728
  "g_dp[0].u_lane_dp.dp_ilas_high*",
]
reason = """the ILAS half-word patch removes the 20 gates of the old cones of \
g_dp[0].u_gearbox.held_ilas and gb_ilas, and adds the flop \
g_dp[0].u_lane_dp.dp_ilas_high as a new sink on the clock leaf of dp_ilas. The \
new cone gates and repair cells (eco_*) and the fill, which comes out for \
placement and goes back into the gaps, are not changes of these kinds, and an \
entry that matches no change fails, so they are not listed."""

# -----------------------------------------------------------------------------
# Goals of the ECO
# -----------------------------------------------------------------------------
# The patch decides the counts. Lanes 1 to 3 have no ILAS mark in synthesis,
# since only lane 0 drives smp_tuser, so it changes lane 0 alone: the sweep
# of its old cones removes 20 gates, and it adds one flop and the 58 gates of
# the new cones. Repair may add two cells for each of the 8 registers whose D
# or SI input the ECO changes (the 7 of the patch and the scan successor of
# the new flop). Fill is left out of these counts. A sign-off run of these
# checks with --only, on the ECO layout that the stages of commit f8aa689
# build, gave 59 cells added, 20 removed, 0 resized, 0 moved and 129 nets
# rerouted.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 20

[[goal]]
figure = "cells_added"
max = 75

# The router also moves the wires of neighbouring nets, so this count has no
# bound and is only recorded
[[goal]]
figure = "nets_rerouted"

# -----------------------------------------------------------------------------
# Planted fault of the ECO
# -----------------------------------------------------------------------------
# The whole-word ILAS flag of release 1.0, planted in the patched copy
[[fault]]
name  = "ilas_mark_word"
patch = "tests/faults/ilas_mark_word.patch"
fails = "bench:run/test=gearbox,seed=1"
