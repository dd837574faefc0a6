VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN axc_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12528 17280 ) ;
ROW ROW_0 asap7sc7p5t 864 1080 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 864 1350 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 864 1080 ) FS ;
- flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 2214 1080 ) FS ;
- reset_0 DFFASRHQNx1_ASAP7_75t_R + PLACED ( 864 1350 ) N ;
END COMPONENTS
PINS 9 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 6252 96 ) N ;
- host_in[0] + NET host_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 16332 ) N ;
- host_out[0] + NET host_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 12432 16332 ) N ;
- host_in[1] + NET host_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M6 ( -96 -16 ) ( 96 16 ) + PLACED ( 96 16272 ) N ;
- host_out[1] + NET host_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M6 ( -96 -16 ) ( 96 16 ) + PLACED ( 12432 16272 ) N ;
- ctl_in[0] + NET ctl_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 8172 ) N ;
- ctl_out[0] + NET ctl_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 12432 8220 ) N ;
- ring_ret_out[0] + NET ring_ret_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M6 ( -96 -16 ) ( 96 16 ) + PLACED ( 96 7696 ) N ;
- ring_ret_in[0] + NET ring_ret_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M6 ( -96 -16 ) ( 96 16 ) + PLACED ( 12432 7696 ) N ;
END PINS
NETS 9 ;
- clk ( PIN clk ) ;
- host_in[0] ( PIN host_in[0] ) ;
- host_out[0] ( PIN host_out[0] ) ;
- host_in[1] ( PIN host_in[1] ) ;
- host_out[1] ( PIN host_out[1] ) ;
- ctl_in[0] ( PIN ctl_in[0] ) ;
- ctl_out[0] ( PIN ctl_out[0] ) ;
- ring_ret_out[0] ( PIN ring_ret_out[0] ) ;
- ring_ret_in[0] ( PIN ring_ret_in[0] ) ;
END NETS
END DESIGN
