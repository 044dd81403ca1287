VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bombarral ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2880000 2880000 ) ;
COMPONENTS 1 ;
    - u_swcore swcore + FIXED ( 725280 725760 ) N ;
END COMPONENTS
NETS 2 ;
    - _00001_ ( u_swcore bist_busy ) ( rebuffer25910 A ) + USE SIGNAL
      + ROUTED Metal3 ( 1869120 2188200 ) ( 1886880 * )
      NEW Metal2 ( 1939200 2146620 ) ( * 2186940 )
      NEW Metal2 ( 1886880 2186940 ) Via2_YX ;
    - _00002_ ( u_swcore bist_done ) ( load_slew19351 A ) + USE SIGNAL
      + ROUTED Metal2 ( 1852325 2205000 ) RECT ( -100 45 100 565 )
      NEW Metal3 ( 1852325 2205000 ) ( 19392O0 * )
      NEW Metal2 ( 1852325 2205000 ) Via2_YX ;
END NETS
END DESIGN
