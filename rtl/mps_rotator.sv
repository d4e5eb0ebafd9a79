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
  logic signed [21:0] high_ic;
  logic signed [21:0] high_qs;
  logic signed [21:0] high_is;
  logic signed [21:0] high_qc;
  logic signed [21:0] low_ic;
  logic signed [21:0] low_qs;
  logic signed [21:0] low_is;
  logic signed [21:0] low_qc;
  logic signed [26:0] product_ic;
  logic signed [26:0] product_qs;
  logic signed [26:0] product_is;
  logic signed [26:0] product_qc;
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

  // products in two steps, then the lane output; the lane output is three cycles behind the
  // lane register, as it was with a register after the sums. Each 16 x 12 product is the sum of
  // two 16 x 6 partial products on the high (signed) and low (unsigned) halves of the
  // coefficient, registered before they are added: the whole product in one cycle missed the
  // slow corner by up to 0.36 ns (runs closure-4 and closure-5), and the register after the sums
  // held no logic. Both partial products are exact in 22 bits, and the product keeps the 27
  // bits that it had.
  function automatic logic signed [21:0] high_part(logic signed [15:0] x, logic signed [11:0] c);
    return 22'(x * signed'(c[11:6]));
  endfunction

  function automatic logic signed [21:0] low_part(logic signed [15:0] x, logic signed [11:0] c);
    return 22'(x * signed'({1'b0, c[5:0]}));
  endfunction

  function automatic logic signed [26:0] whole(logic signed [21:0] high, logic signed [21:0] low);
    return 27'(28'(high) * 28'sd64 + 28'(low));
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_ic <= 22'sd0;
      high_qs <= 22'sd0;
      high_is <= 22'sd0;
      high_qc <= 22'sd0;
      low_ic <= 22'sd0;
      low_qs <= 22'sd0;
      low_is <= 22'sd0;
      low_qc <= 22'sd0;
      product_ic <= 27'sd0;
      product_qs <= 27'sd0;
      product_is <= 27'sd0;
      product_qc <= 27'sd0;
      result_i <= 28'd0;
      result_q <= 28'd0;
    end else begin
      high_ic <= high_part(x_i, cosine);
      high_qs <= high_part(x_q, sine);
      high_is <= high_part(x_i, sine);
      high_qc <= high_part(x_q, cosine);
      low_ic <= low_part(x_i, cosine);
      low_qs <= low_part(x_q, sine);
      low_is <= low_part(x_i, sine);
      low_qc <= low_part(x_q, cosine);
      product_ic <= whole(high_ic, low_ic);
      product_qs <= whole(high_qs, low_qs);
      product_is <= whole(high_is, low_is);
      product_qc <= whole(high_qc, low_qc);
      result_i <= 28'(product_ic) - 28'(product_qs);
      result_q <= 28'(product_is) + 28'(product_qc);
    end
  end

endmodule
