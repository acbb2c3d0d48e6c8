// ----------------------------------------------------------------------
// scan_shift.sv
// Shift-mode flush of every scan chain
// ----------------------------------------------------------------------

`timescale 1ns/10ps

module scan_shift_tb;

  localparam real TCLK_PERIOD = 50.0;

  // --------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------

  logic         fclk = 1'b0;
  logic         lclk = 1'b0;
  logic         pclk = 1'b0;
  logic         rclk = 1'b0;
  logic         tclk = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_pix_n = 1'b1;
  logic         rst_reg_n = 1'b1;
  logic         scan_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [5:0]   scan_in = '0;
  wire  [5:0]   scan_out;

  logic         pix_valid = 1'b0;
  logic [23:0]  pix_data = '0;
  logic         pix_frame_start = 1'b0;
  logic         pix_line_start = 1'b0;
  logic         mem_wr_ready = 1'b0;
  logic         mem_rd_req_ready = 1'b0;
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

  `include "scan_chains.svh"

  always #(TCLK_PERIOD / 2) tclk = ~tclk;

  // --------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------

  // Each chain is filled twice over, so that every flop is seen with a
  // known bit and every bit leaves at scan_out.
  localparam int CYCLES = 2 * LONGEST + 16;

  logic pattern  [CHAIN_COUNT][1:CYCLES];
  logic observed [CHAIN_COUNT][1:CYCLES];

  int unsigned stream_errors [CHAIN_COUNT];
  int unsigned state_errors  [CHAIN_COUNT];  // flop and cycle pairs
  int          measured      [CHAIN_COUNT];

  // Chain length that the scan_out stream shows, or 0 where no delay fits
  function automatic int stream_length(int chain);
    for (int delay = 1; delay <= CYCLES - 64; delay++) begin
      bit fits = 1'b1;
      for (int cycle = delay; cycle <= CYCLES && fits; cycle++) begin
        fits = (observed[chain][cycle] === pattern[chain][cycle - delay + 1]);
      end
      if (fits) begin
        return delay;
      end
    end
    return 0;
  endfunction

  // Flop n of a chain, counted from scan_in, holds the bit that entered
  // n - 1 edges before the present one.
  task automatic check_state(int cycle);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int flop = 1; flop <= CHAIN_LENGTH[chain]; flop++) begin
        if (chain_state[chain][flop] !== pattern[chain][cycle - flop + 1]) begin
          if (state_errors[chain] < 5) begin
            $display("chain %0d flop %0d holds %b after edge %0d, expected %b",
                     chain, flop, chain_state[chain][flop], cycle, pattern[chain][cycle - flop + 1]);
          end
          state_errors[chain]++;
        end
      end
    end
  endtask

  // --------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------

  initial begin
    int unsigned failures;

    failures = 0;
    if (CHAIN_COUNT != $bits(scan_in)) begin
      $display("the order lists %0d chains for %0d scan inputs", CHAIN_COUNT, $bits(scan_in));
      failures++;
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int cycle = 1; cycle <= CYCLES; cycle++) begin
        pattern[chain][cycle] = 1'($urandom);
      end
      scan_in[chain] = pattern[chain][1];
    end

    // scan_in changes and scan_out is sampled at the falling edge, half a
    // period from the capturing edge on either side.
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(posedge tclk);
      @(negedge tclk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        if (cycle < CYCLES) begin
          scan_in[chain] = pattern[chain][cycle + 1];
        end
      end
      if (cycle >= LONGEST) begin
        check_state(cycle);
      end
    end

    // ------------------------------------------------------------------
    // Stream and result
    // ------------------------------------------------------------------

    $display("chain  flops  stream length  stream errors  state errors");
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int cycle = CHAIN_LENGTH[chain]; cycle <= CYCLES; cycle++) begin
        if (observed[chain][cycle] !== pattern[chain][cycle - CHAIN_LENGTH[chain] + 1]) begin
          stream_errors[chain]++;
        end
      end
      measured[chain] = stream_errors[chain] ? stream_length(chain) : CHAIN_LENGTH[chain];
      $display("%5d  %5d  %13d  %13d  %12d", chain, CHAIN_LENGTH[chain], measured[chain],
               stream_errors[chain], state_errors[chain]);
      $display("FIGURE scan_chain_length_%0d %0d", chain, measured[chain]);
      if (stream_errors[chain] || state_errors[chain]) begin
        failures++;
      end
    end

    if (failures) begin
      $error("FAIL scan_shift: %0d chains broken, out of order or missing", failures);
    end else begin
      $display("PASS scan_shift: %0d chains, %0d cycles", CHAIN_COUNT, CYCLES);
    end
    $finish;
  end

endmodule
