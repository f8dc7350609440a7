`timescale 1ns/1ps
module tb_wrappers;
  logic clock = 0;
  logic other = 0;

  always #5 clock = ~clock;
  always #7 other = ~other;

  logic       reset_n = 0;
  logic       test_mode = 0;
  logic       reset_n_out;
  logic [2:0] data_in = 0;
  logic [2:0] data_out;
  logic       enable = 0;
  logic       test_enable = 0;
  logic       gated;
  logic       select = 0;
  logic       muxed;

  int errors = 0;
  int checks = 0;

  sce_reset_sync u_reset_sync (.clock(clock), .reset_n(reset_n), .test_mode(test_mode), .reset_n_out(reset_n_out));
  sce_sync #(.WIDTH(3)) u_sync (.clock(clock), .reset_n(reset_n_out), .data_in(data_in), .data_out(data_out));
  sce_clock_gate u_gate (.clock(clock), .enable(enable), .test_enable(test_enable), .gated_clock(gated));
  sce_clock_mux u_mux (.clock_core(clock), .clock_bist(other), .select(select), .clock_out(muxed));

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  int pulses = 0;

  always @(posedge gated) pulses++;

  initial begin
    // reset synchronizer
    #12;
    check(reset_n_out === 0, "reset not held");
    @(posedge clock);
    #1;
    reset_n = 1;
    @(posedge clock);
    #1;
    check(reset_n_out === 0, "released after one edge");
    @(posedge clock);
    #1;
    check(reset_n_out === 1, "not released at the second edge");
    #2;
    reset_n = 0;
    #0.1;
    check(reset_n_out === 0, "assertion not asynchronous");
    test_mode = 1;
    #0.1;
    check(reset_n_out === 0, "released by test_mode");
    reset_n = 1;
    #0.1;
    check(reset_n_out === 1, "test_mode does not bypass");
    test_mode = 0;

    // two-flop synchronizer
    repeat (3) @(posedge clock);
    #1;
    data_in = 3'b101;
    @(posedge clock);
    #1;
    check(data_out === 3'b000, "sync passed after one edge");
    @(posedge clock);
    #1;
    check(data_out === 3'b101, "sync not passed after two edges");

    // clock gate, enable set while the clock is low opens the next edge only
    @(negedge clock);
    enable = 1;
    @(posedge clock);
    #1;
    check(gated === 1, "gate closed with enable high");
    @(negedge clock);
    enable = 0;
    pulses = 0;
    repeat (3) @(posedge clock);
    #1;
    check(pulses == 0, "gate open with enable low");

    // enable raised while the clock is high waits for the low phase
    @(posedge clock);
    #1;
    enable = 1;
    #1;
    check(gated === 0, "gate output followed enable while clock high");
    enable = 0;

    // test enable
    test_enable = 1;
    pulses = 0;
    repeat (2) @(posedge clock);
    #1;
    check(pulses == 2, "test_enable does not open the gate");
    test_enable = 0;

    // clock multiplexer
    check(muxed === clock, "mux select 0");
    select = 1;
    #0.1;
    check(muxed === other, "mux select 1");

    $display("tb_wrappers: %0d checks, %0d failures", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end
endmodule
