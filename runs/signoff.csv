name,figure,value
meldorf_iwf,bench_iq_words_per_frame,90
meldorf_iwf,cell_area_um2,12824.5
meldorf_iwf,core_area_um2,41673.2
meldorf_iwf,die_area_um2,43480.7
meldorf_iwf,excepted_endpoints,225140
meldorf_iwf,exceptions,15
meldorf_iwf,hold_slack_ns,0.003011
meldorf_iwf,max_delays_ns,35.2084
meldorf_iwf,period_ns,0.904224
meldorf_iwf,power_mw,43.5056
meldorf_iwf,setup_slack_ns,0.019887
meldorf_iwf,synth_cells,76085
meldorf_iwf,timed_endpoints,129579
meldorf_iwf,wire_length_um,700817
