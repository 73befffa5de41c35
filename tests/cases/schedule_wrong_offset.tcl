# Skew schedule with a wrong offset

lassign $argv source target
set shift 0.5

# Move the first group's offset
set lines [split [string trim [read [open $source]]] \n]
set fields [split [lindex $lines 1] ,]
set group [lindex $fields 0]
set offset [lindex $fields 2]
set wrong [format %.2f [expr {$offset + $shift}]]
lset fields 2 $wrong
lset lines 1 [join $fields ,]

# Write the bad schedule beside its register lists
file mkdir [file dirname $target]
set file [open $target w]
puts $file [join $lines \n]
close $file
foreach list [glob -nocomplain -directory [file dirname $source] *_registers.txt] {
  file copy -force $list [file dirname $target]
}
puts "schedule_wrong_offset: $group offset moved from $offset to $wrong ns in $target"
