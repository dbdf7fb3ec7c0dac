VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sge ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 353376 239760 ) ;
COMPONENTS 3 ;
    - u_ingress sge_ingress + FIXED ( 2160 2160 ) N ;
    - u_lane0 sge_lane + FIXED ( 80136 183600 ) N ;
    - u_lane1 sge_lane + FIXED ( 80136 123120 ) N ;
END COMPONENTS
END DESIGN
