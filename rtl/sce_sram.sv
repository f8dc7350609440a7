module sce_sram (
  input  logic        clock_macro,
  input  logic        test_enable,
  input  logic        bist_select,
  input  logic        core_enable,
  input  logic        core_write,
  input  logic [8:0]  core_address,
  input  logic [63:0] core_write_data,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic [63:0] bist_write_data,
  output logic [63:0] read_data
);

  logic gate_enable;
  logic gated_clock;

  // gate enable from the domain of the selected clock
  assign gate_enable = bist_select ? bist_enable : core_enable;

  sce_clock_gate u_clock_gate (
    .clock       (clock_macro),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clock (gated_clock)
  );

  // whole-word writes only, delay select as the datasheet asks
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (gated_clock),
    .A_MEN       (core_enable),
    .A_WEN       (core_write),
    .A_REN       (!core_write),
    .A_ADDR      (core_address),
    .A_DIN       (core_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (gated_clock),
    .A_BIST_EN   (bist_select),
    .A_BIST_MEN  (bist_enable),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (!bist_write),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_write_data),
    .A_BIST_BM   ({64{1'b1}})
  );

endmodule
