name,figure,value
correlator_strip,bench_dump_latency_cycles,157
correlator_strip,bench_macs_per_cycle,136
correlator_strip,bench_mbist_cycles,2566
correlator_strip,cell_area_um2,227815
correlator_strip,core_area_um2,419282
correlator_strip,die_area_um2,436454
correlator_strip,excepted_endpoints,0
correlator_strip,exceptions,4
correlator_strip,hold_slack_ns,0.071141
correlator_strip,period_ns,12.5
correlator_strip,power_mw,22.9156
correlator_strip,setup_slack_ns,1.96349
correlator_strip,synth_cells,19640
correlator_strip,timed_endpoints,19336
correlator_strip,wire_length_um,556479
