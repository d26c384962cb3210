# ============================================================================
# settings_unbrx_slice.tcl : flow settings of the slice top level
# ============================================================================

# ---------------------------------------------------------------- all stages
set thread_count      4
set signal_layers     {Metal2 Metal5}
set grid_layers       {Metal1 Metal5 TopMetal1}
set power_net         VDD
set ground_net        VSS
set switched_net      VDD_SW

# ---------------------------------------------------------------- floorplan
# The outline is fixed at RTL freeze (doc/plan.rst, section 12): 52% of the
# core holds the routed cells of r12 and the macros, the partition counted
# as a macro of its full outline. The die adds the core margin on each side
# (6,603.36 x 1,648.08 um, 10.88 mm2). The growth from synthesis to the
# routed layout, 1.45 in run r11, now only gives the expected utilization.
set utilization       0.52
set growth            1.45
set core_width        6588.0
set core_height       1632.96
set core_margin       7.56
set macro_gap         40.0
set macro_halo        40.0
# Routes between the channels north and south of the partition turn round
# its ends, and with cells 10 um from its edge the gcells at its corners
# overflowed. A 50 um ring without cells leaves them a corridor.
set block_halo        50.0
# Rows stop 10 um short of every macro, the partition included. The SRAMs
# and the partition keep their wider halos by placement blockages.
set row_halo          10.0
set pin_layer_ew      Metal3
set pin_layer_ns      Metal2
set pin_margin        40.0

# ---------------------------------------------------------------- grid
set rail_width        0.44
set stripe_width      2.0
set stripe_pitch      20.0
set strap_width       6.0

# Metal5 mesh of the core, a strap of each net every 14 rows (52.92 um).
# Sized in doc/plan.rst, section 10.
set mesh_width        3.0
set mesh_rows         14
set mesh_clearance    5.0
set mesh_min_length   100.0

# ---------------------------------------------------------------- design rules
# Sign-off reads wire capacitance 12% above the flow's extraction at the
# slow corner, so slew and capacitance are repaired with that much margin.
set design_margins    {-slew_margin 15 -cap_margin 15}
set keep_test_muxes   1

# Timing aims at sign-off's reading of the layout. Sign-off counts coupling
# capacitance to ground and has no crosstalk limit, so the aim leaves
# coupling out (with it the repairs added 15,000 buffers), and late data
# take no factor beyond the SDC's derates.
set signoff_aim_options {-coupling 1 -share 1.0}

# ---------------------------------------------------------------- placement
set place_density     0.55
set region_density    0.55
# Each BIST fail flag is fenced with its macro's capture flops, because its
# 64-bit compare missed the clock when placed toward the BIST controller.
set fence_fail_flags  1
set scan_groups       {{clk_core 0 21} {clk_host 25 1}}
set scan_chain_limit  800
set scan_ports        26
set dont_use          {sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_sighold sg13g2_dfrbp* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_lgcp_1 sg13g2_slgcp_1}

# ---------------------------------------------------------------- clock tree
# The tree's trunks cross the congested channel mouths. On Metal4 and
# Metal5 they keep the straight paths that the tree was balanced for.
set clock_layers      {Metal4 Metal5}

# IHP's fanout limit of 8 binds the tree's leaves as well. The skew bound
# keeps the builder from trading skew for slack.
set cts_cluster_size  8
set cts_max_skew      0.15
set clock_buffer      sg13g2_buf_4

# SRAMs are clocked ahead of the registers that capture their read data.
# The lead is counted at the slow corner, where one stage of the tree
# takes about 0.1 ns.
set macro_clock_lead  0.3
set macro_clock_stage 0.1

# ---------------------------------------------------------------- repair after the tree
set setup_margin      0.2
set hold_margin       0.1

# ---------------------------------------------------------------- routed repair
# Margins of the repair after detailed routing, against the sign-off
# extraction's spread from the flow's.
set eco_setup_margin  0.05
set eco_hold_margin   0.05

# ---------------------------------------------------------------- routed clock balance
# The registers' leaves are brought within a window below the latest one,
# in routed rounds. Sign-off's derates and extraction read the spread about
# a fifth wider, and the partition adds its own 0.09 ns around its mean, so
# the window is well inside the 0.15 ns that the tree is held to.
set clock_balance_window 0.08
set clock_balance_rounds 3

# Sign-off holds the registers' clock pins to 150 ps at the typical corner,
# and the slow corner reads 1.47 to 1.55 times the typical slew here, so a
# leaf buffer keeps its registers' edge within 0.20 ns at the slow corner.
# The partition's pin keeps the 0.13 ns edge that its view's latency was
# measured with, within 0.14 ns.
set clock_balance_slew       0.20
set clock_balance_block_slew 0.14

# ---------------------------------------------------------------- global route
# The strips close Metal1 to Metal4 and the partition Metal2 to Metal5 over
# half of the core, so the channels carry all the traffic. The adjustments
# therefore stay below the partition's 0.65, 0.5 and 0.15. The router is
# given its full rounds, because its early end left a few hundred tracks of
# overflow at the partition's corners.
set route_adjustments {Metal2 0.45 Metal3 0.35 Metal4 0.05 Metal5 0.05}
set route_iterations  100
set route_again       1
set antenna_diode     sg13g2_antennanp
set antenna_margin    10

# ---------------------------------------------------------------- decap cells
# The target is the capacitance that switches in one cycle at the slice's VDD
# workload power, 100 mW / ((1.2 V)^2 x 102.4 MHz), in pF. A cell counts the
# oxide of its gates at about 17 fF/um2 (the kit's models give 2.0 to 2.2 nm).
# The flow's drop map from the supply entry points places them.
set decap_cells       {sg13g2_decap_8 0.048 sg13g2_decap_4 0.024}
set decap_target      680

# ---------------------------------------------------------------- detailed route and fill
set fill_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
