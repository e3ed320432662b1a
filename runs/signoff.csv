name,figure,value
kittery_ce,bench_block_cycles,499.5
kittery_ce,cell_area_um2,18952.3
kittery_ce,core_area_um2,42751.5
kittery_ce,die_area_um2,44582.1
kittery_ce,excepted_endpoints,646
kittery_ce,exceptions,61
kittery_ce,hold_slack_ns,0.004983
kittery_ce,max_delays_ns,0.8889
kittery_ce,period_ns,0.8889
kittery_ce,power_mw,187.334
kittery_ce,setup_slack_ns,0.024555
kittery_ce,synth_cells,131103
kittery_ce,timed_endpoints,56965
kittery_ce,wire_length_um,556221
kittery_ce_1_1,bench_block_cycles,499.5
kittery_ce_1_1,cell_area_um2,19143.8
kittery_ce_1_1,core_area_um2,42751.5
kittery_ce_1_1,die_area_um2,44582.1
kittery_ce_1_1,excepted_endpoints,646
kittery_ce_1_1,exceptions,61
kittery_ce_1_1,hold_slack_ns,0.011158
kittery_ce_1_1,max_delays_ns,0.8889
kittery_ce_1_1,period_ns,0.8889
kittery_ce_1_1,power_mw,187.726
kittery_ce_1_1,setup_slack_ns,0.024475
kittery_ce_1_1,synth_cells,131133
kittery_ce_1_1,timed_endpoints,56965
kittery_ce_1_1,wire_length_um,558424
kittery_ce_1_2,bench_block_cycles,499.5
kittery_ce_1_2,cell_area_um2,19147.6
kittery_ce_1_2,core_area_um2,42751.5
kittery_ce_1_2,die_area_um2,44582.1
kittery_ce_1_2,excepted_endpoints,646
kittery_ce_1_2,exceptions,61
kittery_ce_1_2,hold_slack_ns,0.01347
kittery_ce_1_2,max_delays_ns,0.8
kittery_ce_1_2,period_ns,0.8
kittery_ce_1_2,power_mw,203.488
kittery_ce_1_2,setup_slack_ns,0.004501
kittery_ce_1_2,synth_cells,131133
kittery_ce_1_2,timed_endpoints,56965
kittery_ce_1_2,wire_length_um,558503
kittery_ce_2_0,bench_block_cycles,499.5
kittery_ce_2_0,cell_area_um2,19371.5
kittery_ce_2_0,core_area_um2,42751.5
kittery_ce_2_0,die_area_um2,44582.1
kittery_ce_2_0,excepted_endpoints,646
kittery_ce_2_0,exceptions,60
kittery_ce_2_0,hold_slack_ns,0.011443
kittery_ce_2_0,max_delays_ns,0.8
kittery_ce_2_0,period_ns,0.8
kittery_ce_2_0,power_mw,204.365
kittery_ce_2_0,setup_slack_ns,0.007163
kittery_ce_2_0,synth_cells,130791
kittery_ce_2_0,timed_endpoints,70726
kittery_ce_2_0,wire_length_um,558606
