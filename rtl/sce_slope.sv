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

  // An entry p is consumed at the edge that ends cycle c(3p) + 9. The buffer holds entries that
  // the tracker presents up to GRID_LEAD cycles before c(3p).
  localparam int GRID_LEAD = 6;
  localparam int DEPTH = (9 + GRID_LEAD + 2) / 3;

  // tick line stages, counted from the cycle in which carrier 3q is on the carrier stream
  localparam int STAGES = 11;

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

  // tick line

  logic             burst_branch;
  tick_t            line_start;
  tick_t [STAGES:2] line_stage;
  tick_t [STAGES:1] line;
  logic             line_busy;
  logic             clock_line;
  logic             operand_enable;
  logic             product_enable;
  logic             second_enable;
  logic             second_product_enable;
  logic             store_enable_0;
  logic             store_enable_1;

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

  // the stage enables below are high in the cycles of the loads that they open
  always_ff @(posedge clock_line or negedge reset_n) begin
    if (!reset_n) begin
      line_stage <= '0;
      operand_enable <= 1'b0;
      product_enable <= 1'b0;
      second_enable <= 1'b0;
      second_product_enable <= 1'b0;
      store_enable_0 <= 1'b0;
      store_enable_1 <= 1'b0;
    end else begin
      line_stage <= line[STAGES-1:1];
      operand_enable <= line[5].real_entry || line[6].real_entry;
      product_enable <= line[6].real_entry || line[7].real_entry;
      second_enable <= line[7].real_entry || line[8].real_entry;
      second_product_enable <= line[8].real_entry || line[9].real_entry;
      store_enable_0 <= line[7].first_virtual && !burst_branch;
      store_enable_1 <= line[7].first_virtual && burst_branch;
    end
  end

  // early grid entries

  logic [63:0]      grid_word;
  logic [DEPTH-1:0] write_slot;
  logic [DEPTH-1:0] read_slot;
  logic [DEPTH-1:0] slot_open;
  logic [DEPTH-1:0] write_slot_next;
  logic [DEPTH-1:0] read_slot_next;
  logic [2:0]       fifo_count;
  logic [2:0]       fifo_count_next;
  logic             fifo_read;
  wire  [63:0]      slot_data [DEPTH];
  logic [63:0]      fifo_head;
  logic [63:0]      source;

  assign grid_word = {grid_h_i, grid_h_q, grid_d_i, grid_d_q};
  assign fifo_read = line[6].real_entry;

  always_comb begin
    write_slot_next = write_slot;
    read_slot_next = read_slot;
    if (grid_valid) begin
      write_slot_next = {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
    end
    if (fifo_read) begin
      read_slot_next = {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
    end
    fifo_count_next = fifo_count + 3'(grid_valid) - 3'(fifo_read);
  end

  // A slot is open only while it is the write target and free, or read in that cycle.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_slot <= DEPTH'(1);
      read_slot <= DEPTH'(1);
      slot_open <= DEPTH'(1);
      fifo_count <= 3'd0;
    end else begin
      write_slot <= write_slot_next;
      read_slot <= read_slot_next;
      fifo_count <= fifo_count_next;
      if (fifo_count_next < 3'(DEPTH) || line[5].real_entry) begin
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

  assign source = (fifo_count == 3'd0) ? grid_word : fifo_head;

  // operands: n and a in the first product cycle, the metric pair and b in the second

  logic signed [15:0] h_i, h_q;
  logic signed [15:0] pair_i, pair_q;
  logic signed [15:0] slope_x_1, slope_x_2;
  logic signed [16:0] slope_y_2;
  logic signed [15:0] previous_h_i, previous_h_q;
  logic               clock_operand;
  logic               clock_entry;

  sce_clock_gate u_gate_entry (
    .clock       (clock),
    .enable      (line[6].real_entry),
    .test_enable (test_enable),
    .gated_clock (clock_entry)
  );

  always_ff @(posedge clock_entry) begin
    h_i <= source[63:48];
    h_q <= source[47:32];
  end

  sce_clock_gate u_gate_operand (
    .clock       (clock),
    .enable      (operand_enable),
    .test_enable (test_enable),
    .gated_clock (clock_operand)
  );

  always_ff @(posedge clock_operand) begin
    if (line[7].real_entry) begin
      pair_i <= previous_h_i;
      pair_q <= previous_h_q;
      slope_x_1 <= slope_x_2;
      slope_x_2 <= slope_x_1;
      slope_y_2 <= -slope_y_2;
    end else begin
      pair_i <= source[63:48];
      pair_q <= source[47:32];
      slope_x_1 <= source[31:16];
      slope_x_2 <= source[15:0];
      slope_y_2 <= 17'(signed'(source[47:32]));
    end
  end

  // sums of two products: n then the metric pair, a then b

  logic signed [32:0] pair_product;
  logic [31:0]        norm;
  logic signed [32:0] pair_sum;
  logic signed [32:0] slope_sum;
  logic               clock_product;
  logic               clock_norm;
  logic               clock_pair;

  assign pair_product = h_i * pair_i + h_q * pair_q;

  sce_clock_gate u_gate_norm (
    .clock       (clock),
    .enable      (line[7].real_entry),
    .test_enable (test_enable),
    .gated_clock (clock_norm)
  );

  always_ff @(posedge clock_norm) begin
    norm <= 32'(pair_product);
  end

  sce_clock_gate u_gate_pair (
    .clock       (clock),
    .enable      (line[8].real_entry),
    .test_enable (test_enable),
    .gated_clock (clock_pair)
  );

  always_ff @(posedge clock_pair) begin
    pair_sum <= pair_product;
  end

  sce_clock_gate u_gate_product (
    .clock       (clock),
    .enable      (product_enable),
    .test_enable (test_enable),
    .gated_clock (clock_product)
  );

  always_ff @(posedge clock_product) begin
    slope_sum <= slope_x_1 * h_i + slope_x_2 * slope_y_2;
  end

  // exponent, table index and shift counts of n

  logic [4:0]  exponent;
  logic [7:0]  index;
  logic [4:0]  shift_f;
  logic [4:0]  shift_k;

  always_comb begin
    exponent = 5'd0;
    for (int i = 0; i < 32; i++) begin
      if (norm[i]) begin
        exponent = 5'(i);
      end
    end
  end

  assign index = 8'((norm << (5'd31 - exponent)) >> 23);
  assign shift_f = (exponent > 5'd15) ? exponent - 5'd15 : 5'd0;
  assign shift_k = (exponent > 5'd15) ? 5'd16 : exponent + 5'd1;

  // a >> f and b >> f clamp to 18 bits, beyond which s saturates either way

  logic signed [32:0] shifted;
  logic signed [17:0] clamped;
  logic [4:0]         stored_f;

  assign shifted = slope_sum >>> (line[9].real_entry ? stored_f : shift_f);

  always_comb begin
    if (shifted[32:17] != {16{shifted[32]}}) begin
      clamped = shifted[32] ? -18'sd131072 : 18'sd131071;
    end else begin
      clamped = shifted[17:0];
    end
  end

  logic               clock_normal;
  logic               clock_second;
  logic [15:0]        recip;
  logic [4:0]         stored_k;
  logic               norm_zero;
  logic signed [17:0] x_c;

  sce_clock_gate u_gate_normal (
    .clock       (clock),
    .enable      (line[8].real_entry),
    .test_enable (test_enable),
    .gated_clock (clock_normal)
  );

  always_ff @(posedge clock_normal) begin
    recip <= RECIP[index];
    stored_f <= shift_f;
    stored_k <= shift_k;
    norm_zero <= norm == 32'd0;
  end

  sce_clock_gate u_gate_second (
    .clock       (clock),
    .enable      (second_enable),
    .test_enable (test_enable),
    .gated_clock (clock_second)
  );

  always_ff @(posedge clock_second) begin
    x_c <= clamped;
  end

  // second product, a then b

  logic signed [34:0] product_c;
  logic               clock_second_product;

  sce_clock_gate u_gate_second_product (
    .clock       (clock),
    .enable      (second_product_enable),
    .test_enable (test_enable),
    .gated_clock (clock_second_product)
  );

  always_ff @(posedge clock_second_product) begin
    product_c <= x_c * signed'({1'b0, recip});
  end

  // rounding by k = e + 1 - f, shared by s_i and s_q: floor shift, then one more when the
  // dropped fraction is above one half, or exactly one half of a positive value

  logic signed [34:0] quotient;
  logic [34:0]        fraction_mask;
  logic [34:0]        half;
  logic               round_up;
  logic signed [19:0] rounded;
  logic signed [15:0] s_value;

  assign quotient = product_c >>> stored_k;
  assign half = 35'd1 << (stored_k - 5'd1);
  assign fraction_mask = half - 35'd1;
  assign round_up = (product_c & half) != 35'd0 &&
                    ((product_c & fraction_mask) != 35'd0 || !product_c[34]);
  assign rounded = quotient[19:0] + 20'(round_up);

  always_comb begin
    if (norm_zero) begin
      s_value = 16'sd0;
    end else if (quotient[34:19] != {16{quotient[34]}} || rounded[19:15] != {5{rounded[19]}}) begin
      s_value = quotient[34] ? -16'sd32768 : 16'sd32767;
    end else begin
      s_value = rounded[15:0];
    end
  end

  logic               clock_hold;
  logic               clock_round;
  logic               clock_output;
  logic signed [15:0] s_i_hold;

  sce_clock_gate u_gate_hold (
    .clock       (clock),
    .enable      (line[9].real_entry),
    .test_enable (test_enable),
    .gated_clock (clock_hold)
  );

  always_ff @(posedge clock_hold) begin
    previous_h_i <= h_i;
    previous_h_q <= h_q;
  end

  sce_clock_gate u_gate_round (
    .clock       (clock),
    .enable      (line[10].real_entry),
    .test_enable (test_enable),
    .gated_clock (clock_round)
  );

  always_ff @(posedge clock_round) begin
    s_i_hold <= s_value;
  end

  sce_clock_gate u_gate_output (
    .clock       (clock),
    .enable      (line[11].real_entry),
    .test_enable (test_enable),
    .gated_clock (clock_output)
  );

  always_ff @(posedge clock_output) begin
    slope_h_i <= previous_h_i;
    slope_h_q <= previous_h_q;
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
    .enable      (line[8].real_entry),
    .test_enable (test_enable),
    .gated_clock (clock_metric_0)
  );

  always_ff @(posedge clock_metric_0) begin
    if (line[8].first) begin
      metric_0 <= 31'(norm[31:12]);
    end else begin
      metric_0 <= metric_0 + 31'(norm[31:12]);
    end
  end

  sce_clock_gate u_gate_metric_1 (
    .clock       (clock),
    .enable      (line[9].real_entry),
    .test_enable (test_enable),
    .gated_clock (clock_metric_1)
  );

  always_ff @(posedge clock_metric_1) begin
    if (line[9].first) begin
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
                   !(fifo_read && fifo_count == 3'd0 && !grid_valid));
  assert property (@(posedge clock) disable iff (!reset_n)
                   !grid_valid || grid_first == (grid_position == 11'd0));
  assert property (@(posedge clock) disable iff (!reset_n)
                   !grid_valid || grid_first || grid_position == expected_position);
  assert property (@(posedge clock) disable iff (!reset_n)
                   !grid_valid || grid_branch == ((carrier_valid && carrier_first) ?
                                                  carrier_branch : burst_branch));
  assert property (@(posedge clock) disable iff (!reset_n)
                   !line[6].first_virtual || (fifo_count == 3'd0 && last_arrived));

endmodule
