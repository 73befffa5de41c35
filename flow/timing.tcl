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

# Read both modes
# The SDCs are read again once the tree is built, which turns on propagated clocks and moves
# the port budgets onto the mean clock arrival.
proc read_modes {} {
  read_sdc -mode func $::env(SDC_FILE)
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
}
read_modes

# Define scenes
# The SRAM has a typical view only, so both corners take it; the SDC derates it.
set slow_libraries [lmap file [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] { liberty_name $file }]
set fast_libraries [lmap file [concat $::env(FAST_LIB_FILES) $::env(ADDITIONAL_LIBS)] { liberty_name $file }]
foreach mode {func shift} {
  define_scene ss_$mode -mode $mode -liberty $slow_libraries
  define_scene ff_$mode -mode $mode -liberty $fast_libraries
}

# Report slack by scene
proc report_scenes {stage} {
  foreach scene {ss_func ss_shift ff_func ff_shift} {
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
