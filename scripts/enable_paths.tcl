# SRAM clock gate enable paths

set root [file normalize [file join [file dirname [info script]] ..]]

# Read the layout and its parasitics
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(FAST_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
set modes {func shift}
if {[info exists ::env(CAPTURE_SDC_FILE)]} {
  # Read all three modes before any scene
  # The timer files an SDC read after the scenes under the mode defined last, so the capture mode
  # is read here with the other two, and the scenes follow.
  set modes {func shift capture}
  set libraries {}
  foreach corner {ss ff} files [list [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] [concat $::env(FAST_LIB_FILES) $::env(ADDITIONAL_LIBS)]] {
    dict set libraries $corner [lmap file $files {
      set found {}
      foreach library [get_libs *] {
        if {[file normalize [get_property $library filename]] eq [file normalize $file]} {
          set found [get_name $library]
        }
      }
      if {$found eq {}} {
        error "enable paths: no library was read from $file"
      }
      set found
    }]
  }
  foreach mode $modes file [list $::env(SDC_FILE) $::env(SHIFT_SDC_FILE) $::env(CAPTURE_SDC_FILE)] {
    read_sdc -mode $mode $file
  }
  foreach mode $modes {
    define_scene ss_$mode -mode $mode -liberty [dict get $libraries ss]
    define_scene ff_$mode -mode $mode -liberty [dict get $libraries ff]
  }
} else {
  source [file join $root flow timing.tcl]
}

# Read the gates
# Each gate has two ends to time: its enable, and the data input of its select register.
set ends {}
foreach line [lrange [split [string trim [read [open $::env(CLOCK_GATES)]]] \n] 1 end] {
  lassign [split $line ,] gate master macro clock_pin select_pin register
  lappend ends $gate/GATE $macro/$clock_pin $register/D $macro/$clock_pin
}
if {[llength $ends] != 64} {
  error "enable paths: [expr {[llength $ends] / 4}] gates listed, 16 expected"
}

# Read the new chain links
# Each select register of release 1.3 sits between two neighbours of a chain, and both links are
# timed for hold at each corner in shift, the one mode whose case analysis lets the scan inputs
# through.
set links {}
if {[info exists ::env(SCAN_CHAINS)]} {
  set members {}
  foreach line [split [read [open $::env(SCAN_CHAINS)]] \n] {
    if {[regexp {^chain } $line]} {
      set members {}
    } elseif {[set name [string trim $line]] ne {}} {
      if {[llength $members] && [string match {*.select[01]_q*} [lindex $members end]]} {
        lappend links [list [lindex $members end] $name]
      }
      if {[llength $members] && [string match {*.select[01]_q*} $name]} {
        lappend links [list [lindex $members end] $name]
      }
      lappend members $name
    }
  }
  set links [lsort -unique $links]
  if {[llength $links] < 16} {
    error "enable paths: [llength $links] chain links of select registers in $::env(SCAN_CHAINS)"
  }
}

# Time each enable at its corner
# Setup is timed at ss on max wires and hold at ff on min wires, in every mode, as sign-off
# extracts each corner on its own. Only paths launched by registers are timed here. The reset term
# of release 1.3 also starts at the reset pins in the test modes, whose budgets count from a
# reference pin that this session does not place right at ff; sign-off times those paths.
set launch [all_registers -clock_pins]
set rows {}
foreach corner {ss ff} side {max min} spef [list $::env(SPEF_SS) $::env(SPEF_FF)] {
  read_spef $spef
  foreach mode {shift} {
    foreach link $links {
      lassign $link from to
      set path [lindex [find_timing_paths -scenes ${corner}_$mode -path_delay min -from [get_cells $from] \
        -to [get_pins $to/SCD]] 0]
      if {$path eq {}} {
        error "enable paths: no timed chain link from $from to $to in ${corner}_$mode"
      }
      set slack [get_property $path slack]
      lappend rows [format "%s,%s,%s,%s,%.4f,%s" link $to/SCD ${corner}_$mode hold $slack $from]
      puts [format "Chain links: %-44s to %-52s %-10s hold %7.3f ns" $from $to ${corner}_$mode $slack]
    }
  }
  foreach mode $modes {
    foreach {end pin} $ends {
      set path [lindex [find_timing_paths -scenes ${corner}_$mode -path_delay $side -from $launch -to [get_pins $end]] 0]
      if {$path eq {}} {
        error "enable paths: no timed path to $end in ${corner}_$mode"
      }
      set slack [get_property $path slack]
      set start [get_full_name [get_property $path startpoint]]
      lappend rows [format "%s,%s,%s,%s,%.4f,%s" $pin $end ${corner}_$mode [expr {$side eq "max" ? "setup" : "hold"}] $slack $start]
      puts [format "Enable paths: %-36s %-6s %-8s %-5s %7.3f ns from %s" $pin [file tail $end] ${corner}_$mode \
        [expr {$side eq "max" ? "setup" : "hold"}] $slack $start]
    }
  }
}

# Report the worst of each group
set file [open $::env(OUTPUT) w]
puts $file "# Enable paths of the SRAM clock gates, written by scripts/enable_paths.tcl"
puts $file "pin,endpoint,scene,check,slack_ns,startpoint"
puts $file [join $rows \n]
close $file
foreach corner {ss ff} {
  set worst {}
  foreach row $rows {
    lassign [split $row ,] pin endpoint scene kind slack start
    if {$pin eq "link" && [string match ${corner}_* $scene] && ($worst eq {} || $slack < [lindex $worst 0])} {
      set worst [list $slack $start $endpoint $scene]
    }
  }
  if {$worst ne {}} {
    puts [format "Chain links: worst hold at %s %7.3f ns from %s to %s in %s" $corner {*}$worst]
  }
}
foreach {group pattern} {REF_clk1 *u_refstore*/clk1 REF_clk0 *u_refstore*/clk0 GS_clk1 *u_gatestate*/clk1 GS_clk0 *u_gatestate*/clk0} {
  foreach end {GATE D} {
    foreach check {setup hold} {
      set worst {}
      foreach row $rows {
        lassign [split $row ,] pin endpoint scene kind slack start
        if {[string match $pattern $pin] && [string match */$end $endpoint] && $kind eq $check
            && ($worst eq {} || $slack < [lindex $worst 0])} {
          set worst [list $slack $pin $scene $start]
        }
      }
      puts [format "Enable paths: worst %-5s %-8s %-4s %7.3f ns at %s in %s, from %s" $check $group $end {*}$worst]
    }
  }
}
