name,figure,value
rosario_bie,bench_bist_cycles,11923
rosario_bie,bench_bist_end_ns,188512
rosario_bie,bench_bist_start_ns,93132
rosario_bie,bench_cycles,135513
rosario_bie,bench_image_cycles,35902
rosario_bie,bench_workload_end_ns,1.08435e+06
rosario_bie,bench_workload_start_ns,26131
rosario_bie,cell_area_um2,423294
rosario_bie,core_area_um2,1.09855e+06
rosario_bie,die_area_um2,7.97969e+06
rosario_bie,excepted_endpoints,968
rosario_bie,exceptions,12
rosario_bie,hold_slack_ns,0.045093
rosario_bie,max_delays_ns,8
rosario_bie,period_ns,8
rosario_bie,power_mw,203.358
rosario_bie,setup_slack_ns,0.463269
rosario_bie,synth_cells,12632
rosario_bie,timed_endpoints,47670
rosario_bie,wire_length_um,2.40505e+06
rosario_bie_133,bench_bist_cycles,12006
rosario_bie_133,bench_bist_end_ns,177912
rosario_bie_133,bench_bist_start_ns,87872
rosario_bie_133,bench_cycles,135385
rosario_bie_133,bench_image_cycles,35902
rosario_bie_133,bench_workload_end_ns,1.01563e+06
rosario_bie_133,bench_workload_start_ns,23551
rosario_bie_133,cell_area_um2,436909
rosario_bie_133,core_area_um2,1.09855e+06
rosario_bie_133,die_area_um2,7.97969e+06
rosario_bie_133,excepted_endpoints,968
rosario_bie_133,exceptions,12
rosario_bie_133,hold_slack_ns,0.03532
rosario_bie_133,max_delays_ns,7.5
rosario_bie_133,period_ns,7.5
rosario_bie_133,power_mw,214.263
rosario_bie_133,setup_slack_ns,0.454672
rosario_bie_133,synth_cells,12633
rosario_bie_133,timed_endpoints,47670
rosario_bie_133,wire_length_um,2.45418e+06
rosario_quad,bench_bist_cycles,11923
rosario_quad,bench_bist_end_ns,188512
rosario_quad,bench_bist_start_ns,93132
rosario_quad,bench_cycles,135513
rosario_quad,bench_image_cycles,35902
rosario_quad,bench_workload_end_ns,1.08435e+06
rosario_quad,bench_workload_start_ns,26131
rosario_quad,cell_area_um2,446840
rosario_quad,core_area_um2,1.61971e+06
rosario_quad,die_area_um2,1.61971e+06
rosario_quad,excepted_endpoints,0
rosario_quad,exceptions,3
rosario_quad,hold_slack_ns,0.069425
rosario_quad,period_ns,8
rosario_quad,power_mw,41.7344
rosario_quad,setup_slack_ns,0.556399
rosario_quad,synth_cells,24590
rosario_quad,timed_endpoints,32544
rosario_quad,wire_length_um,1.44311e+06
rosario_quad_133,bench_bist_cycles,12006
rosario_quad_133,bench_bist_end_ns,177912
rosario_quad_133,bench_bist_start_ns,87872
rosario_quad_133,bench_cycles,135385
rosario_quad_133,bench_image_cycles,35902
rosario_quad_133,bench_workload_end_ns,1.01563e+06
rosario_quad_133,bench_workload_start_ns,23551
rosario_quad_133,cell_area_um2,459255
rosario_quad_133,core_area_um2,1.61971e+06
rosario_quad_133,die_area_um2,1.61971e+06
rosario_quad_133,excepted_endpoints,0
rosario_quad_133,exceptions,3
rosario_quad_133,hold_slack_ns,0.08994
rosario_quad_133,period_ns,7.5
rosario_quad_133,power_mw,43.8824
rosario_quad_133,setup_slack_ns,0.398401
rosario_quad_133,synth_cells,24775
rosario_quad_133,timed_endpoints,32544
rosario_quad_133,wire_length_um,1.53883e+06
