# ----------------------------------------------------------------------
# crossings.tcl
# Bounds on asynchronous inputs and clock crossings
# ----------------------------------------------------------------------

# The lines name registers and ports, never clocks, so they hold in every mode.
# In shift mode they cover functional D paths that scan_en leaves unused.

source constraints/periods.tcl

# ----------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------

# Only the D pins are named, so that the scan data pins keep their checks.
set first_stages [get_pins -hierarchical *stage1*/D]

# Every stage1 register is the first flop of a reset_sync or bit_sync, whose D is
# asynchronous to its clock. The wire is bounded to one fclk period, and hold has
# no meaning between unrelated edges.
set_max_delay $crossing_bound -ignore_clock_latency -to $first_stages
set_false_path -hold                      -to $first_stages

# ----------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------

set reset_inputs [get_ports {rst_core_n rst_pix_n rst_reg_n}]

# The resets are asserted and released asynchronously at the pins and reach only
# the first stages of their reset_sync wrappers, where they are synchronized.
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold                      -from $reset_inputs

# ----------------------------------------------------------------------
# pixel_fifo: pclk to fclk
# ----------------------------------------------------------------------

set write_pointer [get_cells u_pixel_fifo.write_gray*]
set read_pointer  [get_cells u_pixel_fifo.read_gray*]

# The bits of a Gray pointer must reach their synchronizers within less than
# the shorter of the two clock periods, fclk's 7.407 ns at 135 MHz, so that
# two successive pointer values never overlap at the first stages. 4.0 ns
# keeps that at both grades, with over 3 ns to spare.
set_max_delay 4.000 -ignore_clock_latency -from $write_pointer -to $first_stages
set_max_delay 4.000 -ignore_clock_latency -from $read_pointer  -to $first_stages

set fifo_entries   [get_cells u_pixel_fifo.entries*]
set fifo_read_data [get_pins  u_pixel_fifo.read_data*/D]

# An entry is written at least two synchronizer cycles before the write pointer
# shows it to fclk, so only the settling of the read mux is bounded.
set_max_delay $crossing_bound -ignore_clock_latency -from $fifo_entries -to $fifo_read_data
set_false_path -hold                      -from $fifo_entries -to $fifo_read_data

# ----------------------------------------------------------------------
# register_file: rclk to fclk and back
# ----------------------------------------------------------------------

set held_request [get_cells {u_register_file.hold_address* u_register_file.hold_write* u_register_file.hold_wdata*}]
set access       [get_pins  {u_register_file.access_address*/D u_register_file.access_write*/D u_register_file.access_wdata*/D}]
set held_reply   [get_cells u_register_file.read_data*]
set reply_data   [get_pins  u_register_file.reply_data*/D]

# Address, write flag and write data stay unchanged while the request is up, so
# their paths only have to settle before fclk sees the synchronized request.
set_max_delay $crossing_bound -ignore_clock_latency -from $held_request -to $access
set_false_path -hold                      -from $held_request -to $access

# The read data stays unchanged while the acknowledge is up, so its path only
# has to settle before rclk sees the synchronized acknowledge.
set_max_delay $crossing_bound -ignore_clock_latency -from $held_reply -to $reply_data
set_false_path -hold                      -from $held_reply -to $reply_data
