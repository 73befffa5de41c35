# Block abstract

source [file join [file dirname [info script]] settings.tcl]

# Read the final layout
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(FINAL_DEF)
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
file mkdir $results

# Count the supply pins
# The met5 straps are the block's supply pins, and the abstract must carry them as pins.
foreach net [list $power_net $ground_net] {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    error "handoff: the layout has no $net pin"
  }
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "met5"} {
        incr shapes
      }
    }
  }
  if {!$shapes} {
    error "handoff: the $net pin has no met5 shape"
  }
  puts "Handoff: $net has $shapes met5 pin shapes"
}

# Write the abstract
# Every layer that the layout uses is obstructed over the whole block, so that the top level
# routes no wire across the channel or over an SRAM on li1 to met4.
set full_lef $::env(HANDOFF_WORK)/${design_name}_full.lef
write_abstract_lef -bloat_occupied_layers $full_lef

# Free met5 for the top level
# The writer obstructs met5 over the whole block as well. Signals are routed on met1 to met4 and the met5 shapes are the
# supply pins alone, so the met5 obstruction is dropped, and so are the well layers, which no
# router reads.
set dropped_layers {met5 nwell pwell}
set input [open $full_lef]
set output [open $results/$design_name.lef w]
set in_obstruction 0
set layer {}
set removed 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
    set layer {}
  } elseif {[regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  } elseif {$in_obstruction} {
    regexp {^\s*LAYER\s+(\S+)} $line -> layer
  }
  if {$in_obstruction && $layer in $dropped_layers} {
    incr removed
    continue
  }
  puts $output $line
}
close $input
close $output
puts "Handoff: wrote $results/$design_name.lef without the obstructions on $dropped_layers ($removed lines)"
