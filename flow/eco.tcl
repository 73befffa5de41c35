# Routed closure

source [file join [file dirname [info script]] settings.tcl]

# Read libraries and routed layout
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(FAST_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(ROUTE_ODB)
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

# Read the extracted wires
# The parasitics come from the same extraction as sign-off and the clock check, since the
# router's own extraction and timer placed the gate-state clock pins 0.2 ns later than those do.
read_spef $::env(ECO_SPEF)
report_scenes extracted

# Remember the cells before the change
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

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

# Find the pads of an SRAM clock branch
# The delays sit between the branch's tap and its strong buffer. The walk goes up from the pin
# through the branch's buffers, whose names end in a number, and through a clock gate that ends
# the branch, collects the delays and stops at the tap.
set clock_gate_pattern sky130_fd_sc_hd__sdlclkp_*
proc branch_pads {pin_name} {
  set iterm [[$::block findInst [lindex [split $pin_name /] 0]] findITerm [lindex [split $pin_name /] 1]]
  set pads {}
  set net [$iterm getNet]
  while {1} {
    set source {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set source [$other getInst]
      }
    }
    if {$source eq {}} {
      break
    }
    set name [$source getName]
    if {[string match $::clock_gate_pattern [[$source getMaster] getName]]} {
      set net [[$source findITerm CLK] getNet]
      continue
    }
    if {[string match *_delay_* $name]} {
      lappend pads $source
    } elseif {![regexp {^clock_.*_[0-9]+$} $name]} {
      break
    }
    set net [[$source findITerm A] getNet]
  }
  if {![llength $pads]} {
    puts "ECO: no pads found on the branch of $pin_name"
  }
  return $pads
}

# Strengthen clock gates over the slew limit
# The repair leaves clock nets alone, so a gate whose output misses the SDC's limit on the
# extracted wire takes the strongest size. Its gated flops then see their clock up to 0.15 ns
# earlier, which the skew limit of 0.7 ns leaves room for.
set slew_limit 0.5
set gate_cell sky130_fd_sc_hd__sdlclkp_4
proc pin_slew {pin} {
  with_output_to_variable text [list report_slews -scenes ss_func -digits 4 $pin]
  tcl::mathfunc::max 0.0 {*}[regexp -all -inline {[0-9]+\.[0-9]+} [lrange $text 1 end]]
}
set strengthened 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sky130_fd_sc_hd__sdlclkp_* $master] || $master eq $gate_cell} {
    continue
  }
  if {[pin_slew [get_pins "[$inst getName]/GCLK"]] > $slew_limit} {
    $inst setDoNotTouch 0
    $inst swapMaster [$db findMaster $gate_cell]
    $inst setDoNotTouch 1
    incr strengthened
  }
}
puts "ECO: $strengthened clock gates strengthened"

# Trim the scheduled branches
# Each scheduled SRAM clock pin is moved by what the extracted measurement misses its offset by,
# at ss and at ff. Its pads are resized one at a time toward that, and the change with the
# smallest miss at the two corners is kept. The clock tree stage keeps the pads from repair, so
# they are freed only while they are resized.
set trim_tolerance 0.05
set pad_masters {
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkdlybuf4s15_2
}
# Resize pads toward a target
proc resize_pads {pads pin target now} {
  for {set round 0} {$round < 4} {incr round} {
    set best {}
    foreach pad $pads {
      set kept [[$pad getMaster] getName]
      foreach master $::pad_masters {
        $pad swapMaster [$::db findMaster $master]
        set tried [miss $pin $target]
        if {$tried < $now - 0.005 && ($best eq {} || $tried < [lindex $best 2])} {
          set best [list $pad $master $tried]
        }
      }
      $pad swapMaster [$::db findMaster $kept]
    }
    if {$best eq {}} {
      break
    }
    lassign $best pad master now
    $pad swapMaster [$::db findMaster $master]
    lappend ::trimmed [$pad getName]
  }
  return $now
}

# Add a pad to an early branch
# Where every pad already has its slowest size, one more goes ahead of the branch's strong
# buffer, beside it.
proc add_pad {pin_name} {
  set iterm [[$::block findInst [lindex [split $pin_name /] 0]] findITerm [lindex [split $pin_name /] 1]]
  set input {}
  set net [$iterm getNet]
  set gate [[$net getFirstOutput] getInst]
  if {[string match $::clock_gate_pattern [[$gate getMaster] getName]]} {
    set net [[$gate findITerm CLK] getNet]
  }
  while {[set driver [$net getFirstOutput]] ne "NULL" && [regexp {^clock_.*_[0-9]+$} [[$driver getInst] getName]]
    && ![string match *_delay_* [[$driver getInst] getName]]} {
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
  }
  if {$input eq {}} {
    error "eco: no branch buffer drives $pin_name"
  }
  set strong [$input getInst]
  lassign [$strong getLocation] x y
  regsub {_[0-9]+$} [$strong getName] {} base
  set held [$strong isDoNotTouch]
  set net_held [[$input getNet] isDoNotTouch]
  $strong setDoNotTouch 0
  [$input getNet] setDoNotTouch 0
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_1 -load_pins [get_pins "[$strong getName]/A"] \
    -location [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]] -buffer_name ${base}_delay_eco -net_name ${base}_delay_eco
  set pad [[[$input getNet] getFirstOutput] getInst]
  $strong setDoNotTouch $held
  [[$pad findITerm A] getNet] setDoNotTouch $net_held
  puts "ECO: added [$pad getName] ahead of [$strong getName]"
  return $pad
}

# Take an added pad out again
# The branch's strong buffer is held from repair, so it is freed while its input moves back.
proc remove_pad {pad} {
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $pad} {
      set load [$iterm getInst]
      set held [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input
      $load setDoNotTouch $held
    }
  }
  puts "ECO: took [$pad getName] out again"
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
}

set trimmed {}
foreach line [lrange [split [string trim [read [open $::env(SCHEDULE)]]] \n] 1 end] {
  lassign [split $line ,] group pattern offset direction
  if {[string match @* $pattern]} {
    continue
  }
  set sign [expr {$direction eq "early" ? 1 : -1}]
  dict for {name pair} $measured {
    if {$name eq "flops" || ![string match $pattern $name]} {
      continue
    }
    lassign $pair slow fast
    set realized_slow [expr {$sign * ($base_slow - $slow)}]
    set realized_fast [expr {$sign * ($base_fast - $fast)}]
    set wanted_fast [expr {$offset * $base_fast / $base_slow}]
    set shift_slow [expr {$sign * ($realized_slow - $offset)}]
    set shift_fast [expr {$sign * ($realized_fast - $wanted_fast)}]
    set pin [get_pins $name]
    set target [list [expr {[arrival $pin] + $shift_slow}] [expr {[arrival_fast $pin] + $shift_fast}]]
    set now [miss $pin $target]
    puts [format "ECO: %-3s %-40s off by %.3f ns at ss and %.3f ns at ff" $group $name $shift_slow $shift_fast]
    if {max(abs($shift_slow), abs($shift_fast)) <= $trim_tolerance} {
      continue
    }
    set pads [branch_pads $name]
    foreach pad $pads {
      $pad setDoNotTouch 0
    }
    set now [resize_pads $pads $pin $target $now]
    for {set added 0} {$added < 2 && $now > $trim_tolerance && [arrival $pin] < [lindex $target 0]} {incr added} {
      set pad [add_pad $name]
      set tried [resize_pads [concat $pads [list $pad]] $pin $target [miss $pin $target]]
      if {$tried >= $now - 0.005} {
        remove_pad $pad
        break
      }
      lappend pads $pad
      lappend trimmed [$pad getName]
      set now $tried
    }
    foreach pad $pads {
      $pad setDoNotTouch 1
    }
    puts [format "ECO: %-3s %-40s trimmed to within %.3f ns" $group $name $now]
  }
}
puts "ECO: [llength [lsort -unique $trimmed]] branch pads resized"

# Free the test controls
# The SDCs hold test_mode and scan_en constant, so the repair would pass over their nets, yet
# sign-off holds those pins to the slew limit as well.
set test_controls [get_ports {test_mode scan_en}]
foreach mode $::timing_modes {
  set_mode $mode
  unset_case_analysis $test_controls
}

# Repair slew on extracted wires
# A grade's settings may give a slew margin, in percent of the limit.
global_route -start_incremental
if {[info exists slew_margin]} {
  repair_design -slew_margin $slew_margin
} else {
  repair_design
}

# Hold the test controls again
read_modes

# Collect the changed cells
proc changed_cells {} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::before $name] || [dict get $::before $name] ne [[$inst getMaster] getName]} {
      lappend found $inst
    }
  }
  return $found
}
set changed [changed_cells]
puts "ECO: [llength $changed] cells added or resized"

# Legalize the changed cells
# Every other cell is locked, so that only new and resized cells move.
set locked {}
set changed_names [dict create]
foreach inst $changed {
  dict set changed_names [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]]} {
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
set touched [dict create]
foreach inst $changed {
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
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental

# Route in detail
lassign [split $signal_layers -] bottom_layer top_layer
proc route_detail {label} {
  detailed_route -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer \
    -output_drc $::results/drc_$label.rpt -verbose 1
  set markers 0
  if {[file exists $::results/drc_$label.rpt]} {
    set markers [regexp -all -line {^\s*violation type} [read [open $::results/drc_$label.rpt]]]
  }
  puts "ECO: detailed routing $label left $markers markers"
  return $markers
}
set markers [route_detail eco]

# Repair antennas with margin
# The kit's cell LEF gives the pin of diode_2 a gate area that the platform LEF read by sign-off
# lacks, so the router counts every diode on a net as one more gate and reads an SRAM pin net with
# one diode 8.25 times lower than sign-off. A margin m lowers its limit to (1 - m/100) times the
# rule, and m = 100 (1 - 1/8.25) = 87.9 brings that to sign-off's limit, so 90 keeps another 18% in
# hand. Nets with more diodes read lower still. A grade's settings may give more.
if {![info exists antenna_margin]} {
  set antenna_margin 90
}
global_route -start_incremental
repair_antennas -jumper_only -ratio_margin $antenna_margin
repair_antennas sky130_fd_sc_hd__diode_2 -diode_only -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental
set markers [route_detail antenna]

# Write results
write_db $results/$design_name.odb
write_def $results/$design_name.def

# Time the result
# The database and the DEF are written first, since extraction drops the router's patches.
extract_parasitics -ext_model_file $rc_rules
write_spef $results/eco.spef
read_spef $results/eco.spef
report_scenes eco
puts "ECO: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"

# Check antennas
set antenna_nets [check_antennas -report_file $results/antenna.rpt]
puts "ECO: $antenna_nets antenna violations, $markers routing markers"

puts "ECO: [expr {[clock seconds] - $start}] s"
