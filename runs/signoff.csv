name,figure,value
mrb-reva,bench_cycles,23492
mrb-reva,bench_egress_cells_per_kcycle,250
mrb-reva,bench_ingress_cells_per_kcycle,1000
mrb-reva,cell_area_um2,12522.4
mrb-reva,core_area_um2,42760.2
mrb-reva,die_area_um2,43677
mrb-reva,excepted_endpoints,14772
mrb-reva,exceptions,24
mrb-reva,hold_slack_ns,0.012295
mrb-reva,max_delays_ns,15.833
mrb-reva,period_ns,0.833
mrb-reva,power_mw,146.77
mrb-reva,setup_slack_ns,0.027876
mrb-reva,synth_cells,64853
mrb-reva,timed_endpoints,73082
mrb-reva,wire_length_um,1.01466e+06
