set utilization       0.52
set core_margin       7.56
set macro_halo        20.0
set signal_layers     {Metal2 TopMetal2}
set grid_layers       {Metal1 Metal5 TopMetal1}
set scan_groups       {{clk_core 0 4}}
set scan_chain_limit  2
