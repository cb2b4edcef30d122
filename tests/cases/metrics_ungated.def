# Bad input for the placed-design metrics: 2 of 5 flip-flops gated, 5 of 8 cells SLVT
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN metrics_ungated ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 1080 ) ;

ROW ROW_0 asap7sc7p5t 0 0 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 200 BY 1 STEP 54 0 ;

COMPONENTS 9 ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- u_gate ICGx1_ASAP7_75t_R + PLACED ( 108 0 ) N ;
- u_clock_buffer BUFx2_ASAP7_75t_SL + PLACED ( 1134 0 ) N ;
- u_flop0 DFFHQNx1_ASAP7_75t_SL + PLACED ( 1458 0 ) N ;
- u_flop1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2592 0 ) N ;
- u_flop2 DFFHQNx1_ASAP7_75t_SL + PLACED ( 0 270 ) FS ;
- u_flop3 DFFHQNx1_ASAP7_75t_SL + PLACED ( 1134 270 ) FS ;
- u_flop4 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 270 ) FS ;
- u_nand NAND2x1_ASAP7_75t_SL + PLACED ( 3402 270 ) FS ;
END COMPONENTS

PINS 5 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK ;
- enable + NET enable + DIRECTION INPUT + USE SIGNAL ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
- d + NET d + DIRECTION INPUT + USE SIGNAL ;
- q + NET q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS

NETS 10 ;
- clk ( PIN clk ) ( u_gate CLK ) ( u_flop2 CLK ) ( u_flop3 CLK ) ( u_flop4 CLK ) + USE CLOCK ;
- enable ( PIN enable ) ( u_gate ENA ) ;
- scan_en ( PIN scan_en ) ( u_gate SE ) ;
- gated_clk ( u_gate GCLK ) ( u_clock_buffer A ) + USE CLOCK ;
- gated_clk_buffered ( u_clock_buffer Y ) ( u_flop0 CLK ) ( u_flop1 CLK ) + USE CLOCK ;
- d ( PIN d ) ( u_flop0 D ) ( u_flop1 D ) ( u_flop2 D ) ( u_flop4 D ) ;
- q0 ( u_flop0 QN ) ( u_nand A ) ;
- q1 ( u_flop1 QN ) ( u_nand B ) ;
- q2 ( u_flop2 QN ) ( u_flop3 D ) ;
- q ( u_nand Y ) ( PIN q ) ;
END NETS

END DESIGN
