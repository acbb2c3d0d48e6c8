// ----------------------------------------------------------------------
// reset_xcheck.sv
// Four-state check of control outputs after reset
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module reset_xcheck_tb;

  // --------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------

  localparam real FCLK_PERIOD = 8.510;
  localparam real PCLK_PERIOD = 15.384;
  localparam real RCLK_PERIOD = 40.000;
  localparam real TCLK_PERIOD = 50.000;

  // pclk and rclk start at odd offsets, since they are asynchronous to
  // fclk. lclk is fclk divided by two with rising edges aligned.
  localparam real PCLK_OFFSET = 3.1;
  localparam real RCLK_OFFSET = 11.7;

  logic fclk = 1'b0;
  logic lclk = 1'b0;
  logic pclk = 1'b0;
  logic rclk = 1'b0;
  logic tclk = 1'b0;

  initial begin
    #(FCLK_PERIOD / 2);
    forever begin
      fclk = 1'b1;
      lclk = ~lclk;
      #(FCLK_PERIOD / 2);
      fclk = 1'b0;
      #(FCLK_PERIOD / 2);
    end
  end

  initial begin
    #(PCLK_OFFSET);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  initial begin
    #(RCLK_OFFSET);
    forever #(RCLK_PERIOD / 2) rclk = ~rclk;
  end

  always #(TCLK_PERIOD / 2) tclk = ~tclk;

  // --------------------------------------------------------------------
  // Ports, idle
  // --------------------------------------------------------------------

  logic         rst_core_n = 1'b0;
  logic         rst_pix_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [5:0]   scan_in = '0;
  wire  [5:0]   scan_out;

  logic         pix_valid = 1'b0;
  logic [23:0]  pix_data = '0;
  logic         pix_frame_start = 1'b0;
  logic         pix_line_start = 1'b0;
  logic         mem_wr_ready = 1'b1;
  logic         mem_rd_req_ready = 1'b1;
  logic         mem_rd_valid = 1'b0;
  logic [127:0] mem_rd_data = '0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;

  wire          mem_wr_valid;
  wire  [23:0]  mem_wr_addr;
  wire  [127:0] mem_wr_data;
  wire          mem_rd_req_valid;
  wire  [23:0]  mem_rd_req_addr;
  wire          mem_rd_ready;
  wire  [127:0] load_data;
  wire  [9:0]   load_row;
  wire          load_strobe;
  wire          load_reset_strobe;
  wire  [3:0]   load_reset_block;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  bitplane_formatter dut (.*);

  // --------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------

  // Minimum reset lengths, which a bad-input case may shorten by plusarg
  real core_length  = 160.0;
  real pixel_length = 62.0;
  real reg_length   = 160.0;
  int  cycles       = 3000;

  // Each output is checked from the release of the reset that covers its
  // logic. scan_out may end a chain in any domain.
  bit core_released  = 1'b0;
  bit pixel_released = 1'b0;
  bit reg_released   = 1'b0;

  initial begin
    void'($value$plusargs("rst_core_ns=%f", core_length));
    void'($value$plusargs("rst_pix_ns=%f", pixel_length));
    void'($value$plusargs("rst_reg_ns=%f", reg_length));
    void'($value$plusargs("cycles=%d", cycles));
    $display("resets held for %.1f, %.1f and %.1f ns (core, pixel, register)",
             core_length, pixel_length, reg_length);
  end

  // The releases wait one delta so that the plusargs are read first.
  initial begin
    #0;
    #(core_length);
    rst_core_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    #0;
    #(pixel_length);
    rst_pix_n = 1'b1;
    pixel_released = 1'b1;
  end

  initial begin
    #0;
    #(reg_length);
    rst_reg_n = 1'b1;
    reg_released = 1'b1;
  end

  // --------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------

  int unsigned unknown_count;
  int unsigned checked_count;
  int unsigned unknown_by_output [string];
  real         first_unknown [string];

  task automatic check(string name, logic [5:0] value, int width, bit active);
    if (!active) begin
      return;
    end
    checked_count++;
    if ($isunknown(value)) begin
      if (!unknown_by_output.exists(name)) begin
        unknown_by_output[name] = 0;
        first_unknown[name] = $realtime;
      end
      unknown_by_output[name]++;
      if (unknown_count < 10) begin
        if (width == 1) begin
          $display("%.3f ns: %s is %b", $realtime, name, value[0]);
        end else begin
          $display("%.3f ns: %s is %b", $realtime, name, value);
        end
      end
      unknown_count++;
    end
  endtask

  // Sampled at both edges of fclk, the fastest clock, so that every output
  // is seen between each pair of its own edges.
  always @(fclk) begin
    #1;
    check("mem_wr_valid",      6'(mem_wr_valid),      1, core_released);
    check("mem_rd_req_valid",  6'(mem_rd_req_valid),  1, core_released);
    check("mem_rd_ready",      6'(mem_rd_ready),      1, core_released);
    check("load_strobe",       6'(load_strobe),       1, core_released);
    check("load_reset_strobe", 6'(load_reset_strobe), 1, core_released);
    check("reg_ack",           6'(reg_ack),           1, reg_released);
    check("scan_out",          scan_out,              6, core_released && pixel_released && reg_released);
  end

  initial begin
    #0;
    repeat (cycles) @(posedge fclk);
    #1;
    foreach (unknown_by_output[name]) begin
      $display("%-18s unknown at %0d samples, first at %.3f ns", name, unknown_by_output[name], first_unknown[name]);
    end
    if (unknown_count) begin
      $error("FAIL reset_xcheck: control outputs unknown at %0d of %0d samples", unknown_count, checked_count);
    end else begin
      $display("PASS reset_xcheck: %0d samples over %0d fclk cycles", checked_count, cycles);
    end
    $display("FIGURE reset_xcheck_unknown_samples %0d", unknown_count);
    $finish;
  end

endmodule
