# Routing

source [file join [file dirname [info script]] settings.tcl]

# Read libraries and clock tree
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(FAST_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(CTS_ODB)
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
file mkdir $results
set start [clock seconds]

# Set up timing
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set rc_rules $::env(RC_RULES_SLOW)

# Give SRAM pins their antenna gate area
# The kit's SRAM LEF states no gate area on its inputs, so the antenna rules would take its
# pins for plain metal and leave long nets into them unprotected. Each input takes the area that
# the run-time copy of the LEF, which sign-off reads too, states for it.
set gate_areas {}
set pin {}
foreach line [split [read [open $::env(SRAM_ANTENNA_LEF)]] \n] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> area] && $pin ne {}} {
    dict set gate_areas $pin $area
  }
}
set updated 0
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock]} {
      continue
    }
    foreach mterm [$master getMTerms] {
      if {[dict exists $gate_areas [$mterm getName]] && ![$mterm hasDefaultAntennaModel]} {
        [$mterm createDefaultAntennaModel] addGateAreaEntry [dict get $gate_areas [$mterm getName]]
        incr updated
      }
    }
  }
}
if {![dict size $gate_areas]} {
  error "route: no ANTENNAGATEAREA in $::env(SRAM_ANTENNA_LEF)"
}
puts "Route: antenna gate area on $updated SRAM pins"

# Route globally
# Lower layers lose more capacity, which keeps room for pin access under the dense rows and
# for the met3 and met4 clock trunk with its double spacing.
set layer_adjustments {met1 0.45 met2 0.35 met3 0.15 met4 0.15}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -guide_file $results/route.guide -congestion_report_file $results/congestion.rpt
estimate_parasitics -global_routing
report_scenes global

# Repair timing on global routes
set setup_margin 0.0
set hold_margin 0.1
proc repair_and_record {label} {
  set before [dict create]
  foreach inst [$::block getInsts] {
    dict set before [$inst getName] 1
  }
  repair_design
  repair_timing -setup -setup_margin $::setup_margin -skip_last_gasp
  set before_hold [dict create]
  foreach inst [$::block getInsts] {
    dict set before_hold [$inst getName] 1
  }
  repair_timing -hold -hold_margin $::hold_margin
  set hold_cells {}
  foreach inst [$::block getInsts] {
    if {![dict exists $before_hold [$inst getName]]} {
      lappend hold_cells [$inst getName]
    }
  }
  set file [open $::results/hold_cells.txt a]
  foreach name $hold_cells {
    puts $file $name
  }
  close $file
  puts "Route: $label repair added [llength $hold_cells] hold cells"
}
close [open $results/hold_cells.txt w]
global_route -start_incremental
repair_and_record global
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes repaired

# Stop short of a long detailed route
# Detailed routing starts only with setup nearly met on global routes, within 3% of the clk_smp
# period, because repair on extracted wires recovers little more than that.
set setup_floor [expr {-0.03 * [get_property [lindex [get_clocks clk_smp] 0] period]}]
foreach scene {ss_func ss_shift} {
  set worst [find_timing_paths -scenes $scene -path_delay max -sort_by_slack]
  if {[llength $worst] && [get_property [lindex $worst 0] slack] < $setup_floor} {
    error "route: setup slack [get_property [lindex $worst 0] slack] ns in $scene on global routes is below $setup_floor ns"
  }
}

# Repair antennas
# Metal bridges go first and diodes take the rest. No load gate or repeater is added, since
# those would hang on clock nets and move the schedule.
global_route -start_incremental
repair_antennas -jumper_only -ratio_margin 30
repair_antennas sky130_fd_sc_hd__diode_2 -diode_only -ratio_margin 30
detailed_placement
global_route -end_incremental

# Save the global routes
write_db $results/global.odb

# Route in detail
# Only met1 to met4 carry signals, since met5 belongs to the grid and the top level.
lassign [split $signal_layers -] bottom_layer top_layer
proc route_detail {label} {
  detailed_route -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer \
    -output_drc $::results/drc_$label.rpt -verbose 1
  set markers 0
  if {[file exists $::results/drc_$label.rpt]} {
    set markers [regexp -all -line {^\s*violation type} [read [open $::results/drc_$label.rpt]]]
  }
  puts "Route: detailed routing $label left $markers markers"
  return $markers
}
set markers [route_detail first]

# Extract parasitics
proc extract {label} {
  extract_parasitics -ext_model_file $::rc_rules
  write_spef $::results/$label.spef
  read_spef $::results/$label.spef
  report_scenes $label
}
extract routed

# Repair routed timing
# Each round repairs on extracted wires, then routes the changed nets again. It stops as soon
# as setup and hold are met in every scene.
proc failing {} {
  foreach scene {ss_func ss_shift ff_func ff_shift} {
    foreach side {max min} {
      set worst [find_timing_paths -scenes $scene -path_delay $side -sort_by_slack]
      if {[llength $worst] && [get_property [lindex $worst 0] slack] < 0} {
        return 1
      }
    }
  }
  return 0
}
set rounds 2
for {set round 1} {$round <= $rounds && [failing]} {incr round} {
  global_route -start_incremental
  repair_and_record "routed round $round"
  detailed_placement
  global_route -end_incremental
  set markers [route_detail round$round]
  extract round$round
}

# Check antennas
set antenna_nets [check_antennas -report_file $results/antenna.rpt]
puts "Route: $antenna_nets antenna violations, $markers routing markers"

# Write results
write_db $results/$design_name.odb
write_def $results/$design_name.def
puts "Route: [expr {[clock seconds] - $start}] s"
