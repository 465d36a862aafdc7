# gypsum_qm functional mode, 900 MHz speed grade (ps, fF)

# core_clk, 900 MHz from the die PLL
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 33.3 [get_clocks core_clk]

# Receive lane clocks, forwarded by the partner dies
create_clock -name rx_clk0 -period 1000 [get_ports rx_clk0]
create_clock -name rx_clk1 -period 1000 [get_ports rx_clk1]
create_clock -name rx_clk2 -period 1000 [get_ports rx_clk2]
set_clock_uncertainty -setup 30 [get_clocks {rx_clk0 rx_clk1 rx_clk2}]

# Transmit clock and the forwarded copy on each lane
create_clock -name tx_clk -period 1000 [get_ports tx_clk]
create_generated_clock -name tx0_fclk -source [get_ports tx_clk] -divide_by 1 [get_ports tx0_fclk]
create_generated_clock -name tx1_fclk -source [get_ports tx_clk] -divide_by 1 [get_ports tx1_fclk]
create_generated_clock -name tx2_fclk -source [get_ports tx_clk] -divide_by 1 [get_ports tx2_fclk]
set_clock_uncertainty -setup 30 [get_clocks {tx_clk tx0_fclk tx1_fclk tx2_fclk}]

# Register ring
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]

set_clock_uncertainty -hold 10 [all_clocks]

# Mode
# Functional mode holds the scan enable and the clock gates' test enable low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so they get 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x34 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x34 */fakeregfile_128x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Enqueue and dequeue, 50% of core_clk across the die
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {enq_valid enq_desc[*] deq_valid deq_queue[*] deq_free_valid deq_free_ptr[*]}]
set core_outputs [get_ports {enq_ready enq_resp_valid enq_resp_admit enq_resp_ptr[*] deq_ready deq_free_ready deq_resp_valid deq_resp_data[*]}]
set_input_delay {*}$core_outside -max 555.5 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 555.5 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Register ring, 40% of ring_clk
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_in_frame ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_frame ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out_frame ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_frame ring_out_data[*]}]

# Receive lanes, steady 200 ps either side of the lane clock edge at the pins
set_input_delay -clock rx_clk0 -max 800 [get_ports {rx0_valid rx0_data[*]}]
set_input_delay -clock rx_clk0 -min 200 [get_ports {rx0_valid rx0_data[*]}]
set_input_delay -clock rx_clk1 -max 800 [get_ports {rx1_valid rx1_data[*]}]
set_input_delay -clock rx_clk1 -min 200 [get_ports {rx1_valid rx1_data[*]}]
set_input_delay -clock rx_clk2 -max 800 [get_ports {rx2_valid rx2_data[*]}]
set_input_delay -clock rx_clk2 -min 200 [get_ports {rx2_valid rx2_data[*]}]

# Transmit lanes, within 50 ps of the forwarded clock at the pins
set_output_delay -clock tx0_fclk -max -50 [get_ports {tx0_valid tx0_data[*]}]
set_output_delay -clock tx0_fclk -min 50 [get_ports {tx0_valid tx0_data[*]}]
set_output_delay -clock tx1_fclk -max -50 [get_ports {tx1_valid tx1_data[*]}]
set_output_delay -clock tx1_fclk -min 50 [get_ports {tx1_valid tx1_data[*]}]
set_output_delay -clock tx2_fclk -max -50 [get_ports {tx2_valid tx2_data[*]}]
set_output_delay -clock tx2_fclk -min 50 [get_ports {tx2_valid tx2_data[*]}]
# Data leaves on the same tx_clk edge as its forwarded clock, so setup and hold compare one edge.
set_multicycle_path 0 -setup -from [get_clocks tx_clk] -to [get_clocks {tx0_fclk tx1_fclk tx2_fclk}]
set_multicycle_path -1 -hold -from [get_clocks tx_clk] -to [get_clocks {tx0_fclk tx1_fclk tx2_fclk}]
# Each forwarded clock port is also the source of its own generated clock, so it is timed as data from tx_clk with room to spare on both edges, which keeps it from being an unconstrained endpoint.
set_output_delay -clock tx_clk -max 0 [get_ports {tx0_fclk tx1_fclk tx2_fclk}]
set_output_delay -clock tx_clk -min 500 [get_ports {tx0_fclk tx1_fclk tx2_fclk}]

# Scan ports
# The tester drives the chains only in shift mode. In this mode case analysis blocks the scan inputs, and each scan output
# carries its chain's last flop, so the ports get half the period of their chain's clock like the other ports.
set_input_delay {*}$core_outside -max 555.5 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_output_delay {*}$core_outside -max 555.5 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set lane_outside [at_mean_arrival rx_clk0]
set_input_delay {*}$lane_outside -max 500 [get_ports {scan_in[5]}]
set_input_delay {*}$lane_outside -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$lane_outside -max 500 [get_ports {scan_out[5]}]
set_output_delay {*}$lane_outside -min 0 [get_ports {scan_out[5]}]
set lane_outside [at_mean_arrival rx_clk1]
set_input_delay {*}$lane_outside -max 500 [get_ports {scan_in[6]}]
set_input_delay {*}$lane_outside -min 0 [get_ports {scan_in[6]}]
set_output_delay {*}$lane_outside -max 500 [get_ports {scan_out[6]}]
set_output_delay {*}$lane_outside -min 0 [get_ports {scan_out[6]}]
set lane_outside [at_mean_arrival rx_clk2]
set_input_delay {*}$lane_outside -max 500 [get_ports {scan_in[7]}]
set_input_delay {*}$lane_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$lane_outside -max 500 [get_ports {scan_out[7]}]
set_output_delay {*}$lane_outside -min 0 [get_ports {scan_out[7]}]
set lane_outside [at_mean_arrival tx_clk]
set_input_delay {*}$lane_outside -max 500 [get_ports {scan_in[8]}]
set_input_delay {*}$lane_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$lane_outside -max 500 [get_ports {scan_out[8]}]
set_output_delay {*}$lane_outside -min 0 [get_ports {scan_out[8]}]
set_input_delay {*}$ring_outside -max 5000 [get_ports {scan_in[9]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {scan_out[9]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[9]}]

# Resets
# The resets are asynchronous at the pins and released through a synchronizer in each domain, so only a bound of one lane period is kept.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {core_rst_n tx_rst_n rx_rst0_n rx_rst1_n rx_rst2_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n tx_rst_n rx_rst0_n rx_rst1_n rx_rst2_n ring_rst_n}]

# Receive FIFOs into core_clk
# Gray pointers and held FIFO words cross through synchronizers, so their skew is bounded by one lane period and hold does not apply.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks {rx_clk0 rx_clk1 rx_clk2}] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks {rx_clk0 rx_clk1 rx_clk2}] -to [get_clocks core_clk]
# The read side's Gray pointer and reset go back to the lane clock through synchronizers.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks {rx_clk0 rx_clk1 rx_clk2}]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {rx_clk0 rx_clk1 rx_clk2}]

# Transmit FIFOs between core_clk and tx_clk
# Both directions cross as Gray pointers or held words behind synchronizers, bounded by one tx_clk period.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks tx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]

# Register ring handshake
# Request, acknowledge and the held data words cross through synchronizers, bounded by one core_clk period.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
