VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10880 ) ;
COMPONENTS 5 ;
    - u_keep sky130_fd_sc_hd__inv_1 + PLACED ( 0 0 ) N ;
    - u_move sky130_fd_sc_hd__inv_1 + PLACED ( 1840 0 ) N ;
    - u_new sky130_fd_sc_hd__buf_1 + PLACED ( 2760 0 ) N ;
    - FILLER_0_9 sky130_fd_sc_hd__fill_4 + SOURCE DIST + PLACED ( 4140 0 ) N ;
    - FILLER_0_14 sky130_fd_sc_hd__fill_4 + SOURCE DIST + PLACED ( 6440 0 ) N ;
END COMPONENTS
END DESIGN
