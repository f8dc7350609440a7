module sce_bist_port (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic        core_running,
  input  logic        bist_select,
  output logic        request,
  input  logic        bist_en,
  output logic        bist_ready,
  input  logic [5:0]  bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  output logic [63:0] bist_dout,
  output logic [5:0]  bist_enable,
  output logic        bist_write,
  output logic [8:0]  bist_address,
  output logic [63:0] bist_write_data,
  output logic [5:0]  read_macro,
  output logic        read_load,
  input  logic [63:0] group_read_data_0,
  input  logic [63:0] group_read_data_1,
  input  logic [63:0] group_read_data_2
);

  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_REQUEST,
    PORT_GRANT,
    PORT_CLOSE,
    PORT_RELEASE
  } port_state_t;

  // The port's flops take hresetn through a synchronizer, so that the macro
  // gate enables change only at hclk edges and a reset never makes a short
  // pulse on a macro clock.
  logic fabric_active;
  logic fabric_running;
  logic core_running_synced;
  logic selected;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      fabric_active <= 1'b0;
    end else begin
      fabric_active <= 1'b1;
    end
  end

  sce_sync u_fabric_sync (
    .clock    (hclk),
    .reset_n  (1'b1),
    .data_in  (fabric_active),
    .data_out (fabric_running)
  );

  sce_sync u_core_running_sync (
    .clock    (hclk),
    .reset_n  (1'b1),
    .data_in  (core_running),
    .data_out (core_running_synced)
  );

  sce_sync u_select_sync (
    .clock    (hclk),
    .reset_n  (1'b1),
    .data_in  (bist_select),
    .data_out (selected)
  );

  // request handshake, four phases against bist_select
  port_state_t state;
  port_state_t state_next;
  logic        command_open;
  logic        take;
  logic        running;
  logic        running_delayed;
  logic        wanted;

  // in reset the port runs its exit as if bist_en were low
  assign running = fabric_running && core_running_synced;
  assign wanted = bist_en && running;

  always_comb begin
    state_next = state;
    case (state)
      PORT_IDLE: begin
        if (wanted && !selected) begin
          state_next = PORT_REQUEST;
        end
      end
      PORT_REQUEST: begin
        if (selected && wanted) begin
          state_next = PORT_GRANT;
        end else if (selected) begin
          state_next = PORT_CLOSE;
        end
      end
      PORT_GRANT: begin
        if (!wanted) begin
          state_next = PORT_CLOSE;
        end
      end
      PORT_CLOSE: begin
        state_next = PORT_RELEASE;
      end
      PORT_RELEASE: begin
        if (!selected) begin
          state_next = PORT_IDLE;
        end
      end
      default: begin
        state_next = PORT_IDLE;
      end
    endcase

    // A reset returns a port that the core has not selected to idle. This
    // also ends a request that power-up left behind without bist_en.
    if (!running && !selected) begin
      state_next = PORT_IDLE;
    end
  end

  // The request is cleared from the second edge that sees the reset, as in
  // the exit, whatever state power-up left, so that bist_select can settle.
  always_ff @(posedge hclk) begin
    running_delayed <= running;
    state           <= state_next;
    request         <= (running || running_delayed)
                       && ((state_next == PORT_REQUEST) || (state_next == PORT_GRANT) || (state_next == PORT_CLOSE));
  end

  // open while granted, and in reset so that the enables are cleared
  always_ff @(posedge hclk) begin
    command_open <= !fabric_running || (state_next == PORT_GRANT);
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      bist_ready <= 1'b0;
    end else begin
      bist_ready <= state_next == PORT_GRANT;
    end
  end

  // bist_ready is in the condition because hresetn clears it at once, while
  // the state sees the reset only through the synchronizer
  assign take = bist_ready && (state == PORT_GRANT) && (state_next == PORT_GRANT);

  // command register, clocked only while the port is granted
  logic command_clock;

  sce_clock_gate u_command_gate (
    .clock       (hclk),
    .enable      (command_open),
    .test_enable (scan_en),
    .gated_clock (command_clock)
  );

  always_ff @(posedge command_clock) begin
    bist_enable     <= (take && (bist_wen || bist_ren)) ? bist_men : 6'd0;
    bist_write      <= bist_wen;
    bist_address    <= bist_addr;
    bist_write_data <= bist_din;
  end

  // read capture, one edge after the macro access
  // Each group registers its own macros' read data beside them, so that only
  // one 64-bit bus a group crosses the block; bist_dout is their OR.
  always_ff @(posedge hclk) begin
    if (!fabric_running) begin
      read_macro <= 6'd0;
      read_load  <= 1'b0;
    end else begin
      read_macro <= bist_write ? 6'd0 : bist_enable;
      read_load  <= !bist_write && (bist_enable != 6'd0);
    end
  end

  assign bist_dout = group_read_data_0 | group_read_data_1 | group_read_data_2;

endmodule
