VERSION 5.8 ;
DESIGN heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 7 ;
    - tap0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - u0 INVx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - u1 NAND2xp5_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - u2 BUFx2_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
    - u3 INVx2_ASAP7_75t_SL + PLACED ( 4000 0 ) N ;
    - u4 SDFHx1_ASAP7_75t_SL + PLACED ( 5000 0 ) N ;
    - ram fakeram_256x64 + FIXED ( 6000 0 ) N ;
END COMPONENTS
END DESIGN
