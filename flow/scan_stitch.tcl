# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]

# Trace a clock pin to its port
proc clock_port {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set next {}
    foreach pin {CLK A} {
      set next [$inst findITerm $pin]
      if {$next ne "NULL"} {
        break
      }
    }
    if {$next eq "NULL"} {
      return {}
    }
    if {[string match *inv* [[$inst getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set iterm $next
  }
  return {}
}

# Find the flops behind a data input
proc flops_behind {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth > 4} {
    return {}
  }
  set found {}
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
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

# Collect scan flops by clock
set units {}
set skipped 0
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SCD]
  set clock_pin [$inst findITerm CLK]
  if {$scan_in eq "NULL" || $clock_pin eq "NULL"} {
    continue
  }
  lassign [clock_port $clock_pin] clock inverted
  if {$clock eq {} || $inverted} {
    incr skipped
    continue
  }
  set key [$inst getName]
  if {[regexp $sync_flop_pattern [$inst getName] -> prefix]} {
    set key "$prefix*sync"
  }
  dict lappend units [list $clock $key] $inst
}
if {$skipped} {
  puts "Scan: $skipped scan flops left out, no rising edge of a clock port"
}

# Order synchronizer flops
# Each bit of a synchronizer is stitched first stage first, straight into its own second
# stage, so that no first stage feeds anything else and no chain ends on one.
set synchronizers 0
dict for {key members} $units {
  if {[llength $members] < 2} {
    continue
  }
  set next {}
  set later {}
  foreach inst $members {
    foreach source [flops_behind [$inst findITerm D] 0] {
      if {$source in $members && $source ne $inst} {
        dict set next $source $inst
        lappend later $inst
      }
    }
  }
  set order {}
  foreach pair [lsort -dictionary -index 0 [lmap inst $members { list [$inst getName] $inst }]] {
    set inst [lindex $pair 1]
    if {$inst in $later} {
      continue
    }
    while {$inst ni $order} {
      lappend order $inst
      if {![dict exists $next $inst]} {
        break
      }
      set inst [dict get $next $inst]
    }
  }
  foreach inst $members {
    if {$inst ni $order} {
      lappend order $inst
    }
  }
  dict set units $key $order
  incr synchronizers
}
puts "Scan: $synchronizers synchronizers kept in stage order"

# Order the units of each clock
set chains {}
set chain_index 0
foreach {clock count} $scan_chains {
  set items [lmap {key members} $units {
    if {[lindex $key 0] ne $clock} continue
    lassign [[lindex $members 0] getLocation] x y
    list $x $y $members
  }]
  if {![llength $items]} {
    error "scan: no scan flops on $clock"
  }
  set total [tcl::mathop::+ {*}[lmap item $items { llength [lindex $item 2] }]]

  # Cut into strips of equal length
  set items [lsort -integer -index 0 $items]
  set strips {}
  set strip {}
  set filled 0
  set strip_number 1
  foreach item $items {
    lappend strip $item
    incr filled [llength [lindex $item 2]]
    if {$strip_number < $count && $filled >= round($strip_number * $total / double($count))} {
      lappend strips $strip
      set strip {}
      incr strip_number
    }
  }
  lappend strips $strip

  # Snake through columns
  # Each strip is walked in an even number of columns, up and down, so that its chain
  # starts and ends at the south edge, where the scan pins are.
  foreach strip $strips {
    set x_min [tcl::mathfunc::min {*}[lmap item $strip { lindex $item 0 }]]
    set x_max [tcl::mathfunc::max {*}[lmap item $strip { lindex $item 0 }]]
    set columns [expr {max(2, 2 * round(($x_max - $x_min) / (2 * $scan_column_width * $dbu)))}]
    set column_width [expr {max(1.0, ($x_max - $x_min + 1) / double($columns))}]
    set by_column {}
    foreach item $strip {
      dict lappend by_column [expr {min($columns - 1, int(([lindex $item 0] - $x_min) / $column_width))}] $item
    }
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
      if {![dict exists $by_column $column]} {
        continue
      }
      set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
      foreach item [lsort -integer $direction -index 1 [dict get $by_column $column]] {
        lappend order {*}[lindex $item 2]
      }
    }
    dict set chains $chain_index [list $clock $order]
    incr chain_index
  }
}

# Find a flop's output net
proc output_net {inst index} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_${index}_[$inst getName]_q"]
    $q connect $net
  }
  return $net
}

# Free a scan output from its tie
proc free_output {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    $iterm disconnect
    set loads 0
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        incr loads
      }
    }
    if {$loads} {
      continue
    }
    set inputs {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        lappend inputs [$other getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[llength [$input getITerms]] == 1 && ![llength [$input getBTerms]]} {
        free_output $input
        odb::dbNet_destroy $input
      }
    }
  }
}

# Stitch each chain
# Every hop is a direct Q to SCD link. Hops between clock skew groups get their lockup
# latches at the clock tree stage, which reads the chain list written below.
# Gate each chain end with scan_en, so that scan_out stays 0 in operation.
set gate_master [$db findMaster $scan_out_gate]
set chain_list [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {index chain} $chains {
  lassign $chain clock order
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  puts $chain_list "chain $index $clock [llength $order]"
  foreach inst $order {
    set scan_in [$inst findITerm SCD]
    $scan_in disconnect
    $scan_in connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set previous [output_net $inst $index]
    puts $chain_list "  [$inst getName]"
  }
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  free_output $port_net
  set last [lindex $order end]
  set driver [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  [$driver findITerm A] connect $previous
  [$driver findITerm B] connect $scan_enable
  [$driver findITerm X] connect $port_net
  $driver setLocation {*}[$last getLocation]
  $driver setPlacementStatus PLACED
  puts "Scan: chain $index on $clock, [llength $order] flops, from [[lindex $order 0] getName] to [$last getName]"
}
close $chain_list
