# Flow settings

set build_dir build/flow
set synth_dir $build_dir/orfs/results/ihp-sg13g2/sbd/base
set sdc_file constraints/sbd_func.sdc

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_sp RM_IHPSG13_1P_256x32_c2_bm_bist
set sram_tp RM_IHPSG13_2P_256x32_c2_bm_bist
set corner_libs [dict create \
  slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_dir/lib/${sram_sp}_slow_1p08V_125C.lib $sram_dir/lib/${sram_tp}_slow_1p08V_125C.lib] \
  fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_dir/lib/${sram_sp}_fast_1p32V_m55C.lib $sram_dir/lib/${sram_tp}_fast_1p32V_m55C.lib]]
set site CoreSite
set threads 12

# Floorplan
# The die is a 2:1 rectangle with its northeast corner notched, and the core follows the L at a fixed inset.
set utilization 0.53
set die_height 1180.0
set aspect_ratio 2.0
set notch_width 0.4
set notch_height 0.5
set core_inset 20.0

# Macros
set macro_gap 2.0
set halo_pin_side 20.0
set halo_other_sides 10.0
set macro_orientations {R0 MX}
set west_channel 120.0
set corner_gap 298.0

# Macro rows, north to south: name, slot and macro from west to east, orientation and where the row stands
set macro_rows {
  north       {{0 tp} {0 sp}}         R0 north_edge
  middle_west {{1 tp} {1 sp}}         MX below_notch_west
  middle_east {{3 tp}}                R0 below_notch_east
  south       {{2 sp} {2 tp} {3 sp}}  MX south_east_edge
}

# Pins
set pin_layer_vertical_edge Metal3
set pin_layer_horizontal_edge Metal2
set pin_layers {Metal2 Metal3 Metal4 Metal5}
set sample_span {40.0 400.0}
set sample_span_height 1160.0
set trig_offset 10.0
set trig_pitch 4.2
set south_start 60.0
set south_pitch 4.8

# Routing
set min_routing_layer Metal2
set max_routing_layer Metal5
set top_supply_layer TopMetal1

# Power grid
set rail_width 0.44
set metal5_strap_width 2.2
set metal5_strap_pitch 52.92
set metal5_strap_offset 9.45
set topmetal1_strap_width 2.2
set topmetal1_strap_pitch 75.6
set topmetal1_strap_offset 37.8

# Scan
set scan_chains 6
set scan_band 40.0

# Placement
set place_density 0.60
set timing_driven 1
set fence_max_fanout 24

# Repair
# Paths keep 0.7 ns of setup slack through placement so that stage 6 can take the revision B clamp.
# Routed nets that leave the west arm run up to twice their placed length, so slew and capacitance are repaired
# with 20% to spare.
set setup_margin 0.7
set slew_margin 20
set cap_margin 20
# Signal slews are held to 1.0 ns, far under the library's 2.5 ns: a small gate on a long wire passes the
# library's limit with a 1.5 ns slew, and such nets cost stage 6 of slot 1 over 1 ns once extracted.
set max_slew_ns 1.0

# Clock tree
# A spine buffer every 600 um is quicker than every 300 um, since at the slow corner an sg13g2_buf_16 costs more
# than the clock wire it drives. The registers are held late enough for the farthest SRAM pin to keep 0.7 ns of
# its 0.8 ns lead, because its spine cannot reach it sooner.
# A slot's stage 6 and its edge filters (373 flops) stay on one gate with leaves of 6, which keeps them to three
# levels below it and leaves 4 or 5 free places on them. The late change adds no flop there.
# The configuration gate's leaves take 4 flops, so that each slot still has 8 free places on them after revision
# B's 8 flops have joined (leaves of 5 left slot 3 with 15 before the change and 7 after).
# Branches, levels and leaves each keep to one side of the middle SRAM rows and within a span (width plus
# height of their sinks' box). A leaf that reached across a row on placement estimates routed 1.5 mm around it.
set branch_sinks 160
set branch_span 800.0
set level_span 600.0
set leaf_span 150.0
set leaf_sinks 5
set stage6_leaf_sinks 6
set config_leaf_sinks 4
set trunk_step 600.0
set spine_fanout 7
set spine_tie 150.0
set sram_stub 200.0
set sram_clock_lead 0.8
set sram_lead_tolerance 0.05
set sram_lead_give 0.1
set branch_tolerance 0.02
set fast_weight 0.05
set hold_margin 0.03

# Routing
# Metal2 and Metal3 carry the cells' pin access, so they get the larger share held back.
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
