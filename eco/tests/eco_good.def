VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;

COMPONENTS 32 ;
    - u_ram fakeram_256x64 + PLACED ( 20000 1000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _0_ NAND2xp5_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - _1_ INVx1_ASAP7_75t_R + PLACED ( 1500 270 ) FS ;
    - _2_ INVx1_ASAP7_75t_R + PLACED ( 2000 540 ) N ;
    - _3_ NAND2xp5_ASAP7_75t_R + PLACED ( 2500 810 ) FS ;
    - _4_ INVx1_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - _5_ INVx1_ASAP7_75t_R + PLACED ( 3500 270 ) FS ;
    - _6_ NAND2xp5_ASAP7_75t_R + PLACED ( 4000 540 ) N ;
    - _7_ INVx1_ASAP7_75t_R + PLACED ( 4500 810 ) FS ;
    - _8_ INVx1_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
    - _9_ NAND2xp5_ASAP7_75t_R + PLACED ( 5500 270 ) FS ;
    - _10_ INVx1_ASAP7_75t_R + PLACED ( 6000 540 ) N ;
    - _11_ INVx1_ASAP7_75t_R + PLACED ( 6500 810 ) FS ;
    - _12_ NAND2xp5_ASAP7_75t_R + PLACED ( 7000 0 ) N ;
    - _13_ INVx1_ASAP7_75t_R + PLACED ( 7500 270 ) FS ;
    - _14_ INVx1_ASAP7_75t_R + PLACED ( 8000 540 ) N ;
    - _15_ NAND2xp5_ASAP7_75t_R + PLACED ( 8500 810 ) FS ;
    - _16_ INVx1_ASAP7_75t_R + PLACED ( 9000 0 ) N ;
    - _17_ INVx1_ASAP7_75t_R + PLACED ( 9500 270 ) FS ;
    - _18_ NAND2xp5_ASAP7_75t_R + PLACED ( 10000 540 ) N ;
    - _19_ INVx1_ASAP7_75t_R + PLACED ( 10500 810 ) FS ;
    - _20_ INVx1_ASAP7_75t_R + PLACED ( 11000 0 ) N ;
    - _21_ NAND2xp5_ASAP7_75t_R + PLACED ( 11500 270 ) FS ;
    - _30__carry MAJIxp5_ASAP7_75t_R + PLACED ( 17000 540 ) N ;
    - _30__half_sum XOR2x1_ASAP7_75t_R + PLACED ( 17500 540 ) N ;
    - _30__sum XNOR2x2_ASAP7_75t_R + PLACED ( 18000 540 ) N ;
    - _31__carry MAJIxp5_ASAP7_75t_L + PLACED ( 17000 810 ) FS ;
    - _31__half_sum XOR2x1_ASAP7_75t_L + PLACED ( 17500 810 ) FS ;
    - _31__sum XNOR2x2_ASAP7_75t_L + PLACED ( 18000 810 ) FS ;
    - FILLER_7 FILLER_ASAP7_75t_R + PLACED ( 16500 0 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_R + PLACED ( 12000 270 ) N ;
END COMPONENTS

END DESIGN
