# bsc_top, functional mode

source /opt/signoff/sdc.tcl

# core_clk
set core_period 8.695
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# fabric_clk
set fabric_period 20.0
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 0.6 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fabric_clk]

# SRAM clock pins
# The eight SRAM clock pins are meant to run about 1 ns ahead of the
# registers beside them, because the SRAM inputs need up to 1.05 ns of hold at
# the slow corner. The clock tree sets that offset, not this file.

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test pins
# Scan and the reset bypass are idle in functional operation, so the scan
# muxes and the reset synchronizers are timed in their functional state.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
# The clock inputs have the same driver, as the sign-off limits ask.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {core_clk fabric_clk}]
set_load 0.030 [get_ports pkt_ready]
set_load 0.020 [get_ports {code_data* code_index* code_valid scan_out*}]

# SRAM outputs
# The kit's SRAM Liberty states the A_DOUT limit as 6.4e-14 in a library
# whose unit is the picofarad, so we hold those pins to the 64 fF meant.
set_max_capacitance 0.064 [get_pins -hierarchical */A_DOUT*]

# Packet port, fabric_clk
set fabric_outside [at_mean_arrival fabric_clk]
set_input_delay {*}$fabric_outside -max 9.0 [get_ports {pkt_data* pkt_valid}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {pkt_data* pkt_valid}]
set_output_delay {*}$fabric_outside -max 9.0 [get_ports pkt_ready]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports pkt_ready]

# Refresh strobe and codes, core_clk
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 4.3 [get_ports refresh_strobe]
set_input_delay {*}$core_outside -min 0.0 [get_ports refresh_strobe]
set_output_delay {*}$core_outside -max 3.5 [get_ports {code_data* code_index* code_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {code_data* code_index* code_valid}]

# Scan ports
# Chain 7 runs in the fabric domain and the others in the core domain.
set core_test [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] $core_test
set_input_delay {*}$core_outside -min 0.0 $core_test
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] $core_test_out
set_output_delay {*}$core_outside -min 0.0 $core_test_out
set_input_delay {*}$fabric_outside -max [expr {0.5 * $fabric_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_outside -max [expr {0.5 * $fabric_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[7]}]

# Crossings between core_clk and fabric_clk
# The two clocks are asynchronous. Every crossing ends on the first stage of
# a synchronizer or is read only after its own synchronizer has settled, so
# we bound each one below the faster period instead of timing it as a
# synchronous path, and drop its hold check. A bound from the other clock to
# the D pins of a synchronizer can only match its first stage.
set crossing_bound 8.0

proc sync_inputs {instance} {
    set pins [get_pins -quiet $instance/*/D]
    if {![llength $pins]} { error "no synchronizer flip-flops under $instance" }
    return $pins
}

# The Gray pointers change one bit a transfer, so a bound under one core
# period keeps every pointer that the three stages sample a valid one.
set write_pointer_sync [sync_inputs u_pkt_fifo/u_write_gray_sync]
set read_pointer_sync [sync_inputs u_pkt_fifo/u_read_gray_sync]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fabric_clk] -to $write_pointer_sync
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $read_pointer_sync
# The pointers have no hold relation to the clock that samples them.
set_false_path -hold -from [get_clocks fabric_clk] -to $write_pointer_sync
set_false_path -hold -from [get_clocks core_clk] -to $read_pointer_sync

# Each synchronized reset reaches the other half of the FIFO only through a
# two-stage synchronizer of that half's clock. The fabric_rst_n pin's own
# synchronizer on core_clk is under Reset inputs.
set core_reset_sync [sync_inputs u_pkt_fifo/u_core_rst_sync]
set fabric_reset_sync [sync_inputs u_pkt_fifo/u_fabric_clear_sync]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $core_reset_sync
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fabric_clk] -to $fabric_reset_sync
# The synchronized resets have no hold relation to the other clock.
set_false_path -hold -from [get_clocks core_clk] -to $core_reset_sync
set_false_path -hold -from [get_clocks fabric_clk] -to $fabric_reset_sync

# A FIFO word changes only when a push writes its entry, which the core half
# does not read until the write pointer has crossed, at least two core edges
# later. The words have no reset, so this clocked path is their only arc to
# core_clk, and the bound leaves each word settled before it is read.
set fifo_words [get_cells u_pkt_fifo/g_entry*word*]
if {![llength $fifo_words]} { error "no FIFO entry register found" }
set_max_delay $crossing_bound -ignore_clock_latency -from $fifo_words -to [get_clocks core_clk]
# A stored word has no hold relation to the core clock that reads it.
set_false_path -hold -from $fifo_words -to [get_clocks core_clk]

# Reset inputs
# core_rst_n and fabric_rst_n are asynchronous to both clocks and reach only
# synchronizers: each its own reset synchronizer, and fabric_rst_n also the
# core half's synchronizer in the packet FIFO. The bound is under one core
# period, so that synchronizer samples a fall of fabric_rst_n no later than
# the second core edge after it, and pops stop before a word transferred
# after the fall can execute.
set reset_inputs [get_ports {core_rst_n fabric_rst_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
# No clock launches the reset inputs.
set_false_path -hold -from $reset_inputs
