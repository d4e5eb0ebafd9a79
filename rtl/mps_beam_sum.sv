module mps_beam_sum (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         phase_1,
  input  logic         round_start,
  input  logic         active,
  input  logic [111:0] result_i,
  input  logic [111:0] result_q,
  output logic [19:0]  beam_h_i,
  output logic [19:0]  beam_h_q,
  output logic [19:0]  beam_v_i,
  output logic [19:0]  beam_v_q,
  output logic         beam_valid
);

  logic [111:0] transfer_i;
  logic [111:0] transfer_q;
  logic         active_1;
  logic         active_2;
  logic         publish;
  logic [30:0]  total [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transfer_i <= 112'd0;
      transfer_q <= 112'd0;
    end else begin
      transfer_i <= result_i;
      transfer_q <= result_q;
    end
  end

  // slot 0 of a round reaches the transfer register in phase 1 and slot 3 in phase 0; phase_1
  // is high in phase 1 and comes from a register, not from a decode of phase
  for (genvar part = 0; part < 4; part++) begin : gen_part
    localparam int POLARIZATION = part % 2;
    localparam bit QUADRATURE = part >= 2;

    logic [27:0] near;
    logic [27:0] far;
    logic [30:0] start;
    logic [30:0] accumulator;

    assign near = QUADRATURE ? transfer_q[28*POLARIZATION +: 28] : transfer_i[28*POLARIZATION +: 28];
    assign far = QUADRATURE ? transfer_q[28*(POLARIZATION+2) +: 28] : transfer_i[28*(POLARIZATION+2) +: 28];
    assign start = phase_1 ? 31'd1024 : accumulator;
    assign total[part] = start + 31'(signed'(near)) + 31'(signed'(far));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        accumulator <= 31'd0;
      end else begin
        accumulator <= total[part];
      end
    end
  end

  // first output for the round of the first switch
  assign publish = round_start & active_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_1 <= 1'b0;
      active_2 <= 1'b0;
      beam_valid <= 1'b0;
      beam_h_i <= 20'd0;
      beam_v_i <= 20'd0;
      beam_h_q <= 20'd0;
      beam_v_q <= 20'd0;
    end else begin
      if (round_start) begin
        active_1 <= active;
        active_2 <= active_1;
      end
      beam_valid <= publish;
      if (publish) begin
        beam_h_i <= total[0][30:11];
        beam_v_i <= total[1][30:11];
        beam_h_q <= total[2][30:11];
        beam_v_q <= total[3][30:11];
      end
    end
  end

endmodule
