module mps_phase_solver (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             solve_start,
  input  logic             trigger,
  input  logic [23:0]      threshold,
  input  logic [16*24-1:0] sum_i,
  input  logic [16*24-1:0] sum_q,
  output logic             busy,
  output logic             aborted,
  output logic [16*12-1:0] pending_cos,
  output logic [16*12-1:0] pending_sin,
  output logic [16*16-1:0] phase,
  output logic [16*24-1:0] magnitude
);

  // steps of one channel, 20 cycles, numbered so that the count wraps from
  // 31 to 0 and steps 0 to 15 are the CORDIC iterations themselves
  localparam logic [4:0] STEP_SELECT   = 5'd30;
  localparam logic [4:0] STEP_LOAD     = 5'd31;
  localparam logic [4:0] STEP_ROUNDING = 5'd16;
  localparam logic [4:0] STEP_WRITE    = 5'd17;

  logic [4:0]  step;
  logic [3:0]  channel;
  logic        select;
  logic        load;
  logic        rotate;
  logic        rounding;
  logic        write;

  logic        select_clk;
  logic [23:0] selected_i;
  logic [23:0] selected_q;

  logic [15:0] result_phase;
  logic [23:0] result_magnitude;
  logic [11:0] result_cos;
  logic [11:0] result_sin;

  logic        rounding_clk;
  logic [11:0] rounded_cos;
  logic [11:0] rounded_sin;
  logic        passed;

  // sequencing
  assign select   = busy && step == STEP_SELECT;
  assign load     = busy && step == STEP_LOAD;
  assign rotate   = busy && !step[4];
  assign rounding = busy && step == STEP_ROUNDING;
  assign write    = busy && step == STEP_WRITE && !trigger;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy    <= 1'b0;
      aborted <= 1'b0;
      step    <= '0;
      channel <= '0;
    end else begin
      aborted <= trigger && busy;

      // a trigger in the cycle of solve_start wins and no solve starts
      if (trigger) begin
        busy <= 1'b0;
      end else if (solve_start) begin
        busy <= 1'b1;
      end else if (write && channel == 4'd15) begin
        busy <= 1'b0;
      end

      if (solve_start) begin
        step    <= STEP_SELECT;
        channel <= '0;
      end else if (busy) begin
        if (step == STEP_WRITE) begin
          step    <= STEP_SELECT;
          channel <= channel + 4'd1;
        end else begin
          step <= step + 5'd1;
        end
      end
    end
  end

  // channel select
  mps_clock_gate select_gate (
    .clk       (clk),
    .enable    (select),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      selected_i <= '0;
      selected_q <= '0;
    end else begin
      selected_i <= sum_i[24*channel +: 24];
      selected_q <= sum_q[24*channel +: 24];
    end
  end

  mps_cordic cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .load      (load),
    .rotate    (rotate),
    .iteration (step[3:0]),
    .start_i   (selected_i),
    .start_q   (selected_q),
    .phase     (result_phase),
    .magnitude (result_magnitude),
    .cosine    (result_cos),
    .sine      (result_sin)
  );

  // rounding and threshold
  mps_clock_gate rounding_gate (
    .clk       (clk),
    .enable    (rounding),
    .scan_en   (scan_en),
    .gated_clk (rounding_clk)
  );

  always_ff @(posedge rounding_clk or negedge rst_n) begin
    if (!rst_n) begin
      rounded_cos <= '0;
      rounded_sin <= '0;
      passed      <= 1'b0;
    end else begin
      rounded_cos <= result_cos;
      rounded_sin <= result_sin;
      passed      <= result_magnitude >= threshold && result_magnitude != '0;
    end
  end

  // result banks
  genvar c;

  for (c = 0; c < 16; c++) begin : gen_bank
    logic        result_clk;
    logic        pending_clk;
    logic [15:0] phase_value;
    logic [23:0] magnitude_value;
    logic [11:0] cos_value;
    logic [11:0] sin_value;

    mps_clock_gate result_gate (
      .clk       (clk),
      .enable    (write && channel == c),
      .scan_en   (scan_en),
      .gated_clk (result_clk)
    );

    mps_clock_gate pending_gate (
      .clk       (clk),
      .enable    (write && channel == c && passed),
      .scan_en   (scan_en),
      .gated_clk (pending_clk)
    );

    always_ff @(posedge result_clk or negedge rst_n) begin
      if (!rst_n) begin
        phase_value     <= '0;
        magnitude_value <= '0;
      end else begin
        phase_value     <= result_phase;
        magnitude_value <= result_magnitude;
      end
    end

    always_ff @(posedge pending_clk or negedge rst_n) begin
      if (!rst_n) begin
        cos_value <= 12'd2047;
        sin_value <= '0;
      end else begin
        cos_value <= rounded_cos;
        sin_value <= rounded_sin;
      end
    end

    assign phase[16*c +: 16]       = phase_value;
    assign magnitude[24*c +: 24]   = magnitude_value;
    assign pending_cos[12*c +: 12] = cos_value;
    assign pending_sin[12*c +: 12] = sin_value;
  end

endmodule
