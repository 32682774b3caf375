name,figure,value
joigny_te,bench_atb_bytes_per_cycle,16
joigny_te,bench_retire_to_fifo_max_cycles,17
joigny_te,bench_retired_per_core_cycle,8
joigny_te,cell_area_um2,11864.3
joigny_te,core_area_um2,32895.5
joigny_te,die_area_um2,33732.4
joigny_te,excepted_endpoints,10747
joigny_te,exceptions,11
joigny_te,hold_slack_ns,0.005917
joigny_te,max_delays_ns,13.0666
joigny_te,period_ns,0.5333
joigny_te,power_mw,85.5214
joigny_te,setup_slack_ns,0.015639
joigny_te,synth_cells,69618
joigny_te,timed_endpoints,91664
joigny_te,wire_length_um,844272
joigny_te-eco,bench_atb_bytes_per_cycle,16
joigny_te-eco,bench_retire_to_fifo_max_cycles,17
joigny_te-eco,bench_retired_per_core_cycle,8
joigny_te-eco,cell_area_um2,11921.7
joigny_te-eco,core_area_um2,32895.5
joigny_te-eco,die_area_um2,33732.4
joigny_te-eco,excepted_endpoints,12802
joigny_te-eco,exceptions,14
joigny_te-eco,hold_slack_ns,0.011799
joigny_te-eco,max_delays_ns,23.875
joigny_te-eco,period_ns,0.625
joigny_te-eco,power_mw,86.14
joigny_te-eco,setup_slack_ns,0.023483
joigny_te-eco,synth_cells,74142
joigny_te-eco,timed_endpoints,79154
joigny_te-eco,wire_length_um,879753
joigny_te_2_2,bench_atb_bytes_per_cycle,16
joigny_te_2_2,bench_retire_to_fifo_max_cycles,17
joigny_te_2_2,bench_retired_per_core_cycle,8
joigny_te_2_2,cell_area_um2,11867.3
joigny_te_2_2,core_area_um2,32895.5
joigny_te_2_2,die_area_um2,33732.4
joigny_te_2_2,excepted_endpoints,12802
joigny_te_2_2,exceptions,14
joigny_te_2_2,hold_slack_ns,0.009962
joigny_te_2_2,max_delays_ns,23.875
joigny_te_2_2,period_ns,0.625
joigny_te_2_2,power_mw,77.9678
joigny_te_2_2,setup_slack_ns,0.029964
joigny_te_2_2,synth_cells,69568
joigny_te_2_2,timed_endpoints,79439
joigny_te_2_2,wire_length_um,880205
joigny_te_lite,bench_atb_bytes_per_cycle,16
joigny_te_lite,bench_retire_to_fifo_max_cycles,17
joigny_te_lite,bench_retired_per_core_cycle,8
joigny_te_lite,cell_area_um2,6275.14
joigny_te_lite,core_area_um2,13962.4
joigny_te_lite,die_area_um2,14488.4
joigny_te_lite,excepted_endpoints,2899
joigny_te_lite,exceptions,11
joigny_te_lite,hold_slack_ns,0.005437
joigny_te_lite,max_delays_ns,13.25
joigny_te_lite,period_ns,0.625
joigny_te_lite,power_mw,46.4539
joigny_te_lite,setup_slack_ns,0.025793
joigny_te_lite,synth_cells,35865
joigny_te_lite,timed_endpoints,54516
joigny_te_lite,wire_length_um,335771
