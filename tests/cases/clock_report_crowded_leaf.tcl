# Seventh sink on a clock leaf

# Move one register from a full leaf onto another full leaf
set full {}
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  set registers [lmap iterm [$net getITerms] {expr {[[$iterm getMTerm] getName] eq "CLK" ? $iterm : [continue]}}]
  if {[llength $registers] == 6 && [llength [$net getITerms]] == 7} { lappend full [list [$net getName] $registers] }
}
if {[llength $full] < 2} { error "fewer than two full leaves" }
set full [lsort -index 0 $full]
lassign [lindex $full 0] target_name
set moved [lindex [lindex $full 1] 1 0]
$moved disconnect
$moved connect [$block findNet $target_name]
puts "clock_report: moved [[$moved getInst] getName] onto $target_name"
