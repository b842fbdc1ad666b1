VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10880 ) ;
COMPONENTS 4 ;
    - u_keep sky130_fd_sc_hd__inv_1 + PLACED ( 0 0 ) N ;
    - u_move sky130_fd_sc_hd__inv_1 + PLACED ( 1380 0 ) N ;
    - FILLER_0_6 sky130_fd_sc_hd__fill_8 + SOURCE DIST + PLACED ( 2760 0 ) N ;
    - FILLER_0_14 sky130_fd_sc_hd__fill_4 + SOURCE DIST + PLACED ( 6440 0 ) N ;
END COMPONENTS
END DESIGN
