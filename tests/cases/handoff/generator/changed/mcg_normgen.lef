VERSION 5.8 ;
MACRO mcg_normgen
  SIZE 10 BY 10 ;
END mcg_normgen
END LIBRARY
