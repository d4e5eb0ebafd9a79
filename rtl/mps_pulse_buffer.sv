module mps_pulse_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        slot_strobe,
  input  logic [7:0]  write_round,
  input  logic [7:0]  buffer_delay,
  input  logic [31:0] lane_data,
  output logic [31:0] read_data
);

  logic        write_cycle;
  logic        read_cycle;
  logic        capture_cycle;
  logic        memory_enable;
  logic [7:0]  address;
  logic [31:0] write_word;
  logic [31:0] memory_data;
  logic        write_clk;
  logic        read_clk;

  // slot s: load in phase s, write in s+1, read in s+2, capture in s+3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_cycle <= 1'b0;
      read_cycle <= 1'b0;
      capture_cycle <= 1'b0;
      memory_enable <= 1'b0;
      address <= 8'd0;
    end else begin
      write_cycle <= slot_strobe;
      read_cycle <= write_cycle;
      capture_cycle <= read_cycle;
      memory_enable <= slot_strobe | write_cycle;
      if (slot_strobe) begin
        address <= write_round;
      end else if (write_cycle) begin
        address <= address - buffer_delay;
      end
    end
  end

  mps_clock_gate write_gate (
    .clk       (clk),
    .enable    (slot_strobe),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word <= 32'd0;
    end else begin
      write_word <= lane_data;
    end
  end

  mps_sram_256x32 memory (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (write_cycle),
    .read       (read_cycle),
    .address    (address),
    .write_data (write_word),
    .read_data  (memory_data)
  );

  mps_clock_gate read_gate (
    .clk       (clk),
    .enable    (capture_cycle),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 32'd0;
    end else begin
      read_data <= memory_data;
    end
  end

endmodule
