// =============================================================================
// jrx_lane_dp.sv : lane descrambler, CRC-12 check and ILAS capture
// =============================================================================

module jrx_lane_dp
  import jrx_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  core_cfg_t         cfg,
  input  logic              clear,
  input  logic              run,
  input  logic [WORD_W-1:0] rd_data,
  input  logic [FLAG_W-1:0] rd_flags,
  input  logic              rd_valid,
  input  logic              rd_hist,
  output logic [WORD_W-1:0] dp_data,
  output logic              dp_valid,
  output logic              dp_error,
  output logic              dp_ilas,
  output logic              dp_ilas_high,
  output logic [15:0]       code_error_count,
  output logic [15:0]       crc_error_count,
  output logic [111:0]      ilas_octets,
  output logic              ilas_captured
);

  localparam int CONFIG_OCTETS = 14;

  // ---------------------------------------------------------------------------
  // Release as seen at the read data
  // ---------------------------------------------------------------------------
  // A word read under run arrives two cycles later, so run is delayed to match.
  // Counters that start at the anchor are preloaded while it is low.
  logic [1:0] run_delay;
  logic       released;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_delay <= '0;
    end else begin
      run_delay <= {run_delay[0], run};
    end
  end

  assign released = run_delay[1];

  // ---------------------------------------------------------------------------
  // Link figures
  // ---------------------------------------------------------------------------
  logic [8:0]      frame_octets;
  logic [10:0]     ilas_length;
  logic [8:0]      config_start;
  logic [2:0]      config_offset;
  logic [2:0][5:0] config_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_octets  <= '0;
      config_offset <= '0;
      config_word   <= '0;
    end else begin
      frame_octets  <= (9'(cfg.f_minus1) + 9'd1) * (9'(cfg.k_minus1) + 9'd1);
      config_offset <= config_start[2:0];
      for (int part = 0; part < 3; part++) begin
        config_word[part] <= config_start[8:3] + 6'(part);
      end
    end
  end

  // the configuration octets follow /R/ and /Q/ in the second multiframe
  assign config_start = frame_octets + 9'd2;
  assign ilas_length  = {frame_octets, 2'b00};

  // ---------------------------------------------------------------------------
  // History
  // ---------------------------------------------------------------------------
  // The history and the ILAS octets load on an enable rather than behind a
  // clock gate. A gated register that reads a flop of the same edge takes
  // that flop's new value in Verilator when the clock comes from a
  // testbench's virtual interface, and a four-state simulator takes the old.
  logic [WORD_W-1:0] previous;

  always_ff @(posedge clk) begin
    if (rst) begin
      previous <= '0;
    end else if (rd_hist | rd_valid) begin
      previous <= rd_data;
    end
  end

  // ---------------------------------------------------------------------------
  // ILAS octets after the anchor
  // ---------------------------------------------------------------------------
  logic [10:0] ilas_left;
  logic [7:0]  ilas_octet;

  always_ff @(posedge clk) begin
    if (rst) begin
      ilas_left <= '0;
    end else if (!released) begin
      ilas_left <= cfg.mode_64b66b ? '0 : ilas_length;
    end else if (rd_valid) begin
      ilas_left <= (ilas_left > 11'd8) ? ilas_left - 11'd8 : '0;
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      ilas_octet[j] = (ilas_left > 11'(j));
    end
  end

  // ---------------------------------------------------------------------------
  // Descrambling
  // ---------------------------------------------------------------------------
  logic [WORD_W-1:0] descrambled;
  logic [WORD_W-1:0] plain;

  jrx_descrambler u_descrambler (
    .mode_64b66b (cfg.mode_64b66b),
    .current     (rd_data),
    .previous    (previous),
    .plain       (descrambled)
  );

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if (!cfg.mode_64b66b && (!cfg.scramble || ilas_octet[j])) begin
        plain[8*j +: 8] = rd_data[8*j +: 8];
      end else begin
        plain[8*j +: 8] = descrambled[8*j +: 8];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // CRC-12 over each multiblock
  // ---------------------------------------------------------------------------
  // The parity runs over the scrambled payload. The next multiblock carries it
  // in the sync header bits of blocks 0 to 14 other than 3, 7 and 11, so the
  // comparison is made at block 14 and marks that word.
  logic        crc_word;
  logic        multiblock_start;
  logic [4:0]  block;
  logic [4:0]  block_now;
  logic [11:0] crc_running;
  logic [11:0] crc_seed;
  logic [11:0] crc_next;
  logic [11:0] crc_done;
  logic        crc_done_valid;
  logic        multiblock_open;
  logic [10:0] crc_field;
  logic        crc_mismatch;

  assign crc_word         = rd_valid & released & cfg.mode_64b66b;
  assign multiblock_start = rd_flags[FLAG_MBSTART];
  assign block_now        = multiblock_start ? 5'd0 : block + 5'd1;
  assign crc_seed         = multiblock_start ? 12'd0 : crc_running;

  jrx_crc12 u_crc12 (
    .crc_in  (crc_seed),
    .data    (rd_data),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      block           <= '0;
      crc_running     <= '0;
      crc_done        <= '0;
      crc_done_valid  <= 1'b0;
      multiblock_open <= 1'b0;
      crc_field       <= '0;
    end else if (!released) begin
      crc_done_valid  <= 1'b0;
      multiblock_open <= 1'b0;
    end else if (crc_word) begin
      block       <= block_now;
      crc_running <= crc_next;
      if (block_now[1:0] != 2'd3) begin
        crc_field <= {crc_field[9:0], rd_flags[FLAG_SHBIT]};
      end
      if (multiblock_start) begin
        crc_done        <= crc_running;
        crc_done_valid  <= multiblock_open && (block == 5'd31);
        multiblock_open <= 1'b1;
      end
    end
  end

  assign crc_mismatch = crc_word && crc_done_valid && (block_now == 5'd14) &&
                        ({crc_field, rd_flags[FLAG_SHBIT]} != crc_done);

  // ---------------------------------------------------------------------------
  // Output word
  // ---------------------------------------------------------------------------
  // An unexpected control character in 8b/10b data counts as a code error.
  // The ILAS flags mark the lower and the upper half word, because at F = 3
  // with an odd K the ILAS ends after octet 3 of its last word.
  logic code_error;

  assign code_error = rd_flags[FLAG_ERROR] | (rd_flags[FLAG_SHBIT] & ~cfg.mode_64b66b);

  always_ff @(posedge clk) begin
    if (rst) begin
      dp_data      <= '0;
      dp_valid     <= 1'b0;
      dp_error     <= 1'b0;
      dp_ilas      <= 1'b0;
      dp_ilas_high <= 1'b0;
    end else begin
      dp_data      <= plain;
      dp_valid     <= rd_valid;
      dp_error     <= rd_valid & (code_error | crc_mismatch);
      dp_ilas      <= rd_valid & (ilas_left != '0);
      dp_ilas_high <= rd_valid & (ilas_left > 11'd4);
    end
  end

  // ---------------------------------------------------------------------------
  // Error counters
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      code_error_count <= '0;
      crc_error_count  <= '0;
    end else begin
      if (rd_valid && code_error && code_error_count != '1) begin
        code_error_count <= code_error_count + 16'd1;
      end
      if (crc_mismatch && crc_error_count != '1) begin
        crc_error_count <= crc_error_count + 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // ILAS configuration capture
  // ---------------------------------------------------------------------------
  // Configuration octet i sits at octet (config_offset + i) % 8 of word
  // config_word[0] + (config_offset + i) / 8 after the anchor, so one rotation
  // of the word serves all fourteen.
  logic [5:0]               word_count;
  logic                     capture_word;
  logic [3:0]               capture_hit;
  logic [7:0][7:0]          rotated;
  logic [CONFIG_OCTETS-1:0] capture_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_count <= '0;
    end else if (!released) begin
      word_count <= '0;
    end else if (rd_valid && word_count != '1) begin
      word_count <= word_count + 6'd1;
    end
  end

  assign capture_word = rd_valid & released & ~cfg.mode_64b66b;

  always_comb begin
    for (int part = 0; part < 3; part++) begin
      capture_hit[part] = capture_word && (word_count == config_word[part]);
    end
    capture_hit[3] = 1'b0;
    for (int j = 0; j < 8; j++) begin
      rotated[j] = rd_data[8*((32'(config_offset) + j) % 8) +: 8];
    end
    for (int i = 0; i < CONFIG_OCTETS; i++) begin
      capture_enable[i] = capture_hit[2'((32'(config_offset) + i) / 8)];
    end
  end

  for (genvar i = 0; i < CONFIG_OCTETS; i++) begin : g_capture
    logic [7:0] octet;

    always_ff @(posedge clk) begin
      if (rst) begin
        octet <= '0;
      end else if (capture_enable[i]) begin
        octet <= rotated[i % 8];
      end
    end

    assign ilas_octets[8*i +: 8] = octet;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ilas_captured <= 1'b0;
    end else if (rd_valid && released && word_count == '0) begin
      ilas_captured <= 1'b0;
    end else if (capture_enable[CONFIG_OCTETS-1]) begin
      ilas_captured <= 1'b1;
    end
  end

endmodule
