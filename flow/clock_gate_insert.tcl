# SRAM clock gates on the routed layout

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
set results $::env(RESULTS_DIR)
file mkdir $results
set start [clock seconds]

# Set up timing
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
report_scenes start

# Give SRAM pins their antenna gate area
# The kit's LEF states none, so antenna repair would take the SRAM pins for plain metal.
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

# Read the gates of the synthesized patch
set gates {}
foreach line [lrange [split [string trim [read [open $::env(CLOCK_GATES)]]] \n] 1 end] {
  lappend gates [split $line ,]
}
if {[llength $gates] != 16} {
  error "clock gates: [llength $gates] gates listed, 16 expected"
}

# List the released cells
set file [open $results/start_cells.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sky130_fd_sc_hd__fill_* $master]} {
    puts $file [list [$inst getName] $master {*}[$inst getLocation]]
  }
}
close $file

# Put each gate in place of the branch's last buffer
# The gate sits where the buffer 30 um before the macro pin sat, and drives the same short wire,
# so that the branch above it is kept. Beside it, an inverter turns the port's chip select into a
# select, the port's select register takes it on the gated clock, and an OR of the two enables
# the gate.
remove_fillers
global_route -start_incremental
set inverter_cell sky130_fd_sc_hd__inv_2
set or_cell sky130_fd_sc_hd__or2_2
set added {}
set removed {}
set touched [dict create]
proc place_beside {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
foreach row $gates {
  lassign $row gate master macro clock_pin select_pin register register_master
  set macro_inst [$block findInst $macro]
  if {$macro_inst eq "NULL"} {
    error "clock gates: no macro $macro"
  }
  set clock_net [[$macro_inst findITerm $clock_pin] getNet]
  set select_net [[$macro_inst findITerm $select_pin] getNet]
  set driver [$clock_net getFirstOutput]
  if {$driver eq "NULL" || ![string match sky130_fd_sc_hd__clkbuf_* [[[$driver getInst] getMaster] getName]]} {
    error "clock gates: $macro/$clock_pin is not driven by a branch buffer"
  }
  set buffer [$driver getInst]
  set branch_net [[$buffer findITerm A] getNet]
  lassign [$buffer getLocation] x y
  set orient [$buffer getOrient]
  lappend removed [$buffer getName]
  $buffer setDoNotTouch 0
  foreach net [list $branch_net $clock_net $select_net] {
    $net setDoNotTouch 0
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $buffer

  set cell [odb::dbInst_create $block [$db findMaster $master] $gate]
  place_beside $cell $x $y $orient
  $cell setDoNotTouch 0
  [$cell findITerm CLK] connect $branch_net
  [$cell findITerm GCLK] connect $clock_net

  regsub {\.u_cell$} $gate {} wrapper
  regsub {\.[^.]*$} $wrapper {} bank
  set port [string index $clock_pin end]
  set selected [odb::dbNet_create $block ${wrapper}.select]
  set held [odb::dbNet_create $block ${bank}.select${port}_q]
  set enable [odb::dbNet_create $block ${wrapper}.enable]

  set inverter [odb::dbInst_create $block [$db findMaster $inverter_cell] ${wrapper}.select_inv]
  place_beside $inverter $x $y $orient
  [$inverter findITerm A] connect $select_net
  [$inverter findITerm Y] connect $selected

  set flop [odb::dbInst_create $block [$db findMaster $register_master] $register]
  place_beside $flop $x $y $orient
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm D] connect $selected
  [$flop findITerm Q] connect $held

  set either [odb::dbInst_create $block [$db findMaster $or_cell] ${wrapper}.enable_or]
  place_beside $either $x $y $orient
  [$either findITerm A] connect $selected
  [$either findITerm B] connect $held
  [$either findITerm X] connect $enable
  [$cell findITerm GATE] connect $enable
  $cell setDoNotTouch 1
  foreach net [list $branch_net $clock_net] {
    $net setDoNotTouch 1
  }

  lappend added $cell $inverter $flop $either
  foreach net [list $branch_net $clock_net $select_net $selected $held $enable] {
    dict set touched [$net getName] $net
  }
  puts "Clock gates: $gate replaces [lindex $removed end] at $macro/$clock_pin"
}
global_connect

# Legalize the new cells
# Every other cell is locked, so that only the gates and their inverters move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "Clock gates: %-48s at %.2f %.2f" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Route the changed nets again
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Clock gates: [llength $added] cells added, [llength $removed] removed, [dict size $touched] nets to route again"
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes global
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $results/drc_insert.rpt -verbose 1
set markers 0
if {[file exists $results/drc_insert.rpt]} {
  set markers [regexp -all -line {^\s*violation type} [read [open $results/drc_insert.rpt]]]
}
puts "Clock gates: detailed routing left $markers markers"

# Write the layout
set file [open $results/changed_cells.txt w]
foreach name $removed {
  puts $file "removed $name"
}
foreach inst $added {
  puts $file "added [$inst getName]"
}
close $file
write_db $results/$design_name.odb
write_def $results/$design_name.def
puts "Clock gates: [expr {[clock seconds] - $start}] s"
