# Revision B synthesis and patch mapping

yosys -import

set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set rtl_dir $::env(REVB_RTL)
set out $::env(REVB_OUT)
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2} {
  lappend dont_use -dont_use $cell
}

# Map the whole of revision B as the reference for equivalence
# Its cells go into no database: the ECO maps only the slot patch below.
read_liberty -lib $platform_lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty -lib $sram_dir/${macro}_slow_1p08V_125C.lib
}
set files {}
foreach line [split [string trim [read [open $rtl_dir/files.f]]] "\n"] {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
  lappend files $rtl_dir/[file tail $line]
}
read_verilog -sv {*}$files
hierarchy -check -top sbd
synth -top sbd -flatten -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
yosys rename -wire
dfflibmap -liberty $platform_lib {*}$dont_use
abc -liberty $platform_lib {*}$dont_use
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge
write_verilog -noexpr -noattr $out/synth_b.v
tee -o $out/synth_b_stat.txt stat -liberty $platform_lib

# Map one slot's patch: revision B's boundary module and the jump-width write decode
# The patch is mapped for speed, because the compare lies on stage 6 after the shift size, where an area
# mapping left seven levels and a stage-6 miss of 0.83 ns in the trial at placement.
design -reset
read_verilog $rtl_dir/sbd_sync_step.v flow/scripts/revb_slot_patch.v
hierarchy -check -top revb_slot_patch
synth -top revb_slot_patch -flatten
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -liberty $platform_lib {*}$dont_use
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge
write_verilog -noexpr -noattr $out/revb_cells.v
tee -o $out/revb_cells_stat.txt stat -liberty $platform_lib
