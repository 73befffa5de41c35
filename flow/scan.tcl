# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each flop for its scan twin
# The scan data input takes the flop's own D until the chains are stitched after global
# placement, so the netlist stays equivalent in both modes meanwhile.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z0-9_]+)$} [$master getName] -> library flop]} {
    continue
  }
  set twin [$db findMaster ${library}s$flop]
  if {$twin eq "NULL"} {
    dict incr kept [$master getName]
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set connections [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}__unscanned"
  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  if {[dict exists $connections D]} {
    [$scan_inst findITerm SCD] connect [dict get $connections D]
  }
  odb::dbInst_destroy $inst
  incr swapped
}
puts "Scan: $swapped flops swapped for scan flops"
dict for {master count} $kept {
  puts "Scan: $count $master kept, no scan twin"
}
