# Floorplan

source [file join [file dirname [info script]] settings.tcl]

# Read libraries and netlist
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $design_name

# Find the row site
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Sum cell and macro areas
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $sram_master} {
    lappend macros $inst
    continue
  }
  if {[$master isBlock]} {
    error "floorplan: unexpected macro [$inst getName] ([$master getName])"
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set sram [[ord::get_db] findMaster $sram_master]
set macro_width [expr {[$sram getWidth] / double($dbu)}]
set macro_height [expr {[$sram getHeight] / double($dbu)}]
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]
set macros_per_row [llength [lindex $macro_rows 2]]
if {[llength $macros] != 2 * $macros_per_row} {
  error "floorplan: found [llength $macros] instances of $sram_master, expected [expr {2 * $macros_per_row}]"
}

# Size the core
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set width_by_area [expr {sqrt($core_area * $core_aspect)}]
set least_gap [expr {ceil($macro_gap / $site_width) * $site_width}]
set least_edge_space [expr {ceil($macro_edge_space / $site_width) * $site_width}]
set width_by_macros [expr {$macros_per_row * $macro_width + ($macros_per_row - 1) * $least_gap + 2 * $least_edge_space}]
set core_width [expr {max($width_by_area, $width_by_macros)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]
# Take the core of an earlier release where the settings give it, so that the block keeps its slot.
if {[info exists core_size]} {
  lassign $core_size core_width core_height
  puts "Floorplan: core size [format %.2f $core_width] x [format %.2f $core_height] um from the settings"
}
set height_by_macros [expr {2 * ($macro_height + $macro_edge_space) + $channel_min_height}]
if {$core_height < $height_by_macros} {
  error "floorplan: core height [format %.1f $core_height] um leaves no channel between the macro rows"
}
puts "Floorplan: standard cells [format %.0f $cell_area] um2, [llength $macros] SRAMs [format %.0f $macro_area] um2"
puts "Floorplan: core area ([format %.0f $cell_area] + [format %.0f $macro_area]) / $core_utilization = [format %.0f $core_area] um2"
puts "Floorplan: width by area sqrt([format %.0f $core_area] * $core_aspect) = [format %.1f $width_by_area] um"
puts "Floorplan: width by macro row $macros_per_row * [format %.2f $macro_width] + [expr {$macros_per_row - 1}] * [format %.2f $least_gap] + 2 * [format %.2f $least_edge_space] = [format %.1f $width_by_macros] um"
puts "Floorplan: core [format %.2f $core_width] x [format %.2f $core_height] um, aspect [format %.3f [expr {$core_width / $core_height}]], channel [format %.1f [expr {$core_height - 2 * ($macro_height + $macro_edge_space)}]] um"

# Create die, core and rows
lassign $core_margin margin_x margin_y
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $margin_x}]
set die_uy [expr {$core_uy + $margin_y}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]

# Create routing tracks
foreach {layer x_offset x_pitch y_offset y_pitch} $tracks {
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# Spread macro gaps
set spare_width [expr {$core_width - $width_by_macros}]
set gap [expr {$least_gap + floor($spare_width / ($macros_per_row + 1) / $site_width) * $site_width}]
set edge_space [expr {($core_width - $macros_per_row * $macro_width - ($macros_per_row - 1) * $gap) / 2}]
set first_x [expr {$core_lx + floor($edge_space / $site_width) * $site_width}]

# Align macro top edges
# Each SRAM top edge is set 0.8 um above a multiple of 6.9 um. Sky130 SRAM pins have routed
# cleanly at that offset and overflowed global routing at others.
set north_top [expr {floor(($core_uy - $macro_edge_space - $macro_top_offset) / $macro_y_grid) * $macro_y_grid + $macro_top_offset}]
set south_top [expr {ceil(($core_ly + $macro_edge_space + $macro_height - $macro_top_offset) / $macro_y_grid) * $macro_y_grid + $macro_top_offset}]
set row_bottom [dict create north [expr {$north_top - $macro_height}] south [expr {$south_top - $macro_height}]]

# Place macros
set placed_macros {}
foreach {row orient patterns} $macro_rows {
  set x $first_x
  set y [dict get $row_bottom $row]
  foreach pattern $patterns {
    set found [lsearch -all -inline -glob [lmap inst $macros { $inst getName }] $pattern]
    if {[llength $found] != 1} {
      error "floorplan: pattern $pattern matches [llength $found] SRAM instances"
    }
    set inst [$block findInst [lindex $found 0]]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend placed_macros $inst
    puts "Floorplan: $row row [$inst getName] $orient at ([format %.2f $x], [format %.2f $y])"
    set x [expr {$x + $macro_width + $gap}]
  }
}
if {[llength [lsort -unique $placed_macros]] != [llength $macros]} {
  error "floorplan: the row patterns place [llength [lsort -unique $placed_macros]] of [llength $macros] SRAMs"
}

# Block placement around macros
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $placed_macros {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Discourage logic in the gaps
# Soft blockages keep global placement out of the channels between macros, because the
# write-edge nets pass through them to the outer rows. Repair buffers may still go there.
foreach row [dict keys $row_bottom] {
  set y1 [expr {round([dict get $row_bottom $row] * $dbu)}]
  set y2 [expr {$y1 + round($macro_height * $dbu)}]
  set row_macros [lmap inst $placed_macros {
    if {abs([[$inst getBBox] yMin] - $y1) > 1} continue
    list [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }]
  set left [expr {round($core_lx * $dbu)}]
  foreach span [concat [lsort -integer -index 0 $row_macros] [list [list [expr {round($core_ux * $dbu)}] 0]]] {
    lassign $span x1 x2
    if {$x1 - $left > 2 * $halo} {
      set blockage [odb::dbBlockage_create $block [expr {$left + $halo}] $y1 [expr {$x1 - $halo}] $y2]
      $blockage setSoft
    }
    set left $x2
  }
}

# Insert taps
tapcell -distance $tap_distance -tapcell_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Group ports by side
set port_names [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]]
set side_ports {}
foreach {side patterns} $pin_sides {
  set names {}
  foreach pattern $patterns {
    set matched [lsearch -all -inline -glob $port_names $pattern]
    if {![llength $matched]} {
      error "floorplan: no port matches $pattern"
    }
    lappend names {*}$matched
  }
  dict set side_ports $side $names
}
set assigned [concat {*}[dict values $side_ports]]
foreach name $port_names {
  set count [llength [lsearch -all -exact $assigned $name]]
  if {$count != 1} {
    error "floorplan: port $name is given $count sides"
  }
}

# Find the central channel
set boxes [lmap macro $placed_macros {
  set box [$macro getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set south_y [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
set north_y [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 1 }]]
set channel_ly [expr {($south_y + round($macro_height * $dbu)) / double($dbu)}]
set channel_uy [expr {$north_y / double($dbu)}]
set channel_mid [expr {($channel_ly + $channel_uy) / 2}]

# Snap to a track of the pin layer
set track_of {}
foreach {layer x_offset x_pitch y_offset y_pitch} $tracks {
  dict set track_of $layer [list $x_offset $x_pitch $y_offset $y_pitch]
}
set met3_y [lrange [dict get $track_of $pin_layer_horizontal] 2 3]
set met4_x [lrange [dict get $track_of $pin_layer_vertical] 0 1]
proc snap {value grid} {
  lassign $grid offset pitch
  expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

# Place west and east pins
# Side pins face the central channel, where the input stage and the host port sit.
set pin_step [expr {$pin_step_tracks * [lindex $met3_y 1]}]
foreach {side x} [list west 0 east $die_ux] {
  set names [dict get $side_ports $side]
  set y [expr {$channel_mid - ([llength $names] - 1) * $pin_step / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $x [snap $y $met3_y]] -force_to_die_boundary
    set y [expr {$y + $pin_step}]
  }
}

# Place clock pins at the northeast corner
# The clock generator sits beyond the northeast corner, so the clock enters through the
# space east of the last north macro and runs down into the channel.
set north_east [tcl::mathfunc::max {*}[lmap box $boxes { if {[lindex $box 1] != $north_y} continue; lindex $box 2 }]]
set x [expr {($north_east / double($dbu) + $core_ux) / 2}]
foreach name [dict get $side_ports corner] {
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list [snap $x $met4_x] $die_uy] -force_to_die_boundary
  set x [expr {$x - $corner_pin_step}]
}

# Find the mouths of the south gaps
set south_spans [lsort -real -index 0 [lmap box $boxes {
  if {[lindex $box 1] != $south_y} continue
  list [expr {[lindex $box 0] / double($dbu)}] [expr {[lindex $box 2] / double($dbu)}]
}]]
set mouths {}
set left $core_lx
foreach span [concat $south_spans [list [list $core_ux $core_ux]]] {
  lappend mouths [expr {($left + [lindex $span 0]) / 2}]
  set left [lindex $span 1]
}

# Pair scan pins by chain
# Each scan_in and scan_out pair shares a mouth, and the test controls take the middle one.
set units {}
set controls {}
foreach name [dict get $side_ports south] {
  if {[regexp {\[([0-9]+)\]$} $name -> index]} {
    dict lappend units $index $name
  } else {
    lappend controls $name
  }
}
set units [dict values $units]
set units [linsert $units [expr {[llength $units] / 2}] $controls]

# Place south pins
set mouth_pins {}
set unit_index 0
foreach unit $units {
  set mouth [lindex $mouths [expr {$unit_index * [llength $mouths] / [llength $units]}]]
  dict lappend mouth_pins $mouth {*}$unit
  incr unit_index
}
set pin_step [expr {$pin_step_tracks * [lindex $met4_x 1]}]
dict for {mouth names} $mouth_pins {
  set x [expr {$mouth - ([llength $names] - 1) * $pin_step / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list [snap $x $met4_x] 0] -force_to_die_boundary
    set x [expr {$x + $pin_step}]
  }
}

# Swap flops for scan flops
source [file join [file dirname [info script]] scan.tcl]

# Build power grid
source [file join [file dirname [info script]] pdn.tcl]

# Report utilization
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_box [$block getCoreArea]
set core_size [expr {[$core_box dx] * double([$core_box dy]) / ($dbu * $dbu)}]
puts "Floorplan: utilization [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_size}]]% from the netlist,\
  [format %.1f [expr {100 * $placed_area / $core_size}]]% with taps and scan flops"

# Write results
file mkdir $::env(RESULTS_DIR)
write_db $::env(RESULTS_DIR)/$design_name.odb
write_def $::env(RESULTS_DIR)/$design_name.def
