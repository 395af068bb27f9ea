name,figure,value
mrb-reva,bench_cycles,29117
mrb-reva,bench_egress_cells_per_kcycle,174
mrb-reva,bench_ingress_cells_per_kcycle,700
mrb-reva,cell_area_um2,12526.2
mrb-reva,core_area_um2,42760.2
mrb-reva,die_area_um2,43677
mrb-reva,eco_cells_added_or_resized,70
mrb-reva,excepted_endpoints,14772
mrb-reva,exceptions,24
mrb-reva,hold_slack_ns,0.012234
mrb-reva,max_delays_ns,15.833
mrb-reva,period_ns,0.833
mrb-reva,power_mw,147.264
mrb-reva,setup_slack_ns,0.027876
mrb-reva,synth_cells,65037
mrb-reva,timed_endpoints,73082
mrb-reva,wire_length_um,1.01588e+06
mrb-revb,bench_cycles,29081
mrb-revb,bench_egress_cells_per_kcycle,181
mrb-revb,bench_ingress_cells_per_kcycle,729
mrb-revb,cell_area_um2,12590.4
mrb-revb,core_area_um2,42760.2
mrb-revb,die_area_um2,43677
mrb-revb,eco_cells_added_or_resized,779
mrb-revb,excepted_endpoints,14796
mrb-revb,exceptions,24
mrb-revb,hold_slack_ns,0.009829
mrb-revb,max_delays_ns,15.833
mrb-revb,period_ns,0.833
mrb-revb,power_mw,147.571
mrb-revb,setup_slack_ns,0.027867
mrb-revb,synth_cells,65818
mrb-revb,timed_endpoints,73274
mrb-revb,wire_length_um,1.03661e+06
