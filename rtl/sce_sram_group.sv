module sce_sram_group (
  input  logic         clock,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         clock_macro,
  input  logic         reset_n,
  input  logic         test_enable,
  input  logic         bist_select,

  input  logic         access_enable,
  input  logic         access_write,
  input  logic [8:0]   access_address,
  input  logic         write_load,
  input  logic [127:0] write_data,
  output logic [63:0]  state_data,
  output logic [63:0]  covariance_data,

  input  logic [1:0]   bist_enable,
  input  logic         bist_write,
  input  logic [8:0]   bist_address,
  input  logic [63:0]  bist_write_data,
  input  logic [1:0]   bist_read_select,
  input  logic         bist_read_load,
  output logic [63:0]  bist_read_data
);

  logic [63:0] state_read_data;
  logic [63:0] covariance_read_data;

  // command register
  logic       core_enable;
  logic       core_write;
  logic [8:0] core_address;
  logic       capture_enable;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      core_enable    <= 1'b0;
      core_write     <= 1'b0;
      capture_enable <= 1'b0;
    end else begin
      core_enable    <= access_enable;
      core_write     <= access_write;
      capture_enable <= core_enable && !core_write;
    end
  end

  // The address is loaded from the pins' cycle for a burst's first read, so
  // no flop can enable its clock gate a cycle earlier.
  always_ff @(posedge clock) begin
    if (access_enable) begin
      core_address <= access_address;
    end
  end

  // write data
  logic         write_clock;
  logic [63:0]  state_write_data;
  logic [63:0]  covariance_write_data;

  sce_clock_gate u_write_gate (
    .clock       (clock),
    .enable      (write_load),
    .test_enable (test_enable),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock) begin
    state_write_data      <= write_data[63:0];
    covariance_write_data <= write_data[127:64];
  end

  // macros
  sce_sram u_state (
    .clock_macro     (clock_macro),
    .test_enable     (test_enable),
    .bist_select     (bist_select),
    .core_enable     (core_enable),
    .core_write      (core_write),
    .core_address    (core_address),
    .core_write_data (state_write_data),
    .bist_enable     (bist_enable[0]),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .read_data       (state_read_data)
  );

  sce_sram u_covariance (
    .clock_macro     (clock_macro),
    .test_enable     (test_enable),
    .bist_select     (bist_select),
    .core_enable     (core_enable),
    .core_write      (core_write),
    .core_address    (core_address),
    .core_write_data (covariance_write_data),
    .bist_enable     (bist_enable[1]),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .read_data       (covariance_read_data)
  );

  // read capture at the macro pins
  logic capture_clock;

  sce_clock_gate u_capture_gate (
    .clock       (clock),
    .enable      (capture_enable),
    .test_enable (test_enable),
    .gated_clock (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    state_data      <= state_read_data;
    covariance_data <= covariance_read_data;
  end

  // bist read capture on hclk, beside the macros
  logic bist_capture_clock;

  sce_clock_gate u_bist_capture_gate (
    .clock       (hclk),
    .enable      (bist_read_load),
    .test_enable (test_enable),
    .gated_clock (bist_capture_clock)
  );

  always_ff @(posedge bist_capture_clock or negedge hresetn) begin
    if (!hresetn) begin
      bist_read_data <= 64'd0;
    end else begin
      bist_read_data <= (state_read_data & {64{bist_read_select[0]}})
                      | (covariance_read_data & {64{bist_read_select[1]}});
    end
  end

endmodule
