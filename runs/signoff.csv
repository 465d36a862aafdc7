name,figure,value
gypsum_qm,bench_admit_cycles,4
gypsum_qm,bench_deq_per_kcycle,1000
gypsum_qm,bench_enq_per_kcycle,1000
gypsum_qm,bench_lane_msgs_per_kcycle,500
gypsum_qm,cell_area_um2,14381.2
gypsum_qm,core_area_um2,75518.9
gypsum_qm,die_area_um2,76735.2
gypsum_qm,excepted_endpoints,2578
gypsum_qm,exceptions,34
gypsum_qm,hold_slack_ns,0.006026
gypsum_qm,max_delays_ns,12.25
gypsum_qm,multicycles,-1
gypsum_qm,period_ns,1.25
gypsum_qm,power_mw,152.914
gypsum_qm,setup_slack_ns,0.00026
gypsum_qm,synth_cells,76188
gypsum_qm,timed_endpoints,79782
gypsum_qm,wire_length_um,702174
