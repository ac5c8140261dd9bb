VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN llc_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 125000 104000 ) ;
ROW ROW_0 coreSite 40014 14040 N DO 834 BY 1 STEP 54 0 ;
ROW ROW_1 coreSite 40014 16200 FS DO 834 BY 1 STEP 54 0 ;
TRACKS X 16 DO 1953 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 1625 STEP 64 LAYER M7 ;
COMPONENTS 24 ;
    - u_quad0 llc_quad + FIXED ( 0 0 ) N ;
    - u_quad1 llc_quad + FIXED ( 85000 0 ) FN ;
    - u_quad2 llc_quad + FIXED ( 0 59000 ) N ;
    - u_quad3 llc_quad + FIXED ( 85000 59000 ) N ;
    - u_tag llc_tag + FIXED ( 58000 25000 ) N ;
    - u_near.u_data0.u_ram fakeram_256x128 + FIXED ( 44000 2000 ) N ;
    - u_near.u_data1.u_ram fakeram_256x128 + FIXED ( 49000 2000 ) N ;
    - u_near.u_data2.u_ram fakeram_256x128 + FIXED ( 54000 2000 ) N ;
    - u_near.u_data3.u_ram fakeram_256x128 + FIXED ( 59000 2000 ) N ;
    - u_near.u_check.u_ram fakeram_256x64 + FIXED ( 64000 2000 ) N ;
    - u_fillbuf.u_ram.u_ram fakeram7_64x256 + FIXED ( 45000 88000 ) N ;
    - u_regs.event\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 44010 14040 ) N ;
    - u_regs.event\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 45522 14040 ) N ;
    - u_regs.event\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 47034 14040 ) N ;
    - u_regs.event\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 48546 14040 ) N ;
    - u_regs.event\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 50058 14040 ) N ;
    - u_regs.event\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 51570 14040 ) N ;
    - u_regs.event\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 53082 14040 ) N ;
    - u_regs.event\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 54594 14040 ) N ;
    - u_regs.event\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 56106 14040 ) N ;
    - u_reset.u_axi_sync.meta$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 44010 16200 ) N ;
    - u_reset.u_axi_sync.q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 46008 16200 ) N ;
    - scan_out_buffer_47 BUFx2_ASAP7_75t_L + PLACED ( 48006 16200 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 42012 14040 ) N ;
END COMPONENTS
PINS 114 ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 45000 42 ) N ;
    - req_addr[0] + NET req_addr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20000 42 ) N ;
    - rsp_valid + NET rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 47000 42 ) N ;
    - rsp_data[0] + NET rsp_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 48000 42 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30000 42 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 63500 42 ) N ;
    - axi_awvalid + NET axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 70000 42 ) N ;
    - mrd_valid + NET mrd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 45000 103958 ) N ;
    - fill_valid + NET fill_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 46000 103958 ) N ;
    - fill_data[0] + NET fill_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 47000 103958 ) N ;
    - wb_valid + NET wb_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 48000 103958 ) N ;
    - wb_data[0] + NET wb_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 49000 103958 ) N ;
    - axi_clk + NET axi_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 1000 ) N ;
    - axi_rst_n + NET axi_rst_n + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 1900 ) N ;
    - axi_rdata[0] + NET axi_rdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 2800 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 3700 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 4600 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 5500 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 6400 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 7300 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 8200 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 9100 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 10000 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 10900 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 11800 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 12700 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 13600 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 14500 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 15400 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 16300 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 17200 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 18100 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 19000 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 19900 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 20800 ) N ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 21700 ) N ;
    - scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 22600 ) N ;
    - scan_in[20] + NET scan_in[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 23500 ) N ;
    - scan_in[21] + NET scan_in[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 24400 ) N ;
    - scan_in[22] + NET scan_in[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 25300 ) N ;
    - scan_in[23] + NET scan_in[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 26200 ) N ;
    - scan_in[24] + NET scan_in[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 27100 ) N ;
    - scan_in[25] + NET scan_in[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 28000 ) N ;
    - scan_in[26] + NET scan_in[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 28900 ) N ;
    - scan_in[27] + NET scan_in[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 29800 ) N ;
    - scan_in[28] + NET scan_in[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 30700 ) N ;
    - scan_in[29] + NET scan_in[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 31600 ) N ;
    - scan_in[30] + NET scan_in[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 32500 ) N ;
    - scan_in[31] + NET scan_in[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 33400 ) N ;
    - scan_in[32] + NET scan_in[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 34300 ) N ;
    - scan_in[33] + NET scan_in[33] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 35200 ) N ;
    - scan_in[34] + NET scan_in[34] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 36100 ) N ;
    - scan_in[35] + NET scan_in[35] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 37000 ) N ;
    - scan_in[36] + NET scan_in[36] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 37900 ) N ;
    - scan_in[37] + NET scan_in[37] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 38800 ) N ;
    - scan_in[38] + NET scan_in[38] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 39700 ) N ;
    - scan_in[39] + NET scan_in[39] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 40600 ) N ;
    - scan_in[40] + NET scan_in[40] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 41500 ) N ;
    - scan_in[41] + NET scan_in[41] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 42400 ) N ;
    - scan_in[42] + NET scan_in[42] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 43300 ) N ;
    - scan_in[43] + NET scan_in[43] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 44200 ) N ;
    - scan_in[44] + NET scan_in[44] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 45100 ) N ;
    - scan_in[45] + NET scan_in[45] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 46000 ) N ;
    - scan_in[46] + NET scan_in[46] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 46900 ) N ;
    - scan_in[47] + NET scan_in[47] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 47800 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 48700 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 49600 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 50500 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 51400 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 52300 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 53200 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 54100 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 55000 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 55900 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 56800 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 57700 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 58600 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 59500 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 60400 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 61300 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 62200 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 63100 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 64000 ) N ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 64900 ) N ;
    - scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 65800 ) N ;
    - scan_out[20] + NET scan_out[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 66700 ) N ;
    - scan_out[21] + NET scan_out[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 67600 ) N ;
    - scan_out[22] + NET scan_out[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 68500 ) N ;
    - scan_out[23] + NET scan_out[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 69400 ) N ;
    - scan_out[24] + NET scan_out[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 70300 ) N ;
    - scan_out[25] + NET scan_out[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 71200 ) N ;
    - scan_out[26] + NET scan_out[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 72100 ) N ;
    - scan_out[27] + NET scan_out[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 73000 ) N ;
    - scan_out[28] + NET scan_out[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 73900 ) N ;
    - scan_out[29] + NET scan_out[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 74800 ) N ;
    - scan_out[30] + NET scan_out[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 75700 ) N ;
    - scan_out[31] + NET scan_out[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 76600 ) N ;
    - scan_out[32] + NET scan_out[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 77500 ) N ;
    - scan_out[33] + NET scan_out[33] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 78400 ) N ;
    - scan_out[34] + NET scan_out[34] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 79300 ) N ;
    - scan_out[35] + NET scan_out[35] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 80200 ) N ;
    - scan_out[36] + NET scan_out[36] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 81100 ) N ;
    - scan_out[37] + NET scan_out[37] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 82000 ) N ;
    - scan_out[38] + NET scan_out[38] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 82900 ) N ;
    - scan_out[39] + NET scan_out[39] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 83800 ) N ;
    - scan_out[40] + NET scan_out[40] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 84700 ) N ;
    - scan_out[41] + NET scan_out[41] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 85600 ) N ;
    - scan_out[42] + NET scan_out[42] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 86500 ) N ;
    - scan_out[43] + NET scan_out[43] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 87400 ) N ;
    - scan_out[44] + NET scan_out[44] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 88300 ) N ;
    - scan_out[45] + NET scan_out[45] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 89200 ) N ;
    - scan_out[46] + NET scan_out[46] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 90100 ) N ;
    - scan_out[47] + NET scan_out[47] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 91000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M8 ( -20 -50000 ) ( 20 50000 )
        + FIXED ( 1000 50000 ) N ;
END PINS
BLOCKAGES 1 ;
    - LAYER M7 RECT ( 0 0 ) ( 1000 104000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 32 + SHAPE STRIPE ( 208 0 ) ( 208 104000 )
      NEW M6 32 + SHAPE STRIPE ( 0 5000 ) ( 125000 5000 )
      NEW M6 0 ( 208 5000 ) VIA67
      NEW M8 40 + SHAPE STRIPE ( 1000 0 ) ( 1000 104000 ) ;
END SPECIALNETS
NETS 99 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_quad0 scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( u_quad0 scan_out[0] ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_quad0 scan_in[1] ) + USE SIGNAL ;
    - scan_out[1] ( u_quad0 scan_out[1] ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_quad0 scan_in[2] ) + USE SIGNAL ;
    - scan_out[2] ( u_quad0 scan_out[2] ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_quad1 scan_in[0] ) + USE SIGNAL ;
    - scan_out[3] ( u_quad1 scan_out[0] ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_quad1 scan_in[1] ) + USE SIGNAL ;
    - scan_out[4] ( u_quad1 scan_out[1] ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_quad1 scan_in[2] ) + USE SIGNAL ;
    - scan_out[5] ( u_quad1 scan_out[2] ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_quad2 scan_in[0] ) + USE SIGNAL ;
    - scan_out[6] ( u_quad2 scan_out[0] ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_quad2 scan_in[1] ) + USE SIGNAL ;
    - scan_out[7] ( u_quad2 scan_out[1] ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_quad2 scan_in[2] ) + USE SIGNAL ;
    - scan_out[8] ( u_quad2 scan_out[2] ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_quad3 scan_in[0] ) + USE SIGNAL ;
    - scan_out[9] ( u_quad3 scan_out[0] ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_quad3 scan_in[1] ) + USE SIGNAL ;
    - scan_out[10] ( u_quad3 scan_out[1] ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_quad3 scan_in[2] ) + USE SIGNAL ;
    - scan_out[11] ( u_quad3 scan_out[2] ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( u_tag scan_in[0] ) + USE SIGNAL ;
    - scan_out[12] ( u_tag scan_out[0] ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( u_tag scan_in[1] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( u_tag scan_in[2] ) + USE SIGNAL ;
    - scan_out[14] ( u_tag scan_out[2] ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( u_tag scan_in[3] ) + USE SIGNAL ;
    - scan_out[15] ( u_tag scan_out[3] ) ( PIN scan_out[15] ) + USE SIGNAL ;
    - scan_in[16] ( PIN scan_in[16] ) ( u_tag scan_in[4] ) + USE SIGNAL ;
    - scan_out[16] ( u_tag scan_out[4] ) ( PIN scan_out[16] ) + USE SIGNAL ;
    - scan_in[17] ( PIN scan_in[17] ) ( u_tag scan_in[5] ) + USE SIGNAL ;
    - scan_out[17] ( u_tag scan_out[5] ) ( PIN scan_out[17] ) + USE SIGNAL ;
    - scan_in[18] ( PIN scan_in[18] ) ( u_tag scan_in[6] ) + USE SIGNAL ;
    - scan_out[18] ( u_tag scan_out[6] ) ( PIN scan_out[18] ) + USE SIGNAL ;
    - scan_in[19] ( PIN scan_in[19] ) ( u_tag scan_in[7] ) + USE SIGNAL ;
    - scan_out[19] ( u_tag scan_out[7] ) ( PIN scan_out[19] ) + USE SIGNAL ;
    - scan_in[20] ( PIN scan_in[20] ) ( u_tag scan_in[8] ) + USE SIGNAL ;
    - scan_out[20] ( u_tag scan_out[8] ) ( PIN scan_out[20] ) + USE SIGNAL ;
    - scan_in[21] ( PIN scan_in[21] ) ( u_tag scan_in[9] ) + USE SIGNAL ;
    - scan_out[21] ( u_tag scan_out[9] ) ( PIN scan_out[21] ) + USE SIGNAL ;
    - scan_in[22] ( PIN scan_in[22] ) ( u_tag scan_in[10] ) + USE SIGNAL ;
    - scan_out[22] ( u_tag scan_out[10] ) ( PIN scan_out[22] ) + USE SIGNAL ;
    - scan_in[23] ( PIN scan_in[23] ) ( u_tag scan_in[11] ) + USE SIGNAL ;
    - scan_out[23] ( u_tag scan_out[11] ) ( PIN scan_out[23] ) + USE SIGNAL ;
    - scan_in[24] ( PIN scan_in[24] ) ( u_tag scan_in[12] ) + USE SIGNAL ;
    - scan_out[24] ( u_tag scan_out[12] ) ( PIN scan_out[24] ) + USE SIGNAL ;
    - scan_in[25] ( PIN scan_in[25] ) ( u_tag scan_in[13] ) + USE SIGNAL ;
    - scan_out[25] ( u_tag scan_out[13] ) ( PIN scan_out[25] ) + USE SIGNAL ;
    - scan_in[26] ( PIN scan_in[26] ) ( u_tag scan_in[14] ) + USE SIGNAL ;
    - scan_out[26] ( u_tag scan_out[14] ) ( PIN scan_out[26] ) + USE SIGNAL ;
    - scan_in[27] ( PIN scan_in[27] ) ( u_tag scan_in[15] ) + USE SIGNAL ;
    - scan_out[27] ( u_tag scan_out[15] ) ( PIN scan_out[27] ) + USE SIGNAL ;
    - scan_in[28] ( PIN scan_in[28] ) ( u_tag scan_in[16] ) + USE SIGNAL ;
    - scan_out[28] ( u_tag scan_out[16] ) ( PIN scan_out[28] ) + USE SIGNAL ;
    - scan_in[29] ( PIN scan_in[29] ) ( u_tag scan_in[17] ) + USE SIGNAL ;
    - scan_out[29] ( u_tag scan_out[17] ) ( PIN scan_out[29] ) + USE SIGNAL ;
    - scan_in[30] ( PIN scan_in[30] ) ( u_tag scan_in[18] ) + USE SIGNAL ;
    - scan_out[30] ( u_tag scan_out[18] ) ( PIN scan_out[30] ) + USE SIGNAL ;
    - scan_in[31] ( PIN scan_in[31] ) ( u_tag scan_in[19] ) + USE SIGNAL ;
    - scan_out[31] ( u_tag scan_out[19] ) ( PIN scan_out[31] ) + USE SIGNAL ;
    - scan_in[32] ( PIN scan_in[32] ) ( u_tag scan_in[20] ) + USE SIGNAL ;
    - scan_out[32] ( u_tag scan_out[20] ) ( PIN scan_out[32] ) + USE SIGNAL ;
    - scan_in[33] ( PIN scan_in[33] ) ( u_tag scan_in[21] ) + USE SIGNAL ;
    - scan_out[33] ( u_tag scan_out[21] ) ( PIN scan_out[33] ) + USE SIGNAL ;
    - scan_in[34] ( PIN scan_in[34] ) ( u_tag scan_in[22] ) + USE SIGNAL ;
    - scan_out[34] ( u_tag scan_out[22] ) ( PIN scan_out[34] ) + USE SIGNAL ;
    - scan_in[35] ( PIN scan_in[35] ) ( u_tag scan_in[23] ) + USE SIGNAL ;
    - scan_out[35] ( u_tag scan_out[23] ) ( PIN scan_out[35] ) + USE SIGNAL ;
    - scan_in[36] ( PIN scan_in[36] ) ( u_tag scan_in[24] ) + USE SIGNAL ;
    - scan_out[36] ( u_tag scan_out[24] ) ( PIN scan_out[36] ) + USE SIGNAL ;
    - scan_in[37] ( PIN scan_in[37] ) ( u_tag scan_in[25] ) + USE SIGNAL ;
    - scan_out[37] ( u_tag scan_out[25] ) ( PIN scan_out[37] ) + USE SIGNAL ;
    - scan_in[38] ( PIN scan_in[38] ) ( u_regs.event\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[38] ( u_regs.event\[0\]$_DFF_P_ QN ) ( PIN scan_out[38] ) + USE SIGNAL ;
    - scan_in[39] ( PIN scan_in[39] ) ( u_regs.event\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[39] ( u_regs.event\[1\]$_DFF_P_ QN ) ( PIN scan_out[39] ) + USE SIGNAL ;
    - scan_in[40] ( PIN scan_in[40] ) ( u_regs.event\[2\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[40] ( u_regs.event\[2\]$_DFF_P_ QN ) ( PIN scan_out[40] ) + USE SIGNAL ;
    - scan_in[41] ( PIN scan_in[41] ) ( u_regs.event\[3\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[41] ( u_regs.event\[3\]$_DFF_P_ QN ) ( PIN scan_out[41] ) + USE SIGNAL ;
    - scan_in[42] ( PIN scan_in[42] ) ( u_regs.event\[4\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[42] ( u_regs.event\[4\]$_DFF_P_ QN ) ( PIN scan_out[42] ) + USE SIGNAL ;
    - scan_in[43] ( PIN scan_in[43] ) ( u_regs.event\[5\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[43] ( u_regs.event\[5\]$_DFF_P_ QN ) ( PIN scan_out[43] ) + USE SIGNAL ;
    - scan_in[44] ( PIN scan_in[44] ) ( u_regs.event\[6\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[44] ( u_regs.event\[6\]$_DFF_P_ QN ) ( PIN scan_out[44] ) + USE SIGNAL ;
    - scan_in[45] ( PIN scan_in[45] ) ( u_regs.event\[7\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[45] ( u_regs.event\[7\]$_DFF_P_ QN ) ( PIN scan_out[45] ) + USE SIGNAL ;
    - scan_in[46] ( PIN scan_in[46] ) ( u_regs.event\[8\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[46] ( u_regs.event\[8\]$_DFF_P_ QN ) ( PIN scan_out[46] ) + USE SIGNAL ;
    - scan_in[47] ( PIN scan_in[47] ) ( u_reset.u_axi_sync.q$_DFF_P_ SI ) + USE SIGNAL ;
    - sync_meta ( u_reset.u_axi_sync.meta$_DFF_P_ QN ) ( u_reset.u_axi_sync.q$_DFF_P_ D ) ( scan_out_buffer_47 A ) + USE SIGNAL ;
    - sync_q ( u_reset.u_axi_sync.q$_DFF_P_ QN ) ( u_reset.u_axi_sync.meta$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[47] ( scan_out_buffer_47 Y ) ( PIN scan_out[47] ) + USE SIGNAL ;
    - axi_rst_n ( PIN axi_rst_n ) ( u_reset.u_axi_sync.meta$_DFF_P_ D ) + USE SIGNAL ;
    - mrd_valid ( PIN mrd_valid ) ( u_regs.event\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M7 ( 144 60000 ) ( * 80000 ) NEW M6 ( 144 60000 ) ( 44500 * ) ;
END NETS
END DESIGN
