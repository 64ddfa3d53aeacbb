name,figure,value
cscan,bench_image_cycles,49361
cscan,bench_lanes,4
cscan,cell_area_um2,145281
cscan,core_area_um2,467872
cscan,die_area_um2,478500
cscan,excepted_endpoints,0
cscan,exceptions,6
cscan,hold_slack_ns,0.078356
cscan,period_ns,8.695
cscan,power_mw,3.23712
cscan,setup_slack_ns,-0.514365
cscan,synth_cells,4255
cscan,timed_endpoints,10964
cscan,wire_length_um,599081
