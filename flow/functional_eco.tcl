# Functional ECO on the routed layout

source [file join [file dirname [info script]] settings.tcl]

# Read libraries and the released layout
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(FAST_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set results $::env(RESULTS_DIR)
set unit $::env(ECO_UNIT)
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
# The kit's LEF states none, so antenna repair would take the SRAM pins for plain metal. Each
# input takes the area that the run-time copy of the LEF states, as in the routing stage.
set gate_areas {}
set pin {}
foreach line [split [read [open $::env(SRAM_ANTENNA_LEF)]] \n] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> area] && $pin ne {}} {
    dict set gate_areas $pin $area
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach mterm [$master getMTerms] {
    if {[dict exists $gate_areas [$mterm getName]] && ![$mterm hasDefaultAntennaModel]} {
      [$mterm createDefaultAntennaModel] addGateAreaEntry [dict get $gate_areas [$mterm getName]]
    }
  }
}

# Remember the layout before the change
set before [dict create]
set places [dict create]
set unit_controls [dict create]
set register_leaves [dict create]
set leaf_pattern clknet_leaf_*_clock_leaf_*
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} {
    continue
  }
  dict set before [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" && [string match $leaf_pattern [[$clock_pin getNet] getName]]} {
    dict incr register_leaves [[$clock_pin getNet] getName]
  }
  if {[string match "${unit}*" [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    foreach pin {CLK SCE RESET_B SET_B} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set unit_controls $pin [[$iterm getNet] getName] 1
      }
    }
  }
}
report_scenes start

# Remember the clock tree cells
set clock_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_* $name] && ![string match clock_* $name]} {
    continue
  }
  set input [$inst findITerm A]
  set output [$inst findITerm [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "X"}]]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  dict set clock_cells $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [[$input getNet] getName] [[$output getNet] getName]]
}

# Take on the new netlist
# The spliced netlist is the released one with the unit's new register cones in place of the old.
# Cells that still serve stay where they are, and new cells get a place near their pins.
remove_fillers
global_route -start_incremental
source $::env(ECO_UPDATE_HOOK)

# Restore clock tree cells that the update dropped
# The update removes a leaf driver whose sinks all went with the old registers. The driver comes
# back in its place, with its nets, and the unit's registers join it below.
set restored 0
dict for {name cell} $clock_cells {
  if {[$block findInst $name] ne "NULL"} {
    continue
  }
  lassign $cell master x y orient input output
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set input_net [$block findNet $input]
  if {$input_net eq "NULL"} {
    error "eco: the input net $input of clock cell $name is gone"
  }
  [$inst findITerm A] connect $input_net
  set output_net [$block findNet $output]
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block $output]
    $output_net setSigType CLOCK
  }
  [$inst findITerm [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "X"}]] connect $output_net
  incr restored
}
puts "ECO: $restored clock tree cells restored"

# Collect the added and removed cells
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}
set now [dict create]
foreach inst [$block getInsts] {
  dict set now [$inst getName] 1
}
set removed {}
foreach name [dict keys $before] {
  if {![dict exists $now $name]} {
    lappend removed $name
  }
}
puts "ECO: [llength $added] cells added, [llength $removed] cells removed"

# Legalize cells
# Every other cell is locked, so that only the given cells move.
proc legalize_cells {movable} {
  set free [dict create]
  foreach inst $movable {
    dict set free [$inst getName] 1
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters $::padded_cells -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}

# Find cells added or resized since a snapshot
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    if {![string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} {
      dict set cells [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $cells
}
proc changed_since {cells} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![string match sky130_fd_sc_hd__fill_* $master] && (![dict exists $cells $name] || [dict get $cells $name] ne $master)} {
      lappend found $inst
    }
  }
  return $found
}

# Route the nets of changed cells again
lassign [split $signal_layers -] bottom_layer top_layer
proc route_detail {label} {
  detailed_route -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer \
    -output_drc $::results/drc_$label.rpt -verbose 1
  set markers 0
  if {[file exists $::results/drc_$label.rpt]} {
    set markers [regexp -all -line {^\s*violation type} [read [open $::results/drc_$label.rpt]]]
  }
  puts "ECO: detailed routing $label left $markers markers"
  set ::extracted_last 0
  return $markers
}
proc route_changed {cells label} {
  set touched [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: $label: [llength $cells] cells changed, [dict size $touched] nets to route again"
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_scenes $label
  write_db $::results/$label.odb

  # Stop short of a long detailed route
  # Detailed routing starts only with setup nearly met on global routes, within 3% of the clk_smp
  # period, as in the routing stage.
  set floor [expr {-0.03 * [get_property [lindex [get_clocks clk_smp] 0] period]}]
  if {[set worst [worst_of max]] < $floor} {
    error "eco: setup slack $worst ns on global routes after $label is below $floor ns"
  }
  return [route_detail $label]
}

# Repair with the released cells held
# The repair then buffers and sizes only new logic and the estimator's own cells, which are
# placed again anyway, and no other released cell moves. The test
# controls are freed for the slew repair, as in the routed ECO stage, since sign-off holds
# their nets to the slew limit too. Hold cells are listed for the clock check's budget.
set setup_margin 0.2
set hold_margin 0.1
set test_controls [get_ports {test_mode scan_en}]
close [open $results/hold_cells.txt w]
proc worst_of {side} {
  set worst {}
  foreach scene {ss_func ss_shift ff_func ff_shift} {
    set paths [find_timing_paths -scenes $scene -path_delay $side -sort_by_slack]
    if {[llength $paths]} {
      set slack [get_property [lindex $paths 0] slack]
      if {$worst eq {} || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}
proc repair_new {label {only_failing 0}} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::before [$inst getName]] && ![string match "${::unit}*" [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis $::test_controls
  }
  repair_design -slew_margin 5 -cap_margin 5
  read_modes
  if {!$only_failing || [worst_of max] < $::setup_margin} {
    repair_timing -setup -setup_margin $::setup_margin -skip_last_gasp
  }
  set cells [cell_snapshot]
  if {!$only_failing || [worst_of min] < 0} {
    repair_timing -hold -hold_margin $::hold_margin
  }
  set hold_cells [lmap inst [changed_since $cells] { $inst getName }]
  set file [open $::results/hold_cells.txt a]
  foreach name $hold_cells {
    puts $file $name
  }
  close $file
  puts "ECO: $label repair added [llength $hold_cells] hold cells"
  foreach inst $held {
    $inst setDoNotTouch 0
  }
}

# Place and repair the new logic
# The router's update leaves new cells near their pins, which for a cone of new cells is no
# place at all. Global placement places the unit again, its kept cells with the new ones, with
# every other cell locked, so the unit sits between the registers and ports that it connects.
set movable $added
foreach inst [$block getInsts] {
  if {[string match "${unit}*" [$inst getName]] && [dict exists $before [$inst getName]]} {
    lappend movable $inst
  }
}
set free [dict create]
foreach inst $movable {
  dict set free [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_placement -skip_io -timing_driven -density $place_density
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
legalize_cells $movable

# Join the unit's registers to their clock, reset and scan enable
# A register of the unit takes the nearest leaf of the main clock tree that has room within
# reach. A leaf takes no more sinks than it had when the tree was built and balanced, and 20 at
# most, the tree's cluster size. The leaves are those nets of the main tree's
# local trees that clocked released registers, so every register keeps the phase and group of its
# clock. The unit has more registers than before, and those left over are clustered by place, 20
# at most, each cluster on a new leaf driver of the same cell as its nearest leaf, from that leaf's
# own input, so that the new leaves match their neighbours' latency. Reset and scan enable come
# from the nearest branch that served the unit's old registers.
proc nearest_net {names x y} {
  set best {}
  set best_distance {}
  foreach name [dict keys $names] {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}
set leaf_room 20
set leaf_reach [expr {60 * $dbu}]
set cluster_reach [expr {80 * $dbu}]
set unit_registers {}
foreach inst $movable {
  if {[$inst findITerm CLK] ne "NULL"} {
    lappend unit_registers $inst
    [$inst findITerm CLK] disconnect
  }
}
set leaves [dict create]
foreach name [dict keys $register_leaves] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set sinks 0
    foreach iterm [$net getITerms] {
      incr sinks [expr {[[$iterm getMTerm] getName] eq "CLK"}]
    }
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    dict set leaves [$net getName] [list $net $sinks $x $y [expr {min($leaf_room, [dict get $register_leaves $name])}]]
  }
}
proc nearest_leaf {x y with_room} {
  set best {}
  set best_distance {}
  dict for {name leaf} $::leaves {
    lassign $leaf net sinks lx ly room
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {(!$with_room || $sinks < $room) && ($best eq {} || $distance < $best_distance)} {
      set best $name
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Keep every leaf in the tree
# A leaf that served only old registers of the unit takes the nearest of the unit's registers
# first, so that no driver of the tree is left without sinks.
set taken [dict create]
dict for {name leaf} $leaves {
  lassign $leaf net sinks lx ly room
  if {$sinks > 0} {
    continue
  }
  set best {}
  set best_distance {}
  foreach inst $unit_registers {
    if {[dict exists $taken [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  [$best findITerm CLK] connect $net
  dict set taken [$best getName] 1
  dict set leaves $name [list $net 1 $lx $ly $room]
}

# Fill the leaves within reach
set left {}
foreach inst $unit_registers {
  if {[dict exists $taken [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [nearest_leaf $x $y 1] name distance
  if {$name eq {} || $distance > $leaf_reach} {
    lappend left $inst
    continue
  }
  lassign [dict get $leaves $name] net sinks lx ly room
  [$inst findITerm CLK] connect $net
  dict set leaves $name [list $net [expr {$sinks + 1}] $lx $ly $room]
}

# Cluster the rest on new leaves
# A new leaf driver hangs on the nearest net of the level above the leaves that has taken fewer
# than two new leaves, with the cell of that net's leaves, so that no such net grows by more than
# two loads or by a long wire.
set parents [dict create]
dict for {name leaf} $leaves {
  set leaf_driver [[[lindex $leaf 0] getFirstOutput] getInst]
  set parent [[$leaf_driver findITerm A] getNet]
  if {[$parent getFirstOutput] ne "NULL"} {
    lassign [[[$parent getFirstOutput] getInst] getLocation] px py
    dict set parents [$parent getName] [list $parent [$leaf_driver getMaster] $px $py 0]
  }
}
set parent_room 2
proc nearest_parent {x y} {
  set best {}
  set best_distance {}
  dict for {name parent} $::parents {
    lassign $parent net master px py taken
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$taken < $::parent_room && ($best eq {} || $distance < $best_distance)} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "eco: no net of the clock tree's upper level has room for a new leaf"
  }
  return $best
}
set on_leaves [expr {[llength $unit_registers] - [llength $left]}]
set new_leaves {}
while {[llength $left]} {
  set seed [lindex $left 0]
  lassign [$seed getLocation] sx sy
  set ranked [lsort -integer -index 0 [lmap inst $left {
    lassign [$inst getLocation] x y
    list [expr {abs($x - $sx) + abs($y - $sy)}] $inst
  }]]
  set cluster {}
  foreach pair $ranked {
    if {[llength $cluster] >= $leaf_room || [lindex $pair 0] > $cluster_reach} {
      break
    }
    lappend cluster [lindex $pair 1]
  }
  set left [lmap inst $left { expr {$inst in $cluster ? [continue] : $inst} }]
  set cx [expr {round([tcl::mathop::+ {*}[lmap inst $cluster { lindex [$inst getLocation] 0 }]] / double([llength $cluster]))}]
  set cy [expr {round([tcl::mathop::+ {*}[lmap inst $cluster { lindex [$inst getLocation] 1 }]] / double([llength $cluster]))}]
  set parent_name [nearest_parent $cx $cy]
  lassign [dict get $parents $parent_name] parent master px py taken
  dict set parents $parent_name [list $parent $master $px $py [expr {$taken + 1}]]
  set index [llength $new_leaves]
  set driver [odb::dbInst_create $block $master "clock_eco1_leaf_$index"]
  set net [odb::dbNet_create $block "clock_eco1_leaf_${index}_net"]
  $net setSigType CLOCK
  [$driver findITerm A] connect $parent
  [$driver findITerm Y] connect $net
  foreach inst $cluster {
    [$inst findITerm CLK] connect $net
  }
  $driver setLocation $cx $cy
  $driver setPlacementStatus PLACED
  lappend new_leaves $driver
}
puts "ECO: $on_leaves registers of the unit on the tree's leaves, [expr {[llength $unit_registers] - $on_leaves}] on [llength $new_leaves] new leaves"
legalize_cells $new_leaves

# Join reset and scan enable
set joined 0
foreach inst $unit_registers {
  lassign [$inst getLocation] x y
  foreach pin {SCE RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![dict exists $unit_controls $pin]} {
      continue
    }
    set control [nearest_net [dict get $unit_controls $pin] $x $y]
    if {$control eq {}} {
      error "eco: no driven $pin net of the unit's old registers"
    }
    if {[$iterm getNet] ne $control} {
      $iterm disconnect
      $iterm connect $control
    }
  }
  incr joined
}
puts "ECO: $joined registers of the unit joined to their reset and scan enable"

estimate_parasitics -placement
report_scenes placed
repair_new placed
set placed_again [changed_since $before]
foreach name [dict keys $free] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [dict exists $before $name]} {
    lappend placed_again $inst
  }
}
legalize_cells $placed_again
set markers [route_changed $placed_again global]

# Repair on extracted wires
# Up to two rounds repair slew, setup only where it has less than its margin and hold only where
# it fails, so that the change stays small.
proc extract_and_report {label} {
  extract_parasitics -ext_model_file $::rc_rules
  write_spef $::results/$label.spef
  read_spef $::results/$label.spef
  report_scenes $label
  puts "ECO: $label: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
  set ::extracted_last 1
}
extract_and_report routed
for {set round 1} {$round <= 2 && ([worst_of max] < $setup_margin || [worst_of min] < 0 || [sta::max_slew_violation_count] > 0)} {incr round} {
  set cells [cell_snapshot]
  global_route -start_incremental
  repair_new "routed round $round" 1
  legalize_cells [changed_since $cells]
  set markers [route_changed [changed_since $cells] round$round]
  extract_and_report round$round
}

# Repair antennas with margin
# The margin is that of the routed ECO stage, where its reason is given. Rerouted long nets can
# break the rule again, so the repair runs up to three rounds.
set antenna_margin 90
for {set round 1} {$round <= 3 && [check_antennas -report_file $results/antenna_round$round.rpt] > 0} {incr round} {
  set cells [cell_snapshot]
  global_route -start_incremental
  repair_antennas -jumper_only -ratio_margin $antenna_margin
  repair_antennas sky130_fd_sc_hd__diode_2 -diode_only -ratio_margin $antenna_margin
  legalize_cells [changed_since $cells]
  set markers [route_changed [changed_since $cells] antenna$round]
}

# Route once more after an extraction
# Extraction drops the router's patches, so the layout is written only after a detailed route.
if {$extracted_last} {
  set markers [route_detail final]
}

# Fill the rows
set fill_cells {
  sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Count the change
# The list names every released cell that went, moved or changed size, and every added cell.
set moved 0
set resized 0
set change_list [open $results/changed_cells.txt w]
foreach name $removed {
  puts $change_list "removed $name"
}
foreach inst [changed_since $before] {
  if {![dict exists $before [$inst getName]]} {
    puts $change_list "added [$inst getName]"
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  set master [dict get $before $name]
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
    puts $change_list "resized $name"
  }
  if {[dict get $places $name] ne [$inst getLocation]} {
    incr moved
    puts $change_list "moved $name"
  }
}
close $change_list
set after [llength [changed_since $before]]
puts "ECO: $after cells added or resized, $resized resized, $moved moved, [llength $removed] removed"

# Write the layout
write_db $results/$design_name.odb
write_def $results/$design_name.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $results/$design_name.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $results/${design_name}_power.v

# Trace the scan chains
# Each chain runs from its scan_in port through scan inputs, lockup latches and the buffers and
# inverter pairs of repair to its end gate. The list gives the flops in shift order, as the scan
# shift test reads it.
proc chain_step {net inverted} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    set kind {}
    if {$pin eq "SCD"} {
      set kind flop
    } elseif {[string match *dlx* $master] && $pin eq "D"} {
      set kind latch
    } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
      set kind end
    }
    if {$kind ne {}} {
      if {$inverted} {
        error "eco: the chain reaches [$inst getName] inverted"
      }
      return [list $kind $inst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "A"} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {__(bufbuf|bufinv|buf|inv|dlygate[a-z0-9]*|dlymetal[a-z0-9]*|clkbuf|clkinv|clkinvlp|clkdlybuf[a-z0-9]*)_[0-9]+$} $master -> kind]} {
      continue
    }
    set inverting [expr {$kind in {bufinv inv clkinv clkinvlp}}]
    set output [$inst findITerm [expr {$inverting ? "Y" : "X"}]]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set next [chain_step [$output getNet] [expr {$inverted ^ $inverting}]]
    if {$next ne {}} {
      return $next
    }
  }
  return {}
}
set chain_clocks {}
foreach line [split [read [open $::env(START_CHAINS)]] \n] {
  if {[regexp {^chain (\d+) (\S+) } $line -> index clock]} {
    dict set chain_clocks $index $clock
  }
}
set chain_list [open $results/scan_chains.txt w]
dict for {index clock} $chain_clocks {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set members {}
  while {1} {
    lassign [chain_step $net 0] kind inst
    if {$kind eq {}} {
      error "eco: chain $index breaks after [llength $members] flops at net [$net getName]"
    }
    if {$kind eq "end"} {
      break
    }
    if {$kind eq "flop"} {
      lappend members [$inst getName]
    }
    set net [[$inst findITerm Q] getNet]
  }
  puts $chain_list "chain $index $clock [llength $members]"
  foreach name $members {
    puts $chain_list "  $name"
  }
  puts "ECO: chain $index, [llength $members] flops"
}
close $chain_list

# Time the result
# The database and the DEF are written first, since extraction drops the router's patches.
extract_parasitics -ext_model_file $rc_rules
write_spef $results/eco.spef
read_spef $results/eco.spef
report_scenes eco
puts "ECO: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
set antenna_nets [check_antennas -report_file $results/antenna.rpt]
puts "ECO: $antenna_nets antenna violations, $markers routing markers"
puts "ECO: [expr {[clock seconds] - $start}] s"
