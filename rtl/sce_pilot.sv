module sce_pilot (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,

  input  logic        fft_valid,
  input  logic        fft_first,
  input  logic        fft_branch,
  input  logic [1:0]  fft_symbol,
  input  logic [11:0] fft_i,
  input  logic [11:0] fft_q,
  output logic        fft_ready,

  input  logic        config_mode_4k,
  input  logic        config_two_branch,
  input  logic [1:0]  config_interp_force,
  input  logic [7:0]  config_ds_threshold,
  input  logic        config_restart_toggle,
  input  logic        config_valid,
  input  logic        bist_hold,
  input  logic        bist_restart,

  output logic        start_read,
  output logic        start_address_high,
  output logic        early_valid,
  output logic        early_first,
  output logic [1:0]  early_phase,
  output logic [10:0] early_position,
  output logic [1:0]  early_group,
  output logic [8:0]  early_row,
  output logic        early_symbol_start,
  output logic        early_restart,
  output logic        early_mode_4k,
  output logic        early_branch,
  output logic [1:0]  early_symbol,
  output logic        input_active,
  output logic        input_ended,
  output logic [10:0] input_last_position,
  output logic [11:0] pilot_z_i,
  output logic [11:0] pilot_z_q,

  output logic        carrier_valid,
  output logic        carrier_first,
  output logic        carrier_last,
  output logic        carrier_branch,
  output logic        carrier_pilot,
  output logic [11:0] carrier_i,
  output logic [11:0] carrier_q,
  output logic [1:0]  burst_interp_force,
  output logic [7:0]  burst_ds_threshold,
  output logic        burst_restart,

  output logic [15:0] accepted_count,
  output logic [7:0]  truncated_count,
  output logic [7:0]  refused_count
);

  localparam logic [11:0] LAST_INDEX_2K = 12'd1704;
  localparam logic [11:0] LAST_INDEX_4K = 12'd3408;
  localparam logic [4:0]  MINIMUM_GAP   = 5'd16;

  // burst acceptance at the pins
  logic        in_valid;
  logic [11:0] in_index;
  logic [4:0]  gap_count;
  logic        gap_done;
  logic        sampled_mode_4k;
  logic        sampled_two_branch;
  logic [1:0]  sampled_interp_force;
  logic [7:0]  sampled_ds_threshold;
  logic        sampled_restart_toggle;
  logic        sampled_branch;
  logic [1:0]  sampled_symbol;
  logic        restart_pending;
  logic        first_arrives;
  logic        accept;
  logic        refuse;
  logic        at_last_index;
  logic        start_ready;
  logic        carrier_follows;
  logic        continues;
  logic        ends;
  logic        pin_branch;
  logic        config_changed;

  assign first_arrives   = fft_valid && fft_first;
  assign start_ready     = fft_ready && gap_done;
  assign accept          = first_arrives && start_ready;
  assign refuse          = first_arrives && !accept;
  assign at_last_index   = in_index == (sampled_mode_4k ? LAST_INDEX_4K : LAST_INDEX_2K);
  assign carrier_follows = in_valid && !at_last_index;
  assign continues       = fft_valid && !fft_first && carrier_follows;
  assign ends            = in_valid && !continues;
  assign pin_branch      = fft_branch && config_two_branch && !config_mode_4k;

  assign config_changed = (config_mode_4k != sampled_mode_4k)
                       || (config_two_branch != sampled_two_branch)
                       || (config_restart_toggle != sampled_restart_toggle);

  assign start_read         = accept;
  assign start_address_high = pin_branch;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fft_ready <= 1'b0;
    end else begin
      fft_ready <= config_valid && !bist_hold;
    end
  end

  // gap since the last accepted burst, counted in cycles with fft_valid low
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      gap_count <= MINIMUM_GAP;
      gap_done  <= 1'b1;
    end else if (accept) begin
      gap_count <= 5'd0;
      gap_done  <= 1'b0;
    end else if (ends) begin
      gap_count <= fft_valid ? 5'd0 : 5'd1;
      gap_done  <= 1'b0;
    end else if (!in_valid && !fft_valid && !gap_done) begin
      gap_count <= gap_count + 5'd1;
      gap_done  <= gap_count == MINIMUM_GAP - 5'd1;
    end
  end

  // restart requests wait for the next accepted burst
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      restart_pending <= 1'b1;
    end else if (bist_restart) begin
      restart_pending <= 1'b1;
    end else if (accept) begin
      restart_pending <= 1'b0;
    end
  end

  // input stage control
  logic       in_first;
  logic       in_pilot;
  logic       in_symbol_start;
  logic       in_restart;
  logic [1:0] in_phase;
  logic [3:0] in_pilot_phase;
  logic [3:0] next_pilot_phase;
  logic [3:0] pilot_phase_target;
  logic       pilot_follows;

  assign next_pilot_phase   = (in_pilot_phase == 4'd11) ? 4'd0 : in_pilot_phase + 4'd1;
  assign pilot_phase_target = {sampled_symbol, 2'b00} - {2'b00, sampled_symbol};
  assign pilot_follows      = carrier_follows && next_pilot_phase == pilot_phase_target;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      in_valid        <= 1'b0;
      in_first        <= 1'b0;
      in_pilot        <= 1'b0;
      in_symbol_start <= 1'b0;
      in_restart      <= 1'b0;
    end else begin
      in_valid        <= accept || continues;
      in_first        <= accept;
      in_pilot        <= fft_valid && (fft_first ? start_ready && fft_symbol == 2'd0 : pilot_follows);
      in_symbol_start <= accept && !pin_branch;
      in_restart      <= accept && (restart_pending || config_changed);
    end
  end

  // Input register, clocked by fft_valid straight from its port. The registers on
  // this clock load only with fft_valid high, so their selects leave it out and
  // take fft_first last, both pins arriving late in the cycle.
  logic        input_clock;
  logic [11:0] in_i;
  logic [11:0] in_q;
  logic [10:0] in_prbs;
  logic [10:0] in_position;
  logic [1:0]  in_group;
  logic [8:0]  in_row;

  sce_clock_gate u_input_gate (
    .clock       (clock),
    .enable      (fft_valid),
    .test_enable (test_enable),
    .gated_clock (input_clock)
  );

  always_ff @(posedge input_clock) begin
    in_i <= fft_i;
    in_q <= fft_q;
  end

  // burst configuration, sampled with the first carrier
  always_ff @(posedge input_clock) begin
    if (fft_first && start_ready) begin
      sampled_mode_4k        <= config_mode_4k;
      sampled_two_branch     <= config_two_branch;
      sampled_interp_force   <= config_interp_force;
      sampled_ds_threshold   <= config_ds_threshold;
      sampled_restart_toggle <= config_restart_toggle;
      sampled_branch         <= pin_branch;
      sampled_symbol         <= fft_symbol;
    end
  end

  // Counts of a carrier that follows in the burst, from registers alone. They
  // are kept as nets so that mapping leaves fft_first out of their carry chains.
  (* keep *) logic [11:0] follow_index;
  (* keep *) logic [10:0] follow_position;
  (* keep *) logic [8:0]  follow_row;
  logic [3:0]             follow_pilot_phase;
  logic [10:0]            follow_prbs;
  logic [1:0]             follow_phase;
  logic [1:0]             follow_group;
  logic                   position_step;
  logic                   row_step;

  assign position_step = carrier_follows && in_phase == 2'd2;
  assign row_step      = position_step && in_group == 2'd2;

  always_comb begin
    follow_index       = in_index;
    follow_pilot_phase = in_pilot_phase;
    follow_prbs        = in_prbs;
    follow_phase       = in_phase;
    follow_position    = in_position;
    follow_group       = in_group;
    follow_row         = in_row;
    if (carrier_follows) begin
      follow_index       = in_index + 12'd1;
      follow_pilot_phase = next_pilot_phase;
      follow_prbs        = {in_prbs[0] ^ in_prbs[2], in_prbs[10:1]};
      follow_phase       = (in_phase == 2'd2) ? 2'd0 : in_phase + 2'd1;
    end
    if (position_step) begin
      follow_position = in_position + 11'd1;
      follow_group    = (in_group == 2'd2) ? 2'd0 : in_group + 2'd1;
    end
    if (row_step) begin
      follow_row = in_row + 9'd1;
    end
  end

  // carrier and grid counters
  always_ff @(posedge input_clock) begin
    if (!fft_first) begin
      in_index       <= follow_index;
      in_pilot_phase <= follow_pilot_phase;
      in_prbs        <= follow_prbs;
      in_phase       <= follow_phase;
      in_position    <= follow_position;
      in_group       <= follow_group;
      in_row         <= follow_row;
    end else if (start_ready) begin
      in_index       <= 12'd0;
      in_phase       <= 2'd0;
      in_pilot_phase <= 4'd0;
      in_position    <= 11'd0;
      in_group       <= 2'd0;
      in_row         <= 9'd0;
      in_prbs        <= 11'h7ff;
    end
  end

  assign early_valid       = in_valid;
  assign early_first       = in_first;
  assign early_phase       = in_phase;
  assign early_position    = in_position;
  assign early_group       = in_group;
  assign early_row         = in_row;
  assign early_symbol_start = in_symbol_start;
  assign early_restart     = in_restart;
  assign early_mode_4k     = sampled_mode_4k;
  assign early_branch      = sampled_branch;
  assign early_symbol      = sampled_symbol;
  assign input_active      = in_valid;

  // end of the burst at the input stage
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      input_ended <= 1'b0;
    end else if (accept) begin
      input_ended <= 1'b0;
    end else if (ends) begin
      input_ended <= 1'b1;
    end
  end

  // the counters hold the last carrier until the next accepted burst
  assign input_last_position = in_position;

  // burst counts, one cycle after the event so that a flop enables their clock
  logic count_event;
  logic count_accepted;
  logic count_truncated;
  logic count_refused;
  logic count_clock;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      count_event     <= 1'b0;
      count_accepted  <= 1'b0;
      count_truncated <= 1'b0;
      count_refused   <= 1'b0;
    end else begin
      count_event     <= ends || refuse;
      count_accepted  <= ends;
      count_truncated <= ends && !at_last_index;
      count_refused   <= refuse;
    end
  end

  sce_clock_gate u_count_gate (
    .clock       (clock),
    .enable      (count_event),
    .test_enable (test_enable),
    .gated_clock (count_clock)
  );

  always_ff @(posedge count_clock or negedge reset_n) begin
    if (!reset_n) begin
      accepted_count  <= 16'd0;
      truncated_count <= 8'd0;
      refused_count   <= 8'd0;
    end else begin
      if (count_accepted) begin
        accepted_count <= accepted_count + 16'd1;
      end
      if (count_truncated) begin
        truncated_count <= truncated_count + 8'd1;
      end
      if (count_refused) begin
        refused_count <= refused_count + 8'd1;
      end
    end
  end

  // boost removal, z = rsat(3 (1 - 2 w) Y, 2, 12)
  logic signed [13:0] tripled_i;
  logic signed [13:0] tripled_q;
  logic signed [13:0] boosted_i;
  logic signed [13:0] boosted_q;
  logic signed [13:0] rounding_i;
  logic signed [13:0] rounding_q;
  logic signed [11:0] removed_i;
  logic signed [11:0] removed_q;

  assign tripled_i  = 14'(signed'(in_i)) * 14'sd3;
  assign tripled_q  = 14'(signed'(in_q)) * 14'sd3;
  assign boosted_i  = in_prbs[0] ? -tripled_i : tripled_i;
  assign boosted_q  = in_prbs[0] ? -tripled_q : tripled_q;
  assign rounding_i = boosted_i[13] ? 14'sd1 : 14'sd2;
  assign rounding_q = boosted_q[13] ? 14'sd1 : 14'sd2;

  // |3 Y / 4| stays within 1,536, so the saturation of rsat never acts
  assign removed_i = 12'((boosted_i + rounding_i) >>> 2);
  assign removed_q = 12'((boosted_q + rounding_q) >>> 2);

  logic pilot_clock;

  sce_clock_gate u_pilot_gate (
    .clock       (clock),
    .enable      (in_pilot),
    .test_enable (test_enable),
    .gated_clock (pilot_clock)
  );

  always_ff @(posedge pilot_clock) begin
    pilot_z_i <= removed_i;
    pilot_z_q <= removed_q;
  end

  // stream stage 1
  logic        stage1_valid;
  logic        stage1_first;
  logic        stage1_last;
  logic        stage1_pilot;
  logic [11:0] stage1_i;
  logic [11:0] stage1_q;
  logic        stage1_clock;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
      stage1_first <= 1'b0;
      stage1_last  <= 1'b0;
      stage1_pilot <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage1_first <= in_first;
      stage1_last  <= ends;
      stage1_pilot <= in_pilot;
    end
  end

  sce_clock_gate u_stage1_gate (
    .clock       (clock),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clock (stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_i     <= in_i;
    stage1_q     <= in_q;
  end

  // stream stage 2, the carrier stream
  logic stage2_clock;
  logic burst_clock;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      carrier_valid <= 1'b0;
      carrier_first <= 1'b0;
      carrier_last  <= 1'b0;
      carrier_pilot <= 1'b0;
    end else begin
      carrier_valid <= stage1_valid;
      carrier_first <= stage1_first;
      carrier_last  <= stage1_last;
      carrier_pilot <= stage1_pilot;
    end
  end

  sce_clock_gate u_stage2_gate (
    .clock       (clock),
    .enable      (stage1_valid),
    .test_enable (test_enable),
    .gated_clock (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    carrier_i     <= stage1_i;
    carrier_q     <= stage1_q;
  end

  // burst fields change with the first carrier on the stream
  sce_clock_gate u_burst_gate (
    .clock       (clock),
    .enable      (stage1_first),
    .test_enable (test_enable),
    .gated_clock (burst_clock)
  );

  logic stage1_restart;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage1_restart <= 1'b0;
    end else if (in_first) begin
      stage1_restart <= in_restart;
    end
  end

  always_ff @(posedge burst_clock) begin
    carrier_branch     <= sampled_branch;
    burst_interp_force <= sampled_interp_force;
    burst_ds_threshold <= sampled_ds_threshold;
    burst_restart      <= stage1_restart;
  end

endmodule
