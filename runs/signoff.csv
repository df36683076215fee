name,figure,value
farrow_tile,cell_area_um2,3005.96
farrow_tile,core_area_um2,4995.4
farrow_tile,die_area_um2,5158.46
farrow_tile,excepted_endpoints,0
farrow_tile,exceptions,2
farrow_tile,hold_slack_ns,0.008377
farrow_tile,period_ns,0.889
farrow_tile,power_mw,11.8345
farrow_tile,setup_slack_ns,0.003008
farrow_tile,synth_cells,23529
farrow_tile,timed_endpoints,6329
farrow_tile,wire_length_um,103228
roach_tsc,bench_correlation_cycles,1024
roach_tsc,bench_cycles,17693
roach_tsc,bench_latency_cycles,12
roach_tsc,bench_power_window_end_ns,9377
roach_tsc,bench_power_window_start_ns,1005
roach_tsc,bench_samples_per_cycle,16
roach_tsc,cell_area_um2,3887.89
roach_tsc,core_area_um2,174242
roach_tsc,die_area_um2,181961
roach_tsc,excepted_endpoints,15706
roach_tsc,exceptions,20
roach_tsc,hold_slack_ns,0.00629
roach_tsc,max_delays_ns,28.934
roach_tsc,period_ns,0.889
roach_tsc,power_mw,255.151
roach_tsc,setup_slack_ns,0.005118
roach_tsc,synth_cells,16966
roach_tsc,timed_endpoints,22723
roach_tsc,wire_length_um,435558
roach_tsc-lane-hold,bench_correlation_cycles,1024
roach_tsc-lane-hold,bench_cycles,17693
roach_tsc-lane-hold,bench_latency_cycles,12
roach_tsc-lane-hold,bench_power_window_end_ns,9377
roach_tsc-lane-hold,bench_power_window_start_ns,1005
roach_tsc-lane-hold,bench_samples_per_cycle,16
roach_tsc-lane-hold,cell_area_um2,3903.77
roach_tsc-lane-hold,core_area_um2,174242
roach_tsc-lane-hold,die_area_um2,181961
roach_tsc-lane-hold,excepted_endpoints,15774
roach_tsc-lane-hold,exceptions,20
roach_tsc-lane-hold,hold_slack_ns,0.006292
roach_tsc-lane-hold,max_delays_ns,28.934
roach_tsc-lane-hold,period_ns,0.889
roach_tsc-lane-hold,power_mw,255.17
roach_tsc-lane-hold,setup_slack_ns,0.005117
roach_tsc-lane-hold,synth_cells,17361
roach_tsc-lane-hold,timed_endpoints,22806
roach_tsc-lane-hold,wire_length_um,437150
roach_tsc-phase-step,bench_correlation_cycles,1024
roach_tsc-phase-step,bench_cycles,17693
roach_tsc-phase-step,bench_latency_cycles,12
roach_tsc-phase-step,bench_power_window_end_ns,9377
roach_tsc-phase-step,bench_power_window_start_ns,1005
roach_tsc-phase-step,bench_samples_per_cycle,16
roach_tsc-phase-step,cell_area_um2,3905.84
roach_tsc-phase-step,core_area_um2,174242
roach_tsc-phase-step,die_area_um2,181961
roach_tsc-phase-step,excepted_endpoints,15790
roach_tsc-phase-step,exceptions,20
roach_tsc-phase-step,hold_slack_ns,0.006292
roach_tsc-phase-step,max_delays_ns,28.934
roach_tsc-phase-step,period_ns,0.889
roach_tsc-phase-step,power_mw,255.17
roach_tsc-phase-step,setup_slack_ns,0.004279
roach_tsc-phase-step,synth_cells,17242
roach_tsc-phase-step,timed_endpoints,22826
roach_tsc-phase-step,wire_length_um,437240
