name,figure,value
guntur_frc,bench_axi_read_mpixel_per_s,49.5
guntur_frc,bench_axi_write_mpixel_per_s,94.3
guntur_frc,bench_capture_line_mpixel_per_s,107.8
guntur_frc,bench_capture_mpixel_per_s,297
guntur_frc,bench_output_line_mpixel_per_s,99
guntur_frc,bench_output_mpixel_per_s,297
guntur_frc,cell_area_um2,1.97717e+06
guntur_frc,core_area_um2,4.68749e+06
guntur_frc,die_area_um2,4.75754e+06
guntur_frc,excepted_endpoints,3768
guntur_frc,exceptions,69
guntur_frc,hold_slack_ns,0.080058
guntur_frc,max_delays_ns,28.6784
guntur_frc,period_ns,6.9444
guntur_frc,power_mw,125.905
guntur_frc,setup_slack_ns,0.032975
guntur_frc,synth_cells,53927
guntur_frc,timed_endpoints,184693
guntur_frc,wire_length_um,5.87963e+06
