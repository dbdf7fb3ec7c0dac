VERSION 5.8 ;
DESIGN sge ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 353376 239760 ) ;
COMPONENTS 3 ;
    - u_ingress sge_ingress + FIXED ( 2160 2160 ) N ;
    - u_lane0 sge_lane + FIXED ( 66096 2160 ) N ;
    - u_lane1 sge_lane + FIXED ( 66096 62640 ) N ;
END COMPONENTS
END DESIGN
