# -----------------------------------------------------------------------------
# vias.lef    Layers of the vias in the comparison's test tops
# -----------------------------------------------------------------------------
# Each via joins the two metals that the kit's technology LEF gives it.

VERSION 5.8 ;

VIA Via1_XY DEFAULT
  LAYER Metal1 ;
  LAYER Via1 ;
  LAYER Metal2 ;
END Via1_XY

VIA Via1_YY DEFAULT
  LAYER Metal1 ;
  LAYER Via1 ;
  LAYER Metal2 ;
END Via1_YY

VIA Via2_XY DEFAULT
  LAYER Metal2 ;
  LAYER Via2 ;
  LAYER Metal3 ;
END Via2_XY

VIA Via2_YX DEFAULT
  LAYER Metal2 ;
  LAYER Via2 ;
  LAYER Metal3 ;
END Via2_YX

VIA Via3_XY DEFAULT
  LAYER Metal3 ;
  LAYER Via3 ;
  LAYER Metal4 ;
END Via3_XY

VIA Via4_YX DEFAULT
  LAYER Metal4 ;
  LAYER Via4 ;
  LAYER Metal5 ;
END Via4_YX

VIA TopVia1EWNS DEFAULT
  LAYER Metal5 ;
  LAYER TopVia1 ;
  LAYER TopMetal1 ;
END TopVia1EWNS

END LIBRARY
