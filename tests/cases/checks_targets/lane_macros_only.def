# Lane outline of the plan (87.5 x 151 um) holding its three SRAMs and no logic, 26.6% used
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pfd_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 87500 151000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1620 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 150730 N DO 1620 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- u_stack0.u_macro fakeram_256x128 + FIXED ( 2000 2000 ) N ;
- u_stack1.u_macro fakeram_256x128 + FIXED ( 2000 88000 ) N ;
- u_context.u_macro fakeram_256x64 + FIXED ( 60000 2000 ) N ;
END COMPONENTS
END DESIGN
