module sce_ici (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               test_enable,
  input  logic signed [15:0] interp_s_i,
  input  logic signed [15:0] interp_s_q,
  input  logic               line_product_valid,
  input  logic signed [11:0] line_product_i,
  input  logic signed [11:0] line_product_q,
  input  logic               line_sum_valid,
  input  logic signed [11:0] line_output_i,
  input  logic signed [11:0] line_output_q,
  output logic signed [15:0] ici_data_i,
  output logic signed [15:0] ici_data_q
);

  // s Y products

  logic signed [27:0] product_ii, product_qq, product_iq, product_qi;
  logic               clock_product;

  sce_clock_gate u_gate_product (
    .clock       (clock),
    .enable      (line_product_valid),
    .test_enable (test_enable),
    .gated_clock (clock_product)
  );

  always_ff @(posedge clock_product) begin
    product_ii <= interp_s_i * line_product_i;
    product_qq <= interp_s_q * line_product_q;
    product_iq <= interp_s_i * line_product_q;
    product_qi <= interp_s_q * line_product_i;
  end

  // u = rsat(s Y, 12, 16): floor shift, then one more when the dropped fraction is above one
  // half, or exactly one half of a positive value
  function automatic logic signed [15:0] round_12(input logic signed [28:0] value);
    logic signed [16:0] quotient;
    logic               round_up;
    logic signed [16:0] rounded;
    quotient = value[28:12];
    round_up = value[11] && (value[10:0] != 11'd0 || !value[28]);
    rounded = quotient + (round_up ? 17'sd1 : 17'sd0);
    if (rounded[16] != rounded[15]) begin
      return rounded[16] ? -16'sd32768 : 16'sd32767;
    end
    return rounded[15:0];
  endfunction

  logic signed [15:0] u_i, u_q;
  logic               clock_u;

  sce_clock_gate u_gate_u (
    .clock       (clock),
    .enable      (line_sum_valid),
    .test_enable (test_enable),
    .gated_clock (clock_u)
  );

  always_ff @(posedge clock_u) begin
    u_i <= round_12(29'(product_ii) - 29'(product_qq));
    u_q <= round_12(29'(product_iq) + 29'(product_qi));
  end

  // u(k - 1), two carriers behind u(k + 1)

  logic               u_valid;
  logic               delay_valid;
  logic               old_valid;
  logic signed [15:0] delay_u_i, delay_u_q;
  logic signed [15:0] old_u_i, old_u_q;
  logic               clock_delay;
  logic               clock_old;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      u_valid <= 1'b0;
      delay_valid <= 1'b0;
      old_valid <= 1'b0;
    end else begin
      u_valid <= line_sum_valid;
      delay_valid <= u_valid;
      old_valid <= delay_valid;
    end
  end

  sce_clock_gate u_gate_delay (
    .clock       (clock),
    .enable      (u_valid),
    .test_enable (test_enable),
    .gated_clock (clock_delay)
  );

  always_ff @(posedge clock_delay) begin
    delay_u_i <= u_i;
    delay_u_q <= u_q;
  end

  sce_clock_gate u_gate_old (
    .clock       (clock),
    .enable      (delay_valid),
    .test_enable (test_enable),
    .gated_clock (clock_old)
  );

  always_ff @(posedge clock_old) begin
    old_u_i <= delay_u_i;
    old_u_q <= delay_u_q;
  end

  // Y'(k) = Y(k) + c j (u(k + 1) - u(k - 1)), u = 0 beyond the band edges. The terms of Y(k)
  // and u(k - 1) and the rounding offsets are summed a cycle ahead, so the last cycle adds only
  // the u(k + 1) term: data_i = (16384 Y_i + 652 b_q + 511 - 652 a_q + [a_q < b_q]) >> 10 and
  // data_q = (16384 Y_q - 652 b_i + 512 + 652 a_i - [a_i < b_i]) >> 10, a = u(k + 1), b = u(k - 1).

  logic signed [15:0] early_b_i, early_b_q;
  logic signed [27:0] offset_i, offset_q;
  logic               clock_offset;

  assign early_b_i = delay_valid ? delay_u_i : 16'sd0;
  assign early_b_q = delay_valid ? delay_u_q : 16'sd0;

  sce_clock_gate u_gate_offset (
    .clock       (clock),
    .enable      (u_valid),
    .test_enable (test_enable),
    .gated_clock (clock_offset)
  );

  // c = 652 / 4096, and 652 x = 512 x + 128 x + 8 x + 4 x
  function automatic logic signed [27:0] scaled(input logic signed [15:0] value);
    return (28'(value) <<< 9) + (28'(value) <<< 7) + (28'(value) <<< 3) + (28'(value) <<< 2);
  endfunction

  always_ff @(posedge clock_offset) begin
    offset_i <= (28'(line_output_i) <<< 14) + scaled(early_b_q) + 28'sd511;
    offset_q <= (28'(line_output_q) <<< 14) - scaled(early_b_i) + 28'sd512;
  end

  logic signed [15:0] above_i, above_q, below_i, below_q;
  logic signed [18:0] total_i, total_q;

  assign above_i = u_valid ? u_i : 16'sd0;
  assign above_q = u_valid ? u_q : 16'sd0;
  assign below_i = old_valid ? old_u_i : 16'sd0;
  assign below_q = old_valid ? old_u_q : 16'sd0;
  assign total_i = 19'((29'(offset_i) - 29'(scaled(above_q)) + ((above_q < below_q) ? 29'sd1 : 29'sd0)) >>> 10);
  assign total_q = 19'((29'(offset_q) + 29'(scaled(above_i)) - ((above_i < below_i) ? 29'sd1 : 29'sd0)) >>> 10);

  function automatic logic signed [15:0] saturate_16(input logic signed [18:0] value);
    if (value[18:15] != {4{value[18]}}) begin
      return value[18] ? -16'sd32768 : 16'sd32767;
    end
    return value[15:0];
  endfunction

  assign ici_data_i = saturate_16(total_i);
  assign ici_data_q = saturate_16(total_q);

endmodule
