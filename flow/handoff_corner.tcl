# Corner timing views

source [file join [file dirname [info script]] settings.tcl]
set corner $::env(HANDOFF_CORNER)

# Read the final layout
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_def $::env(FINAL_DEF)
set results $::env(RESULTS_DIR)
file mkdir $results

# Extract parasitics
set spef $results/${design_name}_$corner.spef
puts "Handoff: extracting $corner with [file tail $::env(RC_RULES)]"
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $spef
read_spef $spef
report_parasitic_annotation

# Read the view constraints
# The copy has no driving cells on the inputs. The model would otherwise count the driver of the
# clock port into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# Report the corner
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
report_worst_slack -max
report_worst_slack -min

# Write the timing model
set library ${design_name}_$corner
write_timing_model -library_name $library $results/$library.lib
puts "Handoff: wrote $results/$library.lib"
