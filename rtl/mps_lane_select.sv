module mps_lane_select (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [511:0] read_data,
  input  logic [3:0]   slot_strobe,
  input  logic [7:0]   switch_strobe,
  output logic [15:0]  select,
  output logic [127:0] lane_data,
  output logic         active
);

  logic [7:0]   panel_on;
  logic [7:0]   panel_ready;
  logic [511:0] masked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      panel_on <= 8'd0;
    end else begin
      panel_on <= panel_on | switch_strobe;
    end
  end

  assign active = |panel_on;

  // slots 2 and 3 decide their select after the next round has begun, so they wait one round longer
  for (genvar panel = 0; panel < 8; panel++) begin : gen_panel
    if (panel < 4) begin : gen_early
      assign panel_ready[panel] = panel_on[panel];
    end else begin : gen_late
      logic late;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          late <= 1'b0;
        end else begin
          late <= late | (panel_on[panel] & slot_strobe[0]);
        end
      end

      assign panel_ready[panel] = late;
    end
  end

  // a channel is selected in the cycle after its read register loads
  for (genvar channel = 0; channel < 16; channel++) begin : gen_channel
    localparam int SLOT = channel / 4;

    // one register per channel, kept apart because each select gets its own gate later
    (* keep *) logic channel_select;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        channel_select <= 1'b0;
      end else begin
        channel_select <= panel_ready[channel/2] & slot_strobe[(SLOT+3)%4];
      end
    end

    assign select[channel] = channel_select;
    assign masked[32*channel +: 32] = read_data[32*channel +: 32] & {32{channel_select}};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_data <= 128'd0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_data[32*lane +: 32] <= masked[32*lane +: 32] | masked[32*(lane+4) +: 32] | masked[32*(lane+8) +: 32] | masked[32*(lane+12) +: 32];
      end
    end
  end

endmodule
