VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fsr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 343440 344000 ) ;
COMPONENTS 4 ;
- u_slice_nw fsr_slice + FIXED ( 5400 184736 ) FS ;
- u_slice_sw fsr_slice + FIXED ( 5400 5424 ) FN ;
- u_slice_ne fsr_slice + FIXED ( 186864 164736 ) N ;
- u_slice_se fsr_slice + FIXED ( 186864 5424 ) N ;
END COMPONENTS
END DESIGN
