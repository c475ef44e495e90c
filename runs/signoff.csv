name,figure,value
correlator_core,bench_dump_latency_cycles,157
correlator_core,bench_macs_per_cycle,136
correlator_core,bench_mbist_cycles,2566
correlator_core,cell_area_um2,198625
correlator_core,core_area_um2,4.85536e+06
correlator_core,die_area_um2,4.94702e+06
correlator_core,excepted_endpoints,2366
correlator_core,exceptions,21
correlator_core,hold_slack_ns,0.200032
correlator_core,max_delays_ns,52.5
correlator_core,period_ns,12.5
correlator_core,power_mw,212.267
correlator_core,setup_slack_ns,0.792666
correlator_core,synth_cells,7529
correlator_core,timed_endpoints,26433
correlator_core,wire_length_um,1.38599e+06
correlator_strip,bench_dump_latency_cycles,157
correlator_strip,bench_macs_per_cycle,136
correlator_strip,bench_mbist_cycles,2566
correlator_strip,cell_area_um2,232258
correlator_strip,core_area_um2,419282
correlator_strip,die_area_um2,436454
correlator_strip,excepted_endpoints,0
correlator_strip,exceptions,4
correlator_strip,hold_slack_ns,0.070432
correlator_strip,period_ns,12.5
correlator_strip,power_mw,23.218
correlator_strip,setup_slack_ns,0.445753
correlator_strip,synth_cells,19640
correlator_strip,timed_endpoints,19336
correlator_strip,wire_length_um,566021
