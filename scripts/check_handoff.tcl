# Hand-off view check

set design xcor
set folder $::env(HANDOFF_DIR)
set def_file $::env(FINAL_DEF)
set missed 0
set checked 0

proc item {ok name detail} {
  global missed checked
  incr checked
  if {$ok} {
    puts [format "PASS  %-34s %s" $name $detail]
  } else {
    puts [format "FAIL  %-34s %s" $name $detail]
    incr missed
  }
}

proc report_result {label} {
  global missed checked
  if {$missed} {
    puts "Handoff check: $label FAIL, $missed of $checked items failed"
    exit 1
  }
  puts "Handoff check: $label PASS, $checked items"
}

# Read the outline and ports of the layout
set die {}
set ports {}
set channel [open $def_file]
set in_pins 0
set in_nets 0
set signal_met5 0
while {[gets $channel line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [list [expr {double($x1 - $x0) / $def_units}] [expr {double($y1 - $y0) / $def_units}]]
  } elseif {[regexp {^PINS } $line]} {
    set in_pins 1
  } elseif {[regexp {^END PINS} $line]} {
    set in_pins 0
  } elseif {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {$in_nets && [regexp {\mmet5\M} $line]} {
    incr signal_met5
  } elseif {$in_pins && [regexp {^\s*- (\S+) \+ NET \S+.*\+ DIRECTION (\S+)} $line -> name direction]} {
    dict set ports [string map {\\ {}} $name] [string tolower $direction]
  }
}
close $channel
if {![llength $die] || ![dict size $ports]} {
  error "handoff check: no outline or no pins in $def_file"
}
set supply_ports {VPWR VGND}
set signal_ports [lsort [lmap name [dict keys $ports] { expr {$name in $supply_ports ? [continue] : $name} }]]
puts [format "Handoff check: %s is %.2f x %.2f um with %d signal ports" [file tail $def_file] {*}$die [llength $signal_ports]]

# Measure the area that a set of boxes covers
# The boxes are cut into vertical strips at every edge, and each strip adds the merged length
# of the boxes that span it.
proc union_area {boxes} {
  set xs [lsort -integer -unique [concat [lmap box $boxes { lindex $box 0 }] [lmap box $boxes { lindex $box 2 }]]]
  set area 0.0
  foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
    set spans [lsort -integer -index 0 [lmap box $boxes {
      expr {[lindex $box 0] <= $x1 && [lindex $box 2] >= $x2 ? [list [lindex $box 1] [lindex $box 3]] : [continue]}
    }]]
    set length 0
    set top {}
    foreach span $spans {
      lassign $span low high
      if {$top eq {} || $low > $top} {
        incr length [expr {$high - $low}]
        set top $high
      } elseif {$high > $top} {
        incr length [expr {$high - $top}]
        set top $high
      }
    }
    set area [expr {$area + double($x2 - $x1) * $length}]
  }
  return $area
}

set view $::env(CHECK_VIEW)
if {$view eq "abstract"} {

  # Read the abstract
  set lef_file [file join $folder $design.lef]
  read_lef $::env(TECH_LEF)
  read_lef $lef_file
  set master {}
  foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster $design]
    if {$found ne "NULL"} {
      set master $found
    }
  }
  item [expr {$master ne {}}] lef/macro "$lef_file defines $design"
  if {$master eq {}} {
    report_result abstract
  }

  # Check the outline
  set dbu [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
  set size [list [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}]]
  item [expr {abs([lindex $size 0] - [lindex $die 0]) < 0.01 && abs([lindex $size 1] - [lindex $die 1]) < 0.01}] \
    lef/outline [format "%.2f x %.2f um, layout %.2f x %.2f um" {*}$size {*}$die]
  item [expr {[$master getType] eq "BLOCK"}] lef/class "class [$master getType]"

  # Check the pins
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    dict set lef_pins [$mterm getName] $mterm
  }
  set absent [lmap name [dict keys $ports] { expr {[dict exists $lef_pins $name] ? [continue] : $name} }]
  set extra [lmap name [dict keys $lef_pins] { expr {[dict exists $ports $name] ? [continue] : $name} }]
  item [expr {![llength $absent] && ![llength $extra]}] lef/pins \
    "[dict size $lef_pins] pins, [dict size $ports] in the layout, missing {[lrange $absent 0 4]}, extra {[lrange $extra 0 4]}"
  set shapeless {}
  foreach {name mterm} $lef_pins {
    set boxes 0
    foreach mpin [$mterm getMPins] {
      incr boxes [llength [$mpin getGeometry]]
    }
    if {!$boxes} {
      lappend shapeless $name
    }
  }
  item [expr {![llength $shapeless]}] lef/pin_shapes "pins without a shape: {[lrange $shapeless 0 4]}"

  # Check the supply pins
  foreach name $supply_ports use {POWER GROUND} {
    set straps 0
    set kind none
    if {[dict exists $lef_pins $name]} {
      set mterm [dict get $lef_pins $name]
      set kind [$mterm getSigType]
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "met5"} {
            incr straps
          }
        }
      }
    }
    item [expr {$kind eq $use && $straps > 0}] lef/supply/$name "use $kind, $straps met5 shapes"
  }

  # Check the obstructions
  # Each layer from li1 to met4 must be obstructed over at least 95% of the block, with the pin
  # shapes making up the rest, so that the top level routes nothing across it.
  set blocked {}
  set covered {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL"} {
      set layer [[$box getTechLayer] getName]
      dict incr blocked $layer
      dict lappend covered $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set block_area [expr {double([$master getWidth]) * [$master getHeight]}]
  foreach layer {li1 met1 met2 met3 met4} {
    set count [expr {[dict exists $blocked $layer] ? [dict get $blocked $layer] : 0}]
    set area 0.0
    if {$count} {
      set area [union_area [dict get $covered $layer]]
    }
    item [expr {$count > 0 && $area >= 0.95 * $block_area}] lef/obstruction/$layer \
      [format "%d shapes over %.1f%% of the block" $count [expr {100.0 * $area / $block_area}]]
  }

  # Check that met5 is free
  # The abstract leaves met5 open between the supply straps, which holds only while no signal
  # of the layout is routed on met5.
  set count [expr {[dict exists $blocked met5] ? [dict get $blocked met5] : 0}]
  item [expr {$count == 0 && $signal_met5 == 0}] lef/met5 \
    "$count met5 obstructions, $signal_met5 signal wires on met5 in the layout"
  report_result abstract
  exit 0
}

# Read the netlist and parasitics of the corner
set corner $view
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_verilog [file join $folder $design.v]
link_design $design
set spef_file [file join $folder ${design}_$corner.spef]
read_spef $spef_file

# Count the loads of a net
proc loads_of {net} {
  llength [get_pins -quiet -of_objects $net -filter "direction == input"]
}

# Check the annotation
# A driver whose net has no load has nothing to extract, such as an unused SRAM output or an
# unused port, so only loaded drivers count.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set lines [split $annotation \n]
set unannotated {}
set partial -1
foreach line $lines {
  set name [string trim $line]
  if {[regexp {^Found (\d+) partially unannotated drivers} $name -> partial]} {
    continue
  }
  if {$name eq {} || [string match Found* $name]} {
    continue
  }
  set nets {}
  if {[llength [get_ports -quiet $name]]} {
    set nets [get_nets -quiet $name]
  } else {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && [$pin net] ne "NULL"} {
      set nets [$pin net]
    }
  }
  if {[llength $nets] && [loads_of $nets]} {
    lappend unannotated $name
  }
}
item [expr {![llength $unannotated] && $partial == 0}] spef/$corner \
  "[file tail $spef_file]: [llength $unannotated] loaded drivers unannotated {[lrange $unannotated 0 4]},\
  $partial partially annotated"

# Find the used inputs
set used_ports {}
foreach name $signal_ports {
  set port [get_ports $name]
  if {[get_property $port direction] ne "input" || [loads_of [get_nets -quiet $name]]} {
    lappend used_ports $name
  }
}

# Read the timing view
set library ${design}_$corner
set lib_file [file join $folder $library.lib]
read_liberty $lib_file
set cells [get_lib_cells -quiet $library/$design]
item [expr {[llength $cells] == 1}] lib/$corner/cell "[file tail $lib_file] holds $library/$design"
if {![llength $cells]} {
  report_result $corner
}
set cell [lindex $cells 0]

# Check the ports
set lib_ports {}
foreach pin [get_lib_pins -quiet $library/$design/*] {
  set name [get_name $pin]
  if {![regexp {\[} $name] && [llength [get_lib_pins -quiet "$library/$design/$name\[*\]"]]} {
    continue
  }
  lappend lib_ports $name
}
set lib_ports [lsort -unique $lib_ports]
set lib_supplies [lmap name $supply_ports { expr {$name in $lib_ports ? $name : [continue]} }]
item [expr {[llength $lib_supplies] == [llength $supply_ports]}] lib/$corner/supplies "supply pins {$lib_supplies}"
set lib_ports [lmap name $lib_ports { expr {$name in $supply_ports ? [continue] : $name} }]
set absent [lmap name $signal_ports { expr {$name in $lib_ports ? [continue] : $name} }]
set extra [lmap name $lib_ports { expr {$name in $signal_ports ? [continue] : $name} }]
item [expr {![llength $absent] && ![llength $extra]}] lib/$corner/ports \
  "[llength $lib_ports] ports, missing {[lrange $absent 0 4]}, extra {[lrange $extra 0 4]}"

# Collect the arcs
set arcs {}
foreach set [$cell timing_arc_sets] {
  if {[$set from] ne "NULL" && [$set to] ne "NULL"} {
    dict lappend arcs [[$set to] name] "[[$set from] name] [$set role]"
  }
}
proc has_arc {arcs pin clock roles} {
  if {![dict exists $arcs $pin]} {
    return 0
  }
  foreach role $roles {
    if {"$clock $role" ni [dict get $arcs $pin]} {
      return 0
    }
  }
  return 1
}

# Check the interface arcs
# Every used port with a budget in the functional mode must carry its checks or its delay.
set groups {
  sample_inputs clk_smp {setup hold} {smp_valid smp_data* smp_trigger}
  host_inputs clk_host {setup hold} {host_in_data* host_in_valid host_out_ready}
  host_outputs clk_host {{Reg Clk to Q}} {host_out_data* host_out_valid host_in_ready}
}
foreach {group clock roles patterns} $groups {
  set pins {}
  foreach pattern $patterns {
    lappend pins {*}[lsearch -all -inline -glob $used_ports $pattern]
  }
  set bare [lmap pin $pins { expr {[has_arc $arcs $pin $clock $roles] ? [continue] : $pin} }]
  item [expr {[llength $pins] && ![llength $bare]}] lib/$corner/$group \
    "[llength $pins] ports with [join $roles {, }] from $clock, missing on {[lrange $bare 0 4]}"
}

# Compare with the slower corner
# Each view comes from a session with its corner alone, so its clock-to-output delays must lie
# below those of the slower corner. A session with several corners gives every view the slow ones.
proc output_delay {file} {
  set text [read [set channel [open $file]]]
  close $channel
  set pattern {timing_type : rising_edge;\s+cell_rise\([^)]*\) \{\s+index_1\([^)]*\);\s+values\("([0-9.]+)}
  set delays [lmap {match delay} [regexp -all -inline $pattern $text] { set delay }]
  expr {[llength $delays] ? [tcl::mathfunc::max {*}$delays] : 0.0}
}
set delay [output_delay $lib_file]
puts [format "Handoff check: %s clock-to-output up to %.3f ns at the smallest load" $corner $delay]
if {[info exists ::env(SLOWER_CORNER)] && $::env(SLOWER_CORNER) ne {}} {
  set slower $::env(SLOWER_CORNER)
  set slower_delay [output_delay [file join $folder ${design}_$slower.lib]]
  item [expr {$delay > 0 && $delay < $slower_delay}] lib/$corner/corner \
    [format "clock-to-output %.3f ns, %.3f ns at %s" $delay $slower_delay $slower]
}
report_result $corner
