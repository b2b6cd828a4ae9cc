VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sbs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 120000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - g_link\[0\].u_reorder.u_sram_low.u_macro fakeregfile_128x64 + FIXED ( 1080 40000 ) N ;
    - g_bank\[0\].u_bank.u_sram_pointer.u_macro fakeram7_256x32 + FIXED ( 30000 40000 ) FN ;
    - input1 BUFx2_ASAP7_75t_L + PLACED ( 39000 50000 ) N ;
    - chain_first SDFHx1_ASAP7_75t_L + PLACED ( 20000 100000 ) N ;
    - chain_middle SDFHx1_ASAP7_75t_L + PLACED ( 22000 100000 ) N ;
    - u_reset_sync_core.stage1 SDFHx1_ASAP7_75t_L + PLACED ( 24000 100000 ) N ;
END COMPONENTS
PINS 7 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -40 -12 ) ( 40 12 ) + FIXED ( 40 60012 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -40 ) ( 12 40 ) + FIXED ( 2012 119960 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -40 ) ( 12 40 ) + FIXED ( 2108 119960 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -40 ) ( 12 40 ) + FIXED ( 2204 119960 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -40 ) ( 12 40 ) + FIXED ( 2300 119960 ) N ;
    - link0_rx_valid + NET link0_rx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -40 -12 ) ( 40 12 ) + FIXED ( 59960 110012 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -40 ) ( 12 40 ) + FIXED ( 2396 119960 ) N ;
END PINS
NETS 8 ;
    - clk_core ( PIN clk_core ) ( chain_first CLK ) ( chain_middle CLK ) ( u_reset_sync_core.stage1 CLK ) + USE SIGNAL ;
    - rst_core_n ( PIN rst_core_n ) ( u_reset_sync_core.stage1 D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain_first SE ) ( chain_middle SE ) ( u_reset_sync_core.stage1 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_first SI ) + USE SIGNAL ;
    - first_out ( chain_first QN ) ( chain_middle SI ) ( chain_middle D ) + USE SIGNAL ;
    - middle_out ( chain_middle QN ) ( u_reset_sync_core.stage1 SI ) ( chain_first D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_reset_sync_core.stage1 QN ) + USE SIGNAL ;
    - link0_rx_valid ( PIN link0_rx_valid ) ( input1 A ) + USE SIGNAL ;
END NETS
SPECIALNETS 2 ;
    - VDD + ROUTED M8 1600 + SHAPE STRIPE ( 1080 10000 ) ( 58920 10000 ) + USE POWER ;
    - VSS + ROUTED M8 1600 + SHAPE STRIPE ( 1080 30000 ) ( 58920 30000 ) + USE GROUND ;
END SPECIALNETS
END DESIGN
