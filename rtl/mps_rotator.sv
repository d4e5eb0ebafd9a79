module mps_rotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        round_start,
  input  logic [31:0] lane_data,
  input  logic [3:0]  select,
  input  logic [3:0]  switch_strobe,
  input  logic [47:0] pending_cos,
  input  logic [47:0] pending_sin,
  output logic [47:0] coef_cos,
  output logic [47:0] coef_sin,
  output logic [27:0] result_i,
  output logic [27:0] result_q
);

  logic [23:0]        choice [4];
  logic signed [11:0] cosine;
  logic signed [11:0] sine;
  logic signed [26:0] product_ic;
  logic signed [26:0] product_qs;
  logic signed [26:0] product_is;
  logic signed [26:0] product_qc;
  logic signed [27:0] sum_i;
  logic signed [27:0] sum_q;
  logic signed [15:0] x_i;
  logic signed [15:0] x_q;

  // active coefficient banks, one per slot
  for (genvar slot = 0; slot < 4; slot++) begin : gen_bank
    logic        load_due;
    logic        load;
    logic        bank_clk;
    logic [11:0] bank_cos;
    logic [11:0] bank_sin;

    // copy from pending one round after the switch
    assign load = load_due & round_start;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        load_due <= 1'b0;
      end else begin
        load_due <= switch_strobe[slot] | (load_due & ~round_start);
      end
    end

    mps_clock_gate bank_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_cos <= 12'd2047;
        bank_sin <= 12'd0;
      end else begin
        bank_cos <= pending_cos[12*slot +: 12];
        bank_sin <= pending_sin[12*slot +: 12];
      end
    end

    assign coef_cos[12*slot +: 12] = bank_cos;
    assign coef_sin[12*slot +: 12] = bank_sin;

    // slot 0 is selected in the very cycle its bank loads, so it takes the pending value directly
    if (slot == 0) begin : gen_bypass
      assign choice[slot] = load ? {pending_cos[11:0], pending_sin[11:0]} : {bank_cos, bank_sin};
    end else begin : gen_bank_out
      assign choice[slot] = {bank_cos, bank_sin};
    end
  end

  // coefficient selection, aligned with the lane register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine <= 12'sd0;
      sine <= 12'sd0;
    end else begin
      cosine <= (choice[0][23:12] & {12{select[0]}}) | (choice[1][23:12] & {12{select[1]}}) | (choice[2][23:12] & {12{select[2]}}) | (choice[3][23:12] & {12{select[3]}});
      sine <= (choice[0][11:0] & {12{select[0]}}) | (choice[1][11:0] & {12{select[1]}}) | (choice[2][11:0] & {12{select[2]}}) | (choice[3][11:0] & {12{select[3]}});
    end
  end

  assign x_i = lane_data[31:16];
  assign x_q = lane_data[15:0];

  // products, sums and lane output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_ic <= 27'sd0;
      product_qs <= 27'sd0;
      product_is <= 27'sd0;
      product_qc <= 27'sd0;
      sum_i <= 28'sd0;
      sum_q <= 28'sd0;
      result_i <= 28'd0;
      result_q <= 28'd0;
    end else begin
      product_ic <= 27'(x_i * cosine);
      product_qs <= 27'(x_q * sine);
      product_is <= 27'(x_i * sine);
      product_qc <= 27'(x_q * cosine);
      sum_i <= 28'(product_ic) - 28'(product_qs);
      sum_q <= 28'(product_is) + 28'(product_qc);
      result_i <= sum_i;
      result_q <= sum_q;
    end
  end

endmodule
