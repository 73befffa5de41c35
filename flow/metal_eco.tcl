# Metal-only ECO

source [file join [file dirname [info script]] settings.tcl]

# Read libraries and the routed layout
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(FAST_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(START_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set results $::env(RESULTS_DIR)
file mkdir $results
set start [clock seconds]

# Set up timing
set ::clock_tree_built 1
set ::timing_modes {func shift capture}
source [file join [file dirname [info script]] timing.tcl]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set rc_rules $::env(RC_RULES_SLOW)

# Remember every cell and place
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set before [cell_snapshot]

# Connect a pin to another net
# A spare's input leaves its cluster's tie net, whose wire then touches a pin of another net, so
# both nets are routed again. Spares and tie nets are dont_touch, which is lifted for the edit.
proc move_pin {inst_name pin_name net} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal ECO: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    dict set ::changed_nets [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
  dict set ::changed_nets [$net getName] $net
  lappend ::edits [format "%s/%s %s -> %s" $inst_name $pin_name [expr {$old eq "NULL" ? "open" : [$old getName]}] \
    [$net getName]]
}

# Check that a cell is an unused spare of the given master
proc spare_of {inst_name master} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "metal ECO: $inst_name is not a $master"
  }
  if {![string match spare_* $inst_name]} {
    error "metal ECO: $inst_name is not a spare"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && [$iterm getMTerm] ne "NULL" && $net ne "NULL" &&
        ![string match *_tie_* [$net getName]] && [[$iterm getMTerm] getName] ni {CLK SCD SCE}} {
      error "metal ECO: spare $inst_name already drives logic on [[$iterm getMTerm] getName] ([$net getName])"
    }
  }
  return $inst
}

# Make the edits of each site
# At each inverter of the core reset that feeds SRAM clock gate enables, a spare flop takes the
# reset of the edge before from a nearby branch of the reset tree, and a spare NOR2 gives
# rst_n & ~flop through a spare buffer to the enables in place of ~rst_n. The three spares of a site
# share a cluster, so the flop's output stays short and the buffer drives the long wire.
set changed_nets [dict create]
set edits {}
set sites [lrange [split [string trim [read [open $::env(ECO_SITES)]]] \n] 1 end]
set index 0
foreach line $sites {
  lassign [split $line ,] inverter_name flop_name gate_name buffer_name reset_name
  set inverter [$block findInst $inverter_name]
  if {$inverter eq "NULL"} {
    error "metal ECO: no inverter $inverter_name"
  }
  set enable_net [[$inverter findITerm Y] getNet]
  set reset_net [$block findNet $reset_name]
  if {$reset_net eq "NULL"} {
    error "metal ECO: no net $reset_name"
  }
  set flop [spare_of $flop_name sky130_fd_sc_hd__sdfxtp_1]
  set gate [spare_of $gate_name sky130_fd_sc_hd__nor2_1]
  set buffer [spare_of $buffer_name sky130_fd_sc_hd__buf_4]
  set flop_net [[$flop findITerm Q] getNet]
  set loads {}
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  if {[llength $loads] == 0} {
    error "metal ECO: inverter $inverter_name drives no enable"
  }
  set gate_net [odb::dbNet_create $block release_gate_$index]
  set release_net [odb::dbNet_create $block release_edge_$index]
  move_pin $flop_name D $reset_net
  move_pin $gate_name A $enable_net
  move_pin $gate_name B $flop_net
  move_pin $gate_name Y $gate_net
  move_pin $buffer_name A $gate_net
  move_pin $buffer_name X $release_net
  foreach load $loads {
    move_pin {*}$load $release_net
  }
  puts [format "Metal ECO: site %d at %s: %s, %s, %s, %d enables" $index $inverter_name $flop_name $gate_name \
    $buffer_name [llength $loads]]
  incr index
}
set file [open $results/edits.txt w]
puts $file [join $edits \n]
close $file
puts "Metal ECO: [llength $edits] pin changes on [dict size $changed_nets] nets"

# Route the changed nets again
# Their wires go, every other net is held, and the router keeps to met1 to met4. Metal bridges
# mend antenna violations; no diode, repeater or other cell may be added.
foreach net [dict values $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $changed_nets [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
global_route -start_incremental
repair_antennas -jumper_only -ratio_margin 10
global_route -end_incremental
foreach net $held_nets {
  $net setDoNotTouch 0
}
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $results/drc.rpt -verbose 1
set markers 0
if {[file exists $results/drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type} [read [open $results/drc.rpt]]]
}

# Check that no cell was added, removed, resized or moved
set after [cell_snapshot]
set cell_changes 0
dict for {name value} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $value} {
    puts "Metal ECO: cell $name changed: $value -> [expr {[dict exists $after $name] ? [dict get $after $name] : {removed}}]"
    incr cell_changes
  }
}
dict for {name value} $after {
  if {![dict exists $before $name]} {
    puts "Metal ECO: cell $name added: $value"
    incr cell_changes
  }
}

# Time the change on extracted wires
# Each corner is timed on the wires of its own extraction rules, as sign-off does.
proc electrical {corner} {
  set count 0
  foreach scene [lsearch -all -inline $::scenes ${corner}_*] {
    set file $::results/electrical_$scene.rpt
    report_check_types -max_slew -max_capacitance -violators -scenes $scene > $file
    incr count [regexp -all -line {VIOLATED} [read [open $file]]]
  }
  return $count
}
set scenes [concat {*}[lmap mode $::timing_modes { list ss_$mode ff_$mode }]]
set violations 0
foreach {corner rules} [list ss $rc_rules ff $::env(RC_RULES_FAST)] {
  extract_parasitics -ext_model_file $rules
  write_spef $results/eco_$corner.spef
  read_spef $results/eco_$corner.spef
  report_scenes eco_$corner
  set count [electrical $corner]
  puts "Metal ECO: $count slew and capacitance violations at $corner"
  incr violations $count

  # Report the paths of the new enables and flops
  foreach scene [lsearch -all -inline $scenes ${corner}_*] {
    set side [expr {$corner eq "ss" ? "max" : "min"}]
    set pins {}
    foreach net [dict values $changed_nets] {
      foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && ([string match release_edge_* [$net getName]] || [string match */D $name]) &&
            ![string match spare_*_tie_* [$net getName]]} {
          lappend pins [get_pins $name]
        }
      }
    }
    foreach pin $pins {
      set paths [find_timing_paths -through $pin -scenes $scene -path_delay $side -sort_by_slack]
      if {[llength $paths]} {
        puts [format "Metal ECO: %-10s %-4s through %-50s slack %7.3f from %s" $scene $side [get_full_name $pin] \
          [get_property [lindex $paths 0] slack] [get_full_name [get_property [lindex $paths 0] startpoint]]]
      } else {
        puts [format "Metal ECO: %-10s %-4s through %-50s no path" $scene $side [get_full_name $pin]]
      }
    }
  }
}

# Check antennas and save the layout
set antenna_nets [check_antennas -report_file $results/antenna.rpt]
write_db $results/$design_name.odb
write_def $results/$design_name.def
puts "Metal ECO: $cell_changes cell changes, [dict size $changed_nets] nets routed again"
puts "Metal ECO: $violations slew and capacitance violations"
puts "Metal ECO: $antenna_nets antenna violations, $markers routing markers"
puts "Metal ECO: done in [expr {[clock seconds] - $start}] s"
