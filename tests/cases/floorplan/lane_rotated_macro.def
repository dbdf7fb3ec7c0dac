VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sge_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 264384 54000 ) ;
COMPONENTS 2 ;
    - u_stat.g_buffer[0].u_ram.u_macro fakeram_256x64 + FIXED ( 96336 12000 ) S ;
    - u_stat.g_buffer[0].u_ram.enable_q SDFHx1_ASAP7_75t_R + PLACED ( 40000 4050 ) N ;
END COMPONENTS
PINS 2 ;
    - row_valid + NET row_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 27012 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -132000 -144 ) ( 132000 144 )
        + FIXED ( 132192 513 ) N ;
END PINS
END DESIGN
