# Clock and derates of the OCV bad input for clock_report (ps)
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
