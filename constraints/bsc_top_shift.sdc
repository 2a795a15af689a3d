# bsc_top, scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
# The tester shifts both domains at 25 MHz.
set shift_period 40.0
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name fabric_clk -period $shift_period [get_ports fabric_clk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test pins
# Shift mode holds the scan enable and the reset bypass on.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# The shift mode holds both resets inactive, and with test_mode = 1 the
# reset synchronizers pass the pin through, so no register is reset while
# the chains shift.
set_case_analysis 1 [get_ports {core_rst_n fabric_rst_n}]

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

# Ports, half the period in and out
# Chain 7 and the packet port are in the fabric domain, every other port in
# the core domain.
set budget [expr {0.5 * $shift_period}]
set fabric_outside [at_mean_arrival fabric_clk]
set fabric_inputs [get_ports {pkt_data* pkt_valid fabric_rst_n scan_in[7]}]
set fabric_outputs [get_ports {pkt_ready scan_out[7]}]
set_input_delay {*}$fabric_outside -max $budget $fabric_inputs
set_input_delay {*}$fabric_outside -min 0.0 $fabric_inputs
set_output_delay {*}$fabric_outside -max $budget $fabric_outputs
set_output_delay {*}$fabric_outside -min 0.0 $fabric_outputs

set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {refresh_strobe core_rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {code_data* code_index* code_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $budget $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $budget $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Crossings between core_clk and fabric_clk
# The tester's two clocks are asynchronous in this mode too, and the paths
# into the synchronizers and from the FIFO words carry no shift data, but
# they keep the functional mode's bound and lose their hold check in the
# same way. Timed as synchronous paths between two 40 ns clocks they missed
# hold by up to 1.9 ns at the slow corner.
set crossing_bound 8.0

proc sync_inputs {instance} {
    set pins [get_pins -quiet $instance/*/D]
    if {![llength $pins]} { error "no synchronizer flip-flops under $instance" }
    return $pins
}

# Gray pointers into their three-stage synchronizers
set write_pointer_sync [sync_inputs u_pkt_fifo/u_write_gray_sync]
set read_pointer_sync [sync_inputs u_pkt_fifo/u_read_gray_sync]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fabric_clk] -to $write_pointer_sync
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $read_pointer_sync
# The pointers have no hold relation to the clock that samples them.
set_false_path -hold -from [get_clocks fabric_clk] -to $write_pointer_sync
set_false_path -hold -from [get_clocks core_clk] -to $read_pointer_sync

# The synchronized resets need no entry here: both resets are held
# inactive, so their synchronizers start no path.

# FIFO words, read only after their write pointer has crossed
set fifo_words [get_cells u_pkt_fifo/g_entry*word*]
if {![llength $fifo_words]} { error "no FIFO entry register found" }
set_max_delay $crossing_bound -ignore_clock_latency -from $fifo_words -to [get_clocks core_clk]
# A stored word has no hold relation to the core clock that reads it.
set_false_path -hold -from $fifo_words -to [get_clocks core_clk]
