`timescale 1ns/1ps

module scan_tb;

  localparam int PERIOD = 40;
  localparam int MAX_CYCLES = 65536;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic [5:0] scan_in = '0;
  logic [5:0] scan_out;
  logic [5:0] stimulus [MAX_CYCLES];
  logic [19:0] beam_h_i;
  logic [19:0] beam_h_q;
  logic [19:0] beam_v_i;
  logic [19:0] beam_v_q;
  logic beam_valid;
  logic s_axi_awready;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;

  mps dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(1'b1),
    .axi_aresetn(1'b1),
    .pnl_i(64'd0),
    .pnl_q(64'd0),
    .pnl_valid(4'd0),
    .pnl_marker(8'd0),
    .pnl_trigger(1'b0),
    .beam_h_i(beam_h_i),
    .beam_h_q(beam_h_q),
    .beam_v_i(beam_v_i),
    .beam_v_q(beam_v_q),
    .beam_valid(beam_valid),
    .s_axi_awaddr(12'd0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b0),
    .s_axi_araddr(12'd0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b0),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks in phase at the shift period
  initial begin
    forever begin
      #(PERIOD / 2);
      clk = 1'b1;
      axi_clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      axi_clk = 1'b0;
    end
  end

  // scan_out is read and scan_in set in the low phase, so cycle t reads the bits shifted by t edges
  string path;
  int cycles;

  initial begin
    if (!$value$plusargs("stimulus=%s", path) || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("ERROR plusargs stimulus and cycles (at most %0d) are needed", MAX_CYCLES);
      $finish;
    end
    $readmemh(path, stimulus, 0, cycles - 1);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 4);
      $display("OUT %0d %02h", cycle, scan_out);
      scan_in = stimulus[cycle];
      #(PERIOD * 3 / 4);
    end
    $display("DONE %0d", cycles);
    $finish;
  end

endmodule
