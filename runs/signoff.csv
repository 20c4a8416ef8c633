name,figure,value
hds_slice,bench_line_cycles,5.35
hds_slice,bench_line_cycles_inbound,4.49
hds_slice,bench_line_cycles_outbound,5.35
hds_slice,bench_link_line_cycles,4.51
hds_slice,bench_memory_drain_line_cycles,2
hds_slice,bench_memory_read_line_cycles,2
hds_slice,bench_pio_cut_through_cycles,5.35
hds_slice,bench_pio_line_cycles,9
hds_slice,cell_area_um2,23567.2
hds_slice,core_area_um2,64430.1
hds_slice,die_area_um2,66644.4
hds_slice,excepted_endpoints,7565
hds_slice,exceptions,41
hds_slice,hold_slack_ns,0.008827
hds_slice,max_delays_ns,7.167
hds_slice,period_ns,0.941
hds_slice,power_mw,88.6045
hds_slice,setup_slack_ns,0.042517
hds_slice,synth_cells,113264
hds_slice,timed_endpoints,144817
hds_slice,wire_length_um,1.40208e+06
