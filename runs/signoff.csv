name,figure,value
irc_tile,bench_cycles,41372
irc_tile,bench_re_interval_cycles,20.03
irc_tile,bench_turnaround_cycles,308
irc_tile,cell_area_um2,8805.78
irc_tile,core_area_um2,14289.4
irc_tile,die_area_um2,14822.8
irc_tile,excepted_endpoints,0
irc_tile,exceptions,1
irc_tile,hold_slack_ns,0.002841
irc_tile,period_ns,1
irc_tile,power_mw,20.3333
irc_tile,setup_slack_ns,0.018967
irc_tile,synth_cells,61885
irc_tile,timed_endpoints,35450
irc_tile,wire_length_um,269849
irc_top,bench_cycles,41372
irc_top,bench_re_interval_cycles,20.03
irc_top,bench_turnaround_cycles,308
irc_top,cell_area_um2,10744.4
irc_top,core_area_um2,225904
irc_top,die_area_um2,237405
irc_top,excepted_endpoints,464
irc_top,exceptions,15
irc_top,hold_slack_ns,-0.006091
irc_top,max_delays_ns,1
irc_top,period_ns,1
irc_top,power_mw,274.966
irc_top,setup_slack_ns,0.005165
irc_top,synth_cells,51512
irc_top,timed_endpoints,62045
irc_top,wire_length_um,1.28056e+06
