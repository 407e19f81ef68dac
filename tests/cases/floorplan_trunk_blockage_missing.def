VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN quarto_ace ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000 5000 ) ;
BLOCKAGES 5 ;
    - LAYER M7 RECT ( 0 0 ) ( 32 5000 ) ;
    - LAYER M7 RECT ( 192 0 ) ( 224 5000 ) ;
    - LAYER M7 RECT ( 576 0 ) ( 608 5000 ) ;
    - LAYER M7 RECT ( 768 0 ) ( 800 5000 ) ;
    - LAYER M7 RECT ( 960 0 ) ( 992 5000 ) ;
END BLOCKAGES
END DESIGN
