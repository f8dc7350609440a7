module sce_interp #(
  parameter int TAPS = 3
) (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               test_enable,
  input  logic               slope_shift,
  input  logic               slope_fill,
  input  logic signed [15:0] slope_h_i,
  input  logic signed [15:0] slope_h_q,
  input  logic signed [15:0] slope_s_i,
  input  logic signed [15:0] slope_s_q,
  input  logic               slope_multi_tap,
  input  logic               line_interp_valid,
  input  logic               line_interp_first,
  output logic signed [15:0] interp_h_i,
  output logic signed [15:0] interp_h_q,
  output logic signed [15:0] interp_s_i,
  output logic signed [15:0] interp_s_q
);

  // taps below p, and window positions including the slope output register
  localparam int LOW = (TAPS - 1) / 2;
  localparam int SPAN = TAPS + 3 - TAPS / 2;

  // Lagrange weight of node t at phi / 3, nodes t - floor((taps - 1) / 2), rounded to 2^-14
  // with ties away from zero
  function automatic longint coefficient(input int taps, input int phase, input int tap);
    longint numerator;
    longint denominator;
    longint low;
    longint magnitude;
    low = (longint'(taps) - 64'sd1) / 64'sd2;
    numerator = 64'sd16384;
    denominator = 64'sd1;
    for (int u = 0; u < taps; u++) begin
      if (u != tap) begin
        numerator = numerator * (longint'(phase) - 64'sd3 * (longint'(u) - low));
        denominator = denominator * 64'sd3 * (longint'(tap) - longint'(u));
      end
    end
    if (denominator < 0) begin
      numerator = -numerator;
      denominator = -denominator;
    end
    if (numerator >= 0) begin
      magnitude = (64'sd2 * numerator + denominator) / (64'sd2 * denominator);
    end else begin
      magnitude = -((-64'sd2 * numerator + denominator) / (64'sd2 * denominator));
    end
    return magnitude;
  endfunction

  // window of (H, s) by grid position

  logic [63:0]              slope_word;
  logic [SPAN-2:0][63:0]    slot;
  logic [TAPS-1:0][63:0]    position;
  logic                     clock_window;

  assign slope_word = {slope_h_i, slope_h_q, slope_s_i, slope_s_q};

  for (genvar t = 0; t < TAPS; t++) begin : g_position
    if (t < SPAN - 1) begin : g_slot
      assign position[t] = slot[t];
    end else begin : g_output
      assign position[t] = slope_word;
    end
  end

  sce_clock_gate u_gate_window (
    .clock       (clock),
    .enable      (slope_shift),
    .test_enable (test_enable),
    .gated_clock (clock_window)
  );

  // The first shift of a burst fills every older slot with position 0 for the lower band edge.
  always_ff @(posedge clock_window) begin
    for (int i = 0; i < SPAN - 2; i++) begin
      if (slope_fill) begin
        slot[i] <= slope_word;
      end else begin
        slot[i] <= slot[i + 1];
      end
    end
    slot[SPAN-2] <= slope_word;
  end

  // carrier control

  logic [1:0]      next_phase;
  logic [1:0]      phase_now;
  logic            burst_multi_tap;
  logic            multi_tap_now;
  logic            after_first;
  logic            load_valid;
  logic            load_bypass;
  logic            load_multiply;
  logic            load_phase_one;
  logic            load_multi_tap;
  logic            product_valid;
  logic            sum_enable;
  logic [3:1]      valid_line;
  logic [3:1]      bypass_line;
  logic [TAPS-1:0] data_enable;
  logic [TAPS-1:0] coefficient_enable;
  logic [TAPS-1:0] product_enable;

  assign phase_now = line_interp_first ? 2'd0 : next_phase;
  assign multi_tap_now = line_interp_first ? slope_multi_tap : burst_multi_tap;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      next_phase <= 2'd0;
      burst_multi_tap <= 1'b0;
      after_first <= 1'b0;
      load_valid <= 1'b0;
      load_bypass <= 1'b0;
      load_multiply <= 1'b0;
      load_phase_one <= 1'b0;
      load_multi_tap <= 1'b0;
      product_valid <= 1'b0;
      sum_enable <= 1'b0;
      valid_line <= '0;
      bypass_line <= '0;
    end else begin
      if (line_interp_valid) begin
        next_phase <= (phase_now == 2'd2) ? 2'd0 : phase_now + 2'd1;
        burst_multi_tap <= multi_tap_now;
        load_phase_one <= phase_now == 2'd1;
        load_multi_tap <= multi_tap_now;
      end
      after_first <= line_interp_valid && line_interp_first;
      load_valid <= line_interp_valid;
      load_bypass <= line_interp_valid && phase_now == 2'd0;
      load_multiply <= line_interp_valid && phase_now != 2'd0;
      product_valid <= load_multiply;
      sum_enable <= product_valid;
      valid_line <= {valid_line[2:1], load_valid};
      bypass_line <= {bypass_line[2:1], load_bypass};
    end
  end

  // Carriers with phi = 0 take H and s of position p unchanged, from the centre tap's operand
  // registers, which load with the carrier of phi = 1 one cycle later than its coefficients, or
  // alone after a last carrier of phi = 0. The multipliers then hold during phi = 0. In linear
  // mode the taps other than p and p + 1 take a zero coefficient with carrier 1 and then hold.
  for (genvar t = 0; t < TAPS; t++) begin : g_enable
    logic used;

    assign used = multi_tap_now || t == LOW || t == LOW + 1;

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        data_enable[t] <= 1'b0;
        coefficient_enable[t] <= 1'b0;
        product_enable[t] <= 1'b0;
      end else begin
        data_enable[t] <= (line_interp_valid && phase_now == 2'd1 && used) ||
                          (t == LOW && load_bypass && !line_interp_valid);
        coefficient_enable[t] <= line_interp_valid && phase_now != 2'd0 && (used || after_first);
        product_enable[t] <= coefficient_enable[t];
      end
    end
  end

  // taps

  wire signed [29:0] product_h_i [TAPS];
  wire signed [29:0] product_h_q [TAPS];
  wire signed [29:0] product_s_i [TAPS];
  wire signed [29:0] product_s_q [TAPS];
  wire        [63:0] centre;

  // every coefficient of phi = 1 and 2 is below 2^14 in magnitude at TAPS = 3 to 6
  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    localparam logic signed [14:0] MULTI_1 = 15'(coefficient(TAPS, 1, t));
    localparam logic signed [14:0] MULTI_2 = 15'(coefficient(TAPS, 2, t));
    localparam logic signed [14:0] LINEAR_1 = (t == LOW) ? 15'(coefficient(2, 1, 0)) :
                                              (t == LOW + 1) ? 15'(coefficient(2, 1, 1)) : 15'sd0;
    localparam logic signed [14:0] LINEAR_2 = (t == LOW) ? 15'(coefficient(2, 2, 0)) :
                                              (t == LOW + 1) ? 15'(coefficient(2, 2, 1)) : 15'sd0;

    logic signed [14:0] coefficient_next;
    logic signed [14:0] weight_h_i;
    logic signed [14:0] weight_h_q;
    logic signed [14:0] weight_s_i;
    logic signed [14:0] weight_s_q;
    logic signed [15:0] value_h_i;
    logic signed [15:0] value_h_q;
    logic signed [15:0] value_s_i;
    logic signed [15:0] value_s_q;
    logic signed [29:0] weighted_h_i;
    logic signed [29:0] weighted_h_q;
    logic signed [29:0] weighted_s_i;
    logic signed [29:0] weighted_s_q;
    logic               clock_data;
    logic               clock_coefficient;
    logic               clock_product;

    always_comb begin
      case ({load_multi_tap, load_phase_one})
        2'b11:   coefficient_next = MULTI_1;
        2'b10:   coefficient_next = MULTI_2;
        2'b01:   coefficient_next = LINEAR_1;
        default: coefficient_next = LINEAR_2;
      endcase
    end

    sce_clock_gate u_gate_data (
      .clock       (clock),
      .enable      (data_enable[t]),
      .test_enable (test_enable),
      .gated_clock (clock_data)
    );

    always_ff @(posedge clock_data) begin
      value_h_i <= position[t][63:48];
      value_h_q <= position[t][47:32];
      value_s_i <= position[t][31:16];
      value_s_q <= position[t][15:0];
    end

    sce_clock_gate u_gate_coefficient (
      .clock       (clock),
      .enable      (coefficient_enable[t]),
      .test_enable (test_enable),
      .gated_clock (clock_coefficient)
    );

    // One copy of the coefficient for each multiplier, so that no register
    // drives all four through a long buffer tree. keep stops synthesis from
    // merging the copies.
    (* keep *)
    always_ff @(posedge clock_coefficient) begin
      weight_h_i <= coefficient_next;
    end

    (* keep *)
    always_ff @(posedge clock_coefficient) begin
      weight_h_q <= coefficient_next;
    end

    (* keep *)
    always_ff @(posedge clock_coefficient) begin
      weight_s_i <= coefficient_next;
    end

    (* keep *)
    always_ff @(posedge clock_coefficient) begin
      weight_s_q <= coefficient_next;
    end

    sce_clock_gate u_gate_product (
      .clock       (clock),
      .enable      (product_enable[t]),
      .test_enable (test_enable),
      .gated_clock (clock_product)
    );

    always_ff @(posedge clock_product) begin
      weighted_h_i <= weight_h_i * value_h_i;
      weighted_h_q <= weight_h_q * value_h_q;
      weighted_s_i <= weight_s_i * value_s_i;
      weighted_s_q <= weight_s_q * value_s_q;
    end

    assign product_h_i[t] = weighted_h_i;
    assign product_h_q[t] = weighted_h_q;
    assign product_s_i[t] = weighted_s_i;
    assign product_s_q[t] = weighted_s_q;

    if (t == LOW) begin : g_centre
      assign centre = {value_h_i, value_h_q, value_s_i, value_s_q};
    end
  end

  // sums of the tap products

  logic signed [31:0] sum_h_i_next, sum_h_q_next, sum_s_i_next, sum_s_q_next;
  logic signed [31:0] sum_h_i, sum_h_q, sum_s_i, sum_s_q;
  logic               clock_sum;
  logic               clock_round;

  always_comb begin
    sum_h_i_next = 32'sd0;
    sum_h_q_next = 32'sd0;
    sum_s_i_next = 32'sd0;
    sum_s_q_next = 32'sd0;
    for (int t = 0; t < TAPS; t++) begin
      sum_h_i_next = sum_h_i_next + 32'(product_h_i[t]);
      sum_h_q_next = sum_h_q_next + 32'(product_h_q[t]);
      sum_s_i_next = sum_s_i_next + 32'(product_s_i[t]);
      sum_s_q_next = sum_s_q_next + 32'(product_s_q[t]);
    end
  end

  sce_clock_gate u_gate_sum (
    .clock       (clock),
    .enable      (sum_enable),
    .test_enable (test_enable),
    .gated_clock (clock_sum)
  );

  always_ff @(posedge clock_sum) begin
    sum_h_i <= sum_h_i_next;
    sum_h_q <= sum_h_q_next;
    sum_s_i <= sum_s_i_next;
    sum_s_q <= sum_s_q_next;
  end

  // rounding to 16 bits

  // floor shift, then one more when the dropped fraction is above one half, or exactly one half
  // of a positive value
  function automatic logic signed [15:0] round_14(input logic signed [31:0] value);
    logic signed [17:0] quotient;
    logic               round_up;
    logic signed [17:0] rounded;
    quotient = value[31:14];
    round_up = value[13] && (value[12:0] != 13'd0 || !value[31]);
    rounded = quotient + (round_up ? 18'sd1 : 18'sd0);
    if (rounded[17:15] != {3{rounded[17]}}) begin
      return rounded[17] ? -16'sd32768 : 16'sd32767;
    end
    return rounded[15:0];
  endfunction

  sce_clock_gate u_gate_round (
    .clock       (clock),
    .enable      (valid_line[3]),
    .test_enable (test_enable),
    .gated_clock (clock_round)
  );

  always_ff @(posedge clock_round) begin
    if (bypass_line[3]) begin
      interp_h_i <= centre[63:48];
      interp_h_q <= centre[47:32];
      interp_s_i <= centre[31:16];
      interp_s_q <= centre[15:0];
    end else begin
      interp_h_i <= round_14(sum_h_i);
      interp_h_q <= round_14(sum_h_q);
      interp_s_i <= round_14(sum_s_i);
      interp_s_q <= round_14(sum_s_q);
    end
  end

endmodule
