name,figure,value
beq,bench_boundary_in_cycles,11
beq,bench_boundary_out_cycles,11
beq,bench_dwell_cycles,32000
beq,bench_dwell_end_ns,681498
beq,bench_dwell_start_ns,459290
beq,bench_dwell_symbols,4000
beq,cell_area_um2,503775
beq,core_area_um2,1.76476e+06
beq,cycles_per_symbol,8
beq,die_area_um2,1.82399e+06
beq,excepted_endpoints,1144
beq,exceptions,28
beq,hold_slack_ns,0.055302
beq,max_delays_ns,6.944
beq,period_ns,6.944
beq,power_mw,26.9217
beq,setup_slack_ns,0.343312
beq,synth_cells,31027
beq,timed_endpoints,12421
beq,wire_length_um,2.07136e+06
beq_160,bench_boundary_in_cycles,11
beq_160,bench_boundary_out_cycles,11
beq_160,bench_dwell_cycles,32000
beq_160,bench_dwell_end_ns,613538
beq_160,bench_dwell_start_ns,413538
beq_160,bench_dwell_symbols,4000
beq_160,cell_area_um2,542734
beq_160,core_area_um2,1.76476e+06
beq_160,cycles_per_symbol,8
beq_160,die_area_um2,1.82399e+06
beq_160,excepted_endpoints,1208
beq_160,exceptions,28
beq_160,hold_slack_ns,0.069364
beq_160,max_delays_ns,6.25
beq_160,period_ns,6.25
beq_160,power_mw,33.524
beq_160,setup_slack_ns,0.065557
beq_160,synth_cells,32632
beq_160,timed_endpoints,13217
beq_160,wire_length_um,2.31641e+06
beq_adapt,bench_boundary_in_cycles,11
beq_adapt,bench_boundary_out_cycles,11
beq_adapt,bench_dwell_cycles,32000
beq_adapt,bench_dwell_end_ns,614212
beq_adapt,bench_dwell_start_ns,414212
beq_adapt,bench_dwell_symbols,4000
beq_adapt,cell_area_um2,555078
beq_adapt,core_area_um2,1.76476e+06
beq_adapt,cycles_per_symbol,8
beq_adapt,die_area_um2,1.82399e+06
beq_adapt,excepted_endpoints,1208
beq_adapt,exceptions,28
beq_adapt,hold_slack_ns,0.069336
beq_adapt,max_delays_ns,6.25
beq_adapt,period_ns,6.25
beq_adapt,power_mw,33.5332
beq_adapt,setup_slack_ns,0.06592
beq_adapt,synth_cells,32339
beq_adapt,timed_endpoints,13217
beq_adapt,wire_length_um,2.32927e+06
beq_lp,bench_boundary_in_cycles,11
beq_lp,bench_boundary_out_cycles,11
beq_lp,bench_dwell_cycles,32000
beq_lp,bench_dwell_end_ns,614212
beq_lp,bench_dwell_start_ns,414212
beq_lp,bench_dwell_symbols,4000
beq_lp,cell_area_um2,574708
beq_lp,core_area_um2,1.76476e+06
beq_lp,cycles_per_symbol,8
beq_lp,die_area_um2,1.82399e+06
beq_lp,excepted_endpoints,1336
beq_lp,exceptions,28
beq_lp,hold_slack_ns,0.066687
beq_lp,max_delays_ns,6.25
beq_lp,period_ns,6.25
beq_lp,power_mw,27.693
beq_lp,setup_slack_ns,0.127288
beq_lp,synth_cells,32018
beq_lp,timed_endpoints,13711
beq_lp,wire_length_um,2.391e+06
beq_rev,bench_boundary_in_cycles,11
beq_rev,bench_boundary_out_cycles,11
beq_rev,bench_dwell_cycles,32000
beq_rev,bench_dwell_end_ns,614212
beq_rev,bench_dwell_start_ns,414212
beq_rev,bench_dwell_symbols,4000
beq_rev,cell_area_um2,555078
beq_rev,core_area_um2,1.76476e+06
beq_rev,cycles_per_symbol,8
beq_rev,die_area_um2,1.82399e+06
beq_rev,excepted_endpoints,1208
beq_rev,exceptions,28
beq_rev,hold_slack_ns,0.069336
beq_rev,max_delays_ns,6.25
beq_rev,period_ns,6.25
beq_rev,power_mw,33.5322
beq_rev,setup_slack_ns,0.06592
beq_rev,synth_cells,32422
beq_rev,timed_endpoints,13217
beq_rev,wire_length_um,2.32721e+06
beq_sat,bench_boundary_in_cycles,11
beq_sat,bench_boundary_out_cycles,11
beq_sat,bench_dwell_cycles,32000
beq_sat,bench_dwell_end_ns,681498
beq_sat,bench_dwell_start_ns,459290
beq_sat,bench_dwell_symbols,4000
beq_sat,cell_area_um2,504603
beq_sat,core_area_um2,1.76476e+06
beq_sat,cycles_per_symbol,8
beq_sat,die_area_um2,1.82399e+06
beq_sat,excepted_endpoints,1160
beq_sat,exceptions,28
beq_sat,hold_slack_ns,0.055309
beq_sat,max_delays_ns,6.944
beq_sat,period_ns,6.944
beq_sat,power_mw,26.992
beq_sat,setup_slack_ns,0.342046
beq_sat,synth_cells,31309
beq_sat,timed_endpoints,12469
beq_sat,wire_length_um,2.07813e+06
beq_t16,bench_boundary_in_cycles,11
beq_t16,bench_boundary_out_cycles,11
beq_t16,bench_dwell_cycles,32000
beq_t16,bench_dwell_end_ns,682081
beq_t16,bench_dwell_start_ns,459873
beq_t16,bench_dwell_symbols,4000
beq_t16,cell_area_um2,633959
beq_t16,core_area_um2,1.95508e+06
beq_t16,cycles_per_symbol,8
beq_t16,die_area_um2,2.0174e+06
beq_t16,excepted_endpoints,1352
beq_t16,exceptions,28
beq_t16,hold_slack_ns,0.073465
beq_t16,max_delays_ns,6.944
beq_t16,period_ns,6.944
beq_t16,power_mw,27.6873
beq_t16,setup_slack_ns,0.205512
beq_t16,synth_cells,36958
beq_t16,timed_endpoints,15163
beq_t16,wire_length_um,2.73868e+06
