module sce_slope (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               test_enable,
  input  logic               carrier_valid,
  input  logic               carrier_first,
  input  logic               carrier_last,
  input  logic               carrier_branch,
  input  logic [1:0]         burst_interp_force,
  input  logic [7:0]         burst_ds_threshold,
  input  logic               burst_restart,
  input  logic               grid_valid,
  input  logic [10:0]        grid_position,
  input  logic               grid_branch,
  input  logic               grid_first,
  input  logic               grid_last,
  input  logic signed [15:0] grid_h_i,
  input  logic signed [15:0] grid_h_q,
  input  logic signed [15:0] grid_d_i,
  input  logic signed [15:0] grid_d_q,
  output logic               slope_shift,
  output logic               slope_fill,
  output logic signed [15:0] slope_h_i,
  output logic signed [15:0] slope_h_q,
  output logic signed [15:0] slope_s_i,
  output logic signed [15:0] slope_s_q,
  output logic               slope_multi_tap,
  output logic               multi_tap_b0,
  output logic               multi_tap_b1
);

  localparam logic [255:0][15:0] RECIP = sce_math_pkg::recip_table();

  // The tracker presents entry 0 of a burst by cycle c(0) + 9, entry 1 by c(3) + 8 and entry
  // p >= 2 by c(3p) + 7, each at most two entries ahead of its use.
  localparam int DEPTH = 2;

  // position line stages, counted from the cycle in which carrier 3q is on the carrier stream
  localparam int STAGES = 11;

  // entry pipeline stages, counted from the cycle in which the operands are loaded
  localparam int STEPS = 7;

  typedef struct packed {
    logic shift;
    logic real_entry;
    logic virtual_entry;
    logic first;
    logic second;
    logic first_virtual;
  } tick_t;

  // grid ticks from the carrier stream

  logic [1:0] next_phase;
  logic [1:0] position_phase;
  logic [1:0] tail_count;
  logic [1:0] tick_count;
  logic       tick_real;
  logic       tick_virtual;
  tick_t      tick;

  assign position_phase = (carrier_valid && carrier_first) ? 2'd0 : next_phase;
  assign tick_real = carrier_valid && position_phase == 2'd0;
  assign tick_virtual = !carrier_valid && tail_count != 2'd0 && next_phase == 2'd0;

  always_comb begin
    tick.shift = tick_real || tick_virtual;
    tick.real_entry = tick_real;
    tick.virtual_entry = tick_virtual;
    tick.first = tick_real && carrier_first;
    tick.second = (tick_real || tick_virtual) && !carrier_first && tick_count == 2'd1;
    tick.first_virtual = tick_virtual && tail_count == 2'd3;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      next_phase <= 2'd0;
      tail_count <= 2'd0;
      tick_count <= 2'd0;
    end else begin
      if (carrier_valid || tail_count != 2'd0) begin
        next_phase <= (position_phase == 2'd2) ? 2'd0 : position_phase + 2'd1;
      end
      if (carrier_valid && carrier_last) begin
        tail_count <= 2'd3;
      end else if (tick_virtual) begin
        tail_count <= tail_count - 2'd1;
      end
      if (tick.first) begin
        tick_count <= 2'd1;
      end else if ((tick_real || tick_virtual) && tick_count == 2'd1) begin
        tick_count <= 2'd2;
      end
    end
  end

  // position line

  logic             burst_branch;
  tick_t            line_start;
  tick_t [STAGES:2] line_stage;
  tick_t [STAGES:1] line;
  logic             line_busy;
  logic             clock_line;
  logic             store_enable_0;
  logic             store_enable_1;
  logic             load_next;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      line_start <= '0;
      line_busy <= 1'b0;
    end else begin
      line_start <= tick;
      line_busy <= tick.shift || line != '0;
    end
  end

  assign line = {line_stage, line_start};

  sce_clock_gate u_gate_line (
    .clock       (clock),
    .enable      (line_busy),
    .test_enable (test_enable),
    .gated_clock (clock_line)
  );

  always_ff @(posedge clock_line or negedge reset_n) begin
    if (!reset_n) begin
      line_stage <= '0;
      store_enable_0 <= 1'b0;
      store_enable_1 <= 1'b0;
    end else begin
      line_stage <= line[STAGES-1:1];
      store_enable_0 <= line[7].first_virtual && !burst_branch;
      store_enable_1 <= line[7].first_virtual && burst_branch;
    end
  end

  // Entry p >= 2 starts 4 cycles after its tick, entry 1 after 5 and entry 0 after 6, so the
  // first three entries start two cycles apart and later ones three.
  assign load_next = (line[3].real_entry && !line[3].first && !line[3].second) ||
                     (line[4].real_entry && line[4].second) ||
                     line[5].first;

  // entry line

  logic             load;
  logic [STEPS:1]   step;
  logic [4:1]       step_first;
  logic             entry_busy;
  logic             clock_entry_line;
  logic             operand_enable;
  logic             product_enable;
  logic             second_enable;
  logic             second_product_enable;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      load <= 1'b0;
      operand_enable <= 1'b0;
      entry_busy <= 1'b0;
    end else begin
      load <= load_next;
      operand_enable <= load_next || load;
      entry_busy <= load_next || load || step != '0;
    end
  end

  sce_clock_gate u_gate_entry_line (
    .clock       (clock),
    .enable      (entry_busy),
    .test_enable (test_enable),
    .gated_clock (clock_entry_line)
  );

  // the enables are high in the cycles of the loads that they open
  always_ff @(posedge clock_entry_line or negedge reset_n) begin
    if (!reset_n) begin
      step <= '0;
      step_first <= '0;
      product_enable <= 1'b0;
      second_enable <= 1'b0;
      second_product_enable <= 1'b0;
    end else begin
      step <= {step[STEPS-1:1], load};
      step_first <= {step_first[3:1], load && line[6].first};
      product_enable <= load || step[1];
      second_enable <= step[3] || step[4];
      second_product_enable <= step[4] || step[5];
    end
  end

  // early grid entries

  logic [63:0]      grid_word;
  logic [DEPTH-1:0] write_slot;
  logic [DEPTH-1:0] read_slot;
  logic [DEPTH-1:0] slot_open;
  logic [DEPTH-1:0] write_slot_next;
  logic [DEPTH-1:0] read_slot_next;
  logic [1:0]       fifo_count;
  logic [1:0]       fifo_count_next;
  wire  [63:0]      slot_data [DEPTH];
  logic [63:0]      fifo_head;
  logic [63:0]      source;

  assign grid_word = {grid_h_i, grid_h_q, grid_d_i, grid_d_q};

  always_comb begin
    write_slot_next = write_slot;
    read_slot_next = read_slot;
    if (grid_valid) begin
      write_slot_next = {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
    end
    if (load) begin
      read_slot_next = {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
    end
    fifo_count_next = fifo_count + 2'(grid_valid) - 2'(load);
  end

  // A slot is open only while it is the write target and free, or read in that cycle.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_slot <= DEPTH'(1);
      read_slot <= DEPTH'(1);
      slot_open <= DEPTH'(1);
      fifo_count <= 2'd0;
    end else begin
      write_slot <= write_slot_next;
      read_slot <= read_slot_next;
      fifo_count <= fifo_count_next;
      if (fifo_count_next < 2'(DEPTH) || load_next) begin
        slot_open <= write_slot_next;
      end else begin
        slot_open <= '0;
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic        clock_slot;
    logic [63:0] entry;

    sce_clock_gate u_gate_slot (
      .clock       (clock),
      .enable      (slot_open[i]),
      .test_enable (test_enable),
      .gated_clock (clock_slot)
    );

    always_ff @(posedge clock_slot) begin
      entry <= grid_word;
    end

    assign slot_data[i] = entry;
  end

  always_comb begin
    fifo_head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_slot[i]) begin
        fifo_head = fifo_head | slot_data[i];
      end
    end
  end

  assign source = (fifo_count == 2'd0) ? grid_word : fifo_head;

  // operands: n and a in the first product cycle, b and the metric pair in the second

  logic signed [15:0] x_a, x_b, x_c, x_d;
  logic signed [15:0] y_a, y_b, y_c, y_d;
  logic signed [15:0] hold_1_i, hold_1_q;
  logic               clock_load;
  logic               clock_operand;

  sce_clock_gate u_gate_load (
    .clock       (clock),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clock (clock_load)
  );

  always_ff @(posedge clock_load) begin
    y_a <= source[63:48];
    y_b <= source[47:32];
  end

  sce_clock_gate u_gate_operand (
    .clock       (clock),
    .enable      (operand_enable),
    .test_enable (test_enable),
    .gated_clock (clock_operand)
  );

  always_ff @(posedge clock_operand) begin
    if (step[1]) begin
      x_a <= x_d;
      x_b <= x_c;
      x_c <= y_a;
      x_d <= y_b;
      y_c <= hold_1_i;
      y_d <= hold_1_q;
    end else begin
      x_a <= source[63:48];
      x_b <= source[47:32];
      x_c <= source[31:16];
      x_d <= source[15:0];
      y_c <= source[63:48];
      y_d <= source[47:32];
    end
  end

  // products

  logic signed [31:0] product_a, product_b, product_c, product_d;
  logic               clock_product;

  sce_clock_gate u_gate_product (
    .clock       (clock),
    .enable      (product_enable),
    .test_enable (test_enable),
    .gated_clock (clock_product)
  );

  always_ff @(posedge clock_product) begin
    product_a <= x_a * y_a;
    product_b <= x_b * y_b;
    product_c <= x_c * y_c;
    product_d <= x_d * y_d;
  end

  // sums: n = H_i^2 + H_q^2 and a = D_i H_i + D_q H_q, then b = D_q H_i - D_i H_q and the
  // metric pair H_i(p) H_i(p-1) + H_q(p) H_q(p-1)

  logic [31:0]        norm;
  logic signed [32:0] sum_a;
  logic signed [32:0] sum_b;
  logic signed [32:0] pair_sum;
  logic               clock_first_sum;
  logic               clock_second_sum;

  sce_clock_gate u_gate_first_sum (
    .clock       (clock),
    .enable      (step[2]),
    .test_enable (test_enable),
    .gated_clock (clock_first_sum)
  );

  always_ff @(posedge clock_first_sum) begin
    norm <= unsigned'(product_a) + unsigned'(product_b);
    sum_a <= 33'(product_c) + 33'(product_d);
  end

  sce_clock_gate u_gate_second_sum (
    .clock       (clock),
    .enable      (step[3]),
    .test_enable (test_enable),
    .gated_clock (clock_second_sum)
  );

  always_ff @(posedge clock_second_sum) begin
    sum_b <= 33'(product_a) - 33'(product_b);
    pair_sum <= 33'(product_c) + 33'(product_d);
  end

  // exponent e = floor(log2 n), table index and shift counts f = max(0, e - 15), k = e + 1 - f,
  // with k kept as k - 1 = min(e, 15)

  logic [4:0]  exponent;
  logic [4:0]  stored_f;
  logic [3:0]  stored_shift;
  logic [7:0]  stored_index;
  logic        norm_zero;
  logic        clock_exponent;

  always_comb begin
    exponent = 5'd0;
    for (int i = 0; i < 32; i++) begin
      if (norm[i]) begin
        exponent = 5'(i);
      end
    end
  end

  sce_clock_gate u_gate_exponent (
    .clock       (clock),
    .enable      (step[3]),
    .test_enable (test_enable),
    .gated_clock (clock_exponent)
  );

  always_ff @(posedge clock_exponent) begin
    stored_f <= (exponent > 5'd15) ? exponent - 5'd15 : 5'd0;
    stored_shift <= exponent[4] ? 4'd15 : exponent[3:0];
    stored_index <= 8'((norm << (5'd31 - exponent)) >> 23);
    norm_zero <= norm == 32'd0;
  end

  // reciprocal, and a >> f then b >> f clamped to 18 bits, beyond which s saturates either way

  logic [15:0]        recip;
  logic signed [32:0] shifted;
  logic signed [17:0] clamped;
  logic signed [17:0] scaled;
  logic               clock_recip;
  logic               clock_second;

  sce_clock_gate u_gate_recip (
    .clock       (clock),
    .enable      (step[4]),
    .test_enable (test_enable),
    .gated_clock (clock_recip)
  );

  always_ff @(posedge clock_recip) begin
    recip <= RECIP[stored_index];
  end

  assign shifted = (step[5] ? sum_b : sum_a) >>> stored_f;

  always_comb begin
    if (shifted[32:17] != {16{shifted[32]}}) begin
      clamped = shifted[32] ? -18'sd131072 : 18'sd131071;
    end else begin
      clamped = shifted[17:0];
    end
  end

  sce_clock_gate u_gate_second (
    .clock       (clock),
    .enable      (second_enable),
    .test_enable (test_enable),
    .gated_clock (clock_second)
  );

  always_ff @(posedge clock_second) begin
    scaled <= clamped;
  end

  // second product, a then b

  logic signed [34:0] product_s;
  logic               clock_second_product;

  sce_clock_gate u_gate_second_product (
    .clock       (clock),
    .enable      (second_product_enable),
    .test_enable (test_enable),
    .gated_clock (clock_second_product)
  );

  always_ff @(posedge clock_second_product) begin
    product_s <= scaled * signed'({1'b0, recip});
  end

  // rounding by k, shared by s_i and s_q: floor shift, then one more when the dropped fraction
  // is above one half, or exactly one half of a positive value. The range is read from the
  // product's top bits against k, not from the shifted quotient.

  logic [3:0]         round_shift;
  logic               round_zero;
  logic               clock_round_shift;
  logic               product_negative;
  logic [16:0]        window;
  logic [15:0]        quotient;
  logic               half_bit;
  logic [14:0]        below_half;
  logic [17:0]        above_range;
  logic               sticky;
  logic               out_of_range;
  logic               round_up;
  (* keep *) logic [3:0]      group_ones;
  (* keep *) logic [3:0][3:0] group_increment;
  (* keep *) logic [3:0]      group_carry;
  logic [15:0]        rounded;
  logic               rounded_over;
  logic signed [15:0] s_value;

  sce_clock_gate u_gate_round_shift (
    .clock       (clock),
    .enable      (step[5]),
    .test_enable (test_enable),
    .gated_clock (clock_round_shift)
  );

  always_ff @(posedge clock_round_shift) begin
    round_shift <= stored_shift;
    round_zero <= norm_zero;
  end

  // product bits k + 15 down to k - 1
  assign product_negative = product_s[34];
  assign window = 17'(product_s[31:0] >> round_shift);
  assign quotient = window[16:1];
  assign half_bit = window[0];

  // bits under the half bit, and bits that must repeat the sign for q to fit 16 bits
  always_comb begin
    for (int i = 0; i < 15; i++) begin
      below_half[i] = product_s[i] && 4'(i) < round_shift;
    end
    for (int i = 0; i < 18; i++) begin
      above_range[i] = (product_s[i + 16] != product_negative) && (i > 14 || 4'(i) >= round_shift);
    end
  end

  assign sticky = below_half != 15'd0;
  assign out_of_range = above_range != 18'd0;
  assign round_up = half_bit && (sticky || !product_negative);

  // Increment by carry select over groups of four. The group terms are kept as
  // nets, or area mapping folds them back into one 16-bit chain.
  for (genvar g = 0; g < 4; g++) begin : g_group
    assign group_ones[g] = &quotient[4*g+3:4*g];
    assign group_increment[g] = quotient[4*g+3:4*g] + 4'd1;
    assign rounded[4*g+3:4*g] = group_carry[g] ? group_increment[g] : quotient[4*g+3:4*g];
  end

  assign group_carry[0] = round_up;
  assign group_carry[1] = round_up && group_ones[0];
  assign group_carry[2] = round_up && group_ones[0] && group_ones[1];
  assign group_carry[3] = round_up && group_ones[0] && group_ones[1] && group_ones[2];

  assign rounded_over = !product_negative && rounded[15];

  always_comb begin
    if (round_zero) begin
      s_value = 16'sd0;
    end else if (out_of_range || rounded_over) begin
      s_value = product_negative ? -16'sd32768 : 16'sd32767;
    end else begin
      s_value = rounded;
    end
  end

  // H of the entry, carried to the output, and H of the previous entry for the metric pair

  logic signed [15:0] hold_3_i, hold_3_q;
  logic signed [15:0] hold_5_i, hold_5_q;
  logic               clock_hold_1;
  logic               clock_hold_3;
  logic               clock_hold_5;

  sce_clock_gate u_gate_hold_1 (
    .clock       (clock),
    .enable      (step[1]),
    .test_enable (test_enable),
    .gated_clock (clock_hold_1)
  );

  always_ff @(posedge clock_hold_1) begin
    hold_1_i <= y_a;
    hold_1_q <= y_b;
  end

  sce_clock_gate u_gate_hold_3 (
    .clock       (clock),
    .enable      (step[3]),
    .test_enable (test_enable),
    .gated_clock (clock_hold_3)
  );

  always_ff @(posedge clock_hold_3) begin
    hold_3_i <= hold_1_i;
    hold_3_q <= hold_1_q;
  end

  sce_clock_gate u_gate_hold_5 (
    .clock       (clock),
    .enable      (step[5]),
    .test_enable (test_enable),
    .gated_clock (clock_hold_5)
  );

  always_ff @(posedge clock_hold_5) begin
    hold_5_i <= hold_3_i;
    hold_5_q <= hold_3_q;
  end

  // output: s_i a cycle ahead of s_q

  logic               clock_slope_i;
  logic               clock_output;
  logic signed [15:0] s_i_hold;

  sce_clock_gate u_gate_slope_i (
    .clock       (clock),
    .enable      (step[6]),
    .test_enable (test_enable),
    .gated_clock (clock_slope_i)
  );

  always_ff @(posedge clock_slope_i) begin
    s_i_hold <= s_value;
  end

  sce_clock_gate u_gate_output (
    .clock       (clock),
    .enable      (step[7]),
    .test_enable (test_enable),
    .gated_clock (clock_output)
  );

  always_ff @(posedge clock_output) begin
    slope_h_i <= hold_5_i;
    slope_h_q <= hold_5_q;
    slope_s_i <= s_i_hold;
    slope_s_q <= s_value;
  end

  assign slope_shift = line[STAGES].shift;
  assign slope_fill = line[STAGES].second;

  // delay-spread metric

  logic [30:0]        metric_0;
  logic signed [31:0] metric_1;
  logic               clock_metric_0;
  logic               clock_metric_1;

  sce_clock_gate u_gate_metric_0 (
    .clock       (clock),
    .enable      (step[3]),
    .test_enable (test_enable),
    .gated_clock (clock_metric_0)
  );

  always_ff @(posedge clock_metric_0) begin
    if (step_first[3]) begin
      metric_0 <= 31'(norm[31:12]);
    end else begin
      metric_0 <= metric_0 + 31'(norm[31:12]);
    end
  end

  sce_clock_gate u_gate_metric_1 (
    .clock       (clock),
    .enable      (step[4]),
    .test_enable (test_enable),
    .gated_clock (clock_metric_1)
  );

  always_ff @(posedge clock_metric_1) begin
    if (step_first[4]) begin
      metric_1 <= 32'sd0;
    end else begin
      metric_1 <= metric_1 + 32'(pair_sum >>> 12);
    end
  end

  // metrics per branch, kept from the end of a burst for the next burst of the branch

  logic               clock_branch;
  logic [30:0]        branch_0_metric_0;
  logic signed [31:0] branch_0_metric_1;
  logic [30:0]        branch_1_metric_0;
  logic signed [31:0] branch_1_metric_1;
  logic [30:0]        stored_metric_0;
  logic signed [31:0] stored_metric_1;
  logic [1:0]         metric_valid;
  logic               clock_store_0;
  logic               clock_store_1;

  sce_clock_gate u_gate_branch (
    .clock       (clock),
    .enable      (carrier_first),
    .test_enable (test_enable),
    .gated_clock (clock_branch)
  );

  always_ff @(posedge clock_branch) begin
    burst_branch <= carrier_branch;
  end

  sce_clock_gate u_gate_store_0 (
    .clock       (clock),
    .enable      (store_enable_0),
    .test_enable (test_enable),
    .gated_clock (clock_store_0)
  );

  always_ff @(posedge clock_store_0) begin
    branch_0_metric_0 <= metric_0;
    branch_0_metric_1 <= metric_1;
  end

  sce_clock_gate u_gate_store_1 (
    .clock       (clock),
    .enable      (store_enable_1),
    .test_enable (test_enable),
    .gated_clock (clock_store_1)
  );

  always_ff @(posedge clock_store_1) begin
    branch_1_metric_0 <= metric_0;
    branch_1_metric_1 <= metric_1;
  end

  assign stored_metric_0 = burst_branch ? branch_1_metric_0 : branch_0_metric_0;
  assign stored_metric_1 = burst_branch ? branch_1_metric_1 : branch_0_metric_1;

  // mode decision at the start of each burst, ds_threshold x M0 by shift and add in eight cycles

  logic [3:0]         decide_step;
  logic               decide_busy;
  logic               decide_mode;
  logic [38:0]        multiplicand;
  logic [7:0]         multiplier;
  logic [38:0]        threshold_product;
  logic               clock_decide;
  logic signed [39:0] scaled_metric_1;
  logic               decided_multi_tap;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      decide_step <= 4'd0;
      decide_busy <= 1'b0;
      decide_mode <= 1'b0;
    end else begin
      if (carrier_valid && carrier_first) begin
        decide_step <= 4'd9;
      end else if (decide_step != 4'd0) begin
        decide_step <= decide_step - 4'd1;
      end
      decide_busy <= (carrier_valid && carrier_first) || decide_step > 4'd1;
      decide_mode <= decide_step == 4'd1;
    end
  end

  sce_clock_gate u_gate_decide (
    .clock       (clock),
    .enable      (decide_busy),
    .test_enable (test_enable),
    .gated_clock (clock_decide)
  );

  always_ff @(posedge clock_decide) begin
    if (decide_step == 4'd9) begin
      multiplicand <= 39'(stored_metric_0);
      multiplier <= burst_ds_threshold;
      threshold_product <= 39'd0;
    end else begin
      if (multiplier[0]) begin
        threshold_product <= threshold_product + multiplicand;
      end
      multiplicand <= multiplicand << 1;
      multiplier <= multiplier >> 1;
    end
  end

  assign scaled_metric_1 = {stored_metric_1, 8'd0};

  always_comb begin
    if (burst_interp_force == 2'd1) begin
      decided_multi_tap = 1'b0;
    end else if (burst_interp_force == 2'd2 || !metric_valid[burst_branch]) begin
      decided_multi_tap = 1'b1;
    end else begin
      decided_multi_tap = scaled_metric_1 < signed'({1'b0, threshold_product});
    end
  end

  // A restart forgets both metrics before the burst that carries it decides its mode.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      metric_valid <= 2'b00;
      slope_multi_tap <= 1'b1;
      multi_tap_b0 <= 1'b0;
      multi_tap_b1 <= 1'b0;
    end else begin
      if (carrier_valid && carrier_first && burst_restart) begin
        metric_valid <= 2'b00;
      end else if (store_enable_0) begin
        metric_valid[0] <= 1'b1;
      end else if (store_enable_1) begin
        metric_valid[1] <= 1'b1;
      end
      if (decide_mode) begin
        slope_multi_tap <= decided_multi_tap;
        if (burst_branch) begin
          multi_tap_b1 <= decided_multi_tap;
        end else begin
          multi_tap_b0 <= decided_multi_tap;
        end
      end
    end
  end

  // grid stream order and buffer bounds
  logic [10:0] expected_position;
  logic        last_arrived;

  always_ff @(posedge clock) begin
    if (grid_valid) begin
      expected_position <= grid_position + 11'd1;
      last_arrived <= grid_last;
    end
  end

  assert property (@(posedge clock) disable iff (!reset_n)
                   !(grid_valid && (slot_open & write_slot) == '0));
  assert property (@(posedge clock) disable iff (!reset_n)
                   !(load && fifo_count == 2'd0 && !grid_valid));
  assert property (@(posedge clock) disable iff (!reset_n)
                   !grid_valid || grid_first == (grid_position == 11'd0));
  assert property (@(posedge clock) disable iff (!reset_n)
                   !grid_valid || grid_first || grid_position == expected_position);
  assert property (@(posedge clock) disable iff (!reset_n)
                   !grid_valid || grid_branch == ((carrier_valid && carrier_first) ?
                                                  carrier_branch : burst_branch));
  assert property (@(posedge clock) disable iff (!reset_n)
                   !line[6].first_virtual || (fifo_count == 2'd0 && last_arrived));

endmodule
