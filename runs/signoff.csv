name,figure,value
irc_tile,bench_cycles,41372
irc_tile,bench_re_interval_cycles,20.03
irc_tile,bench_turnaround_cycles,308
irc_tile,cell_area_um2,8771.87
irc_tile,core_area_um2,14299.8
irc_tile,die_area_um2,14833.4
irc_tile,excepted_endpoints,0
irc_tile,exceptions,2
irc_tile,hold_slack_ns,0.00771
irc_tile,period_ns,1
irc_tile,power_mw,20.394
irc_tile,setup_slack_ns,0.017593
irc_tile,synth_cells,62006
irc_tile,timed_endpoints,28368
irc_tile,wire_length_um,270614
