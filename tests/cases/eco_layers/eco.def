# -----------------------------------------------------------------------------
# eco.def    Routed top after the change, one net rerouted and one added
# -----------------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN itacare ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 8 ;
    - u_fr.sync_reg sg13g2_sdfrbpq_1 + PLACED ( 48000 28000 ) N ;
    - u_fr.bit_reg\[3\] sg13g2_sdfrbpq_1 + PLACED ( 54000 34000 ) N ;
    - u_regs.status_reg sg13g2_sdfrbpq_1 + PLACED ( 8000 18000 ) N ;
    - u_regs._10_ sg13g2_inv_1 + PLACED ( 38000 18000 ) N ;
    - u_host.ack_reg sg13g2_sdfrbpq_1 + PLACED ( 10000 80000 ) N ;
    - u_host._4_ sg13g2_nand2_1 + PLACED ( 90000 80000 ) N ;
    - spare_west_0_inv_4 sg13g2_inv_4 + PLACED ( 38000 48000 ) N ;
    - spare_west_0_flop sg13g2_sdfrbpq_1 + PLACED ( 78000 68000 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 100000 3780 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 30000 0 ) ( 30000 100000 ) ;
END SPECIALNETS
NETS 4 ;
    - eco_west_flag_0 ( spare_west_0_flop Q ) ( u_fr.bit_reg\[3\] SCD ) + USE SIGNAL
      + ROUTED Metal2 ( 60000 70000 ) ( 80000 * )
      NEW Metal1 ( 60000 70000 ) Via1_YY
      NEW Metal1 ( 80000 70000 ) Via1_YY ;
    - u_fr.in_sync ( u_fr.sync_reg Q ) ( u_fr.bit_reg\[3\] SCD ) + USE SIGNAL
      + ROUTED Metal3 ( 52000 30000 )  ( * 36000 )
      NEW Metal2 ( 52000 36000 ) ( 56000 * )
      NEW Metal2 ( 50000 30000 ) ( 52000 * )
      NEW Metal2 ( 50000 30000 ) RECT ( -100 45 100 565 ) 
      NEW Metal1 ( 56000 36000 ) Via1_YY
      NEW Metal1 ( 50000 30000 ) Via1_XY
      NEW Metal2 ( 52000 36000 ) Via2_YX
      NEW Metal2 ( 52000 30000 ) Via2_YX ;
    - u_regs.status ( u_regs.status_reg Q ) ( spare_west_0_inv_4 A ) + USE SIGNAL
      + ROUTED Metal3 ( 25000 20000 ) ( * 50000 )
      NEW Metal2 ( 10000 20000 ) ( 25000 * )
      NEW Metal2 ( 25000 50000 ) ( 40000 * )
      NEW Metal2 ( 25000 20000 ) Via2_YX
      NEW Metal2 ( 25000 50000 ) Via2_YX
      NEW Metal1 ( 10000 20000 ) Via1_YY
      NEW Metal1 ( 40000 50000 ) Via1_YY ;
    - u_host.ack ( u_host.ack_reg Q ) ( u_host._4_ B ) + USE SIGNAL
      + ROUTED TopMetal1 ( 12000 84000 ) ( 88000 * )
      NEW Metal2 ( 12000 82000 ) ( * 84000 )
      NEW Metal2 ( 88000 82000 ) ( * 84000 )
      NEW Metal5 ( 12000 84000 ) TopVia1EWNS
      NEW Metal5 ( 88000 84000 ) TopVia1EWNS
      NEW Metal4 ( 12000 84000 ) Via4_YX
      NEW Metal4 ( 88000 84000 ) Via4_YX
      NEW Metal3 ( 12000 84000 ) Via3_XY
      NEW Metal3 ( 88000 84000 ) Via3_XY
      NEW Metal2 ( 12000 84000 ) Via2_YX
      NEW Metal2 ( 88000 84000 ) Via2_YX
      NEW Metal1 ( 12000 82000 ) Via1_YY
      NEW Metal1 ( 88000 82000 ) Via1_YY ;
END NETS
END DESIGN
