VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN unbrx_cancel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 300000 ) ;
COMPONENTS 5 ;
    - u_buffer RM_IHPSG13_1P_64x64_c2_bm_bist + PLACED ( 100000 160000 ) FS ;
    - flop_a sg13g2_sdfrbpq_1 + PLACED ( 90000 150000 ) N ;
    - flop_b sg13g2_sdfrbpq_1 + PLACED ( 60000 20000 ) N ;
    - flop_c sg13g2_sdfrbpq_1 + PLACED ( 80000 20000 ) N ;
    - sync_second sg13g2_dfrbpq_1 + PLACED ( 100000 20000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -100 0 ) ( 100 200 ) + PLACED ( 0 100000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -100 0 ) ( 100 200 ) + PLACED ( 1000000 100000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 500000 300000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 500000 0 ) ( 500000 300000 ) ;
END SPECIALNETS
NETS 5 ;
    - clk_core ( PIN clk_core ) ( flop_a CLK ) ( flop_b CLK ) ( flop_c CLK ) ( sync_second CLK ) ;
    - scan_in_0 ( PIN scan_in[0] ) ( flop_a SCD ) ;
    - a_q ( flop_a Q ) ( flop_c SCD ) ;
    - c_q ( flop_c Q ) ( sync_second D ) ;
    - b_q ( flop_b Q ) ( PIN scan_out[0] ) ;
END NETS
END DESIGN
