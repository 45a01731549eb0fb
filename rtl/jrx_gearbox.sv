// =============================================================================
// jrx_gearbox.sv : eight-octet words to six-octet beats for F = 3, 6
// =============================================================================

module jrx_gearbox
  import jrx_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  core_cfg_t         cfg,
  input  logic              run,
  input  logic [WORD_W-1:0] dp_data,
  input  logic              dp_valid,
  input  logic              dp_error,
  input  logic              dp_ilas,
  input  logic              dp_ilas_high,
  output logic [WORD_W-1:0] gb_data,
  output logic              gb_valid,
  output logic              gb_error,
  output logic              gb_ilas,
  output logic              gb_first,
  output logic              gb_last
);

  // ---------------------------------------------------------------------------
  // Release as seen at the descrambled word
  // ---------------------------------------------------------------------------
  // A word read under run arrives here three cycles later. Words still in
  // flight when run falls are passed on, and the store is emptied after them.
  logic [2:0] run_delay;
  logic       released;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_delay <= '0;
    end else begin
      run_delay <= {run_delay[1:0], run};
    end
  end

  assign released = run_delay[2];

  // ---------------------------------------------------------------------------
  // Link figures
  // ---------------------------------------------------------------------------
  logic        geared;
  logic [12:0] period_octets;
  logic [12:0] period_step;
  logic [3:0]  beat_octets;

  always_ff @(posedge clk) begin
    if (rst) begin
      geared        <= 1'b0;
      period_octets <= '0;
      period_step   <= '0;
    end else begin
      geared <= (cfg.f_minus1 == 3'd2) || (cfg.f_minus1 == 3'd5);
      if (cfg.mode_64b66b) begin
        period_octets <= {5'(cfg.e_minus1) + 5'd1, 8'd0};
      end else begin
        period_octets <= (13'(cfg.f_minus1) + 13'd1) * (13'(cfg.k_minus1) + 13'd1);
      end
      period_step <= period_octets - 13'(beat_octets);
    end
  end

  assign beat_octets = geared ? 4'd6 : 4'd8;

  // ---------------------------------------------------------------------------
  // Octet store
  // ---------------------------------------------------------------------------
  // Octets are held in pairs, which never split a word or a half word, so the
  // error flag of the word and the ILAS flag of the half word are kept a pair. The read side upstream reads no more than three words in four
  // cycles for these frame sizes, which bounds the store at five pairs before
  // a word is added.
  logic [79:0]  held;
  logic [4:0]   held_error;
  logic [4:0]   held_ilas;
  logic [2:0]   held_pairs;
  logic [127:0] avail;
  logic [7:0]   avail_error;
  logic [7:0]   avail_ilas;
  logic [3:0]   avail_pairs;
  logic         emit;

  always_comb begin
    avail       = 128'(held);
    avail_error = 8'(held_error);
    avail_ilas  = 8'(held_ilas);
    avail_pairs = 4'(held_pairs);
    if (dp_valid) begin
      avail       = avail | (128'(dp_data) << (16 * held_pairs));
      avail_error = avail_error | (8'({4{dp_error}}) << held_pairs);
      avail_ilas  = avail_ilas | (8'({{2{dp_ilas_high}}, {2{dp_ilas}}}) << held_pairs);
      avail_pairs = avail_pairs + 4'd4;
    end
    emit = (avail_pairs >= 4'd3);
  end

  always_ff @(posedge clk) begin
    if (rst || !released || !geared) begin
      held       <= '0;
      held_error <= '0;
      held_ilas  <= '0;
      held_pairs <= '0;
    end else if (emit) begin
      held       <= avail[127:48];
      held_error <= avail_error[7:3];
      held_ilas  <= avail_ilas[7:3];
      held_pairs <= 3'(avail_pairs - 4'd3);
    end else begin
      held       <= avail[79:0];
      held_error <= avail_error[4:0];
      held_ilas  <= avail_ilas[4:0];
      held_pairs <= 3'(avail_pairs);
    end
  end

  // The check waits for a known reset, because the reset synchronizer holds
  // an unknown value for its first cycles in a four-state simulation.
  store_bound : assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                 !(geared && dp_valid && held_pairs > 3'd4));

  // ---------------------------------------------------------------------------
  // Multiframe position
  // ---------------------------------------------------------------------------
  logic        beat;
  logic        started;
  logic [12:0] period_left;
  logic        period_end;

  assign beat       = released && (geared ? emit : dp_valid);
  assign period_end = (period_left <= 13'(beat_octets));

  always_ff @(posedge clk) begin
    if (rst) begin
      started     <= 1'b0;
      period_left <= '0;
    end else if (!released) begin
      started     <= 1'b0;
      period_left <= period_octets;
    end else if (beat) begin
      started     <= 1'b1;
      period_left <= period_end ? period_left + period_step : period_left - 13'(beat_octets);
    end
  end

  // ---------------------------------------------------------------------------
  // Beat register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      gb_data  <= '0;
      gb_valid <= 1'b0;
      gb_error <= 1'b0;
      gb_ilas  <= 1'b0;
      gb_first <= 1'b0;
      gb_last  <= 1'b0;
    end else begin
      gb_valid <= beat;
      gb_first <= beat && !started;
      gb_last  <= beat && period_end;
      if (geared) begin
        gb_data  <= {16'd0, avail[47:0]};
        gb_error <= beat && (avail_error[2:0] != '0);
        gb_ilas  <= beat && (avail_ilas[2:0] != '0);
      end else begin
        gb_data  <= dp_data;
        gb_error <= beat && dp_error;
        gb_ilas  <= beat && dp_ilas;
      end
    end
  end

endmodule
