name,figure,value
farrow_tile,cell_area_um2,3006.4
farrow_tile,core_area_um2,4995.4
farrow_tile,die_area_um2,5158.46
farrow_tile,excepted_endpoints,0
farrow_tile,exceptions,2
farrow_tile,hold_slack_ns,0.008611
farrow_tile,period_ns,0.889
farrow_tile,power_mw,2.55876
farrow_tile,setup_slack_ns,0.004043
farrow_tile,synth_cells,23529
farrow_tile,timed_endpoints,6329
farrow_tile,wire_length_um,103275
