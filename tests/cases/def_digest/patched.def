VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN blida_tpe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3158400 3158400 ) ;
COMPONENTS 1 ;
    - spare_capacity_flip_flop_7 sg13g2_sdfrbpq_1 + PLACED ( 1548480 1799280 ) N ;
END COMPONENTS
NETS 1 ;
    - u_core/u_capacity/halted_log_q ( spare_capacity_flip_flop_7 Q ) + USE SIGNAL
      + ROUTED Metal2 ( 1564800 1800540 ) ( * 1806840 ) ;
END NETS
END DESIGN
