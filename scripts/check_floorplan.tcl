# Floorplan and scan check

set root [file normalize [file join [file dirname [info script]] ..]]
set stage $::env(CHECK_STAGE)
set def_file $::env(CHECK_DEF)
set missed 0
set checked 0

# Print one checked item
proc item {ok name detail} {
  global missed checked
  incr checked
  if {$ok} {
    puts [format "PASS  %-24s %s" $name $detail]
  } else {
    puts [format "MISS  %-24s %s" $name $detail]
    incr missed
  }
}

# Read the flow settings
source [file join $root flow settings.tcl]
puts "Checking $def_file at the $stage stage"

# Check the settings
item [expr {$core_utilization == 0.46}] settings.utilization "core_utilization $core_utilization"
item [expr {$core_aspect == 1.5}] settings.aspect "core_aspect $core_aspect"
item [expr {$signal_layers eq "met1-met4"}] settings.signal_layers "signal layers $signal_layers"
lassign [split $clock_layers -] clock_low clock_high
item [expr {$clock_low in {met1 met2 met3 met4} && $clock_high in {met1 met2 met3 met4}}] \
  settings.clock_layers "clock layers $clock_layers"
item [expr {$pin_layer_horizontal eq "met3" && $pin_layer_vertical eq "met4"}] settings.pin_layers \
  "pin layers $pin_layer_horizontal $pin_layer_vertical"
item [expr {$scan_chains eq {clk_smp 7 clk_host 1}}] settings.scan_chains "chains $scan_chains"

# Read the layout
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / $dbu}]
set core_ly [expr {[$core yMin] / $dbu}]
set core_ux [expr {[$core xMax] / $dbu}]
set core_uy [expr {[$core yMax] / $dbu}]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

# Check utilization
set used 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
  incr cells
}
set utilization [expr {100 * $used / ([$core dx] * double([$core dy]))}]
if {[info exists core_size]} {
  # A grade that keeps an earlier release's core is held to that core, and its utilization follows.
  lassign $core_size fixed_width fixed_height
  item [expr {abs($core_width - $fixed_width) < 0.005 && abs($core_height - $fixed_height) < 0.005}] core.size \
    [format "core %.2f x %.2f um, the settings' %.2f x %.2f um" $core_width $core_height $fixed_width $fixed_height]
  puts [format "NOTE  %-24s %.1f%% of the core at the %s stage, %d instances, from the fixed core" utilization \
    $utilization $stage $cells]
} elseif {$stage eq "floorplan"} {
  item [expr {abs($utilization - 100 * $core_utilization) <= 2.0}] utilization \
    [format "%.1f%% of the core (cells, taps and macros), target %.0f%% within 2 points" $utilization [expr {100 * $core_utilization}]]
} else {
  puts [format "NOTE  %-24s %.1f%% of the core after placement, %d instances" utilization $utilization $cells]
}

# Check the outline
set aspect [expr {$core_width / $core_height}]
# The row of four SRAMs and five gaps sets the width, so at 46% the aspect can exceed 1.5 by up to 0.15.
item [expr {$aspect >= $core_aspect - 0.1 && $aspect <= $core_aspect + 0.15}] aspect \
  [format "core %.1f x %.1f um, aspect %.3f, target %.1f, from -0.1 to +0.15" $core_width $core_height $aspect $core_aspect]

# Find the macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend macros $inst
  }
}
item [expr {[llength $macros] == 8}] macros.count "[llength $macros] instances of $sram_master"

# Check macro rows
set row_boxes {}
foreach {row orient patterns} $macro_rows {
  set boxes {}
  set previous {}
  foreach pattern $patterns {
    set found [lmap inst $macros { if {![string match $pattern [$inst getName]]} continue; set inst }]
    if {[llength $found] != 1} {
      item 0 macros.$row "pattern $pattern matches [llength $found] macros"
      continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] / $dbu}]
    set y1 [expr {[$box yMin] / $dbu}]
    set x2 [expr {[$box xMax] / $dbu}]
    set y2 [expr {[$box yMax] / $dbu}]
    lappend boxes [list $x1 $y1 $x2 $y2]
    set name [$inst getName]
    item [expr {[$inst getOrient] eq $orient}] macros.orient "$name [$inst getOrient], $row row wants $orient"
    item [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] macros.fixed "$name [$inst getPlacementStatus]"
    if {$row eq "north"} {
      set space [expr {$core_uy - $y2}]
      item [expr {$space >= $macro_edge_space && $space < $macro_edge_space + $macro_y_grid}] macros.row \
        [format "%s top %.2f um below the core top" $name $space]
    } else {
      set space [expr {$y1 - $core_ly}]
      item [expr {$space >= $macro_edge_space && $space < $macro_edge_space + $macro_y_grid}] macros.row \
        [format "%s bottom %.2f um above the core bottom" $name $space]
    }
    set offset [expr {fmod($y2, $macro_y_grid)}]
    item [expr {abs($offset - $macro_top_offset) < 0.05}] macros.y_grid \
      [format "%s top edge %.2f um, %.2f um above a multiple of %.1f um" $name $y2 $offset $macro_y_grid]
    if {$previous eq {}} {
      set gap [expr {$x1 - $core_lx}]
      set from "core west edge"
    } else {
      set gap [expr {$x1 - [lindex $previous 2]}]
      set from "macro to its west"
    }
    item [expr {$gap >= $macro_gap}] macros.gap [format "%s %.2f um from the %s" $name $gap $from]
    set previous [list $x1 $y1 $x2 $y2]
  }
  if {$previous ne {}} {
    set gap [expr {$core_ux - [lindex $previous 2]}]
    item [expr {$gap >= $macro_edge_space}] macros.gap [format "%s row %.2f um from the core east edge" $row $gap]
  }
  dict set row_boxes $row $boxes
}
if {[dict exists $row_boxes north] && [dict exists $row_boxes south]} {
  set channel [expr {[lindex [dict get $row_boxes north] 0 1] - [lindex [dict get $row_boxes south] 0 3]}]
  item [expr {$channel >= $channel_min_height}] macros.channel [format "central channel %.1f um high" $channel]
}

# Collect blockages
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set rect [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  if {[$blockage isSoft]} {
    lappend soft $rect
  } else {
    lappend hard $rect
  }
}
proc covers {rects x1 y1 x2 y2} {
  foreach rect $rects {
    lassign $rect a1 b1 a2 b2
    if {$a1 <= $x1 + 0.001 && $b1 <= $y1 + 0.001 && $a2 >= $x2 - 0.001 && $b2 >= $y2 - 0.001} {
      return 1
    }
  }
  return 0
}

# Check halos
set halos {}
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] / $dbu - $macro_halo}]
  set y1 [expr {[$box yMin] / $dbu - $macro_halo}]
  set x2 [expr {[$box xMax] / $dbu + $macro_halo}]
  set y2 [expr {[$box yMax] / $dbu + $macro_halo}]
  item [covers $hard $x1 $y1 $x2 $y2] keepout.halo "[$inst getName] hard blockage $macro_halo um around the macro"
  lappend halos [list [$inst getName] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
}

# Check that no cell sits in a halo
set intruders {}
foreach other [$block getInsts] {
  if {![$other isPlaced] || [[$other getMaster] isBlock]} continue
  set cell [$other getBBox]
  set cell_x1 [$cell xMin]
  set cell_y1 [$cell yMin]
  set cell_x2 [$cell xMax]
  set cell_y2 [$cell yMax]
  foreach halo $halos {
    lassign $halo name x1 y1 x2 y2
    if {$cell_x2 > $x1 && $cell_x1 < $x2 && $cell_y2 > $y1 && $cell_y1 < $y2} {
      dict incr intruders $name
    }
  }
}
foreach halo $halos {
  set name [lindex $halo 0]
  set count [expr {[dict exists $intruders $name] ? [dict get $intruders $name] : 0}]
  item [expr {$count == 0}] keepout.clear "$name $count cells inside the halo"
}

# Check gap blockages
dict for {row boxes} $row_boxes {
  set left $core_lx
  foreach box [concat $boxes [list [list $core_ux 0 $core_ux 0]]] {
    lassign $box x1 y1 x2 y2
    set y1 [lindex $boxes 0 1]
    set y2 [lindex $boxes 0 3]
    set inner_x1 [expr {$left + $macro_halo}]
    set inner_x2 [expr {[lindex $box 0] - $macro_halo}]
    item [covers $soft $inner_x1 $y1 $inner_x2 $y2] keepout.gap \
      [format "%s row soft blockage from x %.1f to %.1f um" $row $inner_x1 $inner_x2]
    set left [lindex $box 2]
  }
}

# Check pin sides
set north_east [tcl::mathfunc::max {*}[lmap box [dict get $row_boxes north] { lindex $box 2 }]]
set port_names [lmap bterm [$block getBTerms] { $bterm getName }]
set side_of {}
foreach {side patterns} $pin_sides {
  foreach pattern $patterns {
    foreach name [lsearch -all -inline -glob $port_names $pattern] {
      dict set side_of $name $side
    }
  }
}
set wrong {}
set wrong_layer {}
set unplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $side_of $name]} {
    lappend wrong "$name (no side)"
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced $name
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni [list $pin_layer_horizontal $pin_layer_vertical]} {
        lappend wrong_layer "$name $layer"
      }
      switch [dict get $side_of $name] {
        west { set ok [expr {[$box xMin] == [$die xMin]}] }
        east { set ok [expr {[$box xMax] == [$die xMax]}] }
        south { set ok [expr {[$box yMin] == [$die yMin]}] }
        corner { set ok [expr {[$box yMax] == [$die yMax] && [$box xMin] / $dbu > $north_east}] }
      }
      if {!$ok} {
        lappend wrong "$name ([dict get $side_of $name])"
      }
    }
  }
}
item [expr {![llength $unplaced]}] pins.placed "[llength $port_names] ports, unplaced: [expr {[llength $unplaced] ? $unplaced : {none}}]"
item [expr {![llength $wrong]}] pins.sides "off their side: [expr {[llength $wrong] ? [lsort -unique $wrong] : {none}}]"
item [expr {![llength $wrong_layer]}] pins.layers "off met3 and met4: [expr {[llength $wrong_layer] ? $wrong_layer : {none}}]"

# Check signal layers
set high_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[[$wire getTechLayer] getRoutingLevel] > 4} {
        lappend high_wires [$net getName]
      }
    }
  }
}
item [expr {![llength $high_wires]}] layers.signal "signal special wires above met4: [expr {[llength $high_wires] ? [lsort -unique $high_wires] : {none}}]"
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  set layers [lsort -unique [lmap pin [$bterm getBPins] { [[lindex [$pin getBoxes] 0] getTechLayer] getName }]]
  lappend supply_pins "[$bterm getName] on $layers"
}
item [expr {[llength $supply_pins] == 2 && [string match "* on met5" [lindex $supply_pins 0]] && [string match "* on met5" [lindex $supply_pins 1]]}] \
  layers.supply_pins "block supply pins: $supply_pins"

if {$stage eq "place"} {
  # Trace a pin through buffers to its driver
  # A routed layout also has inverter pairs of repair and lockup latches on its scan links. An
  # odd count of inverters on the way is reported as a driver of its own.
  proc source_of {iterm_or_net} {
    set net $iterm_or_net
    if {[string match *dbITerm* $iterm_or_net]} {
      set net [$iterm_or_net getNet]
    }
    set inverted 0
    while {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [expr {$inverted ? {inverted {}} : [list port [$bterm getName]]}]
        }
      }
      set driver {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq {}} {
        return {none {}}
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      set input [$inst findITerm A]
      set passes [regexp {__(bufbuf|buf|clkbuf|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$} $master]
      set inverts [regexp {__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$} $master]
      # Scan outputs are gated with scan_en at their ends
      if {[string match scan_out_gate_* [$inst getName]]} {
        set passes 1
      }
      # Lockup latches pass the chain on from their data input
      if {[regexp {__dlx} $master]} {
        set input [$inst findITerm D]
        set passes 1
      }
      if {$input ne "NULL" && ($passes || $inverts)} {
        set inverted [expr {$inverted ^ $inverts}]
        set net [$input getNet]
        continue
      }
      return [expr {$inverted ? {inverted {}} : [list pin $driver]}]
    }
    return {none {}}
  }

  # Trace a clock pin to its port
  proc clock_of {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
      lassign [source_of $iterm] kind found
      if {$kind eq "port"} {
        return $found
      }
      if {$kind ne "pin"} {
        return {}
      }
      set inst [$found getInst]
      set iterm [$inst findITerm CLK]
      if {$iterm eq "NULL"} {
        set iterm [$inst findITerm A]
      }
      if {$iterm eq "NULL"} {
        return {}
      }
    }
    return {}
  }

  # Walk each chain back from its output
  set chained {}
  set chain_next {}
  set lengths {}
  set chain_index 0
  foreach {clock count} $scan_chains {
    for {set n 0} {$n < $count} {incr n} {
      set out [$block findBTerm "scan_out\[$chain_index\]"]
      lassign [source_of [$out getNet]] kind driver
      set flops {}
      set problem {}
      while {$kind eq "pin"} {
        set inst [$driver getInst]
        if {[$driver getMTerm] eq "NULL" || [[$driver getMTerm] getName] ne "Q" || [$inst findITerm SCD] eq "NULL"} {
          set problem "reaches [$inst getName] pin [[$driver getMTerm] getName], not a scan flop"
          break
        }
        if {$inst in $flops} {
          set problem "loops at [$inst getName]"
          break
        }
        lappend flops $inst
        lassign [source_of [$inst findITerm SCD]] kind driver
      }
      if {$problem eq {} && !($kind eq "port" && $driver eq "scan_in\[$chain_index\]")} {
        set problem "starts at [expr {$kind eq {port} ? $driver : {no scan input}}]"
      }
      set flops [lreverse $flops]
      set clocks [lsort -unique [lmap inst $flops { clock_of [$inst findITerm CLK] }]]
      set enable_ok 1
      foreach inst $flops {
        if {[source_of [$inst findITerm SCE]] ne {port scan_en}} {
          set enable_ok 0
        }
      }
      item [expr {$problem eq {} && [llength $flops]}] chain.$chain_index.path \
        "scan_in\[$chain_index\] to scan_out\[$chain_index\], [llength $flops] flops [expr {$problem eq {} ? {} : $problem}]"
      item [expr {$clocks eq [list $clock]}] chain.$chain_index.clock "clocks $clocks, wants $clock"
      item $enable_ok chain.$chain_index.enable "every SCE on scan_en"
      lappend chained {*}$flops
      foreach inst $flops next [concat [lrange $flops 1 end] end] {
        dict set chain_next $inst $next
      }
      dict lappend lengths $clock [llength $flops]
      incr chain_index
    }
  }

  # Check chain balance
  dict for {clock counts} $lengths {
    set low [tcl::mathfunc::min {*}$counts]
    set high [tcl::mathfunc::max {*}$counts]
    set allowed [expr {max(3, round(0.01 * $high))}]
    item [expr {$high - $low <= $allowed}] chains.balance "$clock chains of $low to $high flops, allowed spread $allowed"
  }

  # Find the flops behind a data input
  proc flops_behind {iterm depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth > 4} {
      return {}
    }
    set found {}
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        lappend found $inst
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend found {*}[flops_behind $input [expr {$depth + 1}]]
        }
      }
    }
    return $found
  }

  # Check synchronizer first stages
  # A first stage takes no flop of its own synchronizer at D. Its scan output must go
  # straight into the flop of that synchronizer that it feeds.
  set groups {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm D] ne "NULL" && [regexp $sync_flop_pattern [$inst getName] -> prefix]} {
      dict lappend groups $prefix $inst
    }
  }
  set exposed {}
  set first_stages 0
  dict for {prefix members} $groups {
    foreach inst $members {
      set behind [flops_behind [$inst findITerm D] 0]
      if {[llength [lmap source $behind { if {$source ni $members || $source eq $inst} continue; set source }]]} continue
      incr first_stages
      if {![dict exists $chain_next $inst]} {
        lappend exposed "[$inst getName] is on no chain"
        continue
      }
      set next [dict get $chain_next $inst]
      if {$next eq "end"} {
        lappend exposed "[$inst getName] ends a chain"
      } elseif {$next ni $members || $inst ni [flops_behind [$next findITerm D] 0]} {
        lappend exposed "[$inst getName] feeds [$next getName]"
      }
    }
  }
  item [expr {![llength $exposed]}] chains.synchronizers \
    "$first_stages first stages in [dict size $groups] synchronizers, misplaced: [expr {[llength $exposed] ? [lrange $exposed 0 4] : {none}}]"

  # Check chain coverage
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
      incr scan_flops
    }
  }
  item [expr {[llength [lsort -unique $chained]] == $scan_flops}] chains.coverage \
    "[llength [lsort -unique $chained]] of $scan_flops scan flops on a chain"
}

# Report
puts "check_floorplan: $checked items, $missed missed"
if {$missed} {
  exit 1
}
