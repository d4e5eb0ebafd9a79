module mps_marker_timing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  marker,
  input  logic [1:0]  phase,
  input  logic        trigger,
  input  logic        marker_open,
  input  logic [7:0]  marker_round,
  input  logic        window_close,
  input  logic [7:0]  switch_strobe,
  input  logic [71:0] switch_round,
  output logic [7:0]  accept,
  output logic [63:0] delay_d,
  output logic [63:0] delay_b,
  output logic [7:0]  delay_range,
  output logic [7:0]  missing
);

  for (genvar panel = 0; panel < 8; panel++) begin : gen_panel
    localparam logic [1:0] SLOT = 2'(panel / 2);

    logic       accepted;
    logic       accepted_live;
    logic [9:0] difference;
    logic [7:0] delay_next;
    logic       clamped;

    // acceptance
    assign accepted_live = accepted & ~trigger;
    assign accept[panel] = marker[panel] & marker_open & (phase == SLOT) & ~accepted_live;

    // buffer delay at the switch, from d_p as it was before this cycle and with S_p = 0 at a trigger
    assign difference = (trigger ? 10'd0 : {1'b0, switch_round[9*panel +: 9]}) - {2'b00, delay_d[8*panel +: 8]};
    assign clamped = difference[9] | difference[8];
    assign delay_next = difference[9] ? 8'd0 : (difference[8] ? 8'd255 : difference[7:0]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        accepted <= 1'b0;
        missing[panel] <= 1'b0;
        delay_d[8*panel +: 8] <= 8'd0;
        delay_b[8*panel +: 8] <= 8'd0;
        delay_range[panel] <= 1'b0;
      end else begin
        accepted <= accept[panel] | accepted_live;
        if (accept[panel]) begin
          delay_d[8*panel +: 8] <= marker_round;
        end
        if (window_close) begin
          missing[panel] <= ~accepted_live;
        end else if (trigger) begin
          missing[panel] <= 1'b0;
        end
        if (switch_strobe[panel]) begin
          delay_b[8*panel +: 8] <= delay_next;
          delay_range[panel] <= clamped;
        end
      end
    end
  end

endmodule
