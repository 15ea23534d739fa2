name,figure,value
candytuft_mf,bench_block_interval_cycles,5531
candytuft_mf,bench_detection_latency_cycles,7430
candytuft_mf,cell_area_um2,777536
candytuft_mf,core_area_um2,3.11159e+06
candytuft_mf,die_area_um2,3.19013e+06
candytuft_mf,die_aspect_ratio,1.49848
candytuft_mf,excepted_endpoints,11402
candytuft_mf,exceptions,15
candytuft_mf,hold_slack_ns,0.052272
candytuft_mf,max_delays_ns,73.51
candytuft_mf,period_ns,8.51
candytuft_mf,power_mw,29.2097
candytuft_mf,setup_slack_ns,0.299221
candytuft_mf,synth_cells,35728
candytuft_mf,timed_endpoints,27609
candytuft_mf,wire_length_um,2.53374e+06
