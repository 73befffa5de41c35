# Hand-off constraints read-back

set design xcor
set folder $::env(HANDOFF_DIR)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

# Read the hand-off views of the corner
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_verilog [file join $folder $design.v]
link_design $design
read_spef [file join $folder ${design}_$corner.spef]

# Read the constraints of the mode
set sdc_file [file join $::env(SDC_DIR) ${design}_$mode.sdc]
puts "Read-back: reading $sdc_file"
read_sdc $sdc_file
puts "Read-back: constraints read"

# Report the worst paths
report_checks -path_delay max -format full_clock_expanded -digits 4
report_checks -path_delay min -format full_clock_expanded -digits 4
report_check_types -violators

# Report the worst slack of every check
# The worst setup slack covers recovery and clock gating checks as well, and the worst hold slack
# covers removal, as the sign-off figures do.
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "Read-back: %s %s setup %.6f hold %.6f" $mode $corner $setup $hold]
