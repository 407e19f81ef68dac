VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN quarto_ace ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 180000 120000 ) ;
COMPONENTS 9 ;
    - ram0 fakeram_256x64 + FIXED ( 0 16200 ) FN ;
    - ram1 fakeram_256x64 + FIXED ( 0 58248 ) FN ;
    - ram2 fakeram_256x64 + FIXED ( 36936 16200 ) N ;
    - ram3 fakeram_256x64 + FIXED ( 36936 58248 ) S ;
    - bank0 fakeregfile_128x64 + FIXED ( 81000 43200 ) N ;
    - bank1 fakeregfile_128x64 + FIXED ( 96000 43200 ) N ;
    - bank2 fakeregfile_128x64 + FIXED ( 111000 43200 ) N ;
    - bank3 fakeregfile_128x64 + FIXED ( 126000 43200 ) N ;
    - bank4 fakeregfile_128x64 + FIXED ( 141000 43200 ) N ;
END COMPONENTS
END DESIGN
