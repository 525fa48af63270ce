name,figure,value
vsa_part,bench_cycles_per_frame,2568
vsa_part,bench_drain_cycles_per_slice,2081
vsa_part,bench_partition_register_wait_states,8
vsa_part,bench_top_register_wait_states,1
vsa_part,cell_area_um2,264579
vsa_part,core_area_um2,1.41382e+06
vsa_part,die_area_um2,1.41523e+06
vsa_part,excepted_endpoints,0
vsa_part,exceptions,4
vsa_part,hold_slack_ns,0.023009
vsa_part,period_ns,8.5
vsa_part,power_mw,22.4933
vsa_part,setup_slack_ns,0.573539
vsa_part,synth_cells,10530
vsa_part,timed_endpoints,12284
vsa_part,wire_length_um,1.4632e+06
vsa_top,bench_cycles_per_frame,2568
vsa_top,bench_drain_cycles_per_slice,2081
vsa_top,bench_partition_register_wait_states,8
vsa_top,bench_top_register_wait_states,1
vsa_top,cell_area_um2,430401
vsa_top,core_area_um2,1.04176e+07
vsa_top,die_area_um2,1.06723e+07
vsa_top,excepted_endpoints,384
vsa_top,exceptions,20
vsa_top,hold_slack_ns,0.009621
vsa_top,max_delays_ns,8.5
vsa_top,period_ns,8.5
vsa_top,power_mw,113.468
vsa_top,setup_slack_ns,0.413006
vsa_top,synth_cells,13428
vsa_top,timed_endpoints,18560
vsa_top,wire_length_um,2.40868e+06
vsa_top_eco1,bench_cycles_per_frame,2568
vsa_top_eco1,bench_drain_cycles_per_slice,2081
vsa_top_eco1,bench_partition_register_wait_states,8
vsa_top_eco1,bench_top_register_wait_states,1
vsa_top_eco1,cell_area_um2,430793
vsa_top_eco1,core_area_um2,1.04176e+07
vsa_top_eco1,die_area_um2,1.06723e+07
vsa_top_eco1,excepted_endpoints,384
vsa_top_eco1,exceptions,20
vsa_top_eco1,hold_slack_ns,0.009621
vsa_top_eco1,max_delays_ns,8.5
vsa_top_eco1,period_ns,8.5
vsa_top_eco1,power_mw,113.485
vsa_top_eco1,setup_slack_ns,0.406344
vsa_top_eco1,synth_cells,13439
vsa_top_eco1,timed_endpoints,18570
vsa_top_eco1,wire_length_um,2.41377e+06
vsa_top_eco2,bench_cycles_per_frame,2568
vsa_top_eco2,bench_drain_cycles_per_slice,2081
vsa_top_eco2,bench_partition_register_wait_states,8
vsa_top_eco2,bench_top_register_wait_states,1
vsa_top_eco2,cell_area_um2,444628
vsa_top_eco2,core_area_um2,1.04176e+07
vsa_top_eco2,die_area_um2,1.06723e+07
vsa_top_eco2,excepted_endpoints,384
vsa_top_eco2,exceptions,20
vsa_top_eco2,hold_slack_ns,0.009122
vsa_top_eco2,max_delays_ns,8.5
vsa_top_eco2,period_ns,8.5
vsa_top_eco2,power_mw,113.514
vsa_top_eco2,setup_slack_ns,0.20827
vsa_top_eco2,synth_cells,13477
vsa_top_eco2,timed_endpoints,18575
vsa_top_eco2,wire_length_um,2.42826e+06
vsa_top_r17,bench_cycles_per_frame,2568
vsa_top_r17,bench_drain_cycles_per_slice,2081
vsa_top_r17,bench_partition_register_wait_states,8
vsa_top_r17,bench_top_register_wait_states,1
vsa_top_r17,cell_area_um2,495977
vsa_top_r17,core_area_um2,1.04176e+07
vsa_top_r17,die_area_um2,1.06723e+07
vsa_top_r17,excepted_endpoints,388
vsa_top_r17,exceptions,20
vsa_top_r17,hold_slack_ns,0.040327
vsa_top_r17,max_delays_ns,8.5
vsa_top_r17,period_ns,8.5
vsa_top_r17,power_mw,114.91
vsa_top_r17,setup_slack_ns,0.612198
vsa_top_r17,synth_cells,15701
vsa_top_r17,timed_endpoints,18863
vsa_top_r17,wire_length_um,2.78019e+06
vsa_top_r17_spare,bench_cycles_per_frame,2568
vsa_top_r17_spare,bench_drain_cycles_per_slice,2081
vsa_top_r17_spare,bench_partition_register_wait_states,8
vsa_top_r17_spare,bench_top_register_wait_states,1
vsa_top_r17_spare,cell_area_um2,512430
vsa_top_r17_spare,core_area_um2,1.04176e+07
vsa_top_r17_spare,die_area_um2,1.06723e+07
vsa_top_r17_spare,excepted_endpoints,388
vsa_top_r17_spare,exceptions,20
vsa_top_r17_spare,hold_slack_ns,0.040328
vsa_top_r17_spare,max_delays_ns,8.5
vsa_top_r17_spare,period_ns,8.5
vsa_top_r17_spare,power_mw,114.919
vsa_top_r17_spare,setup_slack_ns,0.612233
vsa_top_r17_spare,synth_cells,15701
vsa_top_r17_spare,timed_endpoints,18863
vsa_top_r17_spare,wire_length_um,2.78996e+06
vsa_top_spare,bench_cycles_per_frame,2568
vsa_top_spare,bench_drain_cycles_per_slice,2081
vsa_top_spare,bench_partition_register_wait_states,8
vsa_top_spare,bench_top_register_wait_states,1
vsa_top_spare,cell_area_um2,444628
vsa_top_spare,core_area_um2,1.04176e+07
vsa_top_spare,die_area_um2,1.06723e+07
vsa_top_spare,excepted_endpoints,384
vsa_top_spare,exceptions,20
vsa_top_spare,hold_slack_ns,0.009122
vsa_top_spare,max_delays_ns,8.5
vsa_top_spare,period_ns,8.5
vsa_top_spare,power_mw,113.493
vsa_top_spare,setup_slack_ns,0.405788
vsa_top_spare,synth_cells,13439
vsa_top_spare,timed_endpoints,18570
vsa_top_spare,wire_length_um,2.42223e+06
