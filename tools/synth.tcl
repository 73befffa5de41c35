# Flat synthesis

lassign $argv output sram_liberty
set sources [lrange $argv 2 end]
set root [file normalize [file join [file dirname [info script]] ..]]
set kit [file join $::env(PDK_ROOT) sky130A libs.ref]
file mkdir $output

# Threads
set_thread_count 8

# Libraries
# Probe, power-domain and three-state cells have no use here. Clock buffers and delay cells are left to the
# clock tree and hold repair, and scan and enable flops to the scan swap after the floorplan.
read_liberty -dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__macro_sparecell
    sky130_fd_sc_hd__ebufn_* sky130_fd_sc_hd__einvn_* sky130_fd_sc_hd__einvp_*
    sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__clkinvlp_* sky130_fd_sc_hd__clkdlybuf*
    sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
} [file join $kit sky130_fd_sc_hd lib sky130_fd_sc_hd__ss_100C_1v60.lib]
read_liberty $sram_liberty
read_lef [file join $kit sky130_fd_sc_hd techlef sky130_fd_sc_hd__nom.tlef]
read_lef [file join $kit sky130_fd_sc_hd lef sky130_fd_sc_hd.lef]
read_lef [file join $kit sky130_sram_macros lef sky130_sram_2kbyte_1rw1r_32x512_8.lef]
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port

# Registers
# Keep every register under its RTL name and polarity, so that the RTL and equivalence checks pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Hierarchy
# Optimize across module borders, but group the cells by module so that the flat netlist names them by instance.
set_keep_hierarchy -all -across

# Sources
read_rtl -top xcor $sources
link_design xcor

# Clock gates
set_dont_touch [get_cells -hierarchical *u_cell]

# Constraints
# A speed grade names its own functional constraints in SYNTH_SDC.
set sdc [file join $root constraints xcor_func.sdc]
if {[info exists ::env(SYNTH_SDC)]} {
    set sdc [file normalize $::env(SYNTH_SDC)]
}
read_sdc -read_dir /opt/signoff $sdc

# Margin
# Derate late paths by 10% here, 5% more than in layout, to leave room for what placement and the tree lose.
# A functional ECO places its cells into a finished layout, with longer wires than a fresh placement, and
# sets a larger derate in SYNTH_LATE_DERATE.
set late_derate 1.10
if {[info exists ::env(SYNTH_LATE_DERATE)]} {
    set late_derate $::env(SYNTH_LATE_DERATE)
}
set_timing_derate -late $late_derate -cell_delay -net_delay

# Build
synthesize -effort high -stages [file join $output stages]

# Netlist
write_netlist -flat -paths [file join $output xcor.v]

# Reports
# Time the reports with the derate of the constraints again.
set_timing_derate -late 1.05 -cell_delay -net_delay
report_results > [file join $output results.rpt]
report_cell_usage > [file join $output cells_by_module.rpt]
report_cell_usage -flat > [file join $output cells.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $output design_rules.rpt]
report_estimate > [file join $output estimate.rpt]
report_checks -path_count 10 > [file join $output paths.rpt]
foreach clock {clk_smp clk_host} {
    report_checks -to [get_clocks $clock] -path_count 3 > [file join $output paths_$clock.rpt]
}

# Count cells by unit
foreach cell [get_lib_cells */*] {
    set cell_area([get_name $cell]) [get_property $cell area]
}
set netlist [open [file join $output xcor.v]]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+(sky130_\S+)\s+\\?(\S+)\s*\(} $line -> master name]} continue
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(top)"}]
    incr cells($unit)
    incr registers($unit) [regexp {__(df|sdf|edf|sedf|dl[rx])} $master]
    incr macros($unit) [string match sky130_sram_* $master]
    set area($unit) [expr {[info exists area($unit)] ? $area($unit) + $cell_area($master) : $cell_area($master)}]
}
close $netlist
set report [open [file join $output cells_by_unit.rpt] w]
puts $report [format "%-24s %8s %10s %7s %14s" unit cells registers macros area_um2]
set total {0 0 0 0.0}
foreach unit [lsort [array names cells]] {
    set row [list $cells($unit) $registers($unit) $macros($unit) $area($unit)]
    puts $report [format "%-24s %8d %10d %7d %14.1f" $unit {*}$row]
    set total [lmap sum $total value $row { expr {$sum + $value} }]
}
puts $report [format "%-24s %8d %10d %7d %14.1f" total {*}$total]
close $report
puts "synthesis: cells by unit in [file join $output cells_by_unit.rpt]"
