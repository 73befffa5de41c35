# Pin on the wrong side

# Read the placed layout
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move a west pin to the east edge at the same height
set box [lindex [[lindex [[$block findBTerm smp_valid] getBPins] 0] getBoxes] 0]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
set x [expr {[[$block getDieArea] xMax] / double($dbu)}]
place_pin -pin_name smp_valid -layer met3 -location [list $x $y] -force_to_die_boundary
puts "Case: smp_valid moved to the east edge at y [format %.2f $y] um"

# Write the bad layout
write_def $::env(BAD_DEF)
