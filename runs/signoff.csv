name,figure,value
sbd,bench_trigger_latency,11
sbd,bench_trigger_latency_spread,0
sbd,bench_words_per_cycle,1
sbd,cell_area_um2,650780
sbd,core_area_um2,2.6307e+06
sbd,die_area_um2,2.7848e+06
sbd,excepted_endpoints,4866
sbd,exceptions,20
sbd,hold_slack_ns,0.048706
sbd,max_delays_ns,67.272
sbd,period_ns,7.272
sbd,power_mw,42.7019
sbd,setup_slack_ns,0.14597
sbd,synth_cells,36259
sbd,timed_endpoints,21752
sbd,wire_length_um,2.47306e+06
sbd_150,bench_trigger_latency,11
sbd_150,bench_trigger_latency_spread,0
sbd_150,bench_words_per_cycle,1
sbd_150,cell_area_um2,634100
sbd_150,core_area_um2,2.6307e+06
sbd_150,die_area_um2,2.7848e+06
sbd_150,excepted_endpoints,5046
sbd_150,exceptions,20
sbd_150,hold_slack_ns,0.04509
sbd_150,max_delays_ns,66.666
sbd_150,period_ns,6.666
sbd_150,power_mw,36.2079
sbd_150,setup_slack_ns,0.515227
sbd_150,synth_cells,40214
sbd_150,timed_endpoints,22198
sbd_150,wire_length_um,2.17871e+06
sbd_150_eco,bench_trigger_latency,11
sbd_150_eco,bench_trigger_latency_spread,0
sbd_150_eco,bench_words_per_cycle,1
sbd_150_eco,cell_area_um2,638346
sbd_150_eco,core_area_um2,2.6307e+06
sbd_150_eco,die_area_um2,2.7848e+06
sbd_150_eco,excepted_endpoints,5238
sbd_150_eco,exceptions,20
sbd_150_eco,hold_slack_ns,0.037772
sbd_150_eco,max_delays_ns,66.666
sbd_150_eco,period_ns,6.666
sbd_150_eco,power_mw,36.1434
sbd_150_eco,setup_slack_ns,0.102986
sbd_150_eco,synth_cells,26452
sbd_150_eco,timed_endpoints,22390
sbd_150_eco,wire_length_um,2.2129e+06
sbd_eco,bench_trigger_latency,11
sbd_eco,bench_trigger_latency_spread,0
sbd_eco,bench_words_per_cycle,1
sbd_eco,cell_area_um2,655269
sbd_eco,core_area_um2,2.6307e+06
sbd_eco,die_area_um2,2.7848e+06
sbd_eco,excepted_endpoints,5058
sbd_eco,exceptions,20
sbd_eco,hold_slack_ns,0.051172
sbd_eco,max_delays_ns,67.272
sbd_eco,period_ns,7.272
sbd_eco,power_mw,42.6574
sbd_eco,setup_slack_ns,0.083419
sbd_eco,synth_cells,23749
sbd_eco,timed_endpoints,21944
sbd_eco,wire_length_um,2.50959e+06
