VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN quarto_ace ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 180000 120000 ) ;
ROW ROW_0 asap7sc7p5t 90720 60480 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 70200 30240 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - bank0 fakeregfile_128x64 + FIXED ( 81000 43200 ) N ;
    - bank1 fakeregfile_128x64 + FIXED ( 96000 43200 ) N ;
END COMPONENTS
END DESIGN
