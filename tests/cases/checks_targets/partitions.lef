# Outlines of the plan's partitions, without pins
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pfd_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 87.5 BY 151 ;
END pfd_lane

MACRO pfd_extractor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 150 BY 260 ;
END pfd_extractor

END LIBRARY
