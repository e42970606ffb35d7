VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN guntur_frc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1620000 248000 ) ;
COMPONENTS 5 ;
    - u_read_path.u_staging.g_bank\[2\].u_ram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 30000 100000 ) N ;
    - g_capture\[2\].u_queue.u_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 840000 20000 ) FS ;
    - u_read_path.skid_valid sg13g2_sdfrbpq_1 + PLACED ( 1560000 200000 ) N ;
    - u_read_path.rd_req_inv sg13g2_inv_1 + PLACED ( 1560000 160000 ) N ;
    - u_read_path.fill_buffer sg13g2_buf_1 + PLACED ( 820000 150000 ) N ;
END COMPONENTS
PINS 6 ;
    - cap0_data[0] + NET cap0_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -400 ) ( 100 400 )
        + FIXED ( 100000 247600 ) N ;
    - cap0_data[2] + NET cap0_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -400 ) ( 100 400 )
        + FIXED ( 200000 247600 ) N ;
    - cap0_data[1] + NET cap0_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -400 ) ( 100 400 )
        + FIXED ( 300000 247600 ) N ;
    - cap0_data[3] + NET cap0_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -400 ) ( 100 400 )
        + FIXED ( 400000 247600 ) N ;
    - hsel + NET hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -400 -100 ) ( 400 100 )
        + FIXED ( 400 200000 ) N ;
    - hwrite + NET hwrite + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -400 -100 ) ( 400 100 )
        + FIXED ( 400 100000 ) N ;
END PINS
BLOCKAGES 2 ;
    - PLACEMENT RECT ( 20000 90000 ) ( 824480 228780 ) ;
    - PLACEMENT RECT ( 830000 10000 ) ( 1552830 166970 ) ;
END BLOCKAGES
END DESIGN
