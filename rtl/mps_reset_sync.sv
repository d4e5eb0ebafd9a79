module mps_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_n
);

  logic stage_1;
  logic stage_2;

  // both edges are retimed, so the synchronizer stages take no reset
  always_ff @(posedge clk) begin
    stage_1 <= reset_n_in;
    stage_2 <= stage_1;
  end

  assign reset_n = scan_mode ? reset_n_in : stage_2;

endmodule
