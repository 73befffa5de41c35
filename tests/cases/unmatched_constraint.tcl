# Constraints that match nothing
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set here [file dirname [info script]]
read_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/lef/sky130_fd_sc_hd.lef
read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_verilog $here/unmatched_constraint.v
link_design unmatched_constraint

# Name a port and a pin that do not exist
create_clock -name clk -period 10 [get_ports clk]
set_input_delay 1.0 -clock clk [get_ports sample_*]
set_false_path -from [get_pins missing/Q]
