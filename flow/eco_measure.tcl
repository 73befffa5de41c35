# Clock arrivals on extracted wires

set root [file normalize [file join [file dirname [info script]] ..]]
set results $::env(RESULTS_DIR)
file mkdir $results

# Read the routed layout
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(FAST_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_def $::env(ROUTE_DEF)
set block [ord::get_db_block]
set ::clock_tree_built 1
source [file join $root flow timing.tcl]

# Read the scheduled registers
# Registers of a late group are left out of the flop mean, as the clock check does.
set scheduled_registers {}
foreach line [lrange [split [string trim [read [open $::env(SCHEDULE)]]] \n] 1 end] {
  set pins [lindex [split $line ,] 1]
  if {[string match @* $pins]} {
    foreach name [split [read [open [file join [file dirname $::env(SCHEDULE)] [string range $pins 1 end]]]] \n] {
      dict set scheduled_registers $name 1
    }
  }
}

# Collect the clock sinks
proc walk {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds|sdlclkp|dlclkp)_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[walk [$output getNet]]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}
set flops {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set flops [get_full_name $pin] 1
}
set flop_pins {}
set sram_pins {}
foreach iterm [walk [[$block findBTerm clk_smp] getNet]] {
  set name [get_full_name [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_pins $name
  } elseif {[dict exists $flops $name] && ![dict exists $scheduled_registers [[$iterm getInst] getName]]} {
    lappend flop_pins $name
  }
}
puts "Measure: [llength $flop_pins] flops and [llength $sram_pins] SRAM clock pins on clk_smp"

# Measure an arrival
# The late arrival of the rising edge in one scene, as the clock check reads it.
proc arrival {name scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 5 [get_pins $name]]
  if {[regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    return $late
  }
  error "measure: no rising clock arrival at $name in $scene"
}

# Extract and measure each corner
# The kit's rules, max at ss and min at ff, as the clock check and sign-off take them.
set arrivals {}
foreach corner {ss ff} rules [list $::env(RC_RULES_SLOW) $::env(RC_RULES_FAST)] {
  puts "Measure: extracting for $corner with [file tail $rules]"
  extract_parasitics -ext_model_file $rules
  write_spef $results/routed_$corner.spef
  read_spef $results/routed_$corner.spef
  set times [lmap name $flop_pins { arrival $name ${corner}_func }]
  dict lappend arrivals flops [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  foreach name $sram_pins {
    dict lappend arrivals $name [arrival $name ${corner}_func]
  }
}

# Write the arrivals
set file [open $results/arrivals.csv w]
puts $file "pin,ss_ns,ff_ns"
dict for {name pair} $arrivals {
  puts $file [format "%s,%.4f,%.4f" $name {*}$pair]
  puts [format "Measure: %-44s %.3f ns at ss, %.3f ns at ff" $name {*}$pair]
}
close $file
