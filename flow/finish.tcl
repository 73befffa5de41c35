# Finishing

source [file join [file dirname [info script]] settings.tcl]

# Read libraries and routed layout
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(ROUTE_ODB)
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
file mkdir $results

# Fill the rows
# Plain fill cells only, since decap cells placed after routing can break spacing to the wires.
set fill_cells {
  sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Count the cells
set counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $fill_cells $master] >= 0} {
    dict incr counts fill
  } elseif {$master eq $tap_cell} {
    dict incr counts tap
  } elseif {[[$inst getMaster] isBlock]} {
    dict incr counts macro
  } else {
    dict incr counts cell
  }
}
puts "Finish: [dict get $counts cell] cells, [dict get $counts macro] macros, [dict get $counts tap] taps, [dict get $counts fill] fill cells"

# Write the layout
write_db $results/$design_name.odb
write_def $results/$design_name.def

# Write netlists
write_verilog -remove_cells [concat $fill_cells $tap_cell] $results/$design_name.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $results/${design_name}_power.v
