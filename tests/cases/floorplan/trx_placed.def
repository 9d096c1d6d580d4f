# -----------------------------------------------------------------------------
# trx_placed.def    Partition placed as planned
# -----------------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1170160 425800 ) ;

ROW ROW_0 CoreSite 5000 5000 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 5000 8780 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 5000 12560 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 5000 16340 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 5000 20120 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 5000 23900 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 5000 27680 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 5000 31460 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 5000 35240 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 5000 39020 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 5000 42800 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 5000 46580 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 5000 50360 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 5000 54140 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 5000 57920 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 5000 61700 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 5000 65480 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 5000 69260 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 5000 73040 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 5000 76820 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 5000 80600 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 5000 84380 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 5000 88160 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 5000 91940 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 5000 95720 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 5000 99500 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 5000 103280 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 5000 107060 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 5000 110840 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 5000 114620 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 5000 118400 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 5000 122180 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 5000 125960 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 5000 129740 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 5000 133520 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 5000 137300 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 5000 141080 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 5000 144860 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 5000 148640 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 5000 152420 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 5000 156200 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 5000 159980 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 5000 163760 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 5000 167540 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 5000 171320 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 5000 175100 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 5000 178880 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 5000 182660 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 5000 186440 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 5000 190220 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 5000 194000 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 5000 197780 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 5000 201560 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 5000 205340 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 5000 209120 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 5000 212900 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 5000 216680 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 5000 220460 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_58 CoreSite 5000 224240 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_59 CoreSite 5000 228020 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_60 CoreSite 5000 231800 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_61 CoreSite 5000 235580 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_62 CoreSite 5000 239360 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_63 CoreSite 5000 243140 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_64 CoreSite 5000 246920 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_65 CoreSite 5000 250700 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_66 CoreSite 5000 254480 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_67 CoreSite 5000 258260 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_68 CoreSite 5000 262040 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_69 CoreSite 5000 265820 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_70 CoreSite 5000 269600 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_71 CoreSite 5000 273380 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_72 CoreSite 5000 277160 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_73 CoreSite 5000 280940 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_74 CoreSite 5000 284720 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_75 CoreSite 5000 288500 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_76 CoreSite 5000 292280 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_77 CoreSite 5000 296060 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_78 CoreSite 5000 299840 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_79 CoreSite 5000 303620 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_80 CoreSite 5000 307400 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_81 CoreSite 5000 311180 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_82 CoreSite 5000 314960 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_83 CoreSite 5000 318740 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_84 CoreSite 5000 322520 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_85 CoreSite 5000 326300 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_86 CoreSite 5000 330080 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_87 CoreSite 5000 333860 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_88 CoreSite 5000 337640 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_89 CoreSite 5000 341420 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_90 CoreSite 5000 345200 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_91 CoreSite 5000 348980 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_92 CoreSite 5000 352760 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_93 CoreSite 5000 356540 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_94 CoreSite 5000 360320 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_95 CoreSite 5000 364100 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_96 CoreSite 5000 367880 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_97 CoreSite 5000 371660 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_98 CoreSite 5000 375440 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_99 CoreSite 5000 379220 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_100 CoreSite 5000 383000 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_101 CoreSite 5000 386780 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_102 CoreSite 5000 390560 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_103 CoreSite 5000 394340 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_104 CoreSite 5000 398120 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_105 CoreSite 5000 401900 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_106 CoreSite 5000 405680 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_107 CoreSite 5000 409460 FS DO 2417 BY 1 STEP 480 0 ;
ROW ROW_108 CoreSite 5000 413240 N DO 2417 BY 1 STEP 480 0 ;
ROW ROW_109 CoreSite 5000 417020 FS DO 2417 BY 1 STEP 480 0 ;

COMPONENTS 11 ;
    - u_echo.u_hist_ram.u_macro RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 15690 283830 ) N ;
    - u_echo.u_coef_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 451640 283830 ) N ;
    - u_fbf.u_coef_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 233660 5000 ) FS ;
    - u_seq.count_0_0 sg13g2_sdfrbpq_1 + PLACED ( 300000 200340 ) N ;
    - u_seq.count_0_1 sg13g2_sdfrbpq_1 + PLACED ( 340000 200340 ) N ;
    - u_seq.count_1_0 sg13g2_sdfrbpq_1 + PLACED ( 380000 200340 ) N ;
    - u_seq.count_1_1 sg13g2_sdfrbpq_1 + PLACED ( 420000 200340 ) N ;
    - u_seq.count_2_0 sg13g2_sdfrbpq_1 + PLACED ( 460000 200340 ) N ;
    - u_seq.count_2_1 sg13g2_sdfrbpq_1 + PLACED ( 500000 200340 ) N ;
    - u_seq.count_3_0 sg13g2_sdfrbpq_1 + PLACED ( 540000 200340 ) N ;
    - u_seq.count_3_1 sg13g2_sdfrbpq_1 + PLACED ( 580000 200340 ) N ;
END COMPONENTS

PINS 116 ;
    - afe_rx_data[0] + NET afe_rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 180000 ) N ;
    - afe_rx_data[1] + NET afe_rx_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 182000 ) N ;
    - afe_rx_data[2] + NET afe_rx_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 184000 ) N ;
    - afe_rx_data[3] + NET afe_rx_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 186000 ) N ;
    - afe_rx_data[4] + NET afe_rx_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 188000 ) N ;
    - afe_rx_data[5] + NET afe_rx_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 190000 ) N ;
    - afe_rx_data[6] + NET afe_rx_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 192000 ) N ;
    - afe_rx_data[7] + NET afe_rx_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 194000 ) N ;
    - afe_rx_data[8] + NET afe_rx_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 196000 ) N ;
    - afe_rx_data[9] + NET afe_rx_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 198000 ) N ;
    - afe_rx_data[10] + NET afe_rx_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 200000 ) N ;
    - afe_rx_data[11] + NET afe_rx_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 202000 ) N ;
    - afe_rx_data[12] + NET afe_rx_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 204000 ) N ;
    - afe_rx_data[13] + NET afe_rx_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 206000 ) N ;
    - afe_rx_valid + NET afe_rx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 208000 ) N ;
    - afe_tx_data[0] + NET afe_tx_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 210000 ) N ;
    - afe_tx_data[1] + NET afe_tx_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 212000 ) N ;
    - afe_tx_data[2] + NET afe_tx_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 214000 ) N ;
    - afe_tx_data[3] + NET afe_tx_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 216000 ) N ;
    - afe_tx_data[4] + NET afe_tx_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 218000 ) N ;
    - afe_tx_data[5] + NET afe_tx_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 220000 ) N ;
    - afe_tx_data[6] + NET afe_tx_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 222000 ) N ;
    - afe_tx_data[7] + NET afe_tx_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 224000 ) N ;
    - afe_tx_data[8] + NET afe_tx_data[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 226000 ) N ;
    - afe_tx_data[9] + NET afe_tx_data[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 228000 ) N ;
    - afe_tx_data[10] + NET afe_tx_data[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 230000 ) N ;
    - afe_tx_data[11] + NET afe_tx_data[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 232000 ) N ;
    - afe_tx_req + NET afe_tx_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 234000 ) N ;
    - rx_bits[0] + NET rx_bits[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 400000 ) N ;
    - rx_bits[1] + NET rx_bits[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 398500 ) N ;
    - rx_bits[2] + NET rx_bits[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 397000 ) N ;
    - rx_bits[3] + NET rx_bits[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 395500 ) N ;
    - rx_bits_valid + NET rx_bits_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 394000 ) N ;
    - tx_bits[0] + NET tx_bits[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 392500 ) N ;
    - tx_bits[1] + NET tx_bits[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 391000 ) N ;
    - tx_bits[2] + NET tx_bits[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 389500 ) N ;
    - tx_bits[3] + NET tx_bits[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 388000 ) N ;
    - tx_bits_req + NET tx_bits_req + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 386500 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 385000 ) N ;
    - reg_we + NET reg_we + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 383500 ) N ;
    - reg_addr[0] + NET reg_addr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 382000 ) N ;
    - reg_addr[1] + NET reg_addr[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 380500 ) N ;
    - reg_addr[2] + NET reg_addr[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 379000 ) N ;
    - reg_addr[3] + NET reg_addr[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 377500 ) N ;
    - reg_addr[4] + NET reg_addr[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 376000 ) N ;
    - reg_addr[5] + NET reg_addr[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 374500 ) N ;
    - reg_addr[6] + NET reg_addr[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 373000 ) N ;
    - reg_addr[7] + NET reg_addr[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 371500 ) N ;
    - reg_addr[8] + NET reg_addr[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 370000 ) N ;
    - reg_addr[9] + NET reg_addr[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 368500 ) N ;
    - reg_wdata[0] + NET reg_wdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 367000 ) N ;
    - reg_wdata[1] + NET reg_wdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 365500 ) N ;
    - reg_wdata[2] + NET reg_wdata[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 364000 ) N ;
    - reg_wdata[3] + NET reg_wdata[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 362500 ) N ;
    - reg_wdata[4] + NET reg_wdata[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 361000 ) N ;
    - reg_wdata[5] + NET reg_wdata[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 359500 ) N ;
    - reg_wdata[6] + NET reg_wdata[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 358000 ) N ;
    - reg_wdata[7] + NET reg_wdata[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 356500 ) N ;
    - reg_wdata[8] + NET reg_wdata[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 355000 ) N ;
    - reg_wdata[9] + NET reg_wdata[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 353500 ) N ;
    - reg_wdata[10] + NET reg_wdata[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 352000 ) N ;
    - reg_wdata[11] + NET reg_wdata[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 350500 ) N ;
    - reg_wdata[12] + NET reg_wdata[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 349000 ) N ;
    - reg_wdata[13] + NET reg_wdata[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 347500 ) N ;
    - reg_wdata[14] + NET reg_wdata[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 346000 ) N ;
    - reg_wdata[15] + NET reg_wdata[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 344500 ) N ;
    - reg_rdata[0] + NET reg_rdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 343000 ) N ;
    - reg_rdata[1] + NET reg_rdata[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 341500 ) N ;
    - reg_rdata[2] + NET reg_rdata[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 340000 ) N ;
    - reg_rdata[3] + NET reg_rdata[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 338500 ) N ;
    - reg_rdata[4] + NET reg_rdata[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 337000 ) N ;
    - reg_rdata[5] + NET reg_rdata[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 335500 ) N ;
    - reg_rdata[6] + NET reg_rdata[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 334000 ) N ;
    - reg_rdata[7] + NET reg_rdata[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 332500 ) N ;
    - reg_rdata[8] + NET reg_rdata[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 331000 ) N ;
    - reg_rdata[9] + NET reg_rdata[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 329500 ) N ;
    - reg_rdata[10] + NET reg_rdata[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 328000 ) N ;
    - reg_rdata[11] + NET reg_rdata[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 326500 ) N ;
    - reg_rdata[12] + NET reg_rdata[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 325000 ) N ;
    - reg_rdata[13] + NET reg_rdata[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 323500 ) N ;
    - reg_rdata[14] + NET reg_rdata[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 322000 ) N ;
    - reg_rdata[15] + NET reg_rdata[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 320500 ) N ;
    - reg_ack + NET reg_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 319000 ) N ;
    - mbist_start + NET mbist_start + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 317500 ) N ;
    - mbist_done + NET mbist_done + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 316000 ) N ;
    - mbist_fail + NET mbist_fail + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 314500 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 313000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 311500 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 310000 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 308500 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 307000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 305500 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 304000 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 302500 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 301000 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 299500 ) N ;
    - ted_value[0] + NET ted_value[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 20000 ) N ;
    - ted_value[1] + NET ted_value[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 22000 ) N ;
    - ted_value[2] + NET ted_value[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 24000 ) N ;
    - ted_value[3] + NET ted_value[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 26000 ) N ;
    - ted_value[4] + NET ted_value[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 28000 ) N ;
    - ted_value[5] + NET ted_value[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 30000 ) N ;
    - ted_value[6] + NET ted_value[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 32000 ) N ;
    - ted_value[7] + NET ted_value[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 34000 ) N ;
    - ted_value[8] + NET ted_value[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 36000 ) N ;
    - ted_value[9] + NET ted_value[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 38000 ) N ;
    - ted_value[10] + NET ted_value[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 40000 ) N ;
    - ted_value[11] + NET ted_value[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 42000 ) N ;
    - ted_value[12] + NET ted_value[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 44000 ) N ;
    - ted_value[13] + NET ted_value[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 46000 ) N ;
    - ted_value[14] + NET ted_value[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 48000 ) N ;
    - ted_value[15] + NET ted_value[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 50000 ) N ;
    - ted_valid + NET ted_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 52000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 200000 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 210000 ) N ;
    - cfg_customer + NET cfg_customer + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1169800 220000 ) N ;
END PINS

NETS 14 ;
    - clk_core ( PIN clk_core ) ( u_seq.count_0_0 CLK ) ( u_seq.count_0_1 CLK ) ( u_seq.count_1_0 CLK ) ( u_seq.count_1_1 CLK ) ( u_seq.count_2_0 CLK ) ( u_seq.count_2_1 CLK ) ( u_seq.count_3_0 CLK ) ( u_seq.count_3_1 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_seq.count_0_0 SCE ) ( u_seq.count_0_1 SCE ) ( u_seq.count_1_0 SCE ) ( u_seq.count_1_1 SCE ) ( u_seq.count_2_0 SCE ) ( u_seq.count_2_1 SCE ) ( u_seq.count_3_0 SCE ) ( u_seq.count_3_1 SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_seq.count_0_0 SCD ) + USE SIGNAL ;
    - scan_link_0 ( u_seq.count_0_0 Q ) ( u_seq.count_0_1 SCD ) + USE SIGNAL ;
    - scan_out[0] ( u_seq.count_0_1 Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_seq.count_1_0 SCD ) + USE SIGNAL ;
    - scan_link_1 ( u_seq.count_1_0 Q ) ( u_seq.count_1_1 SCD ) + USE SIGNAL ;
    - scan_out[1] ( u_seq.count_1_1 Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_seq.count_2_0 SCD ) + USE SIGNAL ;
    - scan_link_2 ( u_seq.count_2_0 Q ) ( u_seq.count_2_1 SCD ) + USE SIGNAL ;
    - scan_out[2] ( u_seq.count_2_1 Q ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_seq.count_3_0 SCD ) + USE SIGNAL ;
    - scan_link_3 ( u_seq.count_3_0 Q ) ( u_seq.count_3_1 SCD ) + USE SIGNAL ;
    - scan_out[3] ( u_seq.count_3_1 Q ) ( PIN scan_out[3] ) + USE SIGNAL ;
END NETS

END DESIGN
