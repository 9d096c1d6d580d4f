# -----------------------------------------------------------------------------
# released.def    Routed top before the change, three signal nets
# -----------------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN itacare ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 6 ;
    - u_fr.sync_reg sg13g2_sdfrbpq_1 + PLACED ( 48000 28000 ) N ;
    - u_fr.bit_reg\[3\] sg13g2_sdfrbpq_1 + PLACED ( 54000 34000 ) N ;
    - u_regs.status_reg sg13g2_sdfrbpq_1 + PLACED ( 8000 18000 ) N ;
    - u_regs._10_ sg13g2_inv_1 + PLACED ( 38000 18000 ) N ;
    - u_host.ack_reg sg13g2_sdfrbpq_1 + PLACED ( 10000 80000 ) N ;
    - u_host._4_ sg13g2_nand2_1 + PLACED ( 90000 80000 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 100000 3780 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 20000 0 ) ( 20000 100000 ) ;
END SPECIALNETS
NETS 3 ;
    - u_fr.in_sync ( u_fr.sync_reg Q ) ( u_fr.bit_reg\[3\] SCD ) + USE SIGNAL
      + ROUTED Metal2 ( 50000 30000 ) RECT ( -100 45 100 565 ) 
      NEW Metal3 ( 52000 30000 ) ( * 36000 )
      NEW Metal2 ( 50000 30000 ) ( 52000 * )
      NEW Metal2 ( 52000 36000 ) ( 56000 * )
      NEW Metal2 ( 52000 30000 ) Via2_YX
      NEW Metal2 ( 52000 36000 ) Via2_YX
      NEW Metal1 ( 50000 30000 ) Via1_XY
      NEW Metal1 ( 56000 36000 ) Via1_YY ;
    - u_regs.status ( u_regs.status_reg Q ) ( u_regs._10_ A ) + USE SIGNAL
      + ROUTED Metal2 ( 10000 20000 ) ( 40000 * )
      NEW Metal1 ( 10000 20000 ) Via1_YY
      NEW Metal1 ( 40000 20000 ) Via1_YY ;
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
