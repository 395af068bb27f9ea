name,figure,value
mrb-reva,bench_cycles,21884
mrb-reva,bench_egress_cells_per_kcycle,250
mrb-reva,bench_ingress_cells_per_kcycle,1000
mrb-reva,cell_area_um2,14252.8
mrb-reva,core_area_um2,42760.2
mrb-reva,die_area_um2,43677
mrb-reva,eco_cells_added_or_resized,82
mrb-reva,excepted_endpoints,15594
mrb-reva,exceptions,24
mrb-reva,hold_slack_ns,0.002171
mrb-reva,max_delays_ns,15.833
mrb-reva,period_ns,0.833
mrb-reva,power_mw,149.439
mrb-reva,setup_slack_ns,0.039154
mrb-reva,synth_cells,77147
mrb-reva,timed_endpoints,77382
mrb-reva,wire_length_um,1.12438e+06
mrb-revb,bench_cycles,21884
mrb-revb,bench_egress_cells_per_kcycle,250
mrb-revb,bench_ingress_cells_per_kcycle,1000
mrb-revb,cell_area_um2,14321
mrb-revb,core_area_um2,42760.2
mrb-revb,die_area_um2,43677
mrb-revb,eco_cells_added_or_resized,785
mrb-revb,excepted_endpoints,15618
mrb-revb,exceptions,24
mrb-revb,hold_slack_ns,0.002497
mrb-revb,max_delays_ns,15.833
mrb-revb,period_ns,0.833
mrb-revb,power_mw,149.594
mrb-revb,setup_slack_ns,0.036751
mrb-revb,synth_cells,77942
mrb-revb,timed_endpoints,77574
mrb-revb,wire_length_um,1.13837e+06
