name,figure,value
cscan,bench_image_cycles,49361
cscan,bench_lanes,4
cscan,bench_sustained_from_ns,3.51579e+06
cscan,bench_sustained_to_ns,3.94492e+06
cscan,cell_area_um2,139092
cscan,core_area_um2,467872
cscan,die_area_um2,478500
cscan,excepted_endpoints,0
cscan,exceptions,6
cscan,hold_slack_ns,0.096918
cscan,period_ns,8.695
cscan,power_mw,3.77522
cscan,setup_slack_ns,0.777749
cscan,synth_cells,4299
cscan,timed_endpoints,10832
cscan,wire_length_um,583620
jojoba_dsc,bench_image_cycles,49361
jojoba_dsc,bench_lanes,4
jojoba_dsc,bench_sustained_from_ns,3.51579e+06
jojoba_dsc,bench_sustained_to_ns,3.94492e+06
jojoba_dsc,cell_area_um2,920913
jojoba_dsc,core_area_um2,5.96303e+06
jojoba_dsc,die_area_um2,6.18135e+06
jojoba_dsc,excepted_endpoints,6656
jojoba_dsc,exceptions,16
jojoba_dsc,hold_slack_ns,0.052336
jojoba_dsc,image_cycles_at_8_lanes,24680.5
jojoba_dsc,max_delays_ns,8
jojoba_dsc,period_ns,8.695
jojoba_dsc,power_mw,99.07
jojoba_dsc,setup_slack_ns,0.284081
jojoba_dsc,synth_cells,39004
jojoba_dsc,timed_endpoints,66276
jojoba_dsc,wire_length_um,4.53457e+06
