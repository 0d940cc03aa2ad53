VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN limoges_sched ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 342360 ) ( 269082 342360 ) ( 269082 171180 ) ( 538164 171180 ) ( 538164 0 ) ;
COMPONENTS 8 ;
    - u_bank0 sched_bank + FIXED ( 1080 1080 ) N ;
    - u_bank1 sched_bank + FIXED ( 213084 1080 ) FN ;
    - u_bank2 sched_bank + FIXED ( 381078 1080 ) FN ;
    - u_bank3 sched_bank + FIXED ( 1080 169020 ) FS ;
    - u_flow_state.u_ram0.u_macro fakeram_256x128 + FIXED ( 159246 1080 ) FN ;
    - u_flow_state.u_ram1.u_macro fakeram_256x128 + FIXED ( 194184 1080 ) N ;
    - u_flow_state.u_ram2.u_macro fakeram_256x128 + FIXED ( 159246 257040 ) FN ;
    - u_flow_state.u_ram3.u_macro fakeram_256x128 + FIXED ( 251262 257040 ) N ;
END COMPONENTS
END DESIGN
