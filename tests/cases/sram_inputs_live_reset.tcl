# SRAM address from a flop with a live reset

# Re-point the top write address bit of slot 0's record buffer at the trigger valid flop, which rst_n clears
set macro ""
set flop ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^gen_slot\\?\[0\\?\].*u_record_memory} [$inst getName]]} { set macro $inst }
  if {[regexp {^u_trigger_combine\.trig_valid} [$inst getName]]} { set flop $inst }
}
if {$macro eq "" || $flop eq ""} { error "no slot 0 record buffer or trigger valid flop" }
set address [$macro findITerm {A_ADDR[7]}]
$address disconnect
$address connect [[$flop findITerm Q] getNet]
puts "sram_inputs: [$macro getName]/A_ADDR\[7\] now driven by [$flop getName]"
