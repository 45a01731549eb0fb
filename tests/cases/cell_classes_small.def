VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN astragal_jrx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2160 ) ;
COMPONENTS 11 ;
    - FILLER_0_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 0 0 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 54 0 ) N ;
    - rx_clk0_root BUFx24_ASAP7_75t_L + PLACED ( 270 0 ) N ;
    - clkbuf_0_rx_clk0_root BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 2700 0 ) N ;
    - input1 HB2xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3780 0 ) N ;
    - hold2 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4320 0 ) N ;
    - g_lane\[0\].u_rx.word_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4860 0 ) N ;
    - _3_ INVx1_ASAP7_75t_R + PLACED ( 6480 0 ) N ;
    - u_core.cpl_state$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 6750 0 ) N ;
    - output4 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 8370 0 ) N ;
    - _5_ TIELOx1_ASAP7_75t_R + PLACED ( 9180 0 ) N ;
END COMPONENTS
PINS 4 ;
    - rx_clk0 + NET rx_clk0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -9 ) ( 9 9 )
        + PLACED ( 0 1080 ) N ;
    - rx_data0[0] + NET rx_data0[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -9 ) ( 9 9 )
        + PLACED ( 0 540 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -9 ) ( 9 9 )
        + PLACED ( 0 1620 ) N ;
    - status + NET status + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -9 ) ( 9 9 )
        + PLACED ( 10800 1080 ) N ;
END PINS
NETS 12 ;
    - rx_clk0 ( PIN rx_clk0 ) ( rx_clk0_root A ) + USE CLOCK
      + ROUTED M3 ( 0 1080 ) ( 300 * ) ;
    - rx_clk0_root ( rx_clk0_root Y ) ( clkbuf_0_rx_clk0_root A ) + USE CLOCK
      + ROUTED M4 ( 500 1080 ) ( 2800 * ) ;
    - clknet_0_rx_clk0_root ( clkbuf_0_rx_clk0_root Y ) ( g_lane\[0\].u_rx.word_q\[0\]$_DFF_P_ CLK )
      ( u_core.cpl_state$_DFF_P_ CLK ) + USE CLOCK
      + ROUTED M4 ( 2900 1080 ) ( 6900 * ) ;
    - rx_data0[0] ( PIN rx_data0[0] ) ( input1 A ) + USE SIGNAL
      + ROUTED M3 ( 0 540 ) ( 3800 * ) ;
    - net1 ( input1 Y ) ( hold2 A ) + USE SIGNAL
      + ROUTED M2 ( 3900 540 ) ( 4400 * ) ;
    - net2 ( hold2 Y ) ( g_lane\[0\].u_rx.word_q\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M2 ( 4500 540 ) ( 4900 * ) ;
    - scan_en ( PIN scan_en ) ( g_lane\[0\].u_rx.word_q\[0\]$_DFF_P_ SE ) ( u_core.cpl_state$_DFF_P_ SE ) + USE SIGNAL
      + ROUTED M3 ( 0 1620 ) ( 6800 * ) ;
    - tie_lo ( _5_ L ) ( g_lane\[0\].u_rx.word_q\[0\]$_DFF_P_ SI ) + USE SIGNAL
      + ROUTED M3 ( 5000 1620 ) ( 9200 * ) ;
    - word_n ( g_lane\[0\].u_rx.word_q\[0\]$_DFF_P_ QN ) ( _3_ A ) ( u_core.cpl_state$_DFF_P_ SI ) + USE SIGNAL
      + ROUTED M2 ( 6000 540 ) ( 6800 * ) ;
    - word ( _3_ Y ) ( u_core.cpl_state$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M2 ( 6500 540 ) ( 6900 * ) ;
    - status ( PIN status ) ( output4 Y ) + USE SIGNAL
      + ROUTED M3 ( 8400 1080 ) ( 10800 * ) ;
    - state_n ( u_core.cpl_state$_DFF_P_ QN ) ( output4 A ) + USE SIGNAL
      + ROUTED M2 ( 7000 540 ) ( 8400 * ) ;
END NETS
END DESIGN
