# Bad case for scripts/check_pins.py: the pins of the routed layout of commit c2ea730,
# with the places of smp_x0[0] and smp_x1[0] on the west edge swapped by hand.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN granite_eme ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3464640 2309580 ) ;

PINS 136 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -3000 -1147450 ) ( 3000 1147450 )
        + LAYER TopMetal1 ( -103800 -1147450 ) ( -97800 1147450 )
        + LAYER TopMetal1 ( -204600 -1147450 ) ( -198600 1147450 )
        + LAYER TopMetal1 ( -305400 -1147450 ) ( -299400 1147450 )
        + LAYER TopMetal1 ( -406200 -1147450 ) ( -400200 1147450 )
        + LAYER TopMetal1 ( -507000 -1147450 ) ( -501000 1147450 )
        + LAYER TopMetal1 ( -607800 -1147450 ) ( -601800 1147450 )
        + LAYER TopMetal1 ( -708600 -1147450 ) ( -702600 1147450 )
        + LAYER TopMetal1 ( -809400 -1147450 ) ( -803400 1147450 )
        + LAYER TopMetal1 ( -910200 -1147450 ) ( -904200 1147450 )
        + LAYER TopMetal1 ( -1011000 -1147450 ) ( -1005000 1147450 )
        + LAYER TopMetal1 ( -1111800 -1147450 ) ( -1105800 1147450 )
        + LAYER TopMetal1 ( -1212600 -1147450 ) ( -1206600 1147450 )
        + LAYER TopMetal1 ( -1313400 -1147450 ) ( -1307400 1147450 )
        + LAYER TopMetal1 ( -1414200 -1147450 ) ( -1408200 1147860 )
        + LAYER TopMetal1 ( -1515000 -1147450 ) ( -1509000 1147860 )
        + LAYER TopMetal1 ( -1615800 -1147450 ) ( -1609800 1147860 )
        + LAYER TopMetal1 ( -1716600 -1147450 ) ( -1710600 1147860 )
        + LAYER TopMetal1 ( -1817400 -1147450 ) ( -1811400 1147860 )
        + LAYER TopMetal1 ( -1918200 -1147450 ) ( -1912200 1147860 )
        + LAYER TopMetal1 ( -2019000 -1147450 ) ( -2013000 1147450 )
        + LAYER TopMetal1 ( -2119800 -1147450 ) ( -2113800 1147450 )
        + LAYER TopMetal1 ( -2220600 -1147450 ) ( -2214600 1147450 )
        + LAYER TopMetal1 ( -2321400 -1147450 ) ( -2315400 1147450 )
        + LAYER TopMetal1 ( -2422200 -1147450 ) ( -2416200 1147450 )
        + LAYER TopMetal1 ( -2523000 -1147450 ) ( -2517000 1147450 )
        + LAYER TopMetal1 ( -2623800 -1147450 ) ( -2617800 1147450 )
        + LAYER TopMetal1 ( -2724600 -1147450 ) ( -2718600 1147450 )
        + LAYER TopMetal1 ( -2825400 -1147450 ) ( -2819400 1147450 )
        + LAYER TopMetal1 ( -2926200 -1147450 ) ( -2920200 1147450 )
        + LAYER TopMetal1 ( -3027000 -1147450 ) ( -3021000 1147450 )
        + LAYER TopMetal1 ( -3127800 -1147450 ) ( -3121800 1147450 )
        + LAYER TopMetal1 ( -3228600 -1147450 ) ( -3222600 1147450 )
        + LAYER TopMetal1 ( -3329400 -1147450 ) ( -3323400 1147450 )
        + FIXED ( 3360120 1154790 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -3000 -1147450 ) ( 3000 1147450 )
        + LAYER TopMetal1 ( -103800 -1147450 ) ( -97800 1147450 )
        + LAYER TopMetal1 ( -204600 -1147450 ) ( -198600 1147450 )
        + LAYER TopMetal1 ( -305400 -1147450 ) ( -299400 1147450 )
        + LAYER TopMetal1 ( -406200 -1147450 ) ( -400200 1147450 )
        + LAYER TopMetal1 ( -507000 -1147450 ) ( -501000 1147450 )
        + LAYER TopMetal1 ( -607800 -1147450 ) ( -601800 1147450 )
        + LAYER TopMetal1 ( -708600 -1147450 ) ( -702600 1147450 )
        + LAYER TopMetal1 ( -809400 -1147450 ) ( -803400 1147450 )
        + LAYER TopMetal1 ( -910200 -1147450 ) ( -904200 1147450 )
        + LAYER TopMetal1 ( -1011000 -1147450 ) ( -1005000 1147450 )
        + LAYER TopMetal1 ( -1111800 -1147450 ) ( -1105800 1147450 )
        + LAYER TopMetal1 ( -1212600 -1147450 ) ( -1206600 1147450 )
        + LAYER TopMetal1 ( -1313400 -1147450 ) ( -1307400 1147450 )
        + LAYER TopMetal1 ( -1414200 -1147860 ) ( -1408200 1147450 )
        + LAYER TopMetal1 ( -1515000 -1147860 ) ( -1509000 1147450 )
        + LAYER TopMetal1 ( -1615800 -1147860 ) ( -1609800 1147450 )
        + LAYER TopMetal1 ( -1716600 -1147860 ) ( -1710600 1147450 )
        + LAYER TopMetal1 ( -1817400 -1147860 ) ( -1811400 1147450 )
        + LAYER TopMetal1 ( -1918200 -1147860 ) ( -1912200 1147450 )
        + LAYER TopMetal1 ( -2019000 -1147450 ) ( -2013000 1147450 )
        + LAYER TopMetal1 ( -2119800 -1147450 ) ( -2113800 1147450 )
        + LAYER TopMetal1 ( -2220600 -1147450 ) ( -2214600 1147450 )
        + LAYER TopMetal1 ( -2321400 -1147450 ) ( -2315400 1147450 )
        + LAYER TopMetal1 ( -2422200 -1147450 ) ( -2416200 1147450 )
        + LAYER TopMetal1 ( -2523000 -1147450 ) ( -2517000 1147450 )
        + LAYER TopMetal1 ( -2623800 -1147450 ) ( -2617800 1147450 )
        + LAYER TopMetal1 ( -2724600 -1147450 ) ( -2718600 1147450 )
        + LAYER TopMetal1 ( -2825400 -1147450 ) ( -2819400 1147450 )
        + LAYER TopMetal1 ( -2926200 -1147450 ) ( -2920200 1147450 )
        + LAYER TopMetal1 ( -3027000 -1147450 ) ( -3021000 1147450 )
        + LAYER TopMetal1 ( -3127800 -1147450 ) ( -3121800 1147450 )
        + LAYER TopMetal1 ( -3228600 -1147450 ) ( -3222600 1147450 )
        + LAYER TopMetal1 ( -3329400 -1147450 ) ( -3323400 1147450 )
        + FIXED ( 3410520 1154790 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1176840 ) N ;
    - clk_ring + NET clk_ring + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1730880 2309220 ) N ;
    - res_resp[0] + NET res_resp[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1186920 ) N ;
    - res_resp[10] + NET res_resp[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1161720 ) N ;
    - res_resp[11] + NET res_resp[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1159200 ) N ;
    - res_resp[12] + NET res_resp[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1156680 ) N ;
    - res_resp[13] + NET res_resp[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1154160 ) N ;
    - res_resp[14] + NET res_resp[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1151640 ) N ;
    - res_resp[15] + NET res_resp[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1149120 ) N ;
    - res_resp[16] + NET res_resp[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1146600 ) N ;
    - res_resp[17] + NET res_resp[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1144080 ) N ;
    - res_resp[18] + NET res_resp[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1141560 ) N ;
    - res_resp[19] + NET res_resp[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1139040 ) N ;
    - res_resp[1] + NET res_resp[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1184400 ) N ;
    - res_resp[20] + NET res_resp[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1136520 ) N ;
    - res_resp[21] + NET res_resp[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1134000 ) N ;
    - res_resp[22] + NET res_resp[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1131480 ) N ;
    - res_resp[23] + NET res_resp[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1128960 ) N ;
    - res_resp[24] + NET res_resp[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1126440 ) N ;
    - res_resp[25] + NET res_resp[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1123920 ) N ;
    - res_resp[26] + NET res_resp[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1121400 ) N ;
    - res_resp[27] + NET res_resp[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1118880 ) N ;
    - res_resp[28] + NET res_resp[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1116360 ) N ;
    - res_resp[29] + NET res_resp[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1113840 ) N ;
    - res_resp[2] + NET res_resp[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1181880 ) N ;
    - res_resp[30] + NET res_resp[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1111320 ) N ;
    - res_resp[31] + NET res_resp[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1108800 ) N ;
    - res_resp[32] + NET res_resp[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1106280 ) N ;
    - res_resp[33] + NET res_resp[33] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1103760 ) N ;
    - res_resp[34] + NET res_resp[34] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1101240 ) N ;
    - res_resp[35] + NET res_resp[35] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1098720 ) N ;
    - res_resp[36] + NET res_resp[36] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1096200 ) N ;
    - res_resp[37] + NET res_resp[37] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1093680 ) N ;
    - res_resp[38] + NET res_resp[38] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1091160 ) N ;
    - res_resp[39] + NET res_resp[39] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1088640 ) N ;
    - res_resp[3] + NET res_resp[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1179360 ) N ;
    - res_resp[4] + NET res_resp[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1176840 ) N ;
    - res_resp[5] + NET res_resp[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1174320 ) N ;
    - res_resp[6] + NET res_resp[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1171800 ) N ;
    - res_resp[7] + NET res_resp[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1169280 ) N ;
    - res_resp[8] + NET res_resp[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1166760 ) N ;
    - res_resp[9] + NET res_resp[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1164240 ) N ;
    - res_state[0] + NET res_state[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1219680 ) N ;
    - res_state[1] + NET res_state[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1217160 ) N ;
    - res_state[2] + NET res_state[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1214640 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1222200 ) N ;
    - res_well[0] + NET res_well[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1212120 ) N ;
    - res_well[1] + NET res_well[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1209600 ) N ;
    - res_well[2] + NET res_well[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1207080 ) N ;
    - res_well[3] + NET res_well[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1204560 ) N ;
    - res_well[4] + NET res_well[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1202040 ) N ;
    - res_well[5] + NET res_well[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1199520 ) N ;
    - res_well[6] + NET res_well[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1197000 ) N ;
    - res_well[7] + NET res_well[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1194480 ) N ;
    - res_well[8] + NET res_well[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1191960 ) N ;
    - res_well[9] + NET res_well[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3464280 1189440 ) N ;
    - ring_in_data[0] + NET ring_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1707840 2309220 ) N ;
    - ring_in_data[1] + NET ring_in_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1710720 2309220 ) N ;
    - ring_in_data[2] + NET ring_in_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1713600 2309220 ) N ;
    - ring_in_data[3] + NET ring_in_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1716480 2309220 ) N ;
    - ring_in_data[4] + NET ring_in_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1719360 2309220 ) N ;
    - ring_in_data[5] + NET ring_in_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1722240 2309220 ) N ;
    - ring_in_data[6] + NET ring_in_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1725120 2309220 ) N ;
    - ring_in_data[7] + NET ring_in_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1728000 2309220 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1704960 2309220 ) N ;
    - ring_out_data[0] + NET ring_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1739520 2309220 ) N ;
    - ring_out_data[1] + NET ring_out_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1742400 2309220 ) N ;
    - ring_out_data[2] + NET ring_out_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1745280 2309220 ) N ;
    - ring_out_data[3] + NET ring_out_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1748160 2309220 ) N ;
    - ring_out_data[4] + NET ring_out_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1751040 2309220 ) N ;
    - ring_out_data[5] + NET ring_out_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1753920 2309220 ) N ;
    - ring_out_data[6] + NET ring_out_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1756800 2309220 ) N ;
    - ring_out_data[7] + NET ring_out_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1759680 2309220 ) N ;
    - ring_out_valid + NET ring_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1736640 2309220 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1174320 ) N ;
    - rst_ring_n + NET rst_ring_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1733760 2309220 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1707840 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1713600 360 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1719360 360 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1725120 360 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1730880 360 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1736640 360 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1742400 360 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1748160 360 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1753920 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1716480 360 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1722240 360 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1728000 360 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1733760 360 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1739520 360 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1745280 360 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1751040 360 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1756800 360 ) N ;
    - smp_restart + NET smp_restart + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1204560 ) N ;
    - smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1207080 ) N ;
    - smp_well[0] + NET smp_well[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1202040 ) N ;
    - smp_well[1] + NET smp_well[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1199520 ) N ;
    - smp_well[2] + NET smp_well[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1197000 ) N ;
    - smp_well[3] + NET smp_well[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1194480 ) N ;
    - smp_well[4] + NET smp_well[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1191960 ) N ;
    - smp_well[5] + NET smp_well[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1189440 ) N ;
    - smp_well[6] + NET smp_well[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1186920 ) N ;
    - smp_well[7] + NET smp_well[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1184400 ) N ;
    - smp_well[8] + NET smp_well[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1181880 ) N ;
    - smp_well[9] + NET smp_well[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1179360 ) N ;
    - smp_x0[0] + NET smp_x0[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1136520 ) N ;
    - smp_x0[10] + NET smp_x0[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1146600 ) N ;
    - smp_x0[11] + NET smp_x0[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1144080 ) N ;
    - smp_x0[12] + NET smp_x0[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1141560 ) N ;
    - smp_x0[13] + NET smp_x0[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1139040 ) N ;
    - smp_x0[1] + NET smp_x0[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1169280 ) N ;
    - smp_x0[2] + NET smp_x0[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1166760 ) N ;
    - smp_x0[3] + NET smp_x0[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1164240 ) N ;
    - smp_x0[4] + NET smp_x0[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1161720 ) N ;
    - smp_x0[5] + NET smp_x0[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1159200 ) N ;
    - smp_x0[6] + NET smp_x0[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1156680 ) N ;
    - smp_x0[7] + NET smp_x0[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1154160 ) N ;
    - smp_x0[8] + NET smp_x0[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1151640 ) N ;
    - smp_x0[9] + NET smp_x0[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1149120 ) N ;
    - smp_x1[0] + NET smp_x1[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1171800 ) N ;
    - smp_x1[10] + NET smp_x1[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1111320 ) N ;
    - smp_x1[11] + NET smp_x1[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1108800 ) N ;
    - smp_x1[12] + NET smp_x1[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1106280 ) N ;
    - smp_x1[13] + NET smp_x1[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1103760 ) N ;
    - smp_x1[1] + NET smp_x1[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1134000 ) N ;
    - smp_x1[2] + NET smp_x1[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1131480 ) N ;
    - smp_x1[3] + NET smp_x1[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1128960 ) N ;
    - smp_x1[4] + NET smp_x1[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1126440 ) N ;
    - smp_x1[5] + NET smp_x1[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1123920 ) N ;
    - smp_x1[6] + NET smp_x1[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1121400 ) N ;
    - smp_x1[7] + NET smp_x1[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1118880 ) N ;
    - smp_x1[8] + NET smp_x1[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1116360 ) N ;
    - smp_x1[9] + NET smp_x1[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1113840 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1710720 360 ) N ;
END PINS

END DESIGN
