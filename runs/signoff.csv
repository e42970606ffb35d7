name,figure,value
guntur_frc,bench_axi_read_mpixel_per_s,288
guntur_frc,bench_axi_write_mpixel_per_s,241.1
guntur_frc,bench_capture_line_mpixel_per_s,288.8
guntur_frc,bench_capture_mpixel_per_s,284.6
guntur_frc,bench_output_mpixel_per_s,288
guntur_frc,cell_area_um2,2.08785e+06
guntur_frc,core_area_um2,4.68749e+06
guntur_frc,die_area_um2,4.75754e+06
guntur_frc,excepted_endpoints,3512
guntur_frc,exceptions,73
guntur_frc,hold_slack_ns,0.048913
guntur_frc,max_delays_ns,43.6784
guntur_frc,period_ns,6.9444
guntur_frc,power_mw,141.868
guntur_frc,setup_slack_ns,0.025862
guntur_frc,synth_cells,58315
guntur_frc,timed_endpoints,193446
guntur_frc,wire_length_um,6.16122e+06
