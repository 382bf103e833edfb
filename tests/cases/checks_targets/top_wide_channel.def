# Partitions where the plan puts them, but the extractor 5 um further east (a 15 um channel)
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pfd_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 555000 270000 ) ;
COMPONENTS 5 ;
- u_lane0 pfd_lane + FIXED ( 5000 5000 ) N ;
- u_lane1 pfd_lane + FIXED ( 102500 5000 ) N ;
- u_lane2 pfd_lane + FIXED ( 200000 5000 ) N ;
- u_lane3 pfd_lane + FIXED ( 297500 5000 ) N ;
- u_extractor pfd_extractor + FIXED ( 400000 5000 ) N ;
END COMPONENTS
END DESIGN
