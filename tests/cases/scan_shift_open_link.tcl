# Open link in chain 2

# Disconnect the scan input of the first slot 2 flop by name, as a lost link in the stitching would
set names {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [regexp {^gen_slot\\?\[2\\?\]} [$inst getName]]} {
    lappend names [$inst getName]
  }
}
set victim [$block findInst [lindex [lsort $names] 0]]
if {$victim eq "NULL"} { error "no slot 2 scan flop" }
[$victim findITerm SCD] disconnect
puts "scan_shift: opened the scan input of [$victim getName]"
