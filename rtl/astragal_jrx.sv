// =============================================================================
// astragal_jrx.sv : four-lane JESD204B/C analyzer lane engine, top level
// =============================================================================

module astragal_jrx
  import jrx_pkg::*;
#(
  parameter int TRIGGER_STAGES = 1
) (
  // lanes (west)
  input  logic              rx_clk0,
  input  logic              rx_clk1,
  input  logic              rx_clk2,
  input  logic              rx_clk3,
  input  logic              rx_rst0_n,
  input  logic              rx_rst1_n,
  input  logic              rx_rst2_n,
  input  logic              rx_rst3_n,
  input  logic [RAW_W-1:0]  rx_data0,
  input  logic [RAW_W-1:0]  rx_data1,
  input  logic [RAW_W-1:0]  rx_data2,
  input  logic [RAW_W-1:0]  rx_data3,

  // sample stream (east)
  output logic [SAMPLE_W-1:0] smp_tdata,
  output logic              smp_tvalid,
  output logic              smp_tlast,
  output logic [5:0]        smp_tuser,

  // event stream (east)
  output logic [63:0]       evt_tdata,
  output logic              evt_tvalid,
  output logic              evt_tlast,
  output logic [3:0]        evt_tuser,

  // AHB-Lite slave and interrupt (north)
  input  logic              hclk,
  input  logic              hresetn,
  input  logic              hsel,
  input  logic [11:0]       haddr,
  input  logic [1:0]        htrans,
  input  logic              hwrite,
  input  logic [2:0]        hsize,
  input  logic [2:0]        hburst,
  input  logic [3:0]        hprot,
  input  logic [31:0]       hwdata,
  input  logic              hready,
  output logic              hreadyout,
  output logic              hresp,
  output logic [31:0]       hrdata,
  output logic              irq,

  // core clock, reset and test (south)
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic [15:0]       scan_in,
  output logic [15:0]       scan_out
);

  // ---------------------------------------------------------------------------
  // Lane ports as arrays
  // ---------------------------------------------------------------------------
  logic [LANES-1:0]            rx_clk;
  logic [LANES-1:0]            rx_rst_pin_n;
  logic [LANES-1:0][RAW_W-1:0] rx_data;

  assign rx_clk       = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign rx_rst_pin_n = {rx_rst3_n, rx_rst2_n, rx_rst1_n, rx_rst0_n};
  assign rx_data      = {rx_data3, rx_data2, rx_data1, rx_data0};

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic             core_rst;
  logic             hrst;
  logic [LANES-1:0] rx_rst;

  jrx_rst_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .rst       (core_rst)
  );

  // hresetn is deasserted synchronously by the fabric, so it is used as it is
  assign hrst = ~hresetn;

  // ---------------------------------------------------------------------------
  // Configuration and commands from the register file
  // ---------------------------------------------------------------------------
  lane_cfg_t                              lane_cfg_h;
  core_cfg_t                              core_cfg_h;
  logic [NIBBLES-1:0][SEL_W-1:0]          xbar_sel_h;
  logic [TRIGGER_STAGES-1:0][SAMPLE_W-1:0] trig_value_h;
  logic [TRIGGER_STAGES-1:0][SAMPLE_W-1:0] trig_mask_h;
  logic                                   apply_lane_h;
  logic                                   apply_core_h;
  logic [3:0]                             cmd_h;
  logic [LANES-1:0]                       lane_pending_h;
  logic                                   core_pending_h;
  logic [LANES-1:0]                       lane_in_reset_h;
  logic                                   core_in_reset_h;

  lane_cfg_t [LANES-1:0]                  lane_cfg_rx;
  core_cfg_t                              core_cfg;
  logic                                   core_configured;
  logic [NIBBLES-1:0][SEL_W-1:0]          xbar_sel;
  logic [TRIGGER_STAGES-1:0][SAMPLE_W-1:0] trig_value;
  logic [TRIGGER_STAGES-1:0][SAMPLE_W-1:0] trig_mask;
  logic                                   cmd_arm;
  logic                                   cmd_force;
  logic                                   cmd_drain;
  logic                                   cmd_clear;

  // status reads and interrupt sources
  logic        status_req_h;
  logic [7:0]  status_addr_h;
  logic [31:0] status_data_h;
  logic        status_ack_h;
  logic        status_err_h;
  logic [4:0]  irq_event_h;

  logic [7:0]  status_addr;
  logic [31:0] status_data;

  // ---------------------------------------------------------------------------
  // Lanes: front end and elastic buffer
  // ---------------------------------------------------------------------------
  logic [LANES-1:0]             wr_valid;
  logic [LANES-1:0][WORD_W-1:0] wr_data;
  logic [LANES-1:0][FLAG_W-1:0] wr_flags;
  logic [LANES-1:0]             wr_lock;
  logic [LANES-1:0]             restart_rx;

  logic [LANES-1:0]                rd_has_data;
  logic [LANES-1:0]                rd_holding;
  logic [LANES-1:0][EB_PTR_W-1:0]  rd_occupancy;
  logic [LANES-1:0]                rd_wr_moved;
  logic [LANES-1:0]                rd_locked;
  logic [LANES-1:0]                rd_lane_in_reset;
  logic [LANES-1:0]                rd_restart_ack;
  logic [LANES-1:0]                rd_overflow;
  logic [LANES-1:0][WORD_W-1:0]    rd_data;
  logic [LANES-1:0][FLAG_W-1:0]    rd_flags;
  logic [LANES-1:0]                rd_valid;
  logic [LANES-1:0]                rd_hist;

  logic [LANES-1:0] stop_at_anchor;
  logic [LANES-1:0] skip_anchor;
  logic [LANES-1:0] restart_req;
  logic             run;
  logic             rd_en;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    jrx_rst_sync u_rx_rst_sync (
      .clk       (rx_clk[lane]),
      .rst_pin_n (rx_rst_pin_n[lane]),
      .rst       (rx_rst[lane])
    );

    jrx_lane_rx u_lane_rx (
      .clk      (rx_clk[lane]),
      .rst      (rx_rst[lane]),
      .scan_en  (scan_en),
      .cfg      (lane_cfg_rx[lane]),
      .restart  (restart_rx[lane]),
      .rx_data  (rx_data[lane]),
      .wr_valid (wr_valid[lane]),
      .wr_data  (wr_data[lane]),
      .wr_flags (wr_flags[lane]),
      .lock     (wr_lock[lane])
    );

    jrx_ebuf u_ebuf (
      .wr_clk         (rx_clk[lane]),
      .wr_rst         (rx_rst[lane]),
      .rd_clk         (core_clk),
      .rd_rst         (core_rst),
      .scan_en        (scan_en),
      .wr_valid       (wr_valid[lane]),
      .wr_data        (wr_data[lane]),
      .wr_flags       (wr_flags[lane]),
      .wr_lock        (wr_lock[lane]),
      .restart_rx     (restart_rx[lane]),
      .restart_req    (restart_req[lane]),
      .stop_at_anchor (stop_at_anchor[lane]),
      .skip_anchor    (skip_anchor[lane]),
      .run            (run),
      .rd_en          (rd_en),
      .has_data       (rd_has_data[lane]),
      .holding        (rd_holding[lane]),
      .occupancy      (rd_occupancy[lane]),
      .wr_moved       (rd_wr_moved[lane]),
      .locked         (rd_locked[lane]),
      .lane_in_reset  (rd_lane_in_reset[lane]),
      .restart_ack    (rd_restart_ack[lane]),
      .overflow       (rd_overflow[lane]),
      .rd_data        (rd_data[lane]),
      .rd_flags       (rd_flags[lane]),
      .rd_valid       (rd_valid[lane]),
      .rd_hist        (rd_hist[lane])
    );

  end

  // ---------------------------------------------------------------------------
  // Alignment and release
  // ---------------------------------------------------------------------------
  logic                        released;
  logic                        release_pulse;
  logic [LANES-1:0]            lane_error;
  logic [7:0]                  release_count;
  logic [LANES-1:0][7:0]       lane_error_count;
  logic [LANES-1:0][EB_PTR_W-1:0] occupancy_at_release;

  jrx_release u_release (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .cfg                  (core_cfg),
    .configured           (core_configured),
    .clear                (cmd_clear),
    .has_data             (rd_has_data),
    .holding              (rd_holding),
    .occupancy            (rd_occupancy),
    .wr_moved             (rd_wr_moved),
    .locked               (rd_locked),
    .lane_in_reset        (rd_lane_in_reset),
    .restart_ack          (rd_restart_ack),
    .overflow             (rd_overflow),
    .stop_at_anchor       (stop_at_anchor),
    .skip_anchor          (skip_anchor),
    .restart_req          (restart_req),
    .run                  (run),
    .rd_en                (rd_en),
    .released             (released),
    .release_pulse        (release_pulse),
    .lane_error           (lane_error),
    .release_count        (release_count),
    .lane_error_count     (lane_error_count),
    .occupancy_at_release (occupancy_at_release)
  );

  // ---------------------------------------------------------------------------
  // Lane datapath and gearbox
  // ---------------------------------------------------------------------------
  logic [LANES-1:0][WORD_W-1:0] dp_data;
  logic [LANES-1:0]             dp_valid;
  logic [LANES-1:0]             dp_error;
  logic [LANES-1:0]             dp_ilas;
  logic [LANES-1:0]             dp_ilas_high;
  logic [LANES-1:0][15:0]       code_error_count;
  logic [LANES-1:0][15:0]       crc_error_count;
  logic [LANES-1:0][111:0]      ilas_octets;
  logic [LANES-1:0]             ilas_captured;

  logic [LANES-1:0][WORD_W-1:0] gb_data;
  logic [LANES-1:0]             gb_valid;
  logic [LANES-1:0]             gb_error;
  logic [LANES-1:0]             gb_ilas;
  logic [LANES-1:0]             gb_first;
  logic [LANES-1:0]             gb_last;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_dp

    jrx_lane_dp u_lane_dp (
      .clk              (core_clk),
      .rst              (core_rst),
      .scan_en          (scan_en),
      .cfg              (core_cfg),
      .clear            (cmd_clear),
      .run              (run),
      .rd_data          (rd_data[lane]),
      .rd_flags         (rd_flags[lane]),
      .rd_valid         (rd_valid[lane]),
      .rd_hist          (rd_hist[lane]),
      .dp_data          (dp_data[lane]),
      .dp_valid         (dp_valid[lane]),
      .dp_error         (dp_error[lane]),
      .dp_ilas          (dp_ilas[lane]),
      .dp_ilas_high     (dp_ilas_high[lane]),
      .code_error_count (code_error_count[lane]),
      .crc_error_count  (crc_error_count[lane]),
      .ilas_octets      (ilas_octets[lane]),
      .ilas_captured    (ilas_captured[lane])
    );

    jrx_gearbox u_gearbox (
      .clk          (core_clk),
      .rst          (core_rst),
      .cfg          (core_cfg),
      .run          (run),
      .dp_data      (dp_data[lane]),
      .dp_valid     (dp_valid[lane]),
      .dp_error     (dp_error[lane]),
      .dp_ilas      (dp_ilas[lane]),
      .dp_ilas_high (dp_ilas_high[lane]),
      .gb_data      (gb_data[lane]),
      .gb_valid     (gb_valid[lane]),
      .gb_error     (gb_error[lane]),
      .gb_ilas      (gb_ilas[lane]),
      .gb_first     (gb_first[lane]),
      .gb_last      (gb_last[lane])
    );

  end

  // ---------------------------------------------------------------------------
  // Demapping crossbar
  // ---------------------------------------------------------------------------
  logic [SAMPLE_W-1:0] xb_data;
  logic                xb_valid;
  logic [LANES-1:0]    xb_error;
  logic                xb_ilas;
  logic                xb_first;
  logic                xb_last;

  jrx_xbar u_xbar (
    .clk      (core_clk),
    .rst      (core_rst),
    .sel      (xbar_sel),
    .in_data  (gb_data),
    .in_valid (gb_valid[0]),
    .in_error (gb_error),
    .in_ilas  (gb_ilas[0]),
    .in_first (gb_first[0]),
    .in_last  (gb_last[0]),
    .xb_data  (xb_data),
    .xb_valid (xb_valid),
    .xb_error (xb_error),
    .xb_ilas  (xb_ilas),
    .xb_first (xb_first),
    .xb_last  (xb_last)
  );

  // ---------------------------------------------------------------------------
  // Trigger and capture
  // ---------------------------------------------------------------------------
  logic                  trigger_pulse;
  logic [1:0]            trigger_stage;
  logic [CAP_ADDR_W-1:0] trigger_index;
  cap_state_t            cap_state;
  logic                  frozen_pulse;
  logic                  drain_done_pulse;
  logic [63:0]           drain_data;
  logic                  drain_valid;
  logic                  drain_last;
  logic [1:0]            drain_beat;
  logic [15:0]           events_lost;

  jrx_trigger #(
    .STAGES (TRIGGER_STAGES)
  ) u_trigger (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .cfg           (core_cfg),
    .value         (trig_value),
    .mask          (trig_mask),
    .arm           (cmd_arm),
    .force_trigger (cmd_force),
    .cap_state     (cap_state),
    .xb_data       (xb_data),
    .xb_valid      (xb_valid),
    .xb_error      (xb_error),
    .trigger       (trigger_pulse),
    .stage         (trigger_stage)
  );

  jrx_capture u_capture (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .cfg              (core_cfg),
    .arm              (cmd_arm),
    .drain            (cmd_drain),
    .trigger          (trigger_pulse),
    .xb_data          (xb_data),
    .xb_valid         (xb_valid),
    .state            (cap_state),
    .trigger_index    (trigger_index),
    .frozen_pulse     (frozen_pulse),
    .drain_done_pulse (drain_done_pulse),
    .drain_data       (drain_data),
    .drain_valid      (drain_valid),
    .drain_last       (drain_last),
    .drain_beat       (drain_beat)
  );

  // ---------------------------------------------------------------------------
  // East output registers
  // ---------------------------------------------------------------------------
  jrx_stream_out u_stream_out (
    .clk           (core_clk),
    .rst           (core_rst),
    .clear         (cmd_clear),
    .xb_data       (xb_data),
    .xb_valid      (xb_valid),
    .xb_error      (xb_error),
    .xb_ilas       (xb_ilas),
    .xb_first      (xb_first),
    .xb_last       (xb_last),
    .drain_data    (drain_data),
    .drain_valid   (drain_valid),
    .drain_last    (drain_last),
    .drain_beat    (drain_beat),
    .release_pulse (release_pulse),
    .lane_error    (lane_error),
    .trigger_pulse (trigger_pulse),
    .trigger_index (trigger_index),
    .events_lost   (events_lost),
    .smp_tdata     (smp_tdata),
    .smp_tvalid    (smp_tvalid),
    .smp_tlast     (smp_tlast),
    .smp_tuser     (smp_tuser),
    .evt_tdata     (evt_tdata),
    .evt_tvalid    (evt_tvalid),
    .evt_tlast     (evt_tlast),
    .evt_tuser     (evt_tuser)
  );

  // ---------------------------------------------------------------------------
  // Register file (hclk)
  // ---------------------------------------------------------------------------
  jrx_ahb_regs #(
    .STAGES (TRIGGER_STAGES)
  ) u_ahb_regs (
    .hclk          (hclk),
    .hrst          (hrst),
    .scan_en       (scan_en),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hburst        (hburst),
    .hprot         (hprot),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .irq           (irq),
    .lane_cfg      (lane_cfg_h),
    .core_cfg      (core_cfg_h),
    .xbar_sel      (xbar_sel_h),
    .trig_value    (trig_value_h),
    .trig_mask     (trig_mask_h),
    .apply_lane    (apply_lane_h),
    .apply_core    (apply_core_h),
    .cmd           (cmd_h),
    .lane_pending  (lane_pending_h),
    .core_pending  (core_pending_h),
    .lane_in_reset (lane_in_reset_h),
    .core_in_reset (core_in_reset_h),
    .status_req    (status_req_h),
    .status_addr   (status_addr_h),
    .status_data   (status_data_h),
    .status_ack    (status_ack_h),
    .status_err    (status_err_h),
    .irq_event     (irq_event_h)
  );

  // ---------------------------------------------------------------------------
  // Configuration and command crossings
  // ---------------------------------------------------------------------------
  jrx_cfg_cdc #(
    .STAGES (TRIGGER_STAGES)
  ) u_cfg_cdc (
    .hclk          (hclk),
    .hrst          (hrst),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .rx_clk        (rx_clk),
    .rx_rst        (rx_rst),
    .scan_en       (scan_en),
    .lane_cfg_h    (lane_cfg_h),
    .core_cfg_h    (core_cfg_h),
    .xbar_sel_h    (xbar_sel_h),
    .trig_value_h  (trig_value_h),
    .trig_mask_h   (trig_mask_h),
    .apply_lane_h  (apply_lane_h),
    .apply_core_h  (apply_core_h),
    .cmd_h         (cmd_h),
    .lane_pending_h (lane_pending_h),
    .core_pending_h (core_pending_h),
    .lane_in_reset_h (lane_in_reset_h),
    .core_in_reset_h (core_in_reset_h),
    .lane_cfg_rx   (lane_cfg_rx),
    .core_cfg      (core_cfg),
    .core_configured (core_configured),
    .xbar_sel      (xbar_sel),
    .trig_value    (trig_value),
    .trig_mask     (trig_mask),
    .cmd_arm       (cmd_arm),
    .cmd_force     (cmd_force),
    .cmd_drain     (cmd_drain),
    .cmd_clear     (cmd_clear)
  );

  // ---------------------------------------------------------------------------
  // Status reads and interrupt events
  // ---------------------------------------------------------------------------
  jrx_status_cdc u_status_cdc (
    .hclk          (hclk),
    .hrst          (hrst),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .status_req_h  (status_req_h),
    .status_addr_h (status_addr_h),
    .status_data_h (status_data_h),
    .status_ack_h  (status_ack_h),
    .status_err_h  (status_err_h),
    .irq_event_h   (irq_event_h),
    .status_addr   (status_addr),
    .status_data   (status_data),
    .release_pulse (release_pulse),
    .lane_error    (lane_error),
    .trigger_pulse (trigger_pulse),
    .frozen_pulse  (frozen_pulse),
    .drain_done_pulse (drain_done_pulse)
  );

  // ---------------------------------------------------------------------------
  // Core status map, read through the handshake
  // ---------------------------------------------------------------------------
  jrx_status_map u_status_map (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .addr                 (status_addr),
    .data                 (status_data),
    .locked               (rd_locked),
    .holding              (rd_holding),
    .released             (released),
    .cap_state            (cap_state),
    .trigger_stage        (trigger_stage),
    .trigger_index        (trigger_index),
    .events_lost          (events_lost),
    .release_count        (release_count),
    .lane_error_count     (lane_error_count),
    .occupancy_at_release (occupancy_at_release),
    .occupancy            (rd_occupancy),
    .code_error_count     (code_error_count),
    .crc_error_count      (crc_error_count),
    .ilas_octets          (ilas_octets),
    .ilas_captured        (ilas_captured)
  );

  // ---------------------------------------------------------------------------
  // Scan ports: chains are stitched in the layout
  // ---------------------------------------------------------------------------
  assign scan_out = '0;

endmodule
