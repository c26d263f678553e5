name,figure,value
meldorf_iwf,bench_iq_words_per_frame,90
meldorf_iwf,cell_area_um2,12917
meldorf_iwf,core_area_um2,41673.2
meldorf_iwf,die_area_um2,43480.7
meldorf_iwf,excepted_endpoints,200678
meldorf_iwf,exceptions,15
meldorf_iwf,hold_slack_ns,-0.002197
meldorf_iwf,max_delays_ns,35.2084
meldorf_iwf,period_ns,0.904224
meldorf_iwf,power_mw,62.7575
meldorf_iwf,setup_slack_ns,-0.005294
meldorf_iwf,synth_cells,74255
meldorf_iwf,timed_endpoints,120613
meldorf_iwf,wire_length_um,730374
