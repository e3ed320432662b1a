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
