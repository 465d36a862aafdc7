# Gypsum-QM, the block gypsum_qm at its 900 MHz speed grade: the specification's limits with core_clk at 1.111 ns

kind = "block"
kit = "asap7"
cells = 100000                 # ceiling on synthesized cells; the first synthesis gave 76,188

[[corner]]
name = "SS"                    # 0.63 V, 100 C: core_clk is closed here
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 3                # static drop on each rail

[routing]
top_layer = "M7"               # signals route to M7

[power]                        # SRAM power for IR, mW an instance
macro_mw.fakeram7_2048x39 = 6.0
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeram7_256x34 = 2.0

# Clocks, functional mode: setup uncertainty 3% of the period, hold 10 ps

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111               # 900 MHz
uncertainty_ns = [0.01, 0.0333]

[[timing.clock]]
name = ["rx_clk0", "rx_clk1", "rx_clk2", "tx_clk", "tx0_fclk", "tx1_fclk", "tx2_fclk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.3]

# Clocks, scan shift at 100 MHz

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.3]

# Ports, functional mode

[[timing.port]]
name = ["rx*_data", "rx*_valid"]    # steady 200 ps either side of the lane clock's rising edge at the pins
modes = ["func"]
input_ns = [0.2, 0.8]
against = "pin"

[[timing.port]]
name = ["tx*_data", "tx*_valid"]    # within 50 ps of the forwarded clock at the pins
modes = ["func"]
output_ns = [0.05, -0.05]
against = "pin"

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]  # 40% of the ring period
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["enq_*", "deq_*"]           # buffer writer and scheduler, across the die: 50% of the period
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# Throughput and latency, from the testbench's workload

[[goal]]
figure = "bench_enq_per_kcycle"     # enqueues taken in 1,000 core cycles
min = 1000

[[goal]]
figure = "bench_deq_per_kcycle"     # dequeues taken in 1,000 core cycles
min = 1000

[[goal]]
figure = "bench_admit_cycles"       # longest uncontended admission answer
max = 5

[[goal]]
figure = "bench_lane_msgs_per_kcycle"   # lowest lane, messages in 1,000 lane clock cycles
min = 500

# Outline, set at RTL freeze

[[goal]]
figure = "die_area_um2"             # bounding box of the L die at 52% starting utilization
max = 76736
