# ============================================================================
# fia.func_scan.sdc : scan outputs of the partitions in functional mode
# ============================================================================

# A partition chain may end on a receive flop, so its scan output leaves the
# partition on rx_clk. The tester reads scan_out only in shift mode, and in
# functional mode the path crosses to core_clk at the port. It keeps a bound
# of one rx_clk period and loses hold.
set_max_delay 3999.6 -ignore_clock_latency \
    -from [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}] -to [get_ports scan_out*]
set_false_path -hold \
    -from [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}] -to [get_ports scan_out*]
