module sce_bist (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic        bist_en,
  output logic        bist_ready,
  input  logic [5:0]  bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  output logic [63:0] bist_dout,
  output logic        bist_hold,
  input  logic        core_idle,
  output logic        bist_select,
  output logic        bist_restart,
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

  logic request;
  logic requested;
  logic enabled;
  logic core_running;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  sce_bist_port u_port (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .scan_en         (scan_en),
    .core_running    (core_running),
    .bist_select     (bist_select),
    .request         (request),
    .bist_en         (bist_en),
    .bist_ready      (bist_ready),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_din        (bist_din),
    .bist_dout       (bist_dout),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .read_macro        (read_macro),
    .read_load         (read_load),
    .group_read_data_0 (group_read_data_0),
    .group_read_data_1 (group_read_data_1),
    .group_read_data_2 (group_read_data_2)
  );

  // bist_en itself stops bursts early, the port's request moves the macros
  sce_sync u_enable_sync (
    .clock    (clk),
    .reset_n  (1'b1),
    .data_in  (bist_en),
    .data_out (enabled)
  );

  // The macros change hands while rst_n holds the core, so neither
  // synchronizer nor bist_select takes the core reset.
  sce_sync u_request_sync (
    .clock    (clk),
    .reset_n  (1'b1),
    .data_in  (request),
    .data_out (requested)
  );

  // entry: core idle at three edges in a row
  logic [1:0] close_count;
  logic       enter;
  logic [1:0] release_count;
  logic       leave;
  logic [1:0] settle;
  logic       closing;

  assign closing = requested && core_idle && !bist_select && (settle == 2'b00) && !bist_restart;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      close_count <= 2'b00;
    end else begin
      close_count <= {close_count[0], closing};
    end
  end

  assign enter = closing && (close_count == 2'b11);

  // exit: request low at three edges in a row
  always_ff @(posedge clk) begin
    release_count <= {release_count[0], !requested};
  end

  assign leave = !requested && (release_count == 2'b11);

  // A core reset that falls as enter rises can only leave bist_select at
  // either value while every macro gate is closed, which is harmless.
  always_ff @(posedge clk) begin
    bist_select <= enter || (bist_select && !leave);
  end

  // restart two cycles after the macros return
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      settle       <= 2'b00;
      bist_restart <= 1'b0;
    end else begin
      settle       <= {settle[0], bist_select && leave};
      bist_restart <= settle[1];
    end
  end

  assign bist_hold = enabled || requested || bist_select || (settle != 2'b00) || bist_restart;

endmodule
