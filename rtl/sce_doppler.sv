module sce_doppler (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,

  input  logic        early_symbol_start,
  input  logic        early_restart,
  input  logic        doppler_strobe,
  input  logic [11:0] pilot_z_i,
  input  logic [11:0] pilot_z_q,
  input  logic [15:0] doppler_h_i,
  input  logic [15:0] doppler_h_q,
  input  logic [15:0] doppler_d_i,
  input  logic [15:0] doppler_d_q,
  input  logic [14:0] doppler_r,

  output logic [10:0] process_noise_h,
  output logic [8:0]  process_noise_d,
  output logic [2:0]  doppler_index
);

  // step flags after each pilot, and the symbol start one cycle late
  logic [6:1] term_step;
  logic       symbol_start;
  logic       restart;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      term_step    <= '0;
      symbol_start <= 1'b0;
      restart      <= 1'b0;
    end else begin
      term_step    <= {term_step[5:1], doppler_strobe};
      symbol_start <= early_symbol_start;
      restart      <= early_restart;
    end
  end

  // pilot operands, a = Hp - 4 Dp
  logic               held_clock;
  logic signed [11:0] held_z_i;
  logic signed [11:0] held_z_q;
  logic signed [18:0] held_a_i;
  logic signed [18:0] held_a_q;
  logic signed [15:0] held_negative_r;

  sce_clock_gate u_held_gate (
    .clock       (clock),
    .enable      (doppler_strobe),
    .test_enable (test_enable),
    .gated_clock (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_z_i <= pilot_z_i;
    held_z_q <= pilot_z_q;
    held_a_i <= 19'(signed'(doppler_h_i)) - (19'(signed'(doppler_d_i)) <<< 2);
    held_a_q <= 19'(signed'(doppler_h_q)) - (19'(signed'(doppler_d_q)) <<< 2);
    held_negative_r <= -16'(doppler_r);
  end

  // one multiplier for z_i z_i, z_q z_q, z_i a_i and z_q a_q
  logic               operand_load;
  logic               product_load;
  logic               partial_load;
  logic               sum_load;
  logic               excess_load;
  logic               power_load;
  logic               correlation_load;
  logic               operand_clock;
  logic               product_clock;
  logic               partial_clock;
  logic               sum_clock;
  logic               excess_clock;
  logic signed [11:0] operand_a;
  logic signed [18:0] operand_b;
  logic signed [30:0] product;
  logic signed [30:0] partial;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      operand_load     <= 1'b0;
      product_load     <= 1'b0;
      partial_load     <= 1'b0;
      sum_load         <= 1'b0;
      excess_load      <= 1'b0;
      power_load       <= 1'b0;
      correlation_load <= 1'b0;
    end else begin
      operand_load     <= doppler_strobe || term_step[1] || term_step[2] || term_step[3];
      product_load     <= term_step[1] || term_step[2] || term_step[3] || term_step[4];
      partial_load     <= term_step[2] || term_step[4];
      sum_load         <= term_step[3] || term_step[5];
      excess_load      <= term_step[4];
      power_load       <= term_step[5] || early_symbol_start || early_restart;
      correlation_load <= term_step[6] || early_symbol_start || early_restart;
    end
  end

  sce_clock_gate u_operand_gate (
    .clock       (clock),
    .enable      (operand_load),
    .test_enable (test_enable),
    .gated_clock (operand_clock)
  );

  sce_clock_gate u_product_gate (
    .clock       (clock),
    .enable      (product_load),
    .test_enable (test_enable),
    .gated_clock (product_clock)
  );

  sce_clock_gate u_partial_gate (
    .clock       (clock),
    .enable      (partial_load),
    .test_enable (test_enable),
    .gated_clock (partial_clock)
  );

  sce_clock_gate u_sum_gate (
    .clock       (clock),
    .enable      (sum_load),
    .test_enable (test_enable),
    .gated_clock (sum_clock)
  );

  sce_clock_gate u_excess_gate (
    .clock       (clock),
    .enable      (excess_load),
    .test_enable (test_enable),
    .gated_clock (excess_clock)
  );

  always_ff @(posedge operand_clock) begin
    if (term_step[1]) begin
      operand_a <= held_z_i;
      operand_b <= 19'(held_z_i);
    end else if (term_step[2]) begin
      operand_a <= held_z_q;
      operand_b <= 19'(held_z_q);
    end else if (term_step[3]) begin
      operand_a <= held_z_i;
      operand_b <= held_a_i;
    end else begin
      operand_a <= held_z_q;
      operand_b <= held_a_q;
    end
  end

  always_ff @(posedge product_clock) begin
    product <= operand_a * operand_b;
  end

  always_ff @(posedge partial_clock) begin
    partial <= product;
  end

  // pair sums, then E's term max(0, ((z16_i^2 + z16_q^2) >> 12) - R) and
  // C's term (z16_i a_i + z16_q a_q) >> 12, with z16 = 16 z folded into the shifts
  logic signed [31:0] pair_sum;
  logic signed [31:0] noise_offset;
  logic [27:0]        power_term;

  // R enters the power pair's sum as -16 R, so the next stage only clamps at zero
  assign noise_offset = term_step[4] ? 32'(held_negative_r) <<< 4 : 32'sd0;

  always_ff @(posedge sum_clock) begin
    pair_sum <= 32'(partial) + 32'(product) + noise_offset;
  end

  always_ff @(posedge excess_clock) begin
    power_term <= pair_sum[31] ? 28'd0 : 28'(pair_sum >>> 4);
  end

  // accumulators, cleared at a restart and at a symbol start, which takes E into the comparison
  logic               correlation_clock;
  logic               power_clock;
  logic signed [39:0] correlation;
  logic [39:0]        power;

  sce_clock_gate u_correlation_gate (
    .clock       (clock),
    .enable      (correlation_load),
    .test_enable (test_enable),
    .gated_clock (correlation_clock)
  );

  sce_clock_gate u_power_gate (
    .clock       (clock),
    .enable      (power_load),
    .test_enable (test_enable),
    .gated_clock (power_clock)
  );

  always_ff @(posedge correlation_clock) begin
    if (restart || symbol_start) begin
      correlation <= '0;
    end else begin
      correlation <= correlation + 40'(pair_sum >>> 8);
    end
  end

  always_ff @(posedge power_clock) begin
    if (restart || symbol_start) begin
      power <= '0;
    end else begin
      power <= power + 40'(power_term);
    end
  end

  // Symbol result: the count of j with 256 C < THRESHOLD[j] E. The margin
  // THRESHOLD[j] E - 256 C starts as ~(256 C) and is built and stepped down
  // the table by adding shifted copies of E, each step's carry-in of one
  // completing the two's complement. The margin adder is split in halves, the
  // upper half one cycle behind the lower, so each half fits a cycle.
  logic               compare_clock;
  logic               compare_load;
  logic               compare_active;
  logic [3:0]         compare_step;
  logic [39:0]        symbol_power;
  logic               power_zero;
  logic [24:0]        margin_low;
  logic [24:0]        margin_high;
  logic               margin_carry;
  logic [1:0]         step_shift;
  logic               step_subtract;
  logic [1:0]         previous_shift;
  logic               previous_subtract;
  logic [24:0]        low_operand;
  logic [24:0]        high_operand;
  logic [25:0]        low_sum;
  logic [24:0]        high_sum;
  logic               margin_positive;
  logic               margin_test;
  logic [2:0]         count;
  logic [2:0]         index_pending;
  logic [2:0]         index_in_use;
  logic [3:0]         symbol_count;
  logic               warm;
  logic               compare_warm;

  // E << 8 added, then E << 4, 4, 4, 3, 4, 3, 5, 5, 5 subtracted: 240, 224, 200, 176, 144, 112, 80
  always_comb begin
    step_subtract = 1'b1;
    case (compare_step)
      4'd1:                   step_shift = 2'd3;
      4'd5, 4'd7:             step_shift = 2'd0;
      4'd8, 4'd9, 4'd10:      step_shift = 2'd2;
      default:                step_shift = 2'd1;
    endcase
    if (compare_step == 4'd1) begin
      step_subtract = 1'b0;
    end
  end

  function automatic logic [49:0] shifted_power(input logic [39:0] value, input logic [1:0] shift, input logic subtract);
    logic [49:0] shifted;
    case (shift)
      2'd0:    shifted = 50'(value) << 3;
      2'd1:    shifted = 50'(value) << 4;
      2'd2:    shifted = 50'(value) << 5;
      default: shifted = 50'(value) << 8;
    endcase
    return subtract ? ~shifted : shifted;
  endfunction

  assign low_operand     = 25'(shifted_power(symbol_power, step_shift, step_subtract));
  assign high_operand    = 25'(shifted_power(symbol_power, previous_shift, previous_subtract) >> 25);
  assign low_sum         = 26'(margin_low) + 26'(low_operand) + 26'd1;
  assign high_sum        = margin_high + high_operand + 25'(margin_carry);
  assign margin_positive = !high_sum[24] && ((high_sum != 25'd0) || (margin_low != 25'd0));

  // the margin after steps 2, 3, 5, 7, 8, 9 and 10 is tested one cycle later
  always_comb begin
    case (compare_step)
      4'd3, 4'd4, 4'd6, 4'd8, 4'd9, 4'd10, 4'd11: margin_test = 1'b1;
      default:                                    margin_test = 1'b0;
    endcase
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      compare_step   <= 4'd0;
      compare_active <= 1'b0;
      compare_load   <= 1'b0;
    end else if (restart) begin
      compare_step   <= 4'd0;
      compare_active <= 1'b0;
      compare_load   <= 1'b0;
    end else begin
      if (symbol_start) begin
        compare_step   <= 4'd1;
        compare_active <= 1'b1;
      end else if (compare_active) begin
        compare_step   <= compare_step + 4'd1;
        compare_active <= compare_step != 4'd11;
      end
      compare_load <= early_symbol_start || symbol_start || (compare_active && compare_step < 4'd10);
    end
  end

  sce_clock_gate u_compare_gate (
    .clock       (clock),
    .enable      (compare_load),
    .test_enable (test_enable),
    .gated_clock (compare_clock)
  );

  always_ff @(posedge compare_clock) begin
    if (symbol_start) begin
      symbol_power      <= power;
      power_zero        <= power == 40'd0;
      {margin_high, margin_low} <= ~(50'(correlation) << 8);
      margin_carry      <= 1'b0;
      previous_shift    <= 2'd0;
      previous_subtract <= 1'b0;
      count             <= 3'd0;
    end else begin
      margin_low        <= low_sum[24:0];
      margin_carry      <= low_sum[25];
      margin_high       <= (compare_step == 4'd1) ? margin_high : high_sum;
      previous_shift    <= step_shift;
      previous_subtract <= step_subtract;
      if (margin_test && margin_positive) begin
        count <= count + 3'd1;
      end
    end
  end

  // symbols since the restart; the first eight give index 0
  assign warm = symbol_count == 4'd9;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      symbol_count <= 4'd0;
    end else if (restart && symbol_start) begin
      symbol_count <= 4'd1;
    end else if (restart) begin
      symbol_count <= 4'd0;
    end else if (symbol_start && !warm) begin
      symbol_count <= symbol_count + 4'd1;
    end
  end

  // the index of a symbol is used from the start of the symbol after next
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      index_pending <= 3'd0;
      index_in_use  <= 3'd0;
      compare_warm  <= 1'b0;
    end else if (restart) begin
      index_pending <= 3'd0;
      index_in_use  <= 3'd0;
      compare_warm  <= 1'b0;
    end else begin
      if (symbol_start) begin
        index_in_use <= index_pending;
        compare_warm <= warm;
      end
      if (compare_active && compare_step == 4'd11) begin
        index_pending <= (power_zero || !compare_warm) ? 3'd0 : count + {2'b00, margin_positive};
      end
    end
  end

  // process noise of the index in use
  always_comb begin
    case (index_in_use)
      3'd1:    process_noise_h = 11'd4;
      3'd2:    process_noise_h = 11'd16;
      3'd3:    process_noise_h = 11'd48;
      3'd4:    process_noise_h = 11'd128;
      3'd5:    process_noise_h = 11'd256;
      3'd6:    process_noise_h = 11'd512;
      3'd7:    process_noise_h = 11'd1024;
      default: process_noise_h = 11'd0;
    endcase
  end

  always_comb begin
    case (index_in_use)
      3'd1:    process_noise_d = 9'd1;
      3'd2:    process_noise_d = 9'd4;
      3'd3:    process_noise_d = 9'd12;
      3'd4:    process_noise_d = 9'd32;
      3'd5:    process_noise_d = 9'd64;
      3'd6:    process_noise_d = 9'd128;
      3'd7:    process_noise_d = 9'd256;
      default: process_noise_d = 9'd0;
    endcase
  end

  assign doppler_index = index_in_use;

endmodule
