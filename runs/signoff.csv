name,figure,value
ibuf_pair,bench_credit_return_cycles,0
ibuf_pair,bench_cut_through_cycles,7
ibuf_pair,bench_cycles,8317
ibuf_pair,bench_sustained_permille,833
ibuf_pair,cell_area_um2,7407.16
ibuf_pair,core_area_um2,37581.7
ibuf_pair,die_area_um2,39275.3
ibuf_pair,excepted_endpoints,1248
ibuf_pair,exceptions,6
ibuf_pair,hold_slack_ns,0.009408
ibuf_pair,max_delays_ns,0.1
ibuf_pair,period_ns,1.0667
ibuf_pair,power_mw,113.287
ibuf_pair,setup_slack_ns,0.014252
ibuf_pair,synth_cells,33741
ibuf_pair,timed_endpoints,37896
ibuf_pair,wire_length_um,771675
ibuf_pair_b0,bench_credit_return_cycles,0
ibuf_pair_b0,bench_cut_through_cycles,7
ibuf_pair_b0,bench_cycles,8317
ibuf_pair_b0,bench_sustained_permille,833
ibuf_pair_b0,cell_area_um2,7408.61
ibuf_pair_b0,core_area_um2,37581.7
ibuf_pair_b0,die_area_um2,39275.3
ibuf_pair_b0,excepted_endpoints,1248
ibuf_pair_b0,exceptions,6
ibuf_pair_b0,hold_slack_ns,0.004408
ibuf_pair_b0,max_delays_ns,0.1
ibuf_pair_b0,period_ns,1.0667
ibuf_pair_b0,power_mw,113.286
ibuf_pair_b0,setup_slack_ns,0.014252
ibuf_pair_b0,synth_cells,33741
ibuf_pair_b0,timed_endpoints,37896
ibuf_pair_b0,wire_length_um,771535
sorgue_ibuf,bench_credit_return_cycles,0
sorgue_ibuf,bench_cut_through_cycles,7
sorgue_ibuf,bench_cycles,8317
sorgue_ibuf,bench_sustained_permille,833
sorgue_ibuf,cell_area_um2,4040.61
sorgue_ibuf,core_area_um2,364869
sorgue_ibuf,die_area_um2,364869
sorgue_ibuf,excepted_endpoints,50
sorgue_ibuf,exceptions,10
sorgue_ibuf,hold_slack_ns,0.002224
sorgue_ibuf,multicycles,3
sorgue_ibuf,period_ns,1.0667
sorgue_ibuf,power_mw,927.506
sorgue_ibuf,setup_slack_ns,0.047419
sorgue_ibuf,synth_cells,9982
sorgue_ibuf,timed_endpoints,38974
sorgue_ibuf,wire_length_um,1.46039e+06
sorgue_ibuf_b0,bench_credit_return_cycles,0
sorgue_ibuf_b0,bench_cut_through_cycles,7
sorgue_ibuf_b0,bench_cycles,8317
sorgue_ibuf_b0,bench_sustained_permille,833
sorgue_ibuf_b0,cell_area_um2,4135.18
sorgue_ibuf_b0,core_area_um2,364869
sorgue_ibuf_b0,die_area_um2,364869
sorgue_ibuf_b0,excepted_endpoints,50
sorgue_ibuf_b0,exceptions,10
sorgue_ibuf_b0,hold_slack_ns,0.004139
sorgue_ibuf_b0,multicycles,3
sorgue_ibuf_b0,period_ns,1.0667
sorgue_ibuf_b0,power_mw,927.743
sorgue_ibuf_b0,setup_slack_ns,0.046434
sorgue_ibuf_b0,synth_cells,9982
sorgue_ibuf_b0,timed_endpoints,38974
sorgue_ibuf_b0,wire_length_um,1.46114e+06
