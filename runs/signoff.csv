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
iowaite_ime,bench_line_cycles,10.01
iowaite_ime,bench_power_from_ns,7144.9
iowaite_ime,bench_power_to_ns,15660
iowaite_ime,bench_release_cycles,6
iowaite_ime,cell_area_um2,16813.5
iowaite_ime,core_area_um2,46062.3
iowaite_ime,die_area_um2,47988.7
iowaite_ime,excepted_endpoints,591
iowaite_ime,exceptions,21
iowaite_ime,hold_slack_ns,0.003564
iowaite_ime,max_delays_ns,7.109
iowaite_ime,period_ns,0.709
iowaite_ime,power_mw,142.555
iowaite_ime,setup_slack_ns,0.02003
iowaite_ime,synth_cells,98299
iowaite_ime,timed_endpoints,71830
iowaite_ime,wire_length_um,1.25318e+06
iowaite_ime_2lane,bench_line_cycles,4.98
iowaite_ime_2lane,bench_power_from_ns,6211.9
iowaite_ime_2lane,bench_power_to_ns,10446.1
iowaite_ime_2lane,bench_release_cycles,6
iowaite_ime_2lane,cell_area_um2,14339.3
iowaite_ime_2lane,core_area_um2,51765.8
iowaite_ime_2lane,die_area_um2,53807.4
iowaite_ime_2lane,excepted_endpoints,591
iowaite_ime_2lane,exceptions,21
iowaite_ime_2lane,hold_slack_ns,0.006521
iowaite_ime_2lane,max_delays_ns,22.109
iowaite_ime_2lane,period_ns,0.709
iowaite_ime_2lane,power_mw,189.355
iowaite_ime_2lane,setup_slack_ns,-0.000702
iowaite_ime_2lane,synth_cells,77534
iowaite_ime_2lane,timed_endpoints,61600
iowaite_ime_2lane,wire_length_um,1.51007e+06
