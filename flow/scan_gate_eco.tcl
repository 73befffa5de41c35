# SRAM gate test ECO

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
file mkdir $results
set start [clock seconds]

# Set up timing in three modes
# The capture mode joins the two of the earlier stages, so that repair sees its paths too.
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
set modes {func shift capture}
read_sdc -mode capture $::env(CAPTURE_SDC_FILE)
define_scene ss_capture -mode capture -liberty $slow_libraries
define_scene ff_capture -mode capture -liberty $fast_libraries
proc read_modes {} {
  read_sdc -mode func $::env(SDC_FILE)
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  read_sdc -mode capture $::env(CAPTURE_SDC_FILE)
}
set scenes [concat {*}[lmap mode $modes { list ss_$mode ff_$mode }]]
proc report_all_scenes {stage} {
  foreach scene $::scenes {
    set setup [find_timing_paths -scenes $scene -path_delay max -sort_by_slack]
    set hold [find_timing_paths -scenes $scene -path_delay min -sort_by_slack]
    set hold_ends [find_timing_paths -scenes $scene -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    puts [format "Timing: %-8s %-10s setup WNS %7.3f  hold WNS %7.3f (%d failing)" $stage $scene \
      [expr {[llength $setup] ? [get_property [lindex $setup 0] slack] : 0.0}] \
      [expr {[llength $hold] ? [get_property [lindex $hold 0] slack] : 0.0}] [llength $hold_ends]]
  }
}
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

# Read the extracted wires of release 1.2
read_spef $::env(START_SPEF)
report_all_scenes start

# Remember the released cells
set before [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sky130_fd_sc_hd__fill_* $master]} {
    dict set before [$inst getName] $master
    dict set places [$inst getName] [$inst getLocation]
  }
}

# Find the cells and snapshots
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
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# Collect the nets of the core reset
# The core reset leaves the test mode mux behind the sample clock's synchronizer and fans out
# through buffers. Every net of that tree serves as the reset of a new pin.
proc is_buffer {inst} {
  regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]
}
proc driver_through_buffers {net} {
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL" && [is_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net eq "NULL"} {
    return NULL
  }
  return [$net getFirstOutput]
}
set reset_root {}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__mux2_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {A0 A1} {
    set source [driver_through_buffers [[$inst findITerm $pin] getNet]]
    if {$source ne "NULL" && [regexp {^u_smp_reset\.stage_q\\?\[1\\?\]} [[$source getInst] getName]]} {
      lappend reset_root [[$inst findITerm X] getNet]
    }
  }
}
if {[llength $reset_root] != 1} {
  error "test ECO: [llength $reset_root] test mode muxes after the core reset synchronizer, 1 expected"
}
set reset_nets [dict create]
set queue $reset_root
while {[llength $queue]} {
  set queue [lassign $queue net]
  dict set reset_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      lappend queue [[$inst findITerm X] getNet]
    }
  }
}
puts "Test ECO: core reset on [dict size $reset_nets] nets from [[lindex $reset_root 0] getName]"

# Find the nearest net of a control pin
# Reset and scan enable come from the nearest register of the released layout that takes them,
# so that each new pin hangs on a leaf of the existing tree.
proc nearest_control {inst pin pattern {nets {}}} {
  set best {}
  foreach other [$::block getInsts] {
    if {![string match $pattern [$other getName]]} {
      continue
    }
    set iterm [$other findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {$nets ne {} && ![dict exists $nets [[$iterm getNet] getName]]} {
      continue
    }
    set d [distance $inst $other]
    if {$best eq {} || $d < [lindex $best 0]} {
      set best [list $d [$iterm getNet]]
    }
  }
  if {$best eq {}} {
    error "test ECO: no $pin net near [$inst getName]"
  }
  return [lindex $best 1]
}

# Put a cell of another master in place of one
# The new cell takes the old one's name, place and connections, and the given pins more.
proc replace_cell {inst master extra} {
  set name [$inst getName]
  set connections {}
  set held {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set connections [[$iterm getMTerm] getName] $net
    }
  }
  dict for {pin net} [dict merge $connections $extra] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $cell setOrient $orient
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  dict for {pin net} [dict merge $connections $extra] {
    [$cell findITerm $pin] connect $net
  }
  foreach net $held {
    $net setDoNotTouch 1
  }
  return $cell
}

# Give each SRAM clock gate its test enable and reset term
# The gate becomes the latch gate with a scan enable, and the select register a scan flop with
# both outputs. The enable ~csb | select_q | ~rst_n is formed as a NAND3 of the chip select, the
# register's inverted output and the core reset: its fall after a deselect, the gate's tightest
# setup, then passes one NMOS stack in place of the OR's PMOS stack. Reset and scan enable come
# from the nearest leaves of their trees.
remove_fillers
global_route -start_incremental
set nand_cell sky130_fd_sc_hd__nand3_2
set flop_cell sky130_fd_sc_hd__sdfxbp_1
set gates {}
set gate_masters [dict create]
foreach line [lrange [split [string trim [read [open $::env(CLOCK_GATES)]]] \n] 1 end] {
  lassign [split $line ,] gate master macro clock_pin select_pin register register_master
  lappend gates $gate
  dict set gate_masters $gate $master
  if {![string match sky130_fd_sc_hd__dfxtp_* $register_master]} {
    error "test ECO: select register $register is a $register_master, not a plain flop"
  }
}
if {[llength $gates] != 16} {
  error "test ECO: [llength $gates] SRAM clock gates listed, 16 expected"
}
set selects {}
set changed_nets [dict create]
foreach name $gates {
  set gate [$block findInst $name]
  regsub {\.u_cell$} $name {} wrapper
  regsub {\.[^.]*$} $wrapper {} bank
  set port [string index [lindex [split $wrapper .] end] 5]
  set either [$block findInst ${wrapper}.enable_or]
  set flops [lmap inst [$block getInsts] {
    if {![string match ${bank}.select${port}_q* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
    set inst
  }]
  if {$either eq "NULL" || [llength $flops] != 1} {
    error "test ECO: no single enable OR and select register beside $name"
  }
  set reset [nearest_control $gate RESET_B * $reset_nets]
  set scan_enable [nearest_control $gate SCE *]
  if {$gate eq "NULL"} {
    error "test ECO: no gate $name in the released layout"
  }
  set gate [replace_cell $gate [dict get $gate_masters $name] [dict create SCE $scan_enable]]
  $gate setDoNotTouch 1
  set flop [replace_cell [lindex $flops 0] $flop_cell [dict create SCE $scan_enable]]
  set held_inverse [odb::dbNet_create $block ${bank}.select${port}_q_n]
  [$flop findITerm Q_N] connect $held_inverse
  lappend selects $flop

  set enable [[$either findITerm X] getNet]
  set inverter [$block findInst ${wrapper}.select_inv]
  if {$inverter eq "NULL"} {
    error "test ECO: no select inverter beside $name"
  }
  set select [[$inverter findITerm A] getNet]
  lassign [$either getLocation] x y
  set orient [$either getOrient]
  $enable setDoNotTouch 0
  odb::dbInst_destroy $either
  set nand [odb::dbInst_create $block [$db findMaster $nand_cell] ${wrapper}.enable_nand]
  $nand setOrient $orient
  $nand setLocation $x $y
  $nand setPlacementStatus PLACED
  [$nand findITerm A] connect $select
  [$nand findITerm B] connect $held_inverse
  [$nand findITerm C] connect $reset
  [$nand findITerm Y] connect $enable
  foreach net [list $reset $scan_enable $select $held_inverse [[$flop findITerm Q] getNet] $enable] {
    dict set changed_nets [$net getName] $net
  }
  puts "Test ECO: $name with scan enable [$scan_enable getName], reset [$reset getName] at [$nand getName]"
}

# Read the released chains
set chains [dict create]
set chain_clocks [dict create]
set index {}
foreach line [split [read [open $::env(START_CHAINS)]] \n] {
  if {[regexp {^chain (\d+) (\S+) } $line -> index clock]} {
    dict set chain_clocks $index $clock
    dict set chains $index {}
  } elseif {[string trim $line] ne {}} {
    dict lappend chains $index [string trim $line]
  }
}

# Join each select register to the nearest link of a chain
# A register goes between two neighbours of a clk_smp chain where it lengthens the chain's wire
# least. Links that touch a synchronizer stay as they are, so that each first stage still feeds
# its own second stage. The register on an early read clock launches before its next flop, which
# hold repair covers on that link.
set chain_table [open $results/chain_links.csv w]
puts $chain_table "register,chain,after,before,added_wire_um"
foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $selects] {
  set best {}
  dict for {index members} $chains {
    if {[dict get $chain_clocks $index] ne "clk_smp"} {
      continue
    }
    for {set position 1} {$position < [llength $members]} {incr position} {
      set previous [$block findInst [lindex $members [expr {$position - 1}]]]
      set next [$block findInst [lindex $members $position]]
      if {[regexp $sync_flop_pattern [$previous getName]] || [regexp $sync_flop_pattern [$next getName]]} {
        continue
      }
      set added [expr {[distance $previous $flop] + [distance $flop $next] - [distance $previous $next]}]
      if {$best eq {} || $added < [lindex $best 0]} {
        set best [list $added $index $position $previous $next]
      }
    }
  }
  if {$best eq {}} {
    error "test ECO: no chain link for [$flop getName]"
  }
  lassign $best added index position previous next
  set scan_in [$next findITerm SCD]
  set link [$scan_in getNet]
  $scan_in disconnect
  $scan_in connect [[$flop findITerm Q] getNet]
  [$flop findITerm SCD] connect $link
  dict set changed_nets [$link getName] $link
  dict set chains $index [linsert [dict get $chains $index] $position [$flop getName]]
  puts $chain_table [format "%s,%d,%s,%s,%.1f" [$flop getName] $index [$previous getName] [$next getName] [expr {$added / $::dbu}]]
  puts [format "Test ECO: %s joins chain %d after %s, %.1f um more wire" [$flop getName] $index [$previous getName] [expr {$added / $::dbu}]]
}
close $chain_table
global_connect

# Legalize changed cells
# Every other cell is locked, so that only new and resized cells move.
proc legalize_changed {cells} {
  set free [dict create]
  foreach inst $cells {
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
}
# Route the change globally
# Repair then reads every net's wire from its global route, the long new chain links included.
proc route_globally {nets} {
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
}
legalize_changed [changed_since $before]
global_connect
foreach inst [changed_since $before] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
route_globally $changed_nets
estimate_parasitics -global_routing
report_all_scenes placed
global_route -start_incremental

# Repair the new logic
# Released cells and nets are held, so that repair can only size and buffer the new and changed
# nets. The test controls are freed for the slew repair, since sign-off holds their nets to the
# slew limit too. The slew margin leaves room for the antenna diodes that the long new nets take
# later. Hold is repaired in every mode, the new chain links included.
set setup_margin 0.2
set hold_margin 0.1
proc worst_of {side} {
  set worst {}
  foreach scene $::scenes {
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
set held {}
set new_cells [changed_since $before]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && $inst ni $new_cells && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $changed_nets [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set test_controls [get_ports {test_mode scan_en}]
foreach mode $modes {
  set_mode $mode
  unset_case_analysis $test_controls
}
repair_design -slew_margin 20 -cap_margin 20
read_modes
if {[worst_of max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
}
set repaired [cell_snapshot]
if {[worst_of min] < 0} {
  repair_timing -hold -hold_margin $hold_margin
}
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
report_all_scenes repaired

# Pad reset pins that capture times too early
# In capture the reset pins reach their registers around the synchronizers, and the short path from a
# pin to its own synchronizer can end inside the flop's removal time, which the resizer does not
# repair. A delay cell before each such pin covers it; the path stays within its one-period bound.
set removal_cell sky130_fd_sc_hd__dlygate4sd3_1
set padded_pins {}
foreach scene {ss_capture ff_capture} {
  foreach path [find_timing_paths -scenes $scene -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $path endpoint]
    set pin_name [get_full_name $pin]
    if {![regexp {/(RESET_B|SET_B)$} $pin_name] || $pin_name in $padded_pins} {
      continue
    }
    insert_buffer -buffer_cell $removal_cell -load_pins $pin -buffer_name removal_pad -net_name removal_pad
    lappend padded_pins $pin_name
    puts [format "Test ECO: %s misses removal by %.3f ns in %s, padded" $pin_name [get_property $path slack] $scene]
  }
}
report_all_scenes padded
set file [open $results/hold_cells.txt w]
foreach inst [changed_since $repaired] {
  puts $file [$inst getName]
}
close $file

# Legalize and route the changed nets again
set changed [changed_since $before]
legalize_changed $changed
global_connect
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
puts "Test ECO: [llength $changed] cells added or resized, [dict size $changed_nets] nets to route again"
route_globally $changed_nets
estimate_parasitics -global_routing
report_all_scenes global
lassign [split $signal_layers -] bottom_layer top_layer
proc route_detail {label} {
  detailed_route -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer \
    -output_drc $::results/drc_$label.rpt -verbose 1
  set markers 0
  if {[file exists $::results/drc_$label.rpt]} {
    set markers [regexp -all -line {^\s*violation type} [read [open $::results/drc_$label.rpt]]]
  }
  puts "Test ECO: detailed routing $label left $markers markers"
  return $markers
}
set markers [route_detail eco]

# Repair antennas with margin on the new nets
# The margin is that of the routed ECO stage of release 1.0, where its reason is given. The router's
# check counts each diode as one more gate and reads nets with diodes below sign-off, so the first
# round runs even where it finds nothing, since the long chain links run on met4. Every released net
# is held, so that only the nets of new and changed cells take diodes or bridges.
set antenna_margin 90
set new_nets [dict create]
foreach inst [changed_since $before] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set new_nets [$net getName] $net
    }
  }
}
for {set round 1} {$round <= 3 && ([check_antennas -report_file $results/antenna_round$round.rpt] > 0 || $round == 1)} {incr round} {
  set cells [cell_snapshot]
  set held_nets {}
  foreach net [$block getNets] {
    if {![dict exists $new_nets [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  global_route -start_incremental
  repair_antennas -jumper_only -ratio_margin $antenna_margin -spare_given
  repair_antennas sky130_fd_sc_hd__diode_2 -diode_only -ratio_margin $antenna_margin -spare_given
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  legalize_changed [changed_since $cells]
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

# Count the change against release 1.2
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
puts "Test ECO: against release 1.2, $added cells added, $resized resized, $moved moved, $removed removed"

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
        error "test ECO: the chain reaches [$inst getName] inverted"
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
set chain_list [open $results/scan_chains.txt w]
dict for {index clock} $chain_clocks {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set members {}
  while {1} {
    lassign [chain_step $net 0] kind inst
    if {$kind eq {}} {
      error "test ECO: chain $index breaks after [llength $members] flops at net [$net getName]"
    }
    if {$kind eq "end"} {
      break
    }
    if {$kind eq "flop"} {
      lappend members [$inst getName]
    }
    set net [[$inst findITerm Q] getNet]
  }
  if {$members ne [dict get $chains $index]} {
    error "test ECO: chain $index in the layout differs from its planned order"
  }
  puts $chain_list "chain $index $clock [llength $members]"
  foreach name $members {
    puts $chain_list "  $name"
  }
  puts "Test ECO: chain $index, [llength $members] flops"
}
close $chain_list

# Time the result
# The database and the DEF are written first, since extraction drops the router's patches.
extract_parasitics -ext_model_file $rc_rules
write_spef $results/eco.spef
read_spef $results/eco.spef
report_all_scenes eco
puts "Test ECO: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
set antenna_nets [check_antennas -report_file $results/antenna.rpt]
puts "Test ECO: $antenna_nets antenna violations, $markers routing markers"
puts "Test ECO: [expr {[clock seconds] - $start}] s"
