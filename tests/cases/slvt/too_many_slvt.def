VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN salamis_dlm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 10 ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2160 2160 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2160 2430 ) FS ;
    - fill_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 5000 2160 ) N ;
    - u_bank.u_macro fakeram7_256x32 + FIXED ( 8000 4000 ) N ;
    - u_adder FAx1_ASAP7_75t_SL + PLACED ( 3000 2160 ) N ;
    - u_inverter INVx1_ASAP7_75t_SL + PLACED ( 3500 2160 ) N ;
    - u_clock_buffer BUFx4_ASAP7_75t_SL
      + PLACED ( 3600 2430 ) FS ;
    - u_gate NAND2xp5_ASAP7_75t_R + PLACED ( 4000 2160 ) N ;
    - u_mux AO22x1_ASAP7_75t_L + PLACED ( 4300 2160 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 4600 2430 ) FS ;
END COMPONENTS
END DESIGN
