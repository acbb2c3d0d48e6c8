// ----------------------------------------------------------------------
// reset_xcheck_short_reset.f
// Bad stimulus: rst_reg_n shorter than one rclk period
// ----------------------------------------------------------------------

// Released before the first rclk edge, rst_reg_n never reaches the register
// port, so reg_ack stays unknown and reset_xcheck must fail.
+rst_reg_ns=10
