# Lane excerpt with rows under a turned SRAM, an east pin on the west edge, an M6 pin and a chain that stops
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pfd_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1030 BY 206 STEP 54 270 ;
COMPONENTS 7 ;
    - f0 SDFHx1_ASAP7_75t_L + PLACED ( 30000 30240 ) N ;
    - f1 SDFHx1_ASAP7_75t_L + PLACED ( 33000 30240 ) N ;
    - f2 SDFHx1_ASAP7_75t_L + PLACED ( 30000 35100 ) N ;
    - f3 SDFHx1_ASAP7_75t_L + PLACED ( 33000 35100 ) N ;
    - u_buf BUFx2_ASAP7_75t_L + PLACED ( 20124 30240 ) N ;
    - u_out BUFx2_ASAP7_75t_L + PLACED ( 40000 35100 ) N ;
    - u_context fakeram_256x64 + PLACED ( 3000 3000 ) S ;
END COMPONENTS
PINS 8 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -50 -250 ) ( 50 250 ) + PLACED ( 20050 250 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -50 -250 ) ( 50 250 ) + PLACED ( 22050 250 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -50 -250 ) ( 50 250 ) + PLACED ( 24050 250 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -50 -250 ) ( 50 250 ) + PLACED ( 26050 250 ) N ;
    - scan_out[0] + NET b0 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -50 -250 ) ( 50 250 ) + PLACED ( 28050 250 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -50 -250 ) ( 50 250 ) + PLACED ( 30050 250 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M6 ( -50 -250 ) ( 50 250 ) + PLACED ( 30050 59750 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -250 -50 ) ( 250 50 ) + PLACED ( 250 30050 ) N ;
END PINS
NETS 12 ;
    - core_clk ( PIN core_clk ) ( f0 CLK ) ( f1 CLK ) ( f2 CLK ) ( f3 CLK ) ( u_context clk ) ;
    - scan_en ( PIN scan_en ) ( f0 SE ) ( f1 SE ) ( f2 SE ) ( f3 SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( f2 SI ) ;
    - in_valid ( PIN in_valid ) ( f0 D ) ;
    - q0 ( f0 QN ) ( f1 D ) ( f1 SI ) ;
    - q1 ( f1 QN ) ( u_buf A ) ;
    - b0 ( u_buf Y ) ( PIN scan_out[0] ) ;
    - q2 ( f2 QN ) ( f3 D ) ( f3 SI ) ;
    - q3 ( f3 QN ) ( u_out A ) ;
    - out_valid ( u_out Y ) ( PIN out_valid ) ;
    - scan_out[1] ( PIN scan_out[1] ) ;
END NETS
END DESIGN
