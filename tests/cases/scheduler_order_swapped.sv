// ----------------------------------------------------------------------------
// scheduler_order_swapped.sv
// Eligible blocks 4 and 9 with the later timer lower
// ----------------------------------------------------------------------------

module scheduler_order_swapped;

    // Forced and released 1 ns after an edge, to avoid a race with the flops
    initial begin
        #(5000.0);
        @(posedge bitplane_formatter_tb.fclk);
        #(1.0);
        force bitplane_formatter_tb.dut.u_sequencer.block_eligible = 16'h0210;
        force bitplane_formatter_tb.dut.u_sequencer.block_timer[4] = 16'sd0;
        force bitplane_formatter_tb.dut.u_sequencer.block_timer[9] = -16'sd3;
        repeat (4)
            @(posedge bitplane_formatter_tb.fclk);
        #(1.0);
        release bitplane_formatter_tb.dut.u_sequencer.block_eligible;
        release bitplane_formatter_tb.dut.u_sequencer.block_timer[4];
        release bitplane_formatter_tb.dut.u_sequencer.block_timer[9];
    end

endmodule

bind bitplane_formatter_tb scheduler_order_swapped u_scheduler_order_swapped ();
