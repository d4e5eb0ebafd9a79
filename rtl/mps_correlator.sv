module mps_correlator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [127:0] lane_data,
  input  logic [1:0]   phase,
  input  logic [3:0]   accumulate_slot,
  input  logic         trigger,
  input  logic [7:0]   accept,
  input  logic [7:0]   burst_offset,
  input  logic [127:0] reference,
  input  logic [1:0]   reference_first,
  output logic [383:0] sum_i,
  output logic [383:0] sum_q
);

  logic [7:0]   take;
  logic [5:0]   index_held [8];
  logic         offset_zero;
  logic [1:0]   take_pair;
  logic [1:0]   take_1;
  logic [1:0]   take_2;
  logic [23:0]  addend_i [4];
  logic [23:0]  addend_q [4];
  logic [23:0]  total_i [4];
  logic [23:0]  total_q [4];

  assign offset_zero = burst_offset == 8'd0;

  // burst tracking per panel, in the cycle the panel's beat is in the ingress register
  for (genvar panel = 0; panel < 8; panel++) begin : gen_panel
    localparam logic [1:0] SLOT = 2'(panel / 2);

    logic       armed;
    logic [7:0] lead;
    logic [5:0] index;
    logic       live;
    logic       visit;
    logic [7:0] lead_now;
    logic [5:0] index_now;

    assign live = armed & ~trigger;
    assign visit = accept[panel] | (live & (phase == SLOT));
    assign lead_now = accept[panel] ? burst_offset : lead;
    assign index_now = accept[panel] ? 6'd0 : index;
    assign index_held[panel] = index;
    assign take[panel] = accept[panel] ? offset_zero : (live & (phase == SLOT) & (lead == 8'd0));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        armed <= 1'b0;
        lead <= 8'd0;
        index <= 6'd0;
      end else if (visit) begin
        armed <= (lead_now != 8'd0) | (index_now != 6'd63);
        lead <= (lead_now != 8'd0) ? lead_now - 8'd1 : 8'd0;
        index <= (lead_now != 8'd0) ? index_now : index_now + 6'd1;
      end else begin
        armed <= live;
      end
    end
  end

  // reference sign pair for the even and the odd panel of the slot, k = 0 apart for a marker in this beat
  for (genvar pair = 0; pair < 2; pair++) begin : gen_pair
    logic [5:0]  index_pair;
    logic        accept_pair;
    logic [1:0]  code;
    logic        stage_1_clk;
    logic        stage_2_clk;
    logic [63:0] sample;
    logic        sign_a;
    logic        sign_b;

    assign take_pair[pair] = take[pair] | take[pair+2] | take[pair+4] | take[pair+6];
    assign index_pair = index_held[{phase, 1'(pair)}];
    assign accept_pair = accept[{phase, 1'(pair)}];
    assign code = accept_pair ? reference_first : reference[{index_pair, 1'b0} +: 2];

    mps_clock_gate stage_1_gate (
      .clk       (clk),
      .enable    (take_pair[pair]),
      .scan_en   (scan_en),
      .gated_clk (stage_1_clk)
    );

    always_ff @(posedge stage_1_clk or negedge rst_n) begin
      if (!rst_n) begin
        sample <= 64'd0;
        sign_a <= 1'b0;
        sign_b <= 1'b0;
      end else begin
        sample <= lane_data[64*pair +: 64];
        sign_a <= code[0];
        sign_b <= code[1];
      end
    end

    mps_clock_gate stage_2_gate (
      .clk       (clk),
      .enable    (take_1[pair]),
      .scan_en   (scan_en),
      .gated_clk (stage_2_clk)
    );

    for (genvar side = 0; side < 2; side++) begin : gen_lane
      localparam int LANE = 2 * pair + side;

      logic signed [17:0] x_i;
      logic signed [17:0] x_q;
      logic signed [17:0] term_i;
      logic signed [17:0] term_q;
      logic signed [17:0] step_i;
      logic signed [17:0] step_q;

      // x * conj(ref[k]) with each part of ref[k] +1 or -1
      assign x_i = 18'(signed'(sample[32*side+16 +: 16]));
      assign x_q = 18'(signed'(sample[32*side +: 16]));
      assign term_i = (sign_a ? -x_i : x_i) + (sign_b ? -x_q : x_q);
      assign term_q = (sign_a ? -x_q : x_q) + (sign_b ? x_i : -x_i);

      always_ff @(posedge stage_2_clk or negedge rst_n) begin
        if (!rst_n) begin
          step_i <= 18'sd0;
          step_q <= 18'sd0;
        end else begin
          step_i <= term_i;
          step_q <= term_q;
        end
      end

      assign addend_i[LANE] = 24'(step_i);
      assign addend_q[LANE] = 24'(step_q);
    end
  end

  // beats of the ending pulse still in flight are dropped at the trigger
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_1 <= 2'd0;
      take_2 <= 2'd0;
    end else begin
      take_1 <= take_pair;
      take_2 <= take_1 & ~{2{trigger}};
    end
  end

  // accumulation, two cycles behind the ingress register: accumulate_slot is the slot of
  // phase - 2, one-hot, held in a register of its own beside phase, so that the select of
  // the accumulator being added to starts from a register rather than from a decode of
  // phase (the slot decode took 1.4 ns of the worst path at the slow corner, run closure-4)
  for (genvar lane = 0; lane < 4; lane++) begin : gen_sum
    logic [23:0] current_i;
    logic [23:0] current_q;

    always_comb begin
      current_i = 24'd0;
      current_q = 24'd0;
      for (int slot = 0; slot < 4; slot++) begin
        current_i |= sum_i[24*(4*slot + lane) +: 24] & {24{accumulate_slot[slot]}};
        current_q |= sum_q[24*(4*slot + lane) +: 24] & {24{accumulate_slot[slot]}};
      end
    end

    assign total_i[lane] = current_i + addend_i[lane];
    assign total_q[lane] = current_q + addend_q[lane];
  end

  for (genvar panel = 0; panel < 8; panel++) begin : gen_accumulator
    localparam logic [1:0] SLOT = 2'(panel / 2);
    localparam int PAIR = panel % 2;

    logic sum_clk;

    mps_clock_gate sum_gate (
      .clk       (clk),
      .enable    (trigger | (take_2[PAIR] & accumulate_slot[SLOT])),
      .scan_en   (scan_en),
      .gated_clk (sum_clk)
    );

    for (genvar side = 0; side < 2; side++) begin : gen_channel
      localparam int LANE = 2 * PAIR + side;
      localparam int CHANNEL = 2 * panel + side;

      logic [23:0] channel_i;
      logic [23:0] channel_q;

      always_ff @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
          channel_i <= 24'd0;
          channel_q <= 24'd0;
        end else begin
          channel_i <= trigger ? 24'd0 : total_i[LANE];
          channel_q <= trigger ? 24'd0 : total_q[LANE];
        end
      end

      assign sum_i[24*CHANNEL +: 24] = channel_i;
      assign sum_q[24*CHANNEL +: 24] = channel_q;
    end
  end

endmodule
