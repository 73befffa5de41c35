# Clock tree check

set root [file normalize [file join [file dirname [info script]] ..]]
set def_file $::env(CHECK_DEF)
set schedule_file $::env(SCHEDULE)
set insertion_limit 4.0
set skew_limit 0.7
set offset_tolerance 0.15
set hold_share_limit 8.0
set missed 0
set checked 0

proc item {ok name detail} {
  global missed checked
  incr checked
  if {$ok} {
    puts [format "PASS  %-28s %s" $name $detail]
  } else {
    puts [format "FAIL  %-28s %s" $name $detail]
    incr missed
  }
}

# Read the schedule
# Each line gives a group, its pins, its offset in ns and whether it is early or late. A pins
# field that starts with @ names a file of register instances beside the schedule.
puts "Clock check: $def_file against $schedule_file"
set schedule {}
set lines [split [string trim [read [open $schedule_file]]] \n]
foreach line [lrange $lines 1 end] {
  lassign [split $line ,] group pins offset direction
  if {![string is double -strict $offset] || $direction ni {early late}} {
    error "clock check: bad schedule line: $line"
  }
  if {[string match @* $pins]} {
    set names [split [string trim [read [open [file join [file dirname $schedule_file] [string range $pins 1 end]]]]] \n]
    set pins [lmap name $names { expr {$name eq {} ? [continue] : "$name/CLK"} }]
    dict set schedule $group [list $pins $offset $direction registers]
  } else {
    dict set schedule $group [list $pins $offset $direction macro]
  }
  puts [format "Clock check: schedule %-3s %5.2f ns %-5s %s" $group $offset $direction \
    [expr {[llength $pins] > 3 ? "[llength $pins] registers" : $pins}]]
}
if {![dict size $schedule]} {
  puts "Clock check: $schedule_file holds no group, so no offset is checked"
}

# Read the layout
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(FAST_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_def $def_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Time both modes at both corners
set ::clock_tree_built 1
source [file join $root flow timing.tcl]

# Extract parasitics
# Each corner takes the kit's own rules, max at ss and min at ff, as sign-off does.
proc extract {corner rules} {
  set spef [file rootname $::env(CHECK_SPEF)]_$corner.spef
  puts "Clock check: extracting for $corner with [file tail $rules]"
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
}

# Walk the clock network
# The walk passes buffers, inverters and clock gates. Every pin it meets belongs to the tree,
# and the clock pins where it stops are the sinks.
proc pin_of {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc walk {net} {
  set tree {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    lappend tree [pin_of $iterm]
    if {[regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds|sdlclkp|dlclkp)_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend tree [pin_of $output]
          lassign [walk [$output getNet]] below_tree below_sinks
          lappend tree {*}$below_tree
          lappend sinks {*}$below_sinks
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  list $tree $sinks
}
set clock_port clk_smp
lassign [walk [[$block findBTerm $clock_port] getNet]] tree_pins sinks
lassign [walk [[$block findBTerm clk_host] getNet]] host_tree_pins host_sinks
set register_kind {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set register_kind [get_full_name $pin] flop
}
foreach pin [all_registers -level_sensitive -clock_pins] {
  dict set register_kind [get_full_name $pin] latch
}
set sink_kind {}
set other 0
foreach iterm $sinks {
  set name [get_full_name [pin_of $iterm]]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    dict set sink_kind $name macro
  } elseif {[dict exists $register_kind $name]} {
    dict set sink_kind $name [dict get $register_kind $name]
  } else {
    incr other
  }
}
puts "Clock check: $clock_port reaches [dict size $sink_kind] clock pins through [llength $tree_pins] tree pins,\
  and $other other loads"

# Collect the scheduled sinks
set scheduled {}
dict for {group entry} $schedule {
  lassign $entry pins offset direction kind
  set found {}
  foreach pattern $pins {
    foreach name [dict keys $sink_kind] {
      if {[string match $pattern $name]} {
        lappend found $name
      }
    }
  }
  item [expr {[llength $found] > 0}] schedule/$group "[llength $found] sinks match $pins"
  dict set scheduled $group $found
}
set base_flops {}
set in_schedule [dict create]
foreach name [concat {*}[dict values $scheduled]] {
  dict set in_schedule $name 1
}
dict for {name kind} $sink_kind {
  if {$kind eq "flop" && ![dict exists $in_schedule $name]} {
    lappend base_flops $name
  }
}

# Measure an arrival
# The late arrival of the rising clock edge at a pin, as the timer gives it in one scene.
proc arrival {name scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 5 [get_pins $name]]
  if {[regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    return $late
  }
  error "clock check: no rising clock arrival at $name in $scene"
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Check each mode and corner
# At ff every delay of the tree shrinks, so the schedule's offsets, which are set at ss, are
# held there scaled by the ratio of the mean arrivals of the flops outside the schedule.
set base_ss {}
set table_file [file rootname $::env(CHECK_SPEF)]_arrivals.csv
set table [open $table_file w]
puts $table "# Clock arrivals on the routed layout, written by scripts/clock_check.tcl from [file tail $def_file]"
puts $table "scene,kind,pin,arrival_ns,target_ns,miss_ns"
foreach scene {ss_func ss_shift ff_func ff_shift} {
  if {$scene eq "ss_func"} {
    extract ss $::env(RC_RULES_SLOW)
  } elseif {$scene eq "ff_func"} {
    extract ff $::env(RC_RULES_FAST)
  }
  set times {}
  foreach name [dict keys $sink_kind] {
    dict set times $name [arrival $name $scene]
  }

  # Check insertion delay
  set ranked [lsort -real -decreasing -stride 2 -index 1 $times]
  set farthest [lindex $ranked 1]
  item [expr {$farthest <= $insertion_limit}] insertion/$scene \
    [format "%.3f ns at %s, limit %.1f ns" $farthest [lindex $ranked 0] $insertion_limit]
  foreach {name time} [lrange $ranked 0 9] {
    puts [format "      farthest %-48s %.3f ns" $name $time]
  }
  foreach {name time} [lrange $ranked 0 9] {
    puts $table [format "%s,farthest,%s,%.4f,%.1f,%.4f" $scene $name $time $insertion_limit [expr {max(0.0, $time - $insertion_limit)}]]
  }

  # Check skew outside the schedule
  set base_times [lmap name $base_flops { dict get $times $name }]
  set earliest [tcl::mathfunc::min {*}$base_times]
  set latest [tcl::mathfunc::max {*}$base_times]
  set base [mean $base_times]
  item [expr {$latest - $earliest <= $skew_limit}] skew/$scene \
    [format "%d flops from %.3f to %.3f ns, skew %.3f ns, limit %.1f ns" [llength $base_flops] $earliest $latest \
      [expr {$latest - $earliest}] $skew_limit]
  puts $table [format "%s,flop_mean,%d flops,%.4f,," $scene [llength $base_flops] $base]
  puts $table [format "%s,flop_earliest,,%.4f,," $scene $earliest]
  puts $table [format "%s,flop_latest,,%.4f,%.4f,%.4f" $scene $latest [expr {$earliest + $skew_limit}] \
    [expr {max(0.0, $latest - $earliest - $skew_limit)}]]
  set by_time [lsort -real -stride 2 -index 1 [concat {*}[lmap name $base_flops { list $name [dict get $times $name] }]]]
  foreach {name time} [concat [lrange $by_time 0 5] [lrange $by_time end-5 end]] {
    puts [format "      flop %-52s %.3f ns" $name $time]
  }

  # Check scheduled offsets
  set mode [lindex [split $scene _] 1]
  set scale 1.0
  if {[string match ss_* $scene]} {
    dict set base_ss $mode $base
  } else {
    set scale [expr {$base / [dict get $base_ss $mode]}]
  }
  dict for {group names} $scheduled {
    lassign [dict get $schedule $group] pins offset direction
    set wanted [expr {$offset * $scale}]
    set worst 0.0
    set worst_name {}
    foreach name $names {
      set time [dict get $times $name]
      set realized [expr {$direction eq "early" ? $base - $time : $time - $base}]
      if {abs($realized - $wanted) >= abs($worst)} {
        set worst [expr {$realized - $wanted}]
        set worst_name $name
        set worst_realized $realized
      }
      if {[llength $names] <= 16} {
        puts [format "      %-3s %-48s arrival %.3f ns, offset %.3f ns" $group $name $time $realized]
        set target [expr {$direction eq "early" ? $base - $wanted : $base + $wanted}]
        puts $table [format "%s,%s,%s,%.4f,%.4f,%.4f" $scene $group $name $time $target [expr {$realized - $wanted}]]
      }
    }
    item [expr {abs($worst) <= $offset_tolerance}] offset/$group/$scene \
      [format "%.2f ns %s (%.3f scaled), worst %.3f ns at %s, off by %.3f ns, tolerance %.2f ns" \
        $offset $direction $wanted $worst_realized $worst_name $worst $offset_tolerance]
  }
}

close $table

# Check hold buffer area
set hold_names {}
foreach file $::env(HOLD_CELLS) {
  foreach name [split [read [open $file]] \n] {
    if {$name ne {}} {
      dict set hold_names $name 1
    }
  }
}
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {__(fill|tapvpwrvgnd|decap)_} [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $hold_names [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
set hold_share [expr {100 * $hold_area / $cell_area}]
item [expr {$hold_share < $hold_share_limit}] hold_buffers \
  [format "%d cells, %.0f of %.0f um2, %.2f%% of standard-cell area, limit %.0f%%" $hold_count $hold_area $cell_area \
    $hold_share $hold_share_limit]

# Check clock slew
# Only where an SDC limits the slew on clock paths; the limit is then held at every pin of the
# tree, sinks included, in that mode at both corners.
set slew_limits {}
foreach mode {func shift} sdc [list $::env(SDC_FILE) $::env(SHIFT_SDC_FILE)] {
  foreach line [split [read [open $sdc]] \n] {
    if {[regexp {^\s*set_max_transition\s+.*-clock_path} $line] && [regexp {\s([0-9]*\.?[0-9]+)(\s|$)} $line -> value]} {
      dict set slew_limits $mode $value
    }
  }
  if {![dict exists $slew_limits $mode]} {
    puts [format "N/A   %-28s %s" clock_slew/$mode "$sdc sets no slew limit on clock paths"]
  }
}
set tree_and_sinks [concat $tree_pins $host_tree_pins [lmap iterm [concat $sinks $host_sinks] { pin_of $iterm }]]
foreach corner {ss ff} {
  if {![dict size $slew_limits]} {
    break
  }
  read_spef [file rootname $::env(CHECK_SPEF)]_$corner.spef
  dict for {mode limit} $slew_limits {
    set worst 0.0
    set worst_name {}
    foreach pin $tree_and_sinks {
      with_output_to_variable text [list report_slews -scenes ${corner}_$mode -digits 5 $pin]
      foreach value [regexp -all -inline {[0-9]+\.[0-9]+} [lrange $text 1 end]] {
        if {$value > $worst} {
          set worst $value
          set worst_name [get_full_name $pin]
        }
      }
    }
    item [expr {$worst <= $limit}] clock_slew/${corner}_$mode [format "%.3f ns at %s, limit %.3f ns" $worst $worst_name $limit]
  }
}

# Report the SRAM input transitions on extracted wires at ss
read_spef [file rootname $::env(CHECK_SPEF)]_ss.spef
report_sram_inputs routed ss_func [file rootname $::env(CHECK_SPEF)]_sram_inputs.csv

# Report the paths that set each offset
# The read path leaves the group's read data pins within half a cycle, and the address path
# reaches its read-port address and select pins within a full cycle, both in func at ss.
proc worst_slack {args} {
  set paths [find_timing_paths -scenes ss_func -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    error "clock check: no timed path for $args"
  }
  get_property [lindex $paths 0] slack
}
set table [open $table_file a]
dict for {group names} $scheduled {
  lassign [dict get $schedule $group] pins offset direction kind
  if {$kind ne "macro"} {
    continue
  }
  set instances [lmap name $names { file dirname $name }]
  set read_pins [concat {*}[lmap inst $instances { get_pins $inst/dout1* }]]
  set address_pins [concat {*}[lmap inst $instances { get_pins [list $inst/addr1* $inst/csb1] }]]
  set read [worst_slack -through $read_pins]
  set address [worst_slack -to $address_pins]
  puts [format "Clock check: %-3s read path slack %.3f ns, address path slack %.3f ns at ss with the %.2f ns offset" \
    $group $read $address $offset]
  puts $table [format "ss_func,read_slack,%s,%.4f,," $group $read]
  puts $table [format "ss_func,address_slack,%s,%.4f,," $group $address]
}
close $table

# Report the result
if {$missed} {
  puts "Clock check: FAIL, $missed of $checked items over"
  exit 1
}
puts "Clock check: PASS, $checked items"
