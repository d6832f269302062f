# Kutno-EDG flow settings, read by Yosys and OpenROAD alike

set design kutno_edg
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

# Libraries
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list $platform/lef/sg13g2_stdcell.lef $platform/lef/$sram.lef]
set cell_gds [list $platform/gds/sg13g2_stdcell.gds $platform/gds/$sram.gds]
# The SRAM views come from the build folder, where the Makefile mends their A_DOUT limit.
set sram_libs $::env(BUILD_DIR)/lib
set corner_libs [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_libs/${sram}_slow_1p08V_125C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_libs/${sram}_fast_1p32V_m55C.lib]]

# Constraints
set mode_sdc [dict create func constraints/func.sdc shift constraints/shift.sdc]

# Synthesis
# The clock gate is instantiated by hand, so it stays usable although ABC must not pick it.
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set abc_period_ps 8333
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Floorplan
set site CoreSite

# Placement
set place_density 0.60
set setup_margin_ns 0.05
set hold_margin_ns 0.05

# Closure
# The ECO rounds end when the extracted slack in every mode and corner reaches these.
set closure_setup_ns 0.1
set closure_hold_ns 0.03

# Scan
set scan_chains_clk 8
set scan_chains_pclk 1
set sync_first_stages {*sync_stage1_reg *reset_stage1_reg}

# Clock tree
set cts_buffers {sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_leaf_fanout 8
set cts_buffer_distance 200
set cts_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_sink_slew 0.120
set cts_inner_slew 0.130
set cts_trunk_slew 0.100
set cts_pad_buffer sg13g2_buf_1
set cts_pad_delay 0.11

# Routing
set min_route_layer Metal2
set max_route_layer Metal5
set layer_adjustments {Metal2 0.5 Metal3 0.3 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set fanout_limit 8
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
