# SRAM clock gate ECO

source [file join [file dirname [info script]] settings.tcl]

# Read libraries and the gated layout
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(FAST_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(INSERT_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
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

# Read the extracted wires
# The parasitics come from the open extractor, as in the routed ECO stage of release 1.0.
read_spef $::env(ECO_SPEF)
report_scenes extracted

# Remember the cells of the released layout
# The change is counted against release 1.1, whose cells the insertion stage listed before it
# replaced the 16 branch buffers.
set before [dict create]
set places [dict create]
foreach line [split [read [open $::env(START_CELLS)]] \n] {
  if {[llength $line] == 4} {
    lassign $line name master x y
    dict set before $name $master
    dict set places $name [list $x $y]
  }
}
if {[dict size $before] == 0} {
  error "clock gates: no released cells in $::env(START_CELLS)"
}

# Read the gates
set gates {}
foreach line [lrange [split [string trim [read [open $::env(CLOCK_GATES)]]] \n] 1 end] {
  lappend gates [split $line ,]
}

# Report the enable paths
# A gate's latch is open while its clock is low, so its enable must settle before the rising edge
# at the gate and hold after it. Setup is reported at ss and hold at ff, in mode func.
set file [open $results/enable_paths.csv w]
puts $file "gate,setup_slack_ss_ns,hold_slack_ff_ns,startpoint"
foreach row $gates {
  set gate [lindex $row 0]
  set pin [get_pins $gate/GATE]
  set setup [lindex [find_timing_paths -scenes ss_func -path_delay max -to $pin] 0]
  set hold [lindex [find_timing_paths -scenes ff_func -path_delay min -to $pin] 0]
  if {$setup eq {} || $hold eq {}} {
    error "clock gates: no timed enable path to $gate"
  }
  set from [get_full_name [get_property $setup startpoint]]
  puts $file [format "%s,%.4f,%.4f,%s" $gate [get_property $setup slack] [get_property $hold slack] $from]
  puts [format "Clock gates: enable of %-44s setup %.3f ns at ss, hold %.3f ns at ff, from %s" \
    $gate [get_property $setup slack] [get_property $hold slack] $from]
}
close $file

# Measure a clock arrival
proc arrival {pin} {
  get_property $pin arrival_max_rise
}
proc arrival_fast {pin} {
  get_property $pin arrival_min_rise
}
proc miss {pin target} {
  lassign $target slow fast
  expr {max(abs([arrival $pin] - $slow), abs([arrival_fast $pin] - $fast))}
}

# Read the measured arrivals
set measured {}
foreach line [lrange [split [string trim [read [open $::env(ARRIVALS)]]] \n] 1 end] {
  lassign [split $line ,] name slow fast
  dict set measured $name [list $slow $fast]
}
lassign [dict get $measured flops] base_slow base_fast

# Find the cells of a gated branch
# The walk goes up from the gate through the branch's buffers, whose names end in a number, and
# collects its delays, up to the tap on the trunk.
proc branch_cells {gate} {
  set pads {}
  set buffers {}
  set net [[[$::block findInst $gate] findITerm CLK] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set name [$inst getName]
    if {[string match *_delay_* $name]} {
      lappend pads $inst
    } elseif {[regexp {^clock_.*_[0-9]+$} $name]} {
      lappend buffers $inst
    } else {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list $pads $buffers]
}

# Resize a branch toward its target
# Pads take any clock buffer or delay size, and the branch's own buffers only the two strongest
# clock buffers, since they drive the long wire across the channel. Each round keeps the one change
# with the smallest miss at the two corners.
set pad_masters {
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkdlybuf4s15_2
}
set buffer_masters {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
proc resize_branch {pads buffers pin target now} {
  set choices {}
  foreach pad $pads {
    lappend choices $pad $::pad_masters
  }
  foreach buffer $buffers {
    if {[[$buffer getMaster] getName] in $::buffer_masters} {
      lappend choices $buffer $::buffer_masters
    }
  }
  for {set round 0} {$round < 6} {incr round} {
    set best {}
    foreach {inst masters} $choices {
      set kept [[$inst getMaster] getName]
      foreach master $masters {
        $inst swapMaster [$::db findMaster $master]
        set tried [miss $pin $target]
        if {$tried < $now - 0.005 && ($best eq {} || $tried < [lindex $best 2])} {
          set best [list $inst $master $tried]
        }
      }
      $inst swapMaster [$::db findMaster $kept]
    }
    if {$best eq {}} {
      break
    }
    lassign $best inst master now
    $inst swapMaster [$::db findMaster $master]
    lappend ::trimmed [$inst getName]
  }
  return $now
}

# Take a pad out of a late branch
# Its loads move to its input net. It stays out only if the miss falls, and otherwise it is put
# back as it was.
proc bypass_pad {pad pin target now} {
  set name [$pad getName]
  set master [[$pad getMaster] getName]
  lassign [$pad getLocation] x y
  set orient [$pad getOrient]
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm X] getNet]
  set output_name [$output getName]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $pad} {
      lappend loads $iterm
    }
  }
  $pad setDoNotTouch 0
  $input setDoNotTouch 0
  $output setDoNotTouch 0
  foreach iterm $loads {
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
  set tried [miss $pin $target]
  if {$tried < $now - 0.005} {
    puts "Clock gates: took $name out of the branch of [get_full_name $pin]"
    lappend ::bypassed $name
    return $tried
  }
  set pad [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $pad setOrient $orient
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  set output [odb::dbNet_create $::block $output_name]
  $output setSigType CLOCK
  [$pad findITerm A] connect $input
  [$pad findITerm X] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  global_connect
  return $now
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

# Trim the gated branches
# The gate is slower than the buffer that it replaced. Every gated pin is moved by what the
# extracted measurement misses its target by, at ss and at ff: the read clocks their scheduled
# offset, as in the routed ECO stage of release 1.0, and the write clocks the mean flop arrival,
# to which the clock tree stage balanced them. Only the gated branches change.
set trim_tolerance 0.03
set start_cells [cell_snapshot]
global_route -start_incremental
set offsets [dict create]
foreach line [lrange [split [string trim [read [open $::env(SCHEDULE)]]] \n] 1 end] {
  lassign [split $line ,] group pattern offset direction
  if {![string match @* $pattern] && $direction eq "early"} {
    dict set offsets $pattern [list $group $offset]
  }
}
set trimmed {}
set bypassed {}
set trim_table [open $results/trim.csv w]
puts $trim_table "pin,group,offset_ns,miss_ss_before_ns,miss_ff_before_ns,miss_after_ns"
foreach row $gates {
  lassign $row gate master macro clock_pin
  set name $macro/$clock_pin
  set group WRITE
  set offset 0.0
  dict for {pattern entry} $offsets {
    if {[string match $pattern $name]} {
      lassign $entry group offset
    }
  }
  lassign [dict get $measured $name] slow fast
  set shift_slow [expr {($base_slow - $offset) - $slow}]
  set shift_fast [expr {($base_fast - $offset * $base_fast / $base_slow) - $fast}]
  set pin [get_pins $name]
  set target [list [expr {[arrival $pin] + $shift_slow}] [expr {[arrival_fast $pin] + $shift_fast}]]
  set now [miss $pin $target]
  puts [format "Clock gates: %-5s %-40s off by %+.3f ns at ss and %+.3f ns at ff" $group $name $shift_slow $shift_fast]
  set after [expr {max(abs($shift_slow), abs($shift_fast))}]
  if {$after > $trim_tolerance} {
    lassign [branch_cells $gate] pads buffers
    foreach inst [concat $pads $buffers] {
      $inst setDoNotTouch 0
    }
    set now [resize_branch $pads $buffers $pin $target $now]
    while {$now > $trim_tolerance && [arrival $pin] > [lindex $target 0] && [llength $pads]} {
      set pad [lindex $pads 0]
      set tried [bypass_pad $pad $pin $target $now]
      if {$tried >= $now} {
        break
      }
      set now $tried
      lassign [branch_cells $gate] pads buffers
    }
    lassign [branch_cells $gate] pads buffers
    foreach inst [concat $pads $buffers] {
      $inst setDoNotTouch 1
    }
    set after $now
    puts [format "Clock gates: %-5s %-40s trimmed to within %.3f ns" $group $name $now]
  }
  puts $trim_table [format "%s,%s,%.2f,%.4f,%.4f,%.4f" $name $group $offset $shift_slow $shift_fast $after]
}
close $trim_table
puts "Clock gates: [llength [lsort -unique $trimmed]] branch cells resized, [llength $bypassed] pads taken out"
report_scenes trimmed

# Repair the new logic where it fails
# Released cells are held, so that only the gates' inverters can be sized or buffered. The test
# controls are freed for the slew repair, since sign-off holds their nets to the slew limit too.
set setup_margin 0.2
set hold_margin 0.1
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
close [open $results/hold_cells.txt w]
if {[worst_of max] < $setup_margin || [worst_of min] < 0 || [sta::max_slew_violation_count] > 0} {
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  set test_controls [get_ports {test_mode scan_en}]
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis $test_controls
  }
  repair_design -slew_margin 5 -cap_margin 5
  read_modes
  if {[worst_of max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
  }
  set repaired [cell_snapshot]
  if {[worst_of min] < 0} {
    repair_timing -hold -hold_margin $hold_margin
  }
  set file [open $results/hold_cells.txt w]
  foreach inst [changed_since $repaired] {
    puts $file [$inst getName]
  }
  close $file
  foreach inst $held {
    $inst setDoNotTouch 0
  }
}

# Legalize the changed cells
# Every other cell is locked, so that only new and resized cells move.
set changed [changed_since $start_cells]
set free [dict create]
foreach inst $changed {
  dict set free [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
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
global_connect

# Route the changed nets again
# Pads that were taken out leave their loads on the input net, which is routed again too.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach row $gates {
  set gate [lindex $row 0]
  set net [[[$block findInst $gate] findITerm CLK] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL" && [string match clock_* [[$driver getInst] getName]]} {
    dict set touched [$net getName] $net
    if {![regexp {_(delay_.*|[0-9]+)$} [[$driver getInst] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Clock gates: [llength $changed] cells added or resized, [dict size $touched] nets to route again"
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes global
lassign [split $signal_layers -] bottom_layer top_layer
proc route_detail {label} {
  detailed_route -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer \
    -output_drc $::results/drc_$label.rpt -verbose 1
  set markers 0
  if {[file exists $::results/drc_$label.rpt]} {
    set markers [regexp -all -line {^\s*violation type} [read [open $::results/drc_$label.rpt]]]
  }
  puts "Clock gates: detailed routing $label left $markers markers"
  return $markers
}
set markers [route_detail trim]

# Repair antennas with margin
# The margin is that of the routed ECO stage of release 1.0, where its reason is given.
set antenna_margin 90
for {set round 1} {$round <= 3 && [check_antennas -report_file $results/antenna_round$round.rpt] > 0} {incr round} {
  set cells [cell_snapshot]
  global_route -start_incremental
  repair_antennas -jumper_only -ratio_margin $antenna_margin
  repair_antennas sky130_fd_sc_hd__diode_2 -diode_only -ratio_margin $antenna_margin
  set changed [changed_since $cells]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  global_route -end_incremental
  set markers [route_detail antenna$round]
}

# Fill the rows
set fill_cells {
  sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Count the change against release 1.1
set moved 0
set resized 0
set added 0
set now [dict create]
set change_list [open $results/changed_cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match sky130_fd_sc_hd__fill_* $master]} {
    continue
  }
  dict set now $name 1
  if {![dict exists $before $name]} {
    incr added
    puts $change_list "added $name"
    continue
  }
  if {[dict get $before $name] ne $master} {
    incr resized
    puts $change_list "resized $name"
  }
  if {[dict get $places $name] ne [$inst getLocation]} {
    incr moved
    puts $change_list "moved $name"
  }
}
set removed 0
foreach name [dict keys $before] {
  if {![dict exists $now $name]} {
    incr removed
    puts $change_list "removed $name"
  }
}
close $change_list
puts "Clock gates: against release 1.1, $added cells added, $resized resized, $moved moved, $removed removed"

# Write the layout
write_db $results/$design_name.odb
write_def $results/$design_name.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $results/$design_name.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $results/${design_name}_power.v

# Time the result
# The database and the DEF are written first, since extraction drops the router's patches.
extract_parasitics -ext_model_file $rc_rules
write_spef $results/eco.spef
read_spef $results/eco.spef
report_scenes eco
puts "Clock gates: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
set antenna_nets [check_antennas -report_file $results/antenna.rpt]
puts "Clock gates: $antenna_nets antenna violations, $markers routing markers"
puts "Clock gates: [expr {[clock seconds] - $start}] s"
