`timescale 1ns/1ps

module reset_x_tb;

  localparam int CLK_PERIOD = 8;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 4;
  localparam int TRIGGER_CYCLE = 8;
  localparam int RUN_CYCLES = 1000;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_aresetn = 1'b1;
  logic pnl_trigger = 1'b0;
  logic beam_valid;
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic [1:0] s_axi_bresp;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic [1:0] s_axi_rresp;
  logic [5:0] scan_out;
  logic [19:0] beam_h_i;
  logic [19:0] beam_h_q;
  logic [19:0] beam_v_i;
  logic [19:0] beam_v_q;
  logic [31:0] s_axi_rdata;

  mps dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_aresetn(axi_aresetn),
    .pnl_i(64'd0),
    .pnl_q(64'd0),
    .pnl_valid(4'd0),
    .pnl_marker(8'd0),
    .pnl_trigger(pnl_trigger),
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
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(6'd0),
    .scan_out(scan_out)
  );

  // axi_clk toggles on every rising clk edge, so both rise together
  initial begin
    forever begin
      #(CLK_PERIOD / 2);
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(CLK_PERIOD / 2);
      clk = 1'b0;
    end
  end

  // both resets fall together between edges, each is held for its least length
  bit core_judged = 0;
  bit axi_judged = 0;

  initial begin
    repeat (4) @(posedge axi_clk);
    @(negedge clk);
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        $display("EVENT rst_n_rise %0d", $time);
        repeat (TRIGGER_CYCLE) @(negedge clk);
        pnl_trigger = 1'b1;
        $display("EVENT trigger %0d", $time);
        @(negedge clk);
        pnl_trigger = 1'b0;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        #(SETTLE_CYCLES * CLK_PERIOD);
        core_judged = 1;
        $display("EVENT core_judged %0d", $time);
      end
      begin
        repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
        @(negedge clk);
        axi_aresetn = 1'b1;
        $display("EVENT axi_aresetn_rise %0d", $time);
        #(SETTLE_CYCLES * 2 * CLK_PERIOD);
        axi_judged = 1;
        $display("EVENT axi_judged %0d", $time);
      end
    join
    repeat (RUN_CYCLES) @(negedge clk);
    report();
    $display("DONE %0d", $time);
    $finish;
  end

  // sampled after both clk edges once each domain is judged
  localparam int OUTPUTS = 9;

  string names [OUTPUTS] = '{"beam_valid", "scan_out", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
                             "s_axi_bresp", "s_axi_arready", "s_axi_rvalid", "s_axi_rresp"};
  int samples [OUTPUTS];
  int unknown [OUTPUTS];
  int high [OUTPUTS];
  longint first [OUTPUTS];

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
      high[index] = 0;
      first[index] = -1;
    end
  end

  function automatic void sample(int index, bit judged, logic [5:0] value);
    if (judged) begin
      samples[index]++;
      if ($isunknown(value)) begin
        unknown[index]++;
        if (first[index] < 0) begin
          first[index] = $time;
        end
      end
      else if (value != 0) begin
        high[index]++;
      end
    end
  endfunction

  always @(clk) begin
    #1;
    sample(0, core_judged, 6'(beam_valid));
    sample(1, core_judged, scan_out);
    sample(2, axi_judged, 6'(s_axi_awready));
    sample(3, axi_judged, 6'(s_axi_wready));
    sample(4, axi_judged, 6'(s_axi_bvalid));
    sample(5, axi_judged, 6'(s_axi_bresp));
    sample(6, axi_judged, 6'(s_axi_arready));
    sample(7, axi_judged, 6'(s_axi_rvalid));
    sample(8, axi_judged, 6'(s_axi_rresp));
  end

  function automatic void report();
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("OUTPUT %s samples=%0d unknown=%0d high=%0d first=%0d", names[index], samples[index], unknown[index], high[index], first[index]);
    end
  endfunction

endmodule
