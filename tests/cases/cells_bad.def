VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cells_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 7560 ) ;
COMPONENTS 5 ;
    - u_mux sg13g2_mux4_1 + PLACED ( 480 0 ) N ;
    - u_latch sg13g2_dlhq_1 + PLACED ( 5760 0 ) N ;
    - u_buffer sg13g2_buf_4 + PLACED ( 11520 0 ) N ;
    - FILLER_0 sg13g2_fill_2 + PLACED ( 0 0 ) N ;
    - ANTENNA_0 sg13g2_antennanp + PLACED ( 14400 0 ) N ;
END COMPONENTS
END DESIGN
