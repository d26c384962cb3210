# ============================================================================
# host_if.sdc : record interface alone, for its reset simulation
# ============================================================================

# ---------------------------------------------------------------- clocks
create_clock -name clk_core -period 9.765625 [get_ports clk_core]
create_clock -name clk_host -period 20.0     [get_ports clk_host]

# The two clocks are asynchronous, as at the top.
set_clock_groups -asynchronous -group clk_core -group clk_host

# ---------------------------------------------------------------- mode
set_case_analysis 0 [get_ports test_mode]

