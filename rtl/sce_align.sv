module sce_align (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               test_enable,
  input  logic               carrier_valid,
  input  logic               carrier_first,
  input  logic               carrier_branch,
  input  logic               carrier_pilot,
  input  logic signed [11:0] carrier_i,
  input  logic signed [11:0] carrier_q,
  output logic               line_interp_valid,
  output logic               line_interp_first,
  output logic               line_product_valid,
  output logic signed [11:0] line_product_i,
  output logic signed [11:0] line_product_q,
  output logic               line_sum_valid,
  output logic signed [11:0] line_output_i,
  output logic signed [11:0] line_output_q,
  input  logic signed [15:0] interp_h_i,
  input  logic signed [15:0] interp_h_q,
  input  logic signed [15:0] ici_data_i,
  input  logic signed [15:0] ici_data_q,
  output logic               eq_valid,
  output logic               eq_first,
  output logic               eq_branch,
  output logic               eq_pilot,
  output logic signed [15:0] eq_chan_i,
  output logic signed [15:0] eq_chan_q,
  output logic signed [15:0] eq_data_i,
  output logic signed [15:0] eq_data_q
);

  // stage n holds the carrier of pin cycle c in cycle c + n
  localparam int START = 4;
  localparam int FINISH = 31;

  typedef struct packed {
    logic               first;
    logic               branch;
    logic               pilot;
    logic signed [11:0] i;
    logic signed [11:0] q;
  } carrier_t;

  // valid line

  logic                      valid_start;
  logic [FINISH:START+1]     valid_rest;
  logic [FINISH:START]       valid;
  logic                      line_busy;
  logic                      output_enable;
  logic                      clock_line;

  assign valid = {valid_rest, valid_start};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_start <= 1'b0;
      line_busy <= 1'b0;
    end else begin
      valid_start <= carrier_valid;
      line_busy <= carrier_valid || valid != '0;
    end
  end

  sce_clock_gate u_gate_line (
    .clock       (clock),
    .enable      (line_busy),
    .test_enable (test_enable),
    .gated_clock (clock_line)
  );

  // the output register also loads once after the last carrier, to return to zero
  always_ff @(posedge clock_line or negedge reset_n) begin
    if (!reset_n) begin
      valid_rest <= '0;
      output_enable <= 1'b0;
    end else begin
      valid_rest <= valid[FINISH-1:START];
      output_enable <= valid[FINISH-1] || valid[FINISH];
    end
  end

  // carrier line

  wire carrier_t stage [START:FINISH];

  for (genvar n = START; n <= FINISH; n++) begin : g_stage
    logic     clock_stage;
    logic     stage_enable;
    carrier_t held;

    sce_clock_gate u_gate_stage (
      .clock       (clock),
      .enable      (stage_enable),
      .test_enable (test_enable),
      .gated_clock (clock_stage)
    );

    if (n == START) begin : g_input
      assign stage_enable = carrier_valid;

      always_ff @(posedge clock_stage) begin
        held <= '{first: carrier_first, branch: carrier_branch, pilot: carrier_pilot,
                  i: carrier_i, q: carrier_q};
      end
    end else begin : g_delay
      assign stage_enable = valid[n - 1];

      always_ff @(posedge clock_stage) begin
        held <= stage[n - 1];
      end
    end

    assign stage[n] = held;
  end

  assign line_interp_valid = valid[23];
  assign line_interp_first = stage[23].first;
  assign line_product_valid = valid[28];
  assign line_product_i = stage[28].i;
  assign line_product_q = stage[28].q;
  assign line_sum_valid = valid[29];
  assign line_output_i = stage[30].i;
  assign line_output_q = stage[30].q;

  // channel estimate from the interpolator, c + 28 to c + 31

  wire signed [15:0] chan_i [29:FINISH];
  wire signed [15:0] chan_q [29:FINISH];

  for (genvar n = 29; n <= FINISH; n++) begin : g_chan
    logic               clock_chan;
    logic signed [15:0] held_i;
    logic signed [15:0] held_q;

    sce_clock_gate u_gate_chan (
      .clock       (clock),
      .enable      (valid[n - 1]),
      .test_enable (test_enable),
      .gated_clock (clock_chan)
    );

    if (n == 29) begin : g_input
      always_ff @(posedge clock_chan) begin
        held_i <= interp_h_i;
        held_q <= interp_h_q;
      end
    end else begin : g_delay
      always_ff @(posedge clock_chan) begin
        held_i <= chan_i[n - 1];
        held_q <= chan_q[n - 1];
      end
    end

    assign chan_i[n] = held_i;
    assign chan_q[n] = held_q;
  end

  // output register, zero while eq_valid is low

  logic clock_output;
  logic present;

  assign present = valid[FINISH];

  sce_clock_gate u_gate_output (
    .clock       (clock),
    .enable      (output_enable),
    .test_enable (test_enable),
    .gated_clock (clock_output)
  );

  always_ff @(posedge clock_output or negedge reset_n) begin
    if (!reset_n) begin
      eq_valid <= 1'b0;
      eq_first <= 1'b0;
      eq_branch <= 1'b0;
      eq_pilot <= 1'b0;
      eq_chan_i <= 16'sd0;
      eq_chan_q <= 16'sd0;
      eq_data_i <= 16'sd0;
      eq_data_q <= 16'sd0;
    end else begin
      eq_valid <= present;
      eq_first <= present && stage[FINISH].first;
      eq_branch <= present && stage[FINISH].branch;
      eq_pilot <= present && stage[FINISH].pilot;
      eq_chan_i <= present ? chan_i[FINISH] : 16'sd0;
      eq_chan_q <= present ? chan_q[FINISH] : 16'sd0;
      eq_data_i <= present ? ici_data_i : 16'sd0;
      eq_data_q <= present ? ici_data_q : 16'sd0;
    end
  end

endmodule
