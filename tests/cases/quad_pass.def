VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN llc_quad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 80000 ) ;
ROW ROW_0 coreSite 0 2160 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_1 coreSite 0 2430 FS DO 1851 BY 1 STEP 54 0 ;
TRACKS X 12 DO 2083 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 1666 STEP 48 LAYER M4 ;
COMPONENTS 39 ;
    - u_way0.u_data0.u_ram fakeram_256x128 + FIXED ( 2000 46000 ) S ;
    - u_way0.u_data1.u_ram fakeram_256x128 + FIXED ( 18000 46000 ) FS ;
    - u_way0.u_data2.u_ram fakeram_256x128 + FIXED ( 24000 46000 ) S ;
    - u_way0.u_data3.u_ram fakeram_256x128 + FIXED ( 40000 46000 ) FS ;
    - u_way1.u_data0.u_ram fakeram_256x128 + FIXED ( 2000 54000 ) S ;
    - u_way1.u_data1.u_ram fakeram_256x128 + FIXED ( 18000 54000 ) FS ;
    - u_way1.u_data2.u_ram fakeram_256x128 + FIXED ( 24000 54000 ) S ;
    - u_way1.u_data3.u_ram fakeram_256x128 + FIXED ( 40000 54000 ) FS ;
    - u_way2.u_data0.u_ram fakeram_256x128 + FIXED ( 2000 62000 ) S ;
    - u_way2.u_data1.u_ram fakeram_256x128 + FIXED ( 18000 62000 ) FS ;
    - u_way2.u_data2.u_ram fakeram_256x128 + FIXED ( 24000 62000 ) S ;
    - u_way2.u_data3.u_ram fakeram_256x128 + FIXED ( 40000 62000 ) FS ;
    - u_way3.u_data0.u_ram fakeram_256x128 + FIXED ( 2000 70000 ) S ;
    - u_way3.u_data1.u_ram fakeram_256x128 + FIXED ( 18000 70000 ) FS ;
    - u_way3.u_data2.u_ram fakeram_256x128 + FIXED ( 24000 70000 ) S ;
    - u_way3.u_data3.u_ram fakeram_256x128 + FIXED ( 40000 70000 ) FS ;
    - u_way0.u_check.u_ram fakeram_256x64 + FIXED ( 46000 46000 ) S ;
    - u_way1.u_check.u_ram fakeram_256x64 + FIXED ( 46000 50000 ) S ;
    - u_way2.u_check.u_ram fakeram_256x64 + FIXED ( 46000 54000 ) S ;
    - u_way3.u_check.u_ram fakeram_256x64 + FIXED ( 46000 58000 ) S ;
    - g_slice\[0\].u_slice.bus\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 60000 2160 ) N ;
    - g_slice\[0\].u_slice.bus\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 63024 2160 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 68040 2160 ) N ;
    - _100_ INVx1_ASAP7_75t_L + PLACED ( 70038 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 58050 2160 ) N ;
    - g_slice\[1\].u_slice.bus\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 60000 3240 ) N ;
    - g_slice\[1\].u_slice.bus\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 63024 3240 ) N ;
    - scan_out_buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 68040 3240 ) N ;
    - _101_ INVx1_ASAP7_75t_L + PLACED ( 70038 3240 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 58050 3240 ) N ;
    - g_slice\[2\].u_slice.bus\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 60000 4320 ) N ;
    - g_slice\[2\].u_slice.bus\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 63024 4320 ) N ;
    - scan_out_buffer_2 BUFx2_ASAP7_75t_L + PLACED ( 68040 4320 ) N ;
    - _102_ INVx1_ASAP7_75t_L + PLACED ( 70038 4320 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_L + FIXED ( 58050 4320 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 72036 4320 ) N ;
    - _200_ BUFx2_ASAP7_75t_L + PLACED ( 74034 2160 ) N ;
    - spare_0_4 DFFHQNx1_ASAP7_75t_L + PLACED ( 80028 2160 ) N ;
    - spare_0_tie TAPCELL_ASAP7_75t_L + PLACED ( 82026 2160 ) N ;
END COMPONENTS
PINS 12 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 99958 1008 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 99958 1968 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 99958 2928 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 99958 3888 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 99958 4848 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 99958 5808 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 99958 6768 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 99958 7728 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 99958 8688 ) N ;
    - rd_valid + NET rd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 99958 9648 ) N ;
    - rd_code[0] + NET rd_code[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 99958 10608 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 -40000 ) ( 60 40000 )
        + FIXED ( 30000 40000 ) N ;
END PINS
NETS 20 ;
    - clk ( PIN clk ) ( g_slice\[0\].u_slice.bus\[0\]$_DFF_P_ CLK ) ( g_slice\[0\].u_slice.bus\[1\]$_DFF_P_ CLK ) ( g_slice\[1\].u_slice.bus\[0\]$_DFF_P_ CLK ) ( g_slice\[1\].u_slice.bus\[1\]$_DFF_P_ CLK ) ( g_slice\[2\].u_slice.bus\[0\]$_DFF_P_ CLK ) ( g_slice\[2\].u_slice.bus\[1\]$_DFF_P_ CLK ) + USE SIGNAL
      + ROUTED M2 ( 60000 2295 ) ( 70000 * ) VIA23 NEW M3 ( 70000 2295 ) ( * 6615 ) ;
    - scan_en ( PIN scan_en ) ( g_slice\[0\].u_slice.bus\[0\]$_DFF_P_ SE ) ( g_slice\[0\].u_slice.bus\[1\]$_DFF_P_ SE ) ( g_slice\[1\].u_slice.bus\[0\]$_DFF_P_ SE ) ( g_slice\[1\].u_slice.bus\[1\]$_DFF_P_ SE ) ( g_slice\[2\].u_slice.bus\[0\]$_DFF_P_ SE ) ( g_slice\[2\].u_slice.bus\[1\]$_DFF_P_ SE ) + USE SIGNAL ;
    - rd_valid ( _200_ Y ) ( PIN rd_valid ) + USE SIGNAL ;
    - spare_0_low ( spare_0_4 CLK ) ( spare_0_4 D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( g_slice\[0\].u_slice.bus\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - _0000_ ( g_slice\[0\].u_slice.bus\[0\]$_DFF_P_ QN ) ( g_slice\[0\].u_slice.bus\[1\]$_DFF_P_ SI ) ( _100_ A ) ( g_slice\[0\].u_slice.bus\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - _0001_ ( g_slice\[0\].u_slice.bus\[1\]$_DFF_P_ QN ) ( scan_out_buffer_0 A ) ( g_slice\[0\].u_slice.bus\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - scan_out[0] ( scan_out_buffer_0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - _100_out ( _100_ Y ) ( _200_ A ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( g_slice\[1\].u_slice.bus\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - _0010_ ( g_slice\[1\].u_slice.bus\[0\]$_DFF_P_ QN ) ( g_slice\[1\].u_slice.bus\[1\]$_DFF_P_ SI ) ( _101_ A ) ( g_slice\[1\].u_slice.bus\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - _0011_ ( g_slice\[1\].u_slice.bus\[1\]$_DFF_P_ QN ) ( scan_out_buffer_1 A ) ( g_slice\[1\].u_slice.bus\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - scan_out[1] ( scan_out_buffer_1 Y ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - _101_out ( _101_ Y ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( hold1 A ) + USE SIGNAL ;
    - net_hold1 ( hold1 Y ) ( g_slice\[2\].u_slice.bus\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - _0020_ ( g_slice\[2\].u_slice.bus\[0\]$_DFF_P_ QN ) ( g_slice\[2\].u_slice.bus\[1\]$_DFF_P_ SI ) ( _102_ A ) ( g_slice\[2\].u_slice.bus\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - _0021_ ( g_slice\[2\].u_slice.bus\[1\]$_DFF_P_ QN ) ( scan_out_buffer_2 A ) ( g_slice\[2\].u_slice.bus\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - scan_out[2] ( scan_out_buffer_2 Y ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - _102_out ( _102_ Y ) + USE SIGNAL ;
END NETS
END DESIGN
