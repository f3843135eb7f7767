# IREC flow settings

# Libraries
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner_libs [dict create \
  slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib] \
  fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]]

# Wire capacitance of each corner against the extraction rules' nominal
# Sign-off times the slow corner with maximum RC and the fast one with minimum
# RC, about 11% from nominal, so every stage's estimates are scaled the same way.
set corner_cap_scales [dict create slow 1.12 fast 0.88]

# Floorplan: core size and outline
set core_utilization 0.54
set core_aspect 2.0

# Floorplan: macro columns, listed from the south edge up
set column_edge_offset 120.0
set column_orients {MX R0 MX R0 MX}
# The two macros of a back-to-back pair stand one row apart: abutting, the
# kit's SRAM breaks M2.b and NW.b1 on the shared edge (design review L1).
set column_gaps {0.0 200.0 3.78 200.0 3.78}
set west_column {u_pred_ram_0 u_pred_ram_1 u_pred_ram_2 u_pred_ram_3 u_ovl_ram_5}
set east_column {u_ovl_ram_0 u_ovl_ram_1 u_ovl_ram_2 u_ovl_ram_3 u_ovl_ram_4}
set macro_halo 10.0

# Floorplan: pins by edge
set west_pins {coef_* fetch_w_*}
set east_pins {smp_* fetch_e_*}
set south_pins {psel penable pwrite paddr* pwdata* prdata* pready pslverr pclk presetn test_mode scan_en scan_in* scan_out*}
set centre_pins {clk_core rst_core_n}
set horizontal_pin_layer Metal3
set vertical_pin_layer Metal2

# Floorplan: routing layers
set signal_layers {Metal2 Metal5}
set clock_layers {Metal2 Metal5}
set supply_top_layer TopMetal1

# Power grid
# Run F2 dropped 15 mV along 5 um TopMetal1 straps fed only at the north
# edge, 25.6 mV in all against 19.2 mV. Straps of 18 um cut the drop to about
# half in a grid study on a placed database. Their via stacks down to the
# rails stay 11 cuts wide, so they block no more Metal2 to Metal4 tracks than
# the 5 um straps did.
set rail_width 0.44
set strap_width 18.0
set strap_via_columns 11
set strap_spacing 5.0
set strap_pitch_target 100.0
set logic_mesh_width 1.0
set logic_mesh_rows 14
set macro_mesh_width 2.0
set macro_mesh_pitch 12.0
set supply_pin_fractions {0.1 0.3 0.5 0.7 0.9}
set supply_pin_length 10.0

# Scan: mux-D replacement now, chains stitched later
set scan_chains 25
set scan_chains_by_clock {clk_core 24 pclk 1}
set scan_max_length 1000
set scan_clock_mixing no_mix

# Scan: chain ports and stitching order
# The test-mode SDCs put the pclk chain on port bit 15.
set scan_ports_by_clock [dict create \
  clk_core {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 16 17 18 19 20 21 22 23 24} \
  pclk {15}]
set scan_strip_height 20.0

# Placement
set place_density 0.60
set timing_driven 1
set channel_wrapper_rows 8
set fetch_stage_columns 4

# Placement: density bounds by region
# Logic fills the channels between the port-register rows (run G7), so a
# channel may run as dense as the band; the lanes stay clear.
set density_bounds [dict create band 0.80 corridor 0.80 channel 0.70 lane 0.30]

# Clock tree: trunk, macro branches and leaves
# The kit's fanout limit of 8 binds clock nets too, so leaves cluster by 8.
set clock_trunk_cell sg13g2_buf_16
set clock_trunk_spacing 500.0
set clock_branch_cell sg13g2_buf_8
set clock_root_cell sg13g2_buf_8
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8}
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 450

# Clock tree: regions for the clock gate copies
set clock_gate_region 400.0

# Clock tree: macro clock lead over the port registers
# The SRAM's data-input hold is 0.5 to 1.05 ns at the slow corner.
set macro_clock_lead 0.5
set macro_clock_lead_tolerance 0.15

# Clock tree: macro delay cells, longest first, with their delay at the slow corner
set macro_delay_cells {sg13g2_dlygate4sd3_1 0.6 sg13g2_dlygate4sd1_1 0.25}

# Repair: slew and capacitance targets under the kit's limits
# The kit allows 2.507 ns and 300 fF, so the repairs left sg13g2_buf_1 and
# sg13g2_inv_1 cells driving 240 to 310 fF at 1.5 to 2.5 ns of slew on the
# worst paths of runs F11 and F12, and 8,489 pins of F11's route switched
# slower than 1 ns. Each repair before routing therefore aims at about 1.0 ns
# and 180 fF.
set repair_slew_margin 60
set repair_cap_margin 40

# Repair after the tree
set hold_margin 0.03
set setup_margin 0.0

# Repair on the global route: setup margin
# In run F12 the second global route after the repair took setup from +0.001
# to -0.648 ns, so the repair on the global route aims above zero.
set grepair_setup_margin 0.2

# Global route: capacity left on each layer
# Pin access and the supply via stacks take about half of Metal2 and a third
# of Metal3: with 0.3 and 0.2 the global route of run F2 converged and its
# detailed route did not.
set layer_adjustments {Metal2 0.5 Metal3 0.35 Metal4 0.15 Metal5 0.15}
set route_congestion_iterations 30

# Global route: width of the channel mouths in the congestion report
set channel_mouth_length 60.0
