VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sge ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 359424 239760 ) ;
COMPONENTS 1 ;
    - u_lane0 sge_lane + FIXED ( 80136 183600 ) N ;
END COMPONENTS
NETS 2 ;
    - over_m7 ( u_lane0 rg_valid )
      + ROUTED M7 ( 100000 180000 ) ( 100000 238000 )
      NEW M6 ( 75000 182000 ) ( 79000 182000 ) ;
    - through_m4 ( u_lane0 rg_valid )
      + ROUTED M4 ( 70000 200000 ) ( 120000 * ) M4_M3widePWR1p152
      NEW M3 ( 120000 200000 ) ( 120000 210000 ) ;
END NETS
END DESIGN
