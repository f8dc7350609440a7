module sce_clock_mux (
  input  logic clock_core,
  input  logic clock_bist,
  input  logic select,
  output logic clock_out
);

  // select may change only while every clock gate downstream is closed
  sg13g2_mux2_1 u_mux (
    .A0 (clock_core),
    .A1 (clock_bist),
    .S  (select),
    .X  (clock_out)
  );

endmodule
