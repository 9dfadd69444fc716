name,figure,value
esm_sampler,bench_idle_end_ns,20843.3
esm_sampler,bench_idle_start_ns,2608.7
esm_sampler,bench_latency_cycles,5
esm_sampler,bench_sample_rate_msps,1064.11
esm_sampler,bench_workload_end_ns,89103.3
esm_sampler,bench_workload_start_ns,5683.6
esm_sampler,cell_area_um2,673552
esm_sampler,core_area_um2,4.73852e+06
esm_sampler,die_area_um2,4.89265e+06
esm_sampler,excepted_endpoints,4532
esm_sampler,exceptions,22
esm_sampler,hold_slack_ns,0.103723
esm_sampler,max_delays_ns,7.518
esm_sampler,multicycles,3
esm_sampler,period_ns,7.518
esm_sampler,power_mw,210.384
esm_sampler,setup_slack_ns,0.22365
esm_sampler,synth_cells,35899
esm_sampler,timed_endpoints,22341
esm_sampler,wire_length_um,3.28043e+06
esm_tile,bench_idle_end_ns,20843.3
esm_tile,bench_idle_start_ns,2608.7
esm_tile,bench_latency_cycles,5
esm_tile,bench_sample_rate_msps,1064.11
esm_tile,bench_workload_end_ns,89103.3
esm_tile,bench_workload_start_ns,5683.6
esm_tile,cell_area_um2,275555
esm_tile,core_area_um2,484131
esm_tile,die_area_um2,496204
esm_tile,excepted_endpoints,0
esm_tile,exceptions,2
esm_tile,hold_slack_ns,0.110358
esm_tile,period_ns,7.518
esm_tile,power_mw,26.6866
esm_tile,setup_slack_ns,0.228865
esm_tile,synth_cells,16721
esm_tile,timed_endpoints,5996
esm_tile,wire_length_um,609060
