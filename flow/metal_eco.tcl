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
# reset of the edge before and a spare NOR2 gives rst_n & ~flop to the enables in place of ~rst_n.
set changed_nets [dict create]
set edits {}
set sites [lrange [split [string trim [read [open $::env(ECO_SITES)]]] \n] 1 end]
set index 0
foreach line $sites {
  lassign [split $line ,] inverter_name flop_name gate_name
  set inverter [$block findInst $inverter_name]
  if {$inverter eq "NULL"} {
    error "metal ECO: no inverter $inverter_name"
  }
  set reset_net [[$inverter findITerm A] getNet]
  set enable_net [[$inverter findITerm Y] getNet]
  set flop [spare_of $flop_name sky130_fd_sc_hd__sdfxtp_1]
  set gate [spare_of $gate_name sky130_fd_sc_hd__nor2_1]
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
  set release_net [odb::dbNet_create $block release_edge_$index]
  move_pin $flop_name D $reset_net
  move_pin $gate_name A $enable_net
  move_pin $gate_name B $flop_net
  move_pin $gate_name Y $release_net
  foreach load $loads {
    move_pin {*}$load $release_net
  }
  puts [format "Metal ECO: site %d at %s: %s, %s, %d enables" $index $inverter_name $flop_name $gate_name [llength $loads]]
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
extract_parasitics -ext_model_file $rc_rules
write_spef $results/eco.spef
read_spef $results/eco.spef
report_scenes eco

# Report the paths of the new enables
foreach scene {ss_func ff_func ss_capture ff_capture} {
  set side [expr {[string match ss_* $scene] ? "max" : "min"}]
  foreach net [dict values $changed_nets] {
    if {![string match release_edge_* [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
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
}

# Check antennas and save the layout
set antenna_nets [check_antennas -report_file $results/antenna.rpt]
write_db $results/$design_name.odb
write_def $results/$design_name.def
puts "Metal ECO: $cell_changes cell changes, [dict size $changed_nets] nets routed again"
puts "Metal ECO: $antenna_nets antenna violations, $markers routing markers"
puts "Metal ECO: done in [expr {[clock seconds] - $start}] s"
