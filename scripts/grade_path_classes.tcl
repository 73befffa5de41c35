# Path ends of a routed layout at one corner

set corner $::env(CORNER)
set results $::env(RESULTS_DIR)
file mkdir $results

# Read the layout and its parasitics
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_sdc $::env(SDC_FILE)

# Take extracted wires where they exist, else placement estimates with ideal clocks
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Write every path end within the margin
# One line per end: check, slack, start pin, its clock, end pin, its clock.
set margin $::env(SLACK_MARGIN)
set out [open [file join $results ends_$corner.tsv] w]
puts $out "check\tslack\tstart\tstart_clock\tend\tend_clock"
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $margin]
  puts "path_classes: $corner $check, [llength $paths] ends under $margin ns"
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set start_edge [get_property [get_property $path startpoint_clock] name]
    set end_edge [get_property [get_property $path endpoint_clock] name]
    puts $out [join [list $check [format %.3f [get_property $path slack]] $start $start_edge \
      $end $end_edge] \t]
  }
}

# Write the offset add on its own
# Its ends, the reference read address pins, may have a worse path from another start.
set state_clocks [get_pins -hierarchical u_gatestate.state_*/CLK]
set address_pins [get_pins -hierarchical {u_refstore.u_bank*.u_macro/addr1* u_refstore.u_bank*.u_macro/csb1}]
if {![llength $state_clocks] || ![llength $address_pins]} {
  error "path_classes: no gate-state register or reference read address pin found"
}
set paths [find_timing_paths -path_delay max -from $state_clocks -to $address_pins -group_path_count 1000 -endpoint_path_count 1]
puts "path_classes: $corner offset add, [llength $paths] ends"
foreach path $paths {
  puts $out [join [list setup [format %.3f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
    [get_property [get_property $path startpoint_clock] name] [get_full_name [get_property $path endpoint]] \
    [get_property [get_property $path endpoint_clock] name]] \t]
}
close $out
puts "path_classes: wrote [file join $results ends_$corner.tsv]"
