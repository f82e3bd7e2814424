# Written by hand for tests/check_floorplan.py, which must reject it: the RAM is
# turned by a quarter, a cell stands in its halo, a flop was never swapped for a
# scan flop, and scan_out[0] sits on the west edge.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fmx_fec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 800000 ) ;
ROW ROW_1 CoreSite 10080 11340 N DO 790 BY 1 STEP 480 0 ;
ROW ROW_200 CoreSite 10080 763560 FS DO 790 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_delay_ram.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 50000 30000 ) W ;
    - u_rsenc.live$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 190080 400000 ) N ;
    - u_rsenc.parity$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 200160 400000 ) N ;
    - _11535_ sg13g2_nand2b_2 + PLACED ( 45120 40000 ) N ;
END COMPONENTS
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2000 -10000 ) ( 2000 10000 )
        + FIXED ( 300000 400000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 476280 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 159180 ) N ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_rsenc.live$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_rsenc.live$_DFF_PN0_ Q ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_rsenc.live$_DFF_PN0_ SCE ) + USE SIGNAL ;
END NETS
END DESIGN
