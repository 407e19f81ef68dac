VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN quarto_ace ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 12 ;
    - flop0 SDFHx1_ASAP7_75t_R ;
    - flop1 SDFHx1_ASAP7_75t_R ;
    - flop2 SDFHx1_ASAP7_75t_R ;
    - flop3 SDFHx1_ASAP7_75t_R ;
    - flop4 SDFHx1_ASAP7_75t_R ;
    - flop5 SDFHx1_ASAP7_75t_R ;
    - flop6 SDFHx1_ASAP7_75t_R ;
    - flop7 SDFHx1_ASAP7_75t_R ;
    - flop8 SDFHx1_ASAP7_75t_R ;
    - flop9 SDFHx1_ASAP7_75t_R ;
    - flop10 SDFHx1_ASAP7_75t_R ;
    - flop11 SDFHx1_ASAP7_75t_R ;
END COMPONENTS
PINS 26 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 26 ;
    - core_clk ( PIN core_clk ) ( flop0 CLK ) ( flop1 CLK ) ( flop2 CLK ) ( flop3 CLK ) ( flop4 CLK ) ( flop5 CLK ) ( flop6 CLK ) ( flop7 CLK ) ( flop8 CLK ) ( flop9 CLK ) ( flop10 CLK ) ( flop11 CLK ) ;
    - reg_clk ( PIN reg_clk ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop0 SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop0 QN ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop1 SI ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( flop1 QN ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( flop2 SI ) ;
    - scan_out[2] ( PIN scan_out[2] ) ( flop2 QN ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( flop3 SI ) ;
    - scan_out[3] ( PIN scan_out[3] ) ( flop3 QN ) ;
    - scan_in[4] ( PIN scan_in[4] ) ( flop4 SI ) ;
    - scan_out[4] ( PIN scan_out[4] ) ( flop4 QN ) ;
    - scan_in[5] ( PIN scan_in[5] ) ( flop5 SI ) ;
    - scan_out[5] ( PIN scan_out[5] ) ( flop5 QN ) ;
    - scan_in[6] ( PIN scan_in[6] ) ( flop6 SI ) ;
    - scan_out[6] ( PIN scan_out[6] ) ( flop6 QN ) ;
    - scan_in[7] ( PIN scan_in[7] ) ( flop7 SI ) ;
    - scan_out[7] ( PIN scan_out[7] ) ( flop7 QN ) ;
    - scan_in[8] ( PIN scan_in[8] ) ( flop8 SI ) ;
    - scan_out[8] ( PIN scan_out[8] ) ( flop8 QN ) ;
    - scan_in[9] ( PIN scan_in[9] ) ( flop9 SI ) ;
    - scan_out[9] ( PIN scan_out[9] ) ( flop9 QN ) ;
    - scan_in[10] ( PIN scan_in[10] ) ( flop10 SI ) ;
    - scan_out[10] ( PIN scan_out[10] ) ( flop10 QN ) ;
    - scan_in[11] ( PIN scan_in[11] ) ( flop11 SI ) ;
    - scan_out[11] ( PIN scan_out[11] ) ( flop11 QN ) ;
END NETS
END DESIGN
