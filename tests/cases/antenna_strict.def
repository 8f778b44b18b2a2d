VERSION 5.8 ;
DESIGN planted ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
    - gate_over cell_a + PLACED ( 10000 10000 ) N ;
    - gate_within cell_a + PLACED ( 20000 10000 ) FS ;
    - macro_b block_b + FIXED ( 100000 100000 ) N ;
END COMPONENTS
END DESIGN
