name,figure,value
ime_aes_lane,bench_line_cycles,4.98
ime_aes_lane,bench_power_from_ns,6211.9
ime_aes_lane,bench_power_to_ns,10446.1
ime_aes_lane,cell_area_um2,3709.97
ime_aes_lane,core_area_um2,5628.58
ime_aes_lane,die_area_um2,5984.1
ime_aes_lane,excepted_endpoints,18
ime_aes_lane,exceptions,5
ime_aes_lane,hold_slack_ns,0.009443
ime_aes_lane,max_delays_ns,0.709
ime_aes_lane,period_ns,0.709
ime_aes_lane,power_mw,29.2805
ime_aes_lane,setup_slack_ns,0.03797
ime_aes_lane,synth_cells,22218
ime_aes_lane,timed_endpoints,14234
ime_aes_lane,wire_length_um,126564
iowaite_ime,bench_line_cycles,10.02
iowaite_ime,bench_power_from_ns,7153.5
iowaite_ime,bench_power_to_ns,15674.2
iowaite_ime,bench_release_cycles,6
iowaite_ime,cell_area_um2,16818
iowaite_ime,core_area_um2,46062.3
iowaite_ime,die_area_um2,47988.7
iowaite_ime,excepted_endpoints,591
iowaite_ime,exceptions,21
iowaite_ime,hold_slack_ns,0.004976
iowaite_ime,max_delays_ns,22.109
iowaite_ime,period_ns,0.709
iowaite_ime,power_mw,142.963
iowaite_ime,setup_slack_ns,0.038412
iowaite_ime,synth_cells,98270
iowaite_ime,timed_endpoints,71972
iowaite_ime,wire_length_um,1.26736e+06
iowaite_ime_2lane,bench_line_cycles,4.98
iowaite_ime_2lane,bench_power_from_ns,6211.9
iowaite_ime_2lane,bench_power_to_ns,10446.1
iowaite_ime_2lane,bench_release_cycles,6
iowaite_ime_2lane,cell_area_um2,14222.6
iowaite_ime_2lane,core_area_um2,51765.8
iowaite_ime_2lane,die_area_um2,53807.4
iowaite_ime_2lane,excepted_endpoints,591
iowaite_ime_2lane,exceptions,21
iowaite_ime_2lane,hold_slack_ns,0.008314
iowaite_ime_2lane,max_delays_ns,22.109
iowaite_ime_2lane,period_ns,0.709
iowaite_ime_2lane,power_mw,188.792
iowaite_ime_2lane,setup_slack_ns,0.017882
iowaite_ime_2lane,synth_cells,77534
iowaite_ime_2lane,timed_endpoints,61600
iowaite_ime_2lane,wire_length_um,1.45871e+06
