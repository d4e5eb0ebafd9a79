module mps #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_aresetn,

  input  logic [63:0] pnl_i,
  input  logic [63:0] pnl_q,
  input  logic [3:0]  pnl_valid,
  input  logic [7:0]  pnl_marker,
  input  logic        pnl_trigger,

  output logic [19:0] beam_h_i,
  output logic [19:0] beam_h_q,
  output logic [19:0] beam_v_i,
  output logic [19:0] beam_v_q,
  output logic        beam_valid,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        scan_en,
  input  logic        scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [5:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [5:0]  scan_out
);

  // the lane select, rotators and beam sum are built for four lanes only
  if (LANES != 4) begin : gen_lanes_check
    $error("mps: LANES = %0d is not implemented, only LANES = 4 is supported", LANES);
  end

  logic           core_rst_n;
  logic           axi_rst_n;
  logic           rf_reset;

  logic [127:0]   ingress_data;
  logic [3:0]     ingress_valid;
  logic [7:0]     ingress_marker;
  logic           ingress_trigger;

  logic [7:0]     cfg_base_delay;
  logic [7:0]     cfg_marker_window;
  logic [7:0]     cfg_burst_offset;
  logic [23:0]    cfg_threshold;
  logic [63:0]    cfg_offset;
  logic [127:0]   cfg_ref;
  logic           apply_request;
  logic           staging_write;
  logic           event_clear;

  logic           trigger;
  logic           running;
  logic [1:0]     phase;
  logic [3:0]     accumulate_slot;
  logic [3:0]     slot_strobe;
  logic [15:0]    buffer_strobe;
  logic [127:0]   buffer_round;
  logic           correlator_trigger;
  logic [1:0]     correlator_phase;
  logic           solver_trigger;
  logic           marker_open;
  logic [7:0]     marker_round;
  logic           window_close;
  logic           solve_start;
  logic [7:0]     switch_strobe;
  logic [71:0]    switch_round;
  logic [7:0]     burst_offset;
  logic [127:0]   reference;
  logic [1:0]     reference_first;
  logic [23:0]    threshold;
  logic           status_pending;
  logic           status_taken;
  logic           status_cancelled;
  logic [15:0]    count_missing;
  logic [7:0]     count_misaligned;
  logic [7:0]     count_aborted;

  logic [7:0]     accept;
  logic [63:0]    delay_d;
  logic [63:0]    delay_b;
  logic [7:0]     delay_range;
  logic [7:0]     status_missing;

  logic [383:0]   sum_i;
  logic [383:0]   sum_q;
  logic           solver_busy;
  logic           solver_aborted;
  logic [191:0]   pending_cos;
  logic [191:0]   pending_sin;
  logic [255:0]   burst_phase;
  logic [383:0]   burst_magnitude;

  logic [511:0]   read_data;
  logic [15:0]    select;
  logic [127:0]   lane_data;
  logic           active;
  logic [191:0]   coef_cos;
  logic [191:0]   coef_sin;
  logic [111:0]   result_i;
  logic [111:0]   result_q;

  assign scan_out = 6'd0;

  // resets
  mps_reset_sync core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .scan_mode  (scan_mode),
    .reset_n    (core_rst_n)
  );

  mps_reset_sync axi_reset_sync (
    .clk        (axi_clk),
    .reset_n_in (axi_aresetn),
    .scan_mode  (scan_mode),
    .reset_n    (axi_rst_n)
  );

  assign rf_reset = ~axi_rst_n;

  // register file
  mps_regs regs (
    .axi_clk           (axi_clk),
    .axi_rst_n         (axi_rst_n),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .cfg_base_delay    (cfg_base_delay),
    .cfg_marker_window (cfg_marker_window),
    .cfg_burst_offset  (cfg_burst_offset),
    .cfg_threshold     (cfg_threshold),
    .cfg_offset        (cfg_offset),
    .cfg_ref           (cfg_ref),
    .apply_request     (apply_request),
    .staging_write     (staging_write),
    .event_clear       (event_clear),
    .status_pending    (status_pending),
    .status_taken      (status_taken),
    .status_cancelled  (status_cancelled),
    .status_running    (running),
    .status_solving    (solver_busy),
    .status_missing    (status_missing),
    .count_missing     (count_missing),
    .count_misaligned  (count_misaligned),
    .count_aborted     (count_aborted),
    .delay_d           (delay_d),
    .delay_b           (delay_b),
    .delay_range       (delay_range),
    .phase             (burst_phase),
    .magnitude         (burst_magnitude),
    .coef_cos          (coef_cos),
    .coef_sin          (coef_sin)
  );

  // ingress and pulse control
  mps_ingress ingress (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .pnl_i       (pnl_i),
    .pnl_q       (pnl_q),
    .pnl_valid   (pnl_valid),
    .pnl_marker  (pnl_marker),
    .pnl_trigger (pnl_trigger),
    .lane_data   (ingress_data),
    .lane_valid  (ingress_valid),
    .marker      (ingress_marker),
    .trigger     (ingress_trigger)
  );

  mps_pulse_control pulse_control (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .rf_reset          (rf_reset),
    .trigger_in        (ingress_trigger),
    .lane_valid        (ingress_valid),
    .cfg_base_delay    (cfg_base_delay),
    .cfg_marker_window (cfg_marker_window),
    .cfg_burst_offset  (cfg_burst_offset),
    .cfg_threshold     (cfg_threshold),
    .cfg_offset        (cfg_offset),
    .cfg_ref           (cfg_ref),
    .apply_request     (apply_request),
    .staging_write     (staging_write),
    .event_clear       (event_clear),
    .solver_aborted    (solver_aborted),
    .trigger           (trigger),
    .running           (running),
    .phase             (phase),
    .accumulate_slot   (accumulate_slot),
    .slot_strobe       (slot_strobe),
    .marker_open       (marker_open),
    .marker_round      (marker_round),
    .window_close      (window_close),
    .solve_start       (solve_start),
    .switch_strobe     (switch_strobe),
    .switch_round      (switch_round),
    .burst_offset      (burst_offset),
    .reference         (reference),
    .reference_first   (reference_first),
    .threshold         (threshold),
    .status_pending    (status_pending),
    .status_taken      (status_taken),
    .status_cancelled  (status_cancelled),
    .count_missing     (count_missing),
    .count_misaligned  (count_misaligned),
    .count_aborted     (count_aborted)
  );

  mps_marker_timing marker_timing (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .marker        (ingress_marker),
    .phase         (phase),
    .trigger       (trigger),
    .marker_open   (marker_open),
    .marker_round  (marker_round),
    .window_close  (window_close),
    .switch_strobe (switch_strobe),
    .switch_round  (switch_round),
    .accept        (accept),
    .delay_d       (delay_d),
    .delay_b       (delay_b),
    .delay_range   (delay_range),
    .missing       (status_missing)
  );

  // burst correlation and phase solver, each with its own copy of the trigger and slot count
  mps_pulse_copy correlator_copy (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .pnl_trigger (pnl_trigger),
    .trigger     (correlator_trigger),
    .phase       (correlator_phase),
    .slot_strobe (),
    .write_round ()
  );

  mps_correlator correlator (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .lane_data       (ingress_data),
    .phase           (correlator_phase),
    .accumulate_slot (accumulate_slot),
    .trigger         (correlator_trigger),
    .accept          (accept),
    .burst_offset    (burst_offset),
    .reference       (reference),
    .reference_first (reference_first),
    .sum_i           (sum_i),
    .sum_q           (sum_q)
  );

  mps_pulse_copy solver_copy (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .pnl_trigger (pnl_trigger),
    .trigger     (solver_trigger),
    .phase       (),
    .slot_strobe (),
    .write_round ()
  );

  mps_phase_solver phase_solver (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .solve_start (solve_start),
    .trigger     (solver_trigger),
    .threshold   (threshold),
    .sum_i       (sum_i),
    .sum_q       (sum_q),
    .busy        (solver_busy),
    .aborted     (solver_aborted),
    .pending_cos (pending_cos),
    .pending_sin (pending_sin),
    .phase       (burst_phase),
    .magnitude   (burst_magnitude)
  );

  // slot strobes and round count of the pin channels, one copy per SRAM column and band, so that
  // no strobe net crosses the SRAM field
  for (genvar column = 0; column < 4; column++) begin : gen_column
    for (genvar band = 0; band < 2; band++) begin : gen_band
      // verilator lint_off UNUSEDSIGNAL
      logic [3:0] band_strobe;
      // verilator lint_on UNUSEDSIGNAL
      logic [7:0] band_round;

      mps_pulse_copy #(
        .ROUND_COUNT (1'b1)
      ) pulse_copy (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .pnl_trigger (pnl_trigger),
        .trigger     (),
        .phase       (),
        .slot_strobe (band_strobe),
        .write_round (band_round)
      );

      for (genvar row = 0; row < 2; row++) begin : gen_row
        localparam int CHANNEL = 4 * (2 * band + row) + column;

        assign buffer_strobe[CHANNEL] = band_strobe[2*band+row];
        assign buffer_round[8*CHANNEL +: 8] = band_round;
      end
    end
  end

  // pulse buffers, channel c on ingress lane c mod 4 in slot c / 4
  for (genvar channel = 0; channel < 16; channel++) begin : gen_buffer
    mps_pulse_buffer buffer (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .slot_strobe  (buffer_strobe[channel]),
      .write_round  (buffer_round[8*channel +: 8]),
      .buffer_delay (delay_b[8*(channel/2) +: 8]),
      .lane_data    (ingress_data[32*(channel%4) +: 32]),
      .read_data    (read_data[32*channel +: 32])
    );
  end

  // beam path
  mps_lane_select lane_select (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .read_data     (read_data),
    .slot_strobe   (slot_strobe),
    .switch_strobe (switch_strobe),
    .select        (select),
    .lane_data     (lane_data),
    .active        (active)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_rotator
    logic [3:0]  lane_select_bits;
    logic [3:0]  lane_switch;
    logic [47:0] lane_pending_cos;
    logic [47:0] lane_pending_sin;
    logic [47:0] lane_coef_cos;
    logic [47:0] lane_coef_sin;

    for (genvar slot = 0; slot < 4; slot++) begin : gen_slot
      localparam int CHANNEL = 4 * slot + lane;

      assign lane_select_bits[slot] = select[CHANNEL];
      assign lane_switch[slot] = switch_strobe[CHANNEL/2];
      assign lane_pending_cos[12*slot +: 12] = pending_cos[12*CHANNEL +: 12];
      assign lane_pending_sin[12*slot +: 12] = pending_sin[12*CHANNEL +: 12];
      assign coef_cos[12*CHANNEL +: 12] = lane_coef_cos[12*slot +: 12];
      assign coef_sin[12*CHANNEL +: 12] = lane_coef_sin[12*slot +: 12];
    end

    // verilator lint_off UNUSEDSIGNAL
    logic [3:0] lane_strobe;
    // verilator lint_on UNUSEDSIGNAL

    mps_pulse_copy pulse_copy (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .pnl_trigger (pnl_trigger),
      .trigger     (),
      .phase       (),
      .slot_strobe (lane_strobe),
      .write_round ()
    );

    mps_rotator rotator (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .round_start   (lane_strobe[0]),
      .lane_data     (lane_data[32*lane +: 32]),
      .select        (lane_select_bits),
      .switch_strobe (lane_switch),
      .pending_cos   (lane_pending_cos),
      .pending_sin   (lane_pending_sin),
      .coef_cos      (lane_coef_cos),
      .coef_sin      (lane_coef_sin),
      .result_i      (result_i[28*lane +: 28]),
      .result_q      (result_q[28*lane +: 28])
    );
  end

  mps_beam_sum beam_sum (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .phase_1     (accumulate_slot[3]),
    .round_start (slot_strobe[0]),
    .active      (active),
    .result_i    (result_i),
    .result_q    (result_q),
    .beam_h_i    (beam_h_i),
    .beam_h_q    (beam_h_q),
    .beam_v_i    (beam_v_i),
    .beam_v_q    (beam_v_q),
    .beam_valid  (beam_valid)
  );

endmodule
