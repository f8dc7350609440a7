module sce_tracker (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         test_enable,

  input  logic         start_read,
  input  logic         start_address_high,
  input  logic         early_valid,
  input  logic         early_first,
  input  logic [1:0]   early_phase,
  input  logic [10:0]  early_position,
  input  logic [1:0]   early_group,
  input  logic [8:0]   early_row,
  input  logic         early_restart,
  input  logic         early_mode_4k,
  input  logic         early_branch,
  input  logic [1:0]   early_symbol,
  input  logic         input_active,
  input  logic         input_ended,
  input  logic [10:0]  input_last_position,
  input  logic         fft_ready,
  input  logic [11:0]  pilot_z_i,
  input  logic [11:0]  pilot_z_q,
  input  logic [10:0]  process_noise_h,
  input  logic [8:0]   process_noise_d,

  output logic         doppler_strobe,
  output logic [15:0]  doppler_h_i,
  output logic [15:0]  doppler_h_q,
  output logic [15:0]  doppler_d_i,
  output logic [15:0]  doppler_d_q,
  output logic [14:0]  doppler_r,

  output logic [2:0]   access_enable,
  output logic [2:0]   access_write,
  output logic [8:0]   access_address_0,
  output logic [8:0]   access_address_1,
  output logic [8:0]   access_address_2,
  output logic [2:0]   write_load,
  output logic [127:0] write_data,
  input  logic [63:0]  state_data_0,
  input  logic [63:0]  state_data_1,
  input  logic [63:0]  state_data_2,
  input  logic [63:0]  covariance_data_0,
  input  logic [63:0]  covariance_data_1,
  input  logic [63:0]  covariance_data_2,

  output logic         grid_valid,
  output logic [10:0]  grid_position,
  output logic         grid_branch,
  output logic         grid_first,
  output logic         grid_last,
  output logic [15:0]  grid_h_i,
  output logic [15:0]  grid_h_q,
  output logic [15:0]  grid_d_i,
  output logic [15:0]  grid_d_q,
  output logic         core_idle
);

  localparam logic signed [15:0] P_INIT       = 16'sd1024;
  localparam logic signed [15:0] P_INIT_SLOPE = 16'sd64;
  localparam logic signed [15:0] R_INIT       = 16'sd256;
  localparam logic signed [19:0] R_MIN        = 20'sd16;
  localparam logic [10:0] LAST_ISSUE_2K = 11'd566;
  localparam logic [10:0] LAST_ISSUE_4K = 11'd1134;

  // sat(x, 16) from the bits above the sign
  function automatic logic signed [15:0] saturate(input logic signed [20:0] x);
    if (!x[20] && (|x[19:15])) begin
      return 16'sd32767;
    end else if (x[20] && !(&x[19:15])) begin
      return -16'sd32768;
    end
    return x[15:0];
  endfunction

  // v = min(shifted, 131071)
  function automatic logic [16:0] power_limit(input logic [22:0] shifted);
    return (|shifted[22:17]) ? 17'h1ffff : shifted[16:0];
  endfunction

  function automatic logic signed [15:0] clamp_low(input logic signed [15:0] x);
    return x[15] ? 16'sd0 : x;
  endfunction

  // K = sat(y >>> (eS + 1), 16) of a product y that already holds its
  // rounding constant, with select one-hot at eS and mask set from bit eS up.
  // The saturation is read from the bits of y that the shift drops above the
  // result, beside the shift itself.
  function automatic logic signed [15:0] limit_gain(input logic signed [31:0] y,
                                                    input logic [15:0] select,
                                                    input logic [15:0] mask);
    logic [15:0] shifted;
    logic        overflow;
    for (int j = 0; j < 16; j++) begin
      shifted[j] = |(select & y[j + 1 +: 16]);
    end
    overflow = |((y[31:16] ^ {16{y[31]}}) & mask);
    if (overflow) begin
      return y[31] ? -16'sd32768 : 16'sd32767;
    end
    return shifted;
  endfunction

  // base 2^14 + 2^13 - [x < 0] beside a product x of the update, with Hp or
  // Dp as the base, so that floor of the sum by 2^14 is base + rnd(x, 14).
  // The sign of x is that of its operands, and a zero product gives the base
  // with either constant.
  function automatic logic signed [29:0] update_addend(input logic signed [15:0] base,
                                                       input logic negative);
    return {base, !negative, {13{negative}}};
  endfunction

  // group 0 also stands for the unused code 3
  function automatic logic [2:0] group_one_hot(input logic [1:0] group);
    case (group)
      2'd1:    return 3'b010;
      2'd2:    return 3'b100;
      default: return 3'b001;
    endcase
  endfunction

  // read issue, three cycles before the predict stage
  logic        issue_valid;
  logic        issue_pilot;
  logic [10:0] issue_position;
  logic [1:0]  issue_group;
  logic [8:0]  issue_address;
  logic        issue_second;
  logic        issue_ahead;
  logic [1:0]  ahead_group;
  logic [8:0]  ahead_row;

  assign ahead_group  = (early_group == 2'd0) ? 2'd2 : early_group - 2'd1;
  assign ahead_row    = early_row + ((early_group == 2'd0) ? 9'd0 : 9'd1);
  assign issue_second = early_valid && early_first;
  assign issue_ahead  = early_valid && (early_phase == 2'd2)
                     && (early_position <= (early_mode_4k ? LAST_ISSUE_4K : LAST_ISSUE_2K));

  // The start read comes from the pins late in the cycle and never meets a read
  // ahead, because the input stage is empty when a burst is accepted. So it
  // only joins at the last gate of each command.
  logic        ahead_valid;
  logic [10:0] ahead_position;
  logic [1:0]  ahead_issue_group;
  logic [8:0]  ahead_address;

  always_comb begin
    ahead_valid       = 1'b0;
    ahead_position    = 11'd0;
    ahead_issue_group = 2'd0;
    ahead_address     = 9'd0;
    if (issue_second) begin
      ahead_valid       = 1'b1;
      ahead_position    = 11'd1;
      ahead_issue_group = 2'd1;
      ahead_address     = {early_branch, 8'd0};
    end else if (issue_ahead) begin
      ahead_valid       = 1'b1;
      ahead_position    = early_position + 11'd2;
      ahead_issue_group = ahead_group;
      ahead_address     = {ahead_row[8] | early_branch, ahead_row[7:0]};
    end
  end

  assign issue_valid    = start_read || ahead_valid;
  assign issue_position = start_read ? 11'd0 : ahead_position;
  assign issue_group    = start_read ? 2'd0 : ahead_issue_group;
  assign issue_address  = start_read ? {start_address_high, 8'd0} : ahead_address;

  // The symbol of a burst is registered with its first carrier, one cycle
  // after the start read, so entry 0 takes its pilot flag at the capture stage.
  assign issue_pilot = (issue_position[1:0] == early_symbol) && !start_read;

  // entry tokens, one stage per cycle; the address is dropped after the last write command
  typedef struct packed {
    logic        pilot;
    logic [1:0]  group;
    logic [10:0] position;
    logic [8:0]  address;
  } token_t;

  typedef struct packed {
    logic        pilot;
    logic [1:0]  group;
    logic [10:0] position;
  } late_token_t;

  logic   read_valid;
  logic   capture_valid;
  logic   predict_valid;
  logic   stage1_valid;
  logic   stage2_valid;
  logic   stage3_valid;
  logic   stage4_valid;
  logic   stage5_valid;
  logic   start_pending;
  logic   stage1_live;
  token_t token_read;
  token_t token_capture;
  token_t token_predict;
  token_t token_stage1;
  late_token_t token_stage2;
  late_token_t token_stage3;
  late_token_t token_stage4;
  late_token_t token_stage5;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_valid    <= 1'b0;
      capture_valid <= 1'b0;
      predict_valid <= 1'b0;
      stage1_valid  <= 1'b0;
      stage2_valid  <= 1'b0;
      stage3_valid  <= 1'b0;
      stage4_valid  <= 1'b0;
      stage5_valid  <= 1'b0;
      start_pending <= 1'b0;
    end else begin
      read_valid    <= issue_valid;
      capture_valid <= read_valid;
      predict_valid <= capture_valid;
      stage1_valid  <= predict_valid;
      stage2_valid  <= stage1_live;
      stage3_valid  <= stage2_valid;
      stage4_valid  <= stage3_valid;
      stage5_valid  <= stage4_valid;
      start_pending <= start_read;
    end
  end

  // the issue comes from the pins for entry 0, so no flop can gate this stage
  always_ff @(posedge clock) begin
    if (issue_valid) begin
      token_read <= '{pilot: issue_pilot, group: issue_group, position: issue_position, address: issue_address};
    end
  end

  logic capture_clock;
  logic predict_token_clock;
  logic stage1_clock;
  logic stage2_clock;
  logic stage3_clock;
  logic stage4_clock;
  logic stage5_clock;

  sce_clock_gate u_capture_token_gate (
    .clock       (clock),
    .enable      (read_valid),
    .test_enable (test_enable),
    .gated_clock (capture_clock)
  );

  sce_clock_gate u_predict_token_gate (
    .clock       (clock),
    .enable      (capture_valid),
    .test_enable (test_enable),
    .gated_clock (predict_token_clock)
  );

  sce_clock_gate u_stage1_gate (
    .clock       (clock),
    .enable      (predict_valid),
    .test_enable (test_enable),
    .gated_clock (stage1_clock)
  );

  sce_clock_gate u_stage2_gate (
    .clock       (clock),
    .enable      (stage1_valid),
    .test_enable (test_enable),
    .gated_clock (stage2_clock)
  );

  sce_clock_gate u_stage3_gate (
    .clock       (clock),
    .enable      (stage2_valid),
    .test_enable (test_enable),
    .gated_clock (stage3_clock)
  );

  sce_clock_gate u_stage4_gate (
    .clock       (clock),
    .enable      (stage3_valid),
    .test_enable (test_enable),
    .gated_clock (stage4_clock)
  );

  sce_clock_gate u_stage5_gate (
    .clock       (clock),
    .enable      (stage4_valid),
    .test_enable (test_enable),
    .gated_clock (stage5_clock)
  );

  always_ff @(posedge capture_clock) begin
    token_capture <= token_read;
    if (start_pending) begin
      token_capture.pilot <= early_symbol == 2'd0;
    end
  end

  always_ff @(posedge predict_token_clock) begin
    token_predict <= token_capture;
  end

  always_ff @(posedge stage1_clock) begin
    token_stage1 <= token_predict;
  end

  always_ff @(posedge stage2_clock) begin
    token_stage2 <= '{pilot: token_stage1.pilot, group: token_stage1.group, position: token_stage1.position};
  end

  always_ff @(posedge stage3_clock) begin
    token_stage3 <= token_stage2;
  end

  always_ff @(posedge stage4_clock) begin
    token_stage4 <= token_stage3;
  end

  always_ff @(posedge stage5_clock) begin
    token_stage5 <= token_stage4;
  end

  // a truncated burst cancels the entries read ahead of its end
  assign stage1_live = stage1_valid && !(input_ended && token_stage1.position > input_last_position);

  // highest position written since the restart, per branch
  logic        written_0;
  logic        written_1;
  logic [10:0] highest_0;
  logic [10:0] highest_1;
  logic        written;
  logic [10:0] highest;
  logic        capture_initial;
  logic [2:0]  initial_group;

  assign written         = early_branch ? written_1 : written_0;
  assign highest         = early_branch ? highest_1 : highest_0;
  assign capture_initial = !written || (token_capture.position > highest);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      written_0 <= 1'b0;
      written_1 <= 1'b0;
    end else if (early_restart) begin
      written_0 <= 1'b0;
      written_1 <= 1'b0;
    end else if (stage5_valid && !early_branch) begin
      written_0 <= 1'b1;
    end else if (stage5_valid && early_branch) begin
      written_1 <= 1'b1;
    end
  end

  // a later burst of the branch may end below the highest position
  logic output_clock;

  sce_clock_gate u_output_gate (
    .clock       (clock),
    .enable      (stage5_valid),
    .test_enable (test_enable),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (!early_branch && (!written_0 || token_stage5.position > highest_0)) begin
      highest_0 <= token_stage5.position;
    end
    if (early_branch && (!written_1 || token_stage5.position > highest_1)) begin
      highest_1 <= token_stage5.position;
    end
  end

  // the flag stays with the group's captured entry until its next read
  always_ff @(posedge predict_token_clock) begin
    for (int g = 0; g < 3; g++) begin
      if (token_capture.group == 2'(g)) begin
        initial_group[g] <= capture_initial;
      end
    end
  end

  // captured entry of a group, or the initial state; the field r holds U in
  // bit 15 and R below it
  typedef struct packed {
    logic signed [15:0] r;
    logic signed [15:0] p11;
    logic signed [15:0] p01;
    logic signed [15:0] p00;
    logic signed [15:0] d_q;
    logic signed [15:0] d_i;
    logic signed [15:0] h_q;
    logic signed [15:0] h_i;
  } entry_t;

  localparam entry_t INITIAL = '{r: R_INIT, p11: P_INIT_SLOPE, p01: 16'sd0, p00: P_INIT,
                                 d_q: 16'sd0, d_i: 16'sd0, h_q: 16'sd0, h_i: 16'sd0};

  typedef struct packed {
    logic signed [15:0] d_q;
    logic signed [15:0] d_i;
    logic signed [15:0] h_q;
    logic signed [15:0] h_i;
  } state_t;

  entry_t stored;
  state_t captured [3];

  assign captured[0] = state_t'(state_data_0);
  assign captured[1] = state_t'(state_data_1);
  assign captured[2] = state_t'(state_data_2);

  // The predict stage takes its word through a one-hot choice that is
  // registered beside initial_group: bits 0 to 2 pick a group's capture and
  // bit 3 the initial state, whose state half is zero. The state and
  // covariance halves have a copy each, which keep stops synthesis from
  // merging.
  logic [2:0] state_pick;
  logic [3:0][3:0] covariance_pick;

  (* keep *)
  always_ff @(posedge predict_token_clock) begin
    state_pick <= capture_initial ? 3'b000 : group_one_hot(token_capture.group);
  end

  // Each 16-bit field of the covariance half has its own copy of the choice,
  // so that no copy drives more than 16 bits of the sums behind it.
  for (genvar f = 0; f < 4; f++) begin : g_covariance_pick
    (* keep *)
    always_ff @(posedge predict_token_clock) begin
      covariance_pick[f] <= capture_initial ? 4'b1000 : {1'b0, group_one_hot(token_capture.group)};
    end

    assign stored[64 + 16 * f +: 16] = ({16{covariance_pick[f][0]}} & covariance_data_0[16 * f +: 16])
                                     | ({16{covariance_pick[f][1]}} & covariance_data_1[16 * f +: 16])
                                     | ({16{covariance_pick[f][2]}} & covariance_data_2[16 * f +: 16])
                                     | ({16{covariance_pick[f][3]}} & INITIAL[64 + 16 * f +: 16]);
  end

  assign stored[63:0] = ({64{state_pick[0]}} & state_data_0)
                      | ({64{state_pick[1]}} & state_data_1)
                      | ({64{state_pick[2]}} & state_data_2);

  // Entries without a pilot leave with their prediction, formed again from
  // the capture. Each group's sum is formed before the choice, so that the
  // group select stays off the carry chain.
  logic [1:0]         late_group;
  logic               late_initial;
  logic [2:0][15:0]   late_sum_h_i;
  logic [2:0][15:0]   late_sum_h_q;

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      late_sum_h_i[g] = saturate(21'(captured[g].h_i) + 21'(captured[g].d_i));
      late_sum_h_q[g] = saturate(21'(captured[g].h_q) + 21'(captured[g].d_q));
    end
  end

  always_comb begin
    case (token_stage5.group)
      2'd1:    late_group = 2'd1;
      2'd2:    late_group = 2'd2;
      default: late_group = 2'd0;
    endcase
  end

  assign late_initial = initial_group[late_group];

  // prediction
  logic signed [19:0] p00_sum;
  logic signed [16:0] p01_sum;
  logic signed [16:0] p11_sum;
  entry_t             predicted;
  logic signed [16:0] gain_sum;
  logic [15:0]        gain_denominator;

  assign p00_sum = 20'(stored.p00) + 20'(stored.p01) + 20'(stored.p01) + 20'(stored.p11)
                 + 20'(signed'({1'b0, process_noise_h}));
  assign p01_sum = 17'(stored.p01) + 17'(stored.p11);
  assign p11_sum = 17'(stored.p11) + 17'(signed'({1'b0, process_noise_d}));

  assign predicted.h_i = saturate(21'(stored.h_i) + 21'(stored.d_i));
  assign predicted.h_q = saturate(21'(stored.h_q) + 21'(stored.d_q));
  assign predicted.d_i = stored.d_i;
  assign predicted.d_q = stored.d_q;
  assign predicted.p00 = clamp_low(saturate(21'(p00_sum)));
  assign predicted.p01 = saturate(21'(p01_sum));
  assign predicted.p11 = clamp_low(saturate(21'(p11_sum)));
  assign predicted.r   = stored.r;

  // S = max(1, P00p + R). The sum with R is formed beside the one for P00p
  // and chosen by P00p's clamp, so that no carry chain follows another. It
  // is only used where P00p is unclamped, so 17 bits hold it.
  logic signed [15:0] noise_read;
  logic signed [16:0] gain_full;

  assign noise_read = signed'({1'b0, stored.r[14:0]});
  assign gain_full  = 17'(stored.p00) + 17'(stored.p01) + 17'(stored.p01) + 17'(stored.p11)
                    + 17'(signed'({1'b0, process_noise_h})) + 17'(noise_read);

  always_comb begin
    if (p00_sum[19]) begin
      gain_sum = 17'(noise_read);
    end else if (|p00_sum[18:15]) begin
      gain_sum = 17'sd32767 + 17'(noise_read);
    end else begin
      gain_sum = gain_full;
    end
  end

  // P00p and R are never negative, so max(1, sum) only mends a zero sum
  assign gain_denominator = {gain_sum[15:1], gain_sum[0] | ~|gain_sum[15:1]};

  entry_t predict_entry;
  logic   predict_clock;

  sce_clock_gate u_predict_gate (
    .clock       (clock),
    .enable      (predict_valid),
    .test_enable (test_enable),
    .gated_clock (predict_clock)
  );

  always_ff @(posedge predict_clock) begin
    predict_entry <= predicted;
  end

  // pilot stage flags, one per cycle from the predict stage on
  logic       stage0_pilot;
  logic [8:1] pilot_stage;
  logic       pilot_live;

  assign stage0_pilot = predict_valid && token_predict.pilot;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pilot_stage <= '0;
      pilot_live  <= 1'b0;
    end else begin
      pilot_stage <= {pilot_stage[7:1], stage0_pilot};
      if (pilot_stage[1]) begin
        pilot_live <= stage1_live;
      end
    end
  end

  // clock enables of the pilot path, each a flop set one cycle ahead
  logic gain_load;
  logic pilot_load;
  logic m01_a_load;
  logic m01_b_load;
  logic m2_a_load;
  logic m2_b_load;
  logic m3_b_load;
  logic m01_product_load;
  logic m2_product_load;
  logic m3_product_load;
  logic power_load;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      gain_load        <= 1'b0;
      pilot_load       <= 1'b0;
      m01_a_load       <= 1'b0;
      m01_b_load       <= 1'b0;
      m2_a_load        <= 1'b0;
      m2_b_load        <= 1'b0;
      m3_b_load        <= 1'b0;
      m01_product_load <= 1'b0;
      m2_product_load  <= 1'b0;
      m3_product_load  <= 1'b0;
      power_load       <= 1'b0;
    end else begin
      gain_load        <= capture_valid && token_capture.pilot;
      pilot_load       <= stage0_pilot || pilot_stage[4] || pilot_stage[5] || pilot_stage[6];
      m01_a_load       <= stage0_pilot || pilot_stage[2] || pilot_stage[3];
      m01_b_load       <= stage0_pilot || pilot_stage[2];
      m2_a_load        <= pilot_stage[2];
      m2_b_load        <= pilot_stage[2] || pilot_stage[3];
      m3_b_load        <= pilot_stage[2] || pilot_stage[3] || pilot_stage[4];
      m01_product_load <= pilot_stage[1] || pilot_stage[3] || pilot_stage[4];
      m2_product_load  <= pilot_stage[3] || pilot_stage[4];
      m3_product_load  <= pilot_stage[3] || pilot_stage[4] || pilot_stage[5];
      power_load       <= pilot_stage[5];
    end
  end

  // S register, pilots only
  logic        gain_clock;
  logic [15:0] gain_s;

  sce_clock_gate u_gain_gate (
    .clock       (clock),
    .enable      (gain_load),
    .test_enable (test_enable),
    .gated_clock (gain_clock)
  );

  always_ff @(posedge gain_clock) begin
    gain_s <= gain_denominator;
  end

  // recip[idx(S)] and floor(log2 S)
  localparam logic [255:0][15:0] RECIP = sce_math_pkg::recip_table();

  logic [3:0]  gain_exponent;
  logic [7:0]  gain_index;
  logic [15:0] gain_reciprocal;

  always_comb begin
    gain_exponent = 4'd0;
    for (int b = 0; b < 16; b++) begin
      if (gain_s[b]) begin
        gain_exponent = 4'(b);
      end
    end
  end

  // the eight bits below the leading one
  assign gain_index      = 8'(16'(gain_s << (4'd15 - gain_exponent)) >> 7);
  assign gain_reciprocal = RECIP[gain_index];

  // shift select and saturation mask of the gain, and its rounding constant
  // 2^eS, or 2^eS - 1 for a negative product
  logic [15:0] gain_select;
  logic [15:0] gain_mask;
  logic [15:0] gain_below;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      gain_select[b] = gain_exponent == 4'(b);
      gain_mask[b]   = 4'(b) >= gain_exponent;
      gain_below[b]  = 4'(b) < gain_exponent;
    end
  end

  // pilot entry: the prediction at stage 1, then H' and D' at 5, P11' and P00' at 6, P01' and R' at 7
  logic               pilot_clock;
  logic [1:0]         pilot_group;
  logic [8:0]         pilot_address;
  logic [15:0]        k0_select;
  logic [15:0]        k0_mask;
  logic [15:0]        k1_select;
  logic [15:0]        k1_mask;
  logic signed [15:0] pilot_h_i;
  logic signed [15:0] pilot_h_q;
  logic signed [15:0] pilot_d_i;
  logic signed [15:0] pilot_d_q;
  logic signed [15:0] pilot_p00;
  logic signed [15:0] pilot_p01;
  logic signed [15:0] pilot_p11;
  logic signed [15:0] pilot_r;
  logic signed [15:0] pilot_p00_updated;
  logic signed [15:0] updated_h_i;
  logic signed [15:0] updated_h_q;
  logic signed [15:0] updated_d_i;
  logic signed [15:0] updated_d_q;
  logic signed [15:0] updated_p00;
  logic signed [15:0] updated_p01;
  logic signed [15:0] updated_p11;
  logic signed [15:0] updated_r;

  sce_clock_gate u_pilot_gate (
    .clock       (clock),
    .enable      (pilot_load),
    .test_enable (test_enable),
    .gated_clock (pilot_clock)
  );

  always_ff @(posedge pilot_clock) begin
    if (pilot_stage[1]) begin
      pilot_group    <= token_stage1.group;
      pilot_address  <= token_stage1.address;
      pilot_h_i      <= predict_entry.h_i;
      pilot_h_q      <= predict_entry.h_q;
      pilot_d_i      <= predict_entry.d_i;
      pilot_d_q      <= predict_entry.d_q;
      pilot_p00      <= predict_entry.p00;
      pilot_p01      <= predict_entry.p01;
      pilot_p11      <= predict_entry.p11;
      pilot_r        <= predict_entry.r;
    end
    if (pilot_stage[5]) begin
      pilot_h_i <= updated_h_i;
      pilot_h_q <= updated_h_q;
      pilot_d_i <= updated_d_i;
      pilot_d_q <= updated_d_q;
    end
    if (pilot_stage[6]) begin
      pilot_p11         <= updated_p11;
      pilot_p00_updated <= updated_p00;
    end
    if (pilot_stage[7]) begin
      pilot_p01 <= updated_p01;
      pilot_r   <= updated_r;
    end
  end

  // One shift select and mask for each gain product, so that each copy
  // drives one shifter. keep stops synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge pilot_clock) begin
    if (pilot_stage[1]) begin
      k0_select <= gain_select;
      k0_mask   <= gain_mask;
    end
  end

  (* keep *)
  always_ff @(posedge pilot_clock) begin
    if (pilot_stage[1]) begin
      k1_select <= gain_select;
      k1_mask   <= gain_mask;
    end
  end

  // four shared multipliers: the gain at stage 2, H' and D' at 4, e^2, P11' and P00' at 5, P01' at 6
  logic signed [16:0] m0_a;
  logic signed [16:0] m0_b;
  logic signed [16:0] m1_a;
  logic signed [16:0] m1_b;
  logic signed [15:0] m2_a;
  logic signed [16:0] m2_b;
  logic signed [15:0] m3_a;
  logic signed [16:0] m3_b;
  logic signed [29:0] m0_addend;
  logic signed [29:0] m1_addend;
  logic signed [29:0] m2_addend;
  logic signed [29:0] m3_addend;
  logic signed [33:0] m0_product;
  logic signed [33:0] m1_product;
  logic signed [32:0] m2_product;
  logic signed [32:0] m3_product;
  logic signed [15:0] gain_k0;
  logic signed [15:0] gain_k1;
  logic signed [16:0] error_i;
  logic signed [16:0] error_q;

  // P00p T and P01p T with their rounding constants stay within 2^30 in
  // magnitude. The sign of each gain is that of its product.
  assign gain_k0 = limit_gain(m0_product[31:0], k0_select, k0_mask);
  assign gain_k1 = limit_gain(m1_product[31:0], k1_select, k1_mask);
  assign error_i = 17'(signed'({pilot_z_i, 4'd0})) - 17'(pilot_h_i);
  assign error_q = 17'(signed'({pilot_z_q, 4'd0})) - 17'(pilot_h_q);

  logic m01_a_clock;
  logic m01_b_clock;
  logic m2_a_clock;
  logic m2_b_clock;
  logic m3_b_clock;
  logic m01_product_clock;
  logic m2_product_clock;
  logic m3_product_clock;

  sce_clock_gate u_m01_a_gate (
    .clock       (clock),
    .enable      (m01_a_load),
    .test_enable (test_enable),
    .gated_clock (m01_a_clock)
  );

  sce_clock_gate u_m01_b_gate (
    .clock       (clock),
    .enable      (m01_b_load),
    .test_enable (test_enable),
    .gated_clock (m01_b_clock)
  );

  sce_clock_gate u_m2_a_gate (
    .clock       (clock),
    .enable      (m2_a_load),
    .test_enable (test_enable),
    .gated_clock (m2_a_clock)
  );

  sce_clock_gate u_m2_b_gate (
    .clock       (clock),
    .enable      (m2_b_load),
    .test_enable (test_enable),
    .gated_clock (m2_b_clock)
  );

  sce_clock_gate u_m3_b_gate (
    .clock       (clock),
    .enable      (m3_b_load),
    .test_enable (test_enable),
    .gated_clock (m3_b_clock)
  );

  sce_clock_gate u_m01_product_gate (
    .clock       (clock),
    .enable      (m01_product_load),
    .test_enable (test_enable),
    .gated_clock (m01_product_clock)
  );

  sce_clock_gate u_m2_product_gate (
    .clock       (clock),
    .enable      (m2_product_load),
    .test_enable (test_enable),
    .gated_clock (m2_product_clock)
  );

  sce_clock_gate u_m3_product_gate (
    .clock       (clock),
    .enable      (m3_product_load),
    .test_enable (test_enable),
    .gated_clock (m3_product_clock)
  );

  // operands
  always_ff @(posedge m01_a_clock) begin
    if (pilot_stage[1]) begin
      m0_a <= 17'(predict_entry.p00);
      m1_a <= 17'(predict_entry.p01);
    end else if (pilot_stage[3]) begin
      m0_a <= 17'(gain_k0);
      m1_a <= 17'(gain_k0);
    end else begin
      m0_a <= m0_b;
      m1_a <= m1_b;
    end
  end

  // The rounding constant of each product, and Hp or Dp times 2^14 for the
  // update, are added in the multipliers' sums, so that the stage after a
  // product only shifts and saturates.
  always_ff @(posedge m01_a_clock) begin
    if (pilot_stage[1]) begin
      // P00p is clamped at zero, so only P01p T can be negative
      m0_addend <= 30'(gain_select);
      m1_addend <= predict_entry.p01[15] ? 30'(gain_below) : 30'(gain_select);
    end else if (pilot_stage[3]) begin
      m0_addend <= update_addend(pilot_h_i, m0_product[33] ^ error_i[16]);
      m1_addend <= update_addend(pilot_h_q, m0_product[33] ^ error_q[16]);
    end else begin
      m0_addend <= 30'sd0;
      m1_addend <= 30'sd0;
    end
  end

  always_ff @(posedge m01_b_clock) begin
    if (pilot_stage[1]) begin
      m0_b <= 17'(signed'({1'b0, gain_reciprocal}));
      m1_b <= 17'(signed'({1'b0, gain_reciprocal}));
    end else begin
      m0_b <= error_i;
      m1_b <= error_q;
    end
  end

  always_ff @(posedge m2_a_clock) begin
    m2_a <= gain_k1;
  end

  always_ff @(posedge m2_b_clock) begin
    if (pilot_stage[3]) begin
      m2_b <= error_i;
    end else begin
      m2_b <= 17'(pilot_p01);
    end
  end

  always_ff @(posedge m2_b_clock) begin
    if (pilot_stage[3]) begin
      m3_a <= gain_k1;
    end else begin
      m3_a <= m0_a[15:0];
    end
  end

  always_ff @(posedge m2_b_clock) begin
    if (pilot_stage[3]) begin
      m2_addend <= update_addend(pilot_d_i, m1_product[33] ^ error_i[16]);
      m3_addend <= update_addend(pilot_d_q, m1_product[33] ^ error_q[16]);
    end else begin
      m2_addend <= 30'sd0;
      m3_addend <= 30'sd0;
    end
  end

  always_ff @(posedge m3_b_clock) begin
    if (pilot_stage[3]) begin
      m3_b <= error_q;
    end else if (pilot_stage[4]) begin
      m3_b <= 17'(pilot_p00);
    end else begin
      m3_b <= 17'(pilot_p01);
    end
  end

  // products, straight into registers
  always_ff @(posedge m01_product_clock) begin
    m0_product <= m0_a * m0_b + 34'(m0_addend);
    m1_product <= m1_a * m1_b + 34'(m1_addend);
  end

  // The covariance products, K1 P01p at tP + 5 and K0 P00p and K0 P01p at
  // tP + 5 and tP + 6, find an addend of zero and take rnd's constant in its
  // low bits instead.
  logic [29:0] m2_rounding;
  logic [29:0] m3_rounding;

  assign m2_rounding = pilot_stage[5] ? 30'({!(m2_a[15] ^ m2_b[16]), {13{m2_a[15] ^ m2_b[16]}}}) : 30'd0;
  assign m3_rounding = (pilot_stage[5] || pilot_stage[6]) ? 30'({!(m3_a[15] ^ m3_b[16]), {13{m3_a[15] ^ m3_b[16]}}}) : 30'd0;

  always_ff @(posedge m2_product_clock) begin
    m2_product <= m2_a * m2_b + 33'(signed'(m2_addend | m2_rounding));
  end

  always_ff @(posedge m3_product_clock) begin
    m3_product <= m3_a * m3_b + 33'(signed'(m3_addend | m3_rounding));
  end

  // stage 5: H' and D', from products that hold Hp + rnd(K0 e, 14) and
  // Dp + rnd(K1 e, 14) above bit 14
  assign updated_h_i = saturate(21'(signed'(m0_product[33:14])));
  assign updated_h_q = saturate(21'(signed'(m1_product[33:14])));
  assign updated_d_i = saturate(21'(signed'(m2_product[32:14])));
  assign updated_d_q = saturate(21'(signed'(m3_product[32:14])));

  // stage 6: v, P11' and P00'
  logic               power_clock;
  logic [16:0]        power_next;
  logic [16:0]        innovation_power;

  assign power_next  = power_limit(23'((35'(m0_product) + 35'(m1_product)) >> 12));
  assign updated_p11 = clamp_low(saturate(21'(pilot_p11) - 21'(signed'(m2_product[32:14]))));
  assign updated_p00 = clamp_low(saturate(21'(pilot_p00) - 21'(signed'(m3_product[32:14]))));

  sce_clock_gate u_power_gate (
    .clock       (clock),
    .enable      (power_load),
    .test_enable (test_enable),
    .gated_clock (power_clock)
  );

  always_ff @(posedge power_clock) begin
    innovation_power <= power_next;
  end

  // stage 7: P01', R' = min(max(R + rnd(v - P00p - R, 4), R_MIN), 32767) and U' = 1.
  // R + rnd(v - P00p - R, 4) equals floor((v + 15 R - P00p + 8 - [v < P00p + R]) / 16),
  // so P00p + R and 15 R - P00p with either constant are formed at stage 5
  // from the predicted terms, and stage 7 adds v to both, limits both from
  // their top bits and chooses by the compare beside them.
  logic signed [15:0] pilot_noise;
  logic signed [18:0] noise_base;
  logic signed [21:0] noise_offset_down;
  logic signed [21:0] noise_offset_up;
  logic               noise_below;
  logic [14:0]        noise_limited;

  assign pilot_noise = signed'({1'b0, pilot_r[14:0]});

  always_ff @(posedge pilot_clock) begin
    if (pilot_stage[5]) begin
      noise_base        <= 19'(pilot_p00) + 19'(pilot_noise);
      noise_offset_down <= 22'(signed'({1'b0, pilot_r[14:0], 4'd0})) - 22'(pilot_noise) - 22'(pilot_p00) + 22'sd7;
      noise_offset_up   <= 22'(signed'({1'b0, pilot_r[14:0], 4'd0})) - 22'(pilot_noise) - 22'(pilot_p00) + 22'sd8;
    end
  end

  // min(max(floor(total / 16), R_MIN), 32767) of a total under 2^21
  function automatic logic [14:0] noise_limit(input logic signed [21:0] total);
    if (total[21] || !(|total[20:8])) begin
      return 15'(R_MIN);
    end else if (|total[20:19]) begin
      return 15'h7fff;
    end
    return total[18:4];
  endfunction

  assign updated_p01   = saturate(21'(pilot_p01) - 21'(signed'(m3_product[32:14])));
  assign noise_below   = 19'(signed'({2'b00, innovation_power})) < noise_base;
  assign noise_limited = noise_below ? noise_limit(22'(signed'({5'd0, innovation_power})) + noise_offset_down)
                                     : noise_limit(22'(signed'({5'd0, innovation_power})) + noise_offset_up);
  assign updated_r     = signed'({1'b1, noise_limited});

  // grid stream
  logic signed [15:0] late_h_i;
  logic signed [15:0] late_h_q;

  logic signed [15:0] late_d_i;
  logic signed [15:0] late_d_q;

  assign late_h_i = late_initial ? 16'sd0 : late_sum_h_i[late_group];
  assign late_h_q = late_initial ? 16'sd0 : late_sum_h_q[late_group];
  assign late_d_i = late_initial ? 16'sd0 : captured[late_group].d_i;
  assign late_d_q = late_initial ? 16'sd0 : captured[late_group].d_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      grid_valid <= 1'b0;
    end else begin
      grid_valid <= stage5_valid;
    end
  end

  always_ff @(posedge output_clock) begin
    grid_position <= token_stage5.position;
    grid_branch   <= early_branch;
    grid_first    <= token_stage5.position == 11'd0;
    grid_last     <= input_ended && (token_stage5.position == input_last_position);
    if (token_stage5.pilot) begin
      grid_h_i <= updated_h_i;
      grid_h_q <= updated_h_q;
      grid_d_i <= updated_d_i;
      grid_d_q <= updated_d_q;
    end else begin
      grid_h_i <= late_h_i;
      grid_h_q <= late_h_q;
      grid_d_i <= late_d_i;
      grid_d_q <= late_d_q;
    end
  end

  // doppler terms of a pilot that exists and was updated before
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      doppler_strobe <= 1'b0;
    end else begin
      doppler_strobe <= pilot_stage[2] && pilot_live && pilot_r[15];
    end
  end

  assign doppler_h_i    = pilot_h_i;
  assign doppler_h_q    = pilot_h_q;
  assign doppler_d_i    = pilot_d_i;
  assign doppler_d_q    = pilot_d_q;
  assign doppler_r      = pilot_r[14:0];

  // memory commands: reads three cycles before the predict stage, writes
  // at stage 2 without a pilot and at stage 9 with one
  logic       plain_write;
  logic       pilot_write;

  assign plain_write = stage1_live && !token_stage1.pilot;
  assign pilot_write = pilot_stage[8] && pilot_live;

  logic [2:0] plain_group;
  logic [2:0] pilot_group_write;
  logic [2:0] ahead_read;
  logic [8:0] write_address [3];

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      plain_group[g]       = plain_write && token_stage1.group == 2'(g);
      pilot_group_write[g] = pilot_write && pilot_group == 2'(g);
      ahead_read[g]        = ahead_valid && ahead_issue_group == 2'(g);
      write_address[g]     = plain_group[g] ? token_stage1.address : pilot_address;
    end
  end

  assign access_write  = plain_group | pilot_group_write;
  assign access_enable = access_write | ahead_read | {2'b00, start_read};

  assign access_address_0 = start_read ? {start_address_high, 8'd0}
                          : access_write[0] ? write_address[0] : ahead_address;
  assign access_address_1 = access_write[1] ? write_address[1] : ahead_address;
  assign access_address_2 = access_write[2] ? write_address[2] : ahead_address;

  // write data loads in the cycle before each write
  logic write_from_pilot;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_load       <= 3'b000;
      write_from_pilot <= 1'b0;
    end else begin
      write_from_pilot <= pilot_stage[7];
      for (int g = 0; g < 3; g++) begin
        write_load[g] <= (predict_valid && !token_predict.pilot && token_predict.group == 2'(g))
                      || (pilot_stage[7] && pilot_live && pilot_group == 2'(g));
      end
    end
  end

  always_comb begin
    if (write_from_pilot) begin
      write_data = {pilot_r, pilot_p11, pilot_p01, pilot_p00_updated,
                    pilot_d_q, pilot_d_i, pilot_h_q, pilot_h_i};
    end else begin
      write_data = predict_entry;
    end
  end

  // idle for the memory test: nothing can start and nothing is in flight
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      core_idle <= 1'b0;
    end else begin
      core_idle <= !fft_ready && !input_active && !issue_valid && !read_valid && !capture_valid
                && !predict_valid && !stage1_valid && !stage2_valid && !stage3_valid
                && !stage4_valid && !stage5_valid && (pilot_stage == '0) && !stage0_pilot;
    end
  end

endmodule
