# Ten bit-slice registers, one 2.4 um and one 6 um from its site, so 90% lie within 5 um
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kutno_edg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 1250000 ) ;

COMPONENTS 10 ;
- g_lane\[0\].u_lane.u_grad.pipe_s2_even\[0\]_reg sg13g2_sdfrbp_1 + PLACED ( 800160 1000080 ) N ;
- g_lane\[0\].u_lane.u_grad.pipe_s2_even\[1\]_reg sg13g2_sdfrbp_1 + PLACED ( 800160 996300 ) FS ;
- g_lane\[0\].u_lane.u_grad.pipe_s2_even\[2\]_reg sg13g2_sdfrbp_1 + PLACED ( 800160 992520 ) N ;
- g_lane\[0\].u_lane.u_grad.pipe_s2_even\[3\]_reg sg13g2_sdfrbp_1 + PLACED ( 800160 988740 ) FS ;
- g_lane\[0\].u_lane.u_grad.pipe_s2_even\[4\]_reg sg13g2_sdfrbp_1 + PLACED ( 800160 984960 ) N ;
- g_lane\[0\].u_lane.u_grad.pipe_s2_even\[5\]_reg sg13g2_sdfrbp_1 + PLACED ( 800160 981180 ) FS ;
- g_lane\[0\].u_lane.u_grad.pipe_s2_even\[6\]_reg sg13g2_sdfrbp_1 + PLACED ( 800160 977400 ) N ;
- g_lane\[0\].u_lane.u_grad.pipe_s2_even\[7\]_reg sg13g2_sdfrbp_1 + PLACED ( 800160 973620 ) FS ;
- g_lane\[0\].u_lane.u_grad.pipe_s2_even\[8\]_reg sg13g2_sdfrbp_1 + PLACED ( 802560 969840 ) N ;
- g_lane\[0\].u_lane.u_grad.pipe_s2_even\[9\]_reg sg13g2_sdfrbp_1 + PLACED ( 806160 966060 ) FS ;
END COMPONENTS

END DESIGN
