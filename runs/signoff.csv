name,figure,value
iowaite_ime,bench_line_cycles,10.01
iowaite_ime,bench_power_from_ns,7188.2
iowaite_ime,bench_power_to_ns,15701.9
iowaite_ime,bench_release_cycles,6
iowaite_ime,cell_area_um2,15857.2
iowaite_ime,core_area_um2,45230
iowaite_ime,die_area_um2,47139.6
iowaite_ime,excepted_endpoints,591
iowaite_ime,exceptions,21
iowaite_ime,hold_slack_ns,0.004901
iowaite_ime,max_delays_ns,7.109
iowaite_ime,period_ns,0.709
iowaite_ime,power_mw,140.736
iowaite_ime,setup_slack_ns,0.034864
iowaite_ime,synth_cells,93036
iowaite_ime,timed_endpoints,68412
iowaite_ime,wire_length_um,1.16606e+06
