# ============================================================================
# settings_unbrx_cancel.tcl : flow settings of the partition
# ============================================================================

# ---------------------------------------------------------------- all stages
set thread_count      4
set signal_layers     {Metal2 Metal5}
set grid_layers       {Metal1 Metal5 TopMetal1}
set power_net         VDD_SW
set ground_net        VSS

# ---------------------------------------------------------------- floorplan
# Scan flops and repair grew the partition's cells by 1.17 up to placement,
# and the clock tree adds a few points more, so 1.20 sizes it.
set utilization       0.52
set growth            1.20
set strap_reach       60.0
set core_margin       7.56
set macro_gap         40.0
set macro_halo        20.0
set row_halo          20.0
set pin_layer_ew      Metal3
set pin_layer_ns      Metal2
set pin_margin        20.0

# ---------------------------------------------------------------- grid
set rail_width        0.44
set stripe_width      2.0
set stripe_pitch      20.0
set strap_width       6.0

# ---------------------------------------------------------------- design rules
set design_margins    {}

# ---------------------------------------------------------------- placement
set place_density     0.62
set region_density    0.55
set scan_groups       {{clk_core 0 4}}
set scan_chain_limit  800
set scan_folded       1
set dont_use          {sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_sighold sg13g2_dfrbp* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_lgcp_1 sg13g2_slgcp_1}

# ---------------------------------------------------------------- clock tree
# IHP's fanout limit of 8 binds the tree's leaves as well. The skew bound
# keeps the builder from trading skew for slack, which would shift the port
# registers away from the mean arrival that the port budgets count from.
set cts_cluster_size  8
set cts_max_skew      0.15
set clock_buffer      sg13g2_buf_4

# Edge at the clock pin from the top's tree, for the latency that the view
# stage writes. The slice's last clock buffer gives the pin 0.133 ns at the
# slow corner (run r19). With the SDC's driving cell the latency read
# 0.087 ns more than flat timing across both levels measured.
set block_clock_transition 0.13

# ---------------------------------------------------------------- repair after the tree
# Setup reads about 0.6 ns worse at global route than after the tree, so
# the tree stage keeps some in hand. Hold into the SRAMs needs 0.1 ns.
set setup_margin      0.2
set hold_margin       0.1

# ---------------------------------------------------------------- global route
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode     sg13g2_antennanp
set antenna_margin    10

# ---------------------------------------------------------------- decap cells
# The target is the capacitance that switches in one cycle at the partition's
# workload power, 18.8 mW / ((1.2 V)^2 x 102.4 MHz), in pF. A cell counts the
# oxide of its gates at about 17 fF/um2 (the kit's models give 2.0 to 2.2 nm).
# The flow's drop map from the supply entry points places them.
set decap_cells       {sg13g2_decap_8 0.048 sg13g2_decap_4 0.024}
set decap_target      128

# ---------------------------------------------------------------- detailed route and fill
set fill_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
