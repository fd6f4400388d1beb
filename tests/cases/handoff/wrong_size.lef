# Bad input of the GDS read-back: the abstract is smaller than the layout
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO vhm_bank
  CLASS BLOCK ;
  SIZE 80 BY 80 ;
END vhm_bank
END LIBRARY
