# umq_filter settings, by stage

set design umq_filter
set build_dir [flow_setting FLOW_BUILD build/$design]
set netlist [flow_setting FLOW_NETLIST build/$design/synth/$design.v]
set constraints [flow_setting FLOW_SDC constraints/$design.func.sdc]
set_thread_count [flow_setting FLOW_THREADS 4]

# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flavors {R L SL}
set corners {ss SS ff FF}
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256}
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set tap_master TAPCELL_ASAP7_75t_R
set buffer_master BUFx2_ASAP7_75t_R
set inverter_master INVx2_ASAP7_75t_R
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# floorplan
# The core is sized for 50% utilization (cells, taps and macros over the core
# area) of the placed scan netlist. placed_area is that sum as last measured
# at placement (summary.txt of the place stage). The plan's estimate of
# 17,464 um2 gave a core of 236 by 148 um. The frozen RTL (stash depth 24)
# measured 14,833 um2, which gives 217.8 by 136.1 um.
set placed_area 14833.0
set target_utilization 0.50
set aspect_ratio 1.6
set core_margin 2.16
set macro_keepout 2.0
# log column: instance, master, column (x in the plan's 236 um, or east) and
# orientation
set log_macros {u_log0 fakeram_256x128 186 MY u_log1 fakeram_256x128 east R0}
set min_row_width 14.0
set tap_distance 25.0

# grid
set supply_pin_layers {M7 M8}
set supply_voltage 0.63

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_west_east M4
set pin_layer_south M5

# scan
# Chain numbers by clock domain, as the constraints time their pins.
set scan_chains {core_clk {0 1 2 3 4 5 6} fab_clk {7}}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_leaf_order 0
set scan_flops {}
foreach flavor $flavors {
  foreach {plain scan} {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFHQx4 SDFHx4} {
    dict set scan_flops ${plain}_ASAP7_75t_$flavor ${scan}_ASAP7_75t_$flavor
  }
}

# placement
set placement_density 0.60
set keep_port_buffers 0
set port_buffer_master BUFx3_ASAP7_75t_SL

# spare cells
# Clusters of spares for a metal-only change sit on a lattice with rows
# spare_pitch apart, points two pitches apart along a row, and every other
# row shifted by a pitch, so that diamonds of that Manhattan radius round the
# points tile the core. The 30 um reach leaves 4 um for a cluster's spread. A
# diamond gets a cluster for each spare_dense_cells of its cells, and the
# fabric registers get clusters of their own.
set spare_prefix spare_
set spare_reach 30.0
set spare_pitch 26.0
set spare_dense_cells 3000
set spare_fabric_clusters 4
set spare_row_cover 0
set spare_row_step 5.0
set spare_mix {
  SDFHx1_ASAP7_75t_L 2
  DFFASRHQNx1_ASAP7_75t_R 1
  ICGx1_ASAP7_75t_R 1
  INVx1_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 1
  NAND2x1_ASAP7_75t_R 1
  NOR2x1_ASAP7_75t_R 1
  AOI21x1_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1
  XOR2x2_ASAP7_75t_R 1
  AO32x1_ASAP7_75t_R 1
  AO221x1_ASAP7_75t_R 1
}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_high_pins {SETN RESETN}

# timing repair
# Extra options of every repair_timing call after placement.
set repair_options {}
set estimate_rules 0
set hold_missed_only 0
set hold_run_cells 0
set vt_move_margin 0

# fill
set fill_masters {}
foreach flavor $flavors {
  foreach master {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${master}_ASAP7_75t_$flavor
  }
}

# clock tree
# Column tap edges: the west edge of each of these macros
set clock_column_macros {fakeram_256x128 u_key0 fakeram_256x128 u_key1 fakeram7_64x256 u_sum0
                         fakeram_256x128 u_log0}
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
# The core_clk trunk runs along this row, where the registers are densest,
# and spares keep spine_clearance away from it.
set clock_trunk_y 47.0
set spine_clearance 2.0
set hold_margin 10.0
set eco_hold_margin $hold_margin

# Setup repaired to zero slack on global routes left the narrower layout's
# SRAM address paths at +16 ps once routed, so routing repairs setup to
# 20 ps.
set setup_margin 20.0

# Sign-off extracts the 0.16 um clock wire of each SRAM as a default-width
# wire, with about 3.4 times its resistance, and so clocks the SRAMs up to
# 16 ps later at FF than the flow's parasitics do. The repair stages give the
# SRAM clock pins that much hold uncertainty on top of the constraints' 8 ps.
set sram_hold_uncertainty 24.0
