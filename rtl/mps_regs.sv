module mps_regs (
  input  logic             axi_clk,
  input  logic             axi_rst_n,
  input  logic             core_rst_n,
  input  logic             scan_en,

  input  logic [11:0]      s_axi_awaddr,
  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  output logic [1:0]       s_axi_bresp,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  input  logic [11:0]      s_axi_araddr,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,

  output logic [7:0]       cfg_base_delay,
  output logic [7:0]       cfg_marker_window,
  output logic [7:0]       cfg_burst_offset,
  output logic [23:0]      cfg_threshold,
  output logic [63:0]      cfg_offset,
  output logic [127:0]     cfg_ref,
  output logic             apply_request,
  output logic             staging_write,
  output logic             event_clear,

  input  logic             status_pending,
  input  logic             status_taken,
  input  logic             status_cancelled,
  input  logic             status_running,
  input  logic             status_solving,
  input  logic [7:0]       status_missing,
  input  logic [15:0]      count_missing,
  input  logic [7:0]       count_misaligned,
  input  logic [7:0]       count_aborted,
  input  logic [63:0]      delay_d,
  input  logic [63:0]      delay_b,
  input  logic [7:0]       delay_range,
  input  logic [16*16-1:0] phase,
  input  logic [16*24-1:0] magnitude,
  input  logic [16*12-1:0] coef_cos,
  input  logic [16*12-1:0] coef_sin
);

  localparam logic [31:0] BLOCK_ID = 32'h4D50_5301;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // word index, byte address bits 11:2
  localparam logic [9:0] WORD_ID            = 10'h000;
  localparam logic [9:0] WORD_STATUS        = 10'h001;
  localparam logic [9:0] WORD_APPLY         = 10'h002;
  localparam logic [9:0] WORD_BASE_DELAY    = 10'h003;
  localparam logic [9:0] WORD_MARKER_WINDOW = 10'h004;
  localparam logic [9:0] WORD_BURST_OFFSET  = 10'h005;
  localparam logic [9:0] WORD_THRESHOLD     = 10'h006;
  localparam logic [9:0] WORD_OFFSET        = 10'h008;
  localparam logic [9:0] WORD_REF           = 10'h010;
  localparam logic [9:0] WORD_EVENT_COUNT   = 10'h014;
  localparam logic [9:0] WORD_DELAY         = 10'h018;
  localparam logic [9:0] WORD_PHASE         = 10'h020;
  localparam logic [9:0] WORD_MAGNITUDE     = 10'h030;
  localparam logic [9:0] WORD_COEF          = 10'h040;

  logic        write_address_clk;
  logic        write_data_clk;
  logic        read_address_clk;
  logic        read_data_clk;

  logic        write_address_full;
  logic        write_data_full;
  logic        read_address_full;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [11:0] read_address;

  logic        write_address_accept;
  logic        write_data_accept;
  logic        response_accept;
  logic        read_address_accept;
  logic        read_data_accept;
  logic        write_address_full_next;
  logic        write_data_full_next;
  logic        read_address_full_next;
  logic        bvalid_next;
  logic        rvalid_next;

  logic        write;
  logic [9:0]  write_word;
  logic        write_mapped;
  logic        write_staging;
  logic        read;
  logic [9:0]  read_word;
  logic        read_mapped;
  logic [31:0] read_value;

  // handshakes
  assign write_address_accept = s_axi_awvalid && s_axi_awready;
  assign write_data_accept    = s_axi_wvalid && s_axi_wready;
  assign response_accept      = s_axi_bvalid && s_axi_bready;
  assign read_address_accept  = s_axi_arvalid && s_axi_arready;
  assign read_data_accept     = s_axi_rvalid && s_axi_rready;

  // A read waits while the core is in reset, so that the read data register never loads in an
  // axi_clk cycle in which the core's synchronized reset is low: the clear of the core registers
  // then never reaches it within one clk period.
  assign write = write_address_full && write_data_full;
  assign read  = read_address_full && core_rst_n;

  assign write_address_full_next = write_address_accept || (write_address_full && !write);
  assign write_data_full_next    = write_data_accept || (write_data_full && !write);
  assign read_address_full_next  = read_address_accept || (read_address_full && !read);
  assign bvalid_next             = write || (s_axi_bvalid && !response_accept);
  assign rvalid_next             = read || (s_axi_rvalid && !read_data_accept);

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      write_address_full <= 1'b0;
      write_data_full    <= 1'b0;
      read_address_full  <= 1'b0;
      s_axi_awready      <= 1'b0;
      s_axi_wready       <= 1'b0;
      s_axi_bvalid       <= 1'b0;
      s_axi_arready      <= 1'b0;
      s_axi_rvalid       <= 1'b0;
    end else begin
      write_address_full <= write_address_full_next;
      write_data_full    <= write_data_full_next;
      read_address_full  <= read_address_full_next;
      // no handshake while the core is in reset: the port waits for the core's synchronized reset
      s_axi_awready      <= core_rst_n && !write_address_full_next && !bvalid_next;
      s_axi_wready       <= core_rst_n && !write_data_full_next && !bvalid_next;
      s_axi_bvalid       <= bvalid_next;
      s_axi_arready      <= core_rst_n && !read_address_full_next && !rvalid_next;
      s_axi_rvalid       <= rvalid_next;
    end
  end

  // request capture
  mps_clock_gate write_address_gate (
    .clk       (axi_clk),
    .enable    (write_address_accept),
    .scan_en   (scan_en),
    .gated_clk (write_address_clk)
  );

  mps_clock_gate write_data_gate (
    .clk       (axi_clk),
    .enable    (write_data_accept),
    .scan_en   (scan_en),
    .gated_clk (write_data_clk)
  );

  mps_clock_gate read_address_gate (
    .clk       (axi_clk),
    .enable    (read_address_accept),
    .scan_en   (scan_en),
    .gated_clk (read_address_clk)
  );

  always_ff @(posedge write_address_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      write_address <= '0;
    end else begin
      write_address <= s_axi_awaddr;
    end
  end

  always_ff @(posedge write_data_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      write_data   <= '0;
      write_strobe <= '0;
    end else begin
      write_data   <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  always_ff @(posedge read_address_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      read_address <= '0;
    end else begin
      read_address <= s_axi_araddr;
    end
  end

  // address decode
  function automatic logic mapped(input logic [11:0] address);
    logic [9:0] word;
    word = address[11:2];
    if (address[1:0] != 2'b00 || word > WORD_COEF + 10'd15) begin
      return 1'b0;
    end
    return word != WORD_THRESHOLD + 10'd1 && (word <= WORD_EVENT_COUNT || word >= WORD_DELAY);
  endfunction

  assign write_word    = write_address[11:2];
  assign write_mapped  = mapped(write_address);
  assign write_staging = write_mapped && write_word >= WORD_BASE_DELAY && write_word < WORD_EVENT_COUNT;
  assign read_word     = read_address[11:2];
  assign read_mapped   = mapped(read_address);

  // write response and core strobes
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_bresp   <= RESP_OKAY;
      apply_request <= 1'b0;
      staging_write <= 1'b0;
      event_clear   <= 1'b0;
    end else begin
      if (write) begin
        s_axi_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
      end
      apply_request <= write && write_mapped && write_word == WORD_APPLY && write_strobe[0] && write_data[0];
      staging_write <= write && write_staging;
      event_clear   <= write && write_mapped && write_word == WORD_EVENT_COUNT;
    end
  end

  // staging registers, one clock gate per byte
  logic base_delay_clk;
  logic marker_window_clk;
  logic burst_offset_clk;

  mps_clock_gate base_delay_gate (
    .clk       (axi_clk),
    .enable    (write && write_mapped && write_word == WORD_BASE_DELAY && write_strobe[0]),
    .scan_en   (scan_en),
    .gated_clk (base_delay_clk)
  );

  mps_clock_gate marker_window_gate (
    .clk       (axi_clk),
    .enable    (write && write_mapped && write_word == WORD_MARKER_WINDOW && write_strobe[0]),
    .scan_en   (scan_en),
    .gated_clk (marker_window_clk)
  );

  mps_clock_gate burst_offset_gate (
    .clk       (axi_clk),
    .enable    (write && write_mapped && write_word == WORD_BURST_OFFSET && write_strobe[0]),
    .scan_en   (scan_en),
    .gated_clk (burst_offset_clk)
  );

  always_ff @(posedge base_delay_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      cfg_base_delay <= '0;
    end else begin
      cfg_base_delay <= write_data[7:0];
    end
  end

  always_ff @(posedge marker_window_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      cfg_marker_window <= 8'd32;
    end else begin
      cfg_marker_window <= write_data[7:0];
    end
  end

  always_ff @(posedge burst_offset_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      cfg_burst_offset <= '0;
    end else begin
      cfg_burst_offset <= write_data[7:0];
    end
  end

  genvar lane;
  genvar panel;

  for (lane = 0; lane < 3; lane++) begin : gen_threshold
    logic       byte_clk;
    logic [7:0] value;

    mps_clock_gate byte_gate (
      .clk       (axi_clk),
      .enable    (write && write_mapped && write_word == WORD_THRESHOLD && write_strobe[lane]),
      .scan_en   (scan_en),
      .gated_clk (byte_clk)
    );

    always_ff @(posedge byte_clk or negedge axi_rst_n) begin
      if (!axi_rst_n) begin
        value <= '0;
      end else begin
        value <= write_data[8*lane +: 8];
      end
    end

    assign cfg_threshold[8*lane +: 8] = value;
  end

  for (panel = 0; panel < 8; panel++) begin : gen_offset
    logic       byte_clk;
    logic [7:0] value;

    mps_clock_gate byte_gate (
      .clk       (axi_clk),
      .enable    (write && write_mapped && write_word == WORD_OFFSET + 10'(panel) && write_strobe[0]),
      .scan_en   (scan_en),
      .gated_clk (byte_clk)
    );

    always_ff @(posedge byte_clk or negedge axi_rst_n) begin
      if (!axi_rst_n) begin
        value <= '0;
      end else begin
        value <= write_data[7:0];
      end
    end

    assign cfg_offset[8*panel +: 8] = value;
  end

  for (lane = 0; lane < 16; lane++) begin : gen_ref
    logic       byte_clk;
    logic [7:0] value;

    mps_clock_gate byte_gate (
      .clk       (axi_clk),
      .enable    (write && write_mapped && write_word == WORD_REF + 10'(lane / 4) && write_strobe[lane % 4]),
      .scan_en   (scan_en),
      .gated_clk (byte_clk)
    );

    always_ff @(posedge byte_clk or negedge axi_rst_n) begin
      if (!axi_rst_n) begin
        value <= '0;
      end else begin
        value <= write_data[8*(lane % 4) +: 8];
      end
    end

    assign cfg_ref[8*lane +: 8] = value;
  end

  // read data
  always_comb begin
    if (!read_mapped) begin
      read_value = '0;
    end else if (read_word >= WORD_COEF) begin
      read_value = {4'd0, coef_sin[12*read_word[3:0] +: 12], 4'd0, coef_cos[12*read_word[3:0] +: 12]};
    end else if (read_word >= WORD_MAGNITUDE) begin
      read_value = {8'd0, magnitude[24*read_word[3:0] +: 24]};
    end else if (read_word >= WORD_PHASE) begin
      read_value = {16'd0, phase[16*read_word[3:0] +: 16]};
    end else if (read_word >= WORD_DELAY) begin
      read_value = {15'd0, delay_range[read_word[2:0]], delay_b[8*read_word[2:0] +: 8], delay_d[8*read_word[2:0] +: 8]};
    end else if (read_word == WORD_EVENT_COUNT) begin
      read_value = {count_aborted, count_misaligned, count_missing};
    end else if (read_word >= WORD_REF) begin
      read_value = cfg_ref[32*read_word[1:0] +: 32];
    end else if (read_word >= WORD_OFFSET) begin
      read_value = {24'd0, cfg_offset[8*read_word[2:0] +: 8]};
    end else begin
      case (read_word[2:0])
        WORD_ID[2:0]:            read_value = BLOCK_ID;
        WORD_STATUS[2:0]:        read_value = {16'd0, status_missing, 3'd0, status_solving, status_running,
                                               status_cancelled, status_taken, status_pending};
        WORD_BASE_DELAY[2:0]:    read_value = {24'd0, cfg_base_delay};
        WORD_MARKER_WINDOW[2:0]: read_value = {24'd0, cfg_marker_window};
        WORD_BURST_OFFSET[2:0]:  read_value = {24'd0, cfg_burst_offset};
        WORD_THRESHOLD[2:0]:     read_value = {8'd0, cfg_threshold};
        default:                 read_value = '0;
      endcase
    end
  end

  mps_clock_gate read_data_gate (
    .clk       (axi_clk),
    .enable    (read),
    .scan_en   (scan_en),
    .gated_clk (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_rdata <= '0;
      s_axi_rresp <= RESP_OKAY;
    end else begin
      s_axi_rdata <= read_value;
      s_axi_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

endmodule
