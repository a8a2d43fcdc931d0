VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
SCANCHAINS 1 ;
- chain0_seg0
  + PARTITION clk_rise MAXBITS 2
  + START PIN scan_in[0]
  + FLOATING r0 ( IN SI ) ( OUT QN ) r1 ( IN SI ) ( OUT QN )
  + STOP PIN scan_out[0] ;
END SCANCHAINS
END DESIGN
