name,figure,value
gypsum_qm,bench_admit_cycles,4
gypsum_qm,bench_deq_per_kcycle,1000
gypsum_qm,bench_enq_per_kcycle,1000
gypsum_qm,bench_lane_msgs_per_kcycle,500
gypsum_qm,cell_area_um2,16325.7
gypsum_qm,core_area_um2,75518.9
gypsum_qm,die_area_um2,76735.2
gypsum_qm,excepted_endpoints,2586
gypsum_qm,exceptions,34
gypsum_qm,hold_slack_ns,0.004132
gypsum_qm,max_delays_ns,12.25
gypsum_qm,multicycles,-1
gypsum_qm,period_ns,1.25
gypsum_qm,power_mw,157.039
gypsum_qm,setup_slack_ns,0.007311
gypsum_qm,synth_cells,85782
gypsum_qm,timed_endpoints,87806
gypsum_qm,wire_length_um,824434
gypsum_qm_900,bench_admit_cycles,4
gypsum_qm_900,bench_deq_per_kcycle,1000
gypsum_qm_900,bench_enq_per_kcycle,1000
gypsum_qm_900,bench_lane_msgs_per_kcycle,500
gypsum_qm_900,cell_area_um2,16325.7
gypsum_qm_900,core_area_um2,75518.9
gypsum_qm_900,die_area_um2,76735.2
gypsum_qm_900,excepted_endpoints,2586
gypsum_qm_900,exceptions,34
gypsum_qm_900,hold_slack_ns,0.004132
gypsum_qm_900,max_delays_ns,12.111
gypsum_qm_900,multicycles,-1
gypsum_qm_900,period_ns,1.111
gypsum_qm_900,power_mw,168.049
gypsum_qm_900,setup_slack_ns,0.007311
gypsum_qm_900,synth_cells,85782
gypsum_qm_900,timed_endpoints,87806
gypsum_qm_900,wire_length_um,824434
