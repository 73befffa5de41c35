# Timing modes and corners

# Name a library by its file
proc liberty_name {file} {
  foreach library [get_libs *] {
    if {[file normalize [get_property $library filename]] eq [file normalize $file]} {
      return [get_name $library]
    }
  }
  error "timing: no library was read from $file"
}

# Read the modes
# The SDCs are read again once the tree is built, which turns on propagated clocks and moves
# the port budgets onto the mean clock arrival.
# A speed grade may time the capture mode in the flow too, named in its settings.
if {![info exists ::timing_modes]} {
  set ::timing_modes {func shift}
}
set ::mode_sdc_variables {func SDC_FILE shift SHIFT_SDC_FILE capture CAPTURE_SDC_FILE}
proc read_modes {} {
  foreach mode $::timing_modes {
    read_sdc -mode $mode $::env([dict get $::mode_sdc_variables $mode])
  }
}
read_modes

# Define scenes
# The SRAM has a typical view only, so both corners take it; the SDC derates it.
set slow_libraries [lmap file [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] { liberty_name $file }]
set fast_libraries [lmap file [concat $::env(FAST_LIB_FILES) $::env(ADDITIONAL_LIBS)] { liberty_name $file }]
foreach mode $::timing_modes {
  define_scene ss_$mode -mode $mode -liberty $slow_libraries
  define_scene ff_$mode -mode $mode -liberty $fast_libraries
}

# Report slack by scene
proc report_scenes {stage} {
  foreach scene [concat [lmap mode $::timing_modes { list ss_$mode }] [lmap mode $::timing_modes { list ff_$mode }]] {
    set setup_ends [find_timing_paths -scenes $scene -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set hold_ends [find_timing_paths -scenes $scene -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set setup_worst [find_timing_paths -scenes $scene -path_delay max -sort_by_slack]
    set hold_worst [find_timing_paths -scenes $scene -path_delay min -sort_by_slack]
    set wns [expr {[llength $setup_worst] ? [get_property [lindex $setup_worst 0] slack] : 0.0}]
    set whs [expr {[llength $hold_worst] ? [get_property [lindex $hold_worst 0] slack] : 0.0}]
    set tns 0.0
    foreach end $setup_ends {
      set tns [expr {$tns + [get_property $end slack]}]
    }
    set ths 0.0
    foreach end $hold_ends {
      set ths [expr {$ths + [get_property $end slack]}]
    }
    puts [format "Timing: %-6s %-8s setup WNS %7.3f TNS %9.3f (%d)  hold WNS %7.3f TNS %8.3f (%d)" $stage $scene \
      $wns $tns [llength $setup_ends] $whs $ths [llength $hold_ends]]
  }
}

# Report the SRAM input transitions
# Each input pin of every macro is listed with its worst transition in one scene, and each pin
# class (clocks, address, select, write enable, mask, data) with its worst pin. This is a report
# for the design review's SRAM pin item; the limit itself is held by sign-off's electrical check.
proc pin_class {pin_name} {
  regsub {\[[0-9]+\]$} $pin_name {} base
  regsub {[0-9]+$} $base {} class
  return [expr {$class in {clk csb} ? $base : $class}]
}
proc report_sram_inputs {label scene csv} {
  set rows {}
  set worst [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin_name [[$iterm getMTerm] getName]
      set name "[$inst getName]/$pin_name"
      set pin [get_pins [list $name]]
      if {$pin eq {}} {
        error "timing: no pin $name"
      }
      with_output_to_variable text [list report_slews -scenes $scene -digits 4 $pin]
      set values [regexp -all -inline {[0-9]+\.[0-9]+} [lrange $text 1 end]]
      if {![llength $values]} {
        error "timing: no transition at $name in $scene"
      }
      set slew [tcl::mathfunc::max {*}$values]
      lappend rows [format "%s,%s,%.4f" $name [pin_class $pin_name] $slew]
      set class [pin_class $pin_name]
      if {![dict exists $worst $class] || $slew > [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $slew $name]
      }
    }
  }
  if {![llength $rows]} {
    error "timing: no SRAM input pin found"
  }
  set out [open $csv w]
  puts $out "# SRAM input transitions in $scene ($label), written by report_sram_inputs in flow/timing.tcl"
  puts $out "pin,class,transition_ns"
  puts $out [join [lsort $rows] \n]
  close $out
  foreach class [lsort [dict keys $worst]] {
    lassign [dict get $worst $class] slew name
    puts [format "SRAM inputs: %-9s %-6s worst %.3f ns at %s" $label $class $slew $name]
  }
}
