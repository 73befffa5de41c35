# Scan capture mode

# Clocks
create_clock -name clk_smp -period 40.0 [get_ports clk_smp]
create_clock -name clk_host -period 40.0 [get_ports clk_host]
set_clock_uncertainty -setup 0.6 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Propagate clocks after the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Hold test_mode high, which takes the reset pins around their synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en low, so that every flop loads its functional input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# Derate the SRAM by 10% because its only Liberty view is typical (1.80 V, 25 C), not the slow or fast corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Port drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Slew limit
# The SRAM view limits its address and mask pins to 0.04 ns, which no cell meets at ss. Hold every pin of the block,
# those SRAM pins included, to 0.5 ns, the limit that the same view gives its other inputs.
set_max_transition 0.5 [current_design]

source /opt/signoff/sdc.tcl

# Sample bus
set sample_clock [at_mean_arrival clk_smp]
set_input_delay {*}$sample_clock -max 5.0 [get_ports {smp_valid smp_data[*] smp_trigger}]
set_input_delay {*}$sample_clock -min 0.0 [get_ports {smp_valid smp_data[*] smp_trigger}]

# Host stream
set host_clock [at_mean_arrival clk_host]
set_input_delay {*}$host_clock -max 9.0 [get_ports {host_in_data[*] host_in_valid host_out_ready}]
set_input_delay {*}$host_clock -min 0.0 [get_ports {host_in_data[*] host_in_valid host_out_ready}]
set_output_delay {*}$host_clock -max 9.0 [get_ports {host_out_data[*] host_out_valid host_in_ready}]
set_output_delay {*}$host_clock -min 0.0 [get_ports {host_out_data[*] host_out_valid host_in_ready}]

# Reset pins
# The tester drives the reset pins like any other input in capture, with the budget of the scan ports. With
# test_mode high each pin clears its own domain directly and feeds the other domain's synchronizer, so it
# counts from both clocks.
set reset_pins [get_ports {rst_smp_n rst_host_n}]
set_input_delay {*}$sample_clock -max 10.0 $reset_pins
set_input_delay {*}$sample_clock -min 0.0 $reset_pins
set_input_delay {*}$host_clock -max 10.0 -add_delay $reset_pins
set_input_delay {*}$host_clock -min 0.0 -add_delay $reset_pins
# Bound a reset pin's paths that its delay against one clock opens to the other clock's registers to one
# tester period, instead of the crossing bound below. The pin holds its value through the tester cycle, and
# each of these paths is timed from the delay against its own register's clock as well.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_smp] -through $reset_pins -to [get_clocks clk_host]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_host] -through $reset_pins -to [get_clocks clk_smp]

# Scan ports
# The ports get the budgets of scan shift so that every port has a delay.
set chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$sample_clock -max 10.0 $chain_inputs
set_input_delay {*}$sample_clock -min 0.0 $chain_inputs
set_output_delay {*}$sample_clock -max 10.0 $chain_outputs
set_output_delay {*}$sample_clock -min 0.0 $chain_outputs
set_input_delay {*}$host_clock -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$host_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$host_clock -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$host_clock -min 0.0 [get_ports {scan_out[7]}]
# Leave scan_in untimed here. With scan_en low no flop loads it, though the cells' Liberty times their scan input
# whatever scan_en holds.
set_false_path -from [get_ports {scan_in[*]}]
# scan_out needs no exception here: each chain end is gated with scan_en, which is 0 in this mode.

# Clock crossings
# The tester pulses one clock at a time, each pin by its own route and at least 40 ns after the other, so a
# path between the clocks is never launched and captured by one pulse. Bound every path from clk_smp to
# clk_host to one clk_smp functional period and drop its hold check, as in operation.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_host]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_host]

# Bound every path from clk_host to clk_smp in the same way, for the same reason.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_host] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_smp]
