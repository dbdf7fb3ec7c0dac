VERSION 5.8 ;
MACRO sge_ingress
  CLASS BLOCK ;
  SIZE 57.456 BY 235.44 ;
END sge_ingress
MACRO sge_lane
  CLASS BLOCK ;
  SIZE 264.384 BY 54.0 ;
END sge_lane
END LIBRARY
