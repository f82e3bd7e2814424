VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN signal_layer_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NETS 2 ;
- good_net ( PIN a ) + ROUTED Metal2 ( 1000 1000 ) ( 5000 * ) ;
- bad_net ( PIN b ) + ROUTED Metal3 ( 1000 2000 ) ( 5000 * ) M3_M2_via
    NEW TopMetal2 ( 5000 2000 ) ( 9000 * ) ;
END NETS
END DESIGN
