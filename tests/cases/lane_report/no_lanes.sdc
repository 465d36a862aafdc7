# Clock of the bad input for lane_report (ps)
create_clock -name core_clk -period 1250 [get_ports core_clk]
