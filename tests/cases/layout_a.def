VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 1 ;
    - u1 sg13g2_inv_1 + PLACED ( 4800 3780 ) N ;
END COMPONENTS
END DESIGN
