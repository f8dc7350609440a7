`timescale 1ns / 1ps

module sce_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [7:0]  haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam int MAX_TRANSFERS = 16;
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // response codes
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;

  logic        request_write [MAX_TRANSFERS];
  logic [7:0]  request_address [MAX_TRANSFERS];
  logic [2:0]  request_size [MAX_TRANSFERS];
  logic [31:0] request_data [MAX_TRANSFERS];
  int          response [MAX_TRANSFERS];
  logic [31:0] response_data [MAX_TRANSFERS];

  bit busy;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    busy = 1'b0;
  end

  task automatic acquire();
    while (busy) @(posedge hclk);
    busy = 1'b1;
  endtask

  task automatic release_bus();
    busy = 1'b0;
  endtask

  task automatic drive_idle();
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
  endtask

  // Transfers run in one process of their own, because a task with this loop
  // would be copied into every call site of the testbench.
  bit run_request = 1'b0;
  bit run_aligned = 1'b0;
  int run_count = 0;

  initial begin
    forever begin
      wait (run_request);
      transfers();
      run_request = 1'b0;
    end
  end

  // Transfers go back to back, each address phase in the data phase of the one
  // before. Outputs change 1 ns after an hclk edge and inputs are read 2 ns
  // after it, so gated clocks in the slave see stable values at every edge.
  // With aligned set, the caller is already 1 ns after an hclk edge and the
  // first address phase starts in this cycle.
  task automatic run(input int count, input bit aligned);
    run_count = count;
    run_aligned = aligned;
    run_request = 1'b1;
    wait (!run_request);
  endtask

  task automatic transfers();
    int address_index;
    int data_index;
    int completed;
    int completed_response;
    logic [31:0] completed_data;
    address_index = 0;
    data_index = -1;
    for (int n = 0; n < run_count; n++) begin
      response[n] = ABORTED;
      response_data[n] = '0;
    end
    if (!run_aligned) begin
      @(posedge hclk);
      #1;
    end
    while (address_index < run_count || data_index >= 0) begin
      if (!hresetn) begin
        drive_idle();
        break;
      end

      // address phase
      if (address_index < run_count) begin
        hsel = 1'b1;
        haddr = request_address[address_index];
        htrans = NONSEQ;
        hwrite = request_write[address_index];
        hsize = request_size[address_index];
      end else begin
        drive_idle();
      end

      // data phase
      if (data_index >= 0 && request_write[data_index]) hwdata = request_data[data_index];

      #1;
      completed = -1;
      if (hready) begin
        completed = data_index;
        completed_response = hresp ? ERROR : OKAY;
        completed_data = hrdata;
        if (address_index < run_count) begin
          data_index = address_index;
          address_index++;
        end else begin
          data_index = -1;
        end
      end

      // a transfer counts only if the edge that ends it comes out of reset
      @(posedge hclk);
      if (!hresetn) begin
        drive_idle();
        break;
      end
      if (completed >= 0) begin
        response[completed] = completed_response;
        response_data[completed] = completed_data;
      end
      #1;
    end
    drive_idle();
  endtask

endmodule
