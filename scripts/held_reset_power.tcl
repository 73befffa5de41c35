# Power in a held reset

package require json

set results $::env(RESULTS_DIR)
set saif_file $::env(SAIF_FILE)
set saif_scope [split $::env(SAIF_SCOPE) /]
set sram_cell sky130_sram_2kbyte_1rw1r_32x512_8
file mkdir $results

proc fail {message} {
  puts "Held reset power: FAIL $message"
  exit 1
}

# Read the routed layout
puts "Held reset power: layout $::env(FINAL_DEF)"
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_def $::env(FINAL_DEF)

# Extract the typical parasitics
# The extraction is written out and read back, because the timer takes wire loads only from a
# parasitics file.
set spef $results/xcor_tt_025C_1v80.spef
puts "Held reset power: extracting with [file tail $::env(RC_RULES)]"
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $spef
read_spef $spef

# Read the functional constraints
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Read the activity of the run
# The simulator writes one record a net of the flat netlist. The timer's own reader takes a record
# at the top level as a port, so the records are read here and put on every pin of their net.
puts "Held reset power: activity $saif_file, scope [join $saif_scope /]"
set file [open $saif_file]
set groups {}
set records [dict create]
set duration 0
set time_unit 0.0
set units {fs 1e-6 ps 1e-3 ns 1.0 us 1e3}
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {[regexp {^\(TIMESCALE (\d+) ?(fs|ps|ns|us)\)$} $line -> multiplier unit]} {
    set time_unit [expr {$multiplier * [dict get $units $unit]}]
  } elseif {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} {
  } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
    lappend groups [string map {\\ {}} $name]
  } elseif {$line eq "(NET"} {
    lappend groups NET
  } elseif {$line eq ")"} {
    set groups [lrange $groups 0 end-1]
  } elseif {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> net low high unknown toggles]} {
    if {$groups eq [concat $saif_scope NET]} {
      dict set records [string map {\\ {}} $net] [list $low $high $unknown $toggles]
    }
  }
}
close $file
if {$duration == 0 || $time_unit == 0.0} {
  fail "$saif_file gives no duration or time unit"
}
if {[dict size $records] == 0} {
  fail "$saif_file has no net under [join $saif_scope /]"
}
set window_ns [expr {$duration * $time_unit}]
puts [format "Held reset power: %d nets over %.1f ns" [dict size $records] $window_ns]

# Check that the window lies in the held reset
# Both reset pins and the test controls must stay low for the whole window.
foreach port {rst_smp_n rst_host_n test_mode scan_en} {
  if {![dict exists $records $port]} {
    fail "the activity has no record of $port"
  }
  lassign [dict get $records $port] low high unknown toggles
  if {$low != $duration} {
    fail "$port is not low throughout the window"
  }
}
lassign [dict get $records clk_smp] low high unknown toggles
set period [get_property [get_clocks clk_smp] period]
set window_cycles [expr {$toggles / 2}]
puts [format "Held reset power: %d clk_smp cycles in the window, %.1f at %.3f ns" $window_cycles \
  [expr {$window_ns / $period}] $period]

# Put each net's activity on its pins
# Densities are toggles a nanosecond, the time unit of the cell library. A supply net has no record.
# A net that stays unknown, such as the SRAM read data that no read has set, is taken as static, but
# one that toggles while unknown has no activity that the power could rest on.
set annotated_nets 0
set annotated_pins 0
set missing {}
set unknown_static 0
set unknown_toggling {}
set seen [dict create]
foreach net [get_nets *] {
  if {[$net is_power] || [$net is_ground]} {
    continue
  }
  set name [get_full_name $net]
  if {![dict exists $records $name]} {
    lappend missing $name
    continue
  }
  dict set seen $name 1
  lassign [dict get $records $name] low high unknown toggles
  if {$unknown > 0 && $toggles > 0} {
    lappend unknown_toggling $name
  } elseif {$unknown > 0} {
    incr unknown_static
  }
  set density [expr {$toggles / $window_ns}]
  set duty [expr {double($high) / $duration}]
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins]} {
    set_power_activity -pins $pins -density $density -duty $duty
    incr annotated_pins [llength $pins]
  }
  incr annotated_nets
}
foreach port [get_ports -filter "direction == input" *] {
  set name [get_full_name $port]
  if {$name ni {clk_smp clk_host} && [dict exists $records $name]} {
    lassign [dict get $records $name] low high unknown toggles
    set_power_activity -input_ports $port -density [expr {$toggles / $window_ns}] -duty [expr {double($high) / $duration}]
  }
}
set unknown_nets {}
foreach name [dict keys $records] {
  if {![dict exists $seen $name]} {
    lappend unknown_nets $name
  }
}
puts "Held reset power: $annotated_nets nets and $annotated_pins pins annotated, $unknown_static of the nets unknown and static"
if {[llength $unknown_toggling]} {
  fail "[llength $unknown_toggling] nets toggle while unknown, such as [lrange $unknown_toggling 0 4]"
}
if {[llength $missing]} {
  fail "[llength $missing] nets of the layout have no activity, such as [lrange $missing 0 4]"
}
if {[llength $unknown_nets]} {
  fail "[llength $unknown_nets] nets of the activity are not in the layout, such as [lrange $unknown_nets 0 4]"
}

# Find the macros, their clock pins and the gates that drive them
set macros [get_cells -filter "ref_name == $sram_cell" *]
if {[llength $macros] != 8} {
  fail "[llength $macros] SRAM macros found, 8 expected"
}
set gates {}
set pin_rows {}
foreach macro [lsort [lmap macro $macros { get_full_name $macro }]] {
  foreach port {clk0 clk1} {
    set pin [get_pins $macro/$port]
    lassign [get_property $pin activity] density duty origin
    if {$origin ne "user"} {
      fail "$macro/$port takes its activity from the $origin, not from the run"
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      fail "$macro/$port has [llength $driver] drivers"
    }
    lappend gates [get_full_name [get_cells -of_objects $driver]]
    lappend pin_rows [list $macro/$port [expr {$density * $period * 1e-9 / 2.0}] [get_full_name [get_cells -of_objects $driver]]]
  }
}

# Report the power
# The SRAM view puts all of the macro's internal energy on its two clock pins, so the macros' internal
# power is their clock power.
report_power
report_power -format json -digits 6 > $results/power.json
report_power -instances $macros -format json -digits 6 > $results/macros.json
report_power -instances [get_cells $gates] -format json -digits 6 > $results/gates.json
set design [json::json2dict [read [open $results/power.json]]]
set macro_power [json::json2dict [read [open $results/macros.json]]]
set gate_power [json::json2dict [read [open $results/gates.json]]]

# Sum the figures in mW
proc sum_mw {rows key} {
  set sum 0.0
  foreach row $rows {
    set sum [expr {$sum + [dict get $row $key] * 1e3}]
  }
  return $sum
}
set total_mw [expr {[dict get $design Total total] * 1e3}]
set macro_internal_mw [sum_mw $macro_power internal]
set macro_total_mw [sum_mw $macro_power total]
set gate_mw [sum_mw $gate_power total]
if {abs($macro_internal_mw - [dict get $design Macro internal] * 1e3) > 1e-3} {
  fail "the macros' internal power differs from the macro group's"
}

# Print the clock pins and the macros
puts "Held reset power: macro clock pins, pulses a clk_smp cycle in the run"
puts [format "  %-38s %8s  %s" pin pulses gate]
foreach row $pin_rows {
  lassign $row pin rate gate
  puts [format "  %-38s %8.4f  %s" $pin $rate $gate]
}
puts "Held reset power: macros at tt_025C_1v80, estimate"
puts [format "  %-34s %12s %12s %12s" macro internal_mW leakage_mW total_mW]
foreach row [lsort -command {apply {{a b} { string compare [dict get $a name] [dict get $b name] }}} $macro_power] {
  puts [format "  %-34s %12.4f %12.4f %12.4f" [dict get $row name] [expr {[dict get $row internal] * 1e3}] \
    [expr {[dict get $row leakage] * 1e3}] [expr {[dict get $row total] * 1e3}]]
}

# Write the figures
set figures [open $results/figures.txt w]
puts $figures "layout $::env(FINAL_DEF)"
puts $figures "activity $saif_file"
puts $figures "window_cycles $window_cycles"
puts $figures [format "total_mw %.4f" $total_mw]
puts $figures [format "macro_clock_mw %.4f" $macro_internal_mw]
puts $figures [format "macro_total_mw %.4f" $macro_total_mw]
puts $figures [format "sram_clock_gates_mw %.4f" $gate_mw]
close $figures
puts "Held reset power: figures at tt_025C_1v80, estimates, since the SRAM has a typical view only"
puts [format "  total power                                  %9.4f mW" $total_mw]
puts [format "  macro clock power (the 8 macros' internal)   %9.4f mW" $macro_internal_mw]
puts [format "  macros in total (with leakage)               %9.4f mW" $macro_total_mw]
puts [format "  16 SRAM clock gates with their pin nets      %9.4f mW" $gate_mw]
puts "Held reset power: wrote $results/figures.txt"
