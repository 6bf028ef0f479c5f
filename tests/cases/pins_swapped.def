# Bad case for scripts/check_pins.py: the pins of release 2.0's routed layout, with the places
# of smp_x0[0] and smp_x1[0] on the west edge swapped.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN granite_eme ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3097920 2063880 ) ;

PINS 136 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -3000 -1024600 ) ( 3000 1024600 )
        + LAYER TopMetal1 ( -103800 -1024600 ) ( -97800 1024600 )
        + LAYER TopMetal1 ( -204600 -1024600 ) ( -198600 1024600 )
        + LAYER TopMetal1 ( -305400 -1024600 ) ( -299400 1024600 )
        + LAYER TopMetal1 ( -406200 -1024600 ) ( -400200 1024600 )
        + LAYER TopMetal1 ( -507000 -1024600 ) ( -501000 1024600 )
        + LAYER TopMetal1 ( -607800 -1024600 ) ( -601800 1024600 )
        + LAYER TopMetal1 ( -708600 -1024600 ) ( -702600 1024600 )
        + LAYER TopMetal1 ( -809400 -1024600 ) ( -803400 1024600 )
        + LAYER TopMetal1 ( -910200 -1024600 ) ( -904200 1024600 )
        + LAYER TopMetal1 ( -1011000 -1024600 ) ( -1005000 1024600 )
        + LAYER TopMetal1 ( -1111800 -1024600 ) ( -1105800 1024600 )
        + LAYER TopMetal1 ( -1212600 -1024600 ) ( -1206600 1024600 )
        + LAYER TopMetal1 ( -1313400 -1024600 ) ( -1307400 1024600 )
        + LAYER TopMetal1 ( -1414200 -1024600 ) ( -1408200 1024600 )
        + LAYER TopMetal1 ( -1515000 -1024600 ) ( -1509000 1024600 )
        + LAYER TopMetal1 ( -1615800 -1024600 ) ( -1609800 1024600 )
        + LAYER TopMetal1 ( -1716600 -1024600 ) ( -1710600 1024600 )
        + LAYER TopMetal1 ( -1817400 -1024600 ) ( -1811400 1024600 )
        + LAYER TopMetal1 ( -1918200 -1024600 ) ( -1912200 1024600 )
        + LAYER TopMetal1 ( -2019000 -1024600 ) ( -2013000 1024600 )
        + LAYER TopMetal1 ( -2119800 -1024600 ) ( -2113800 1024600 )
        + LAYER TopMetal1 ( -2220600 -1024600 ) ( -2214600 1024600 )
        + LAYER TopMetal1 ( -2321400 -1024600 ) ( -2315400 1024600 )
        + LAYER TopMetal1 ( -2422200 -1024600 ) ( -2416200 1024600 )
        + LAYER TopMetal1 ( -2523000 -1024600 ) ( -2517000 1024600 )
        + LAYER TopMetal1 ( -2623800 -1024600 ) ( -2617800 1024600 )
        + LAYER TopMetal1 ( -2724600 -1024600 ) ( -2718600 1024600 )
        + LAYER TopMetal1 ( -2825400 -1024600 ) ( -2819400 1024600 )
        + LAYER TopMetal1 ( -2926200 -1024600 ) ( -2920200 1024600 )
        + LAYER TopMetal1 ( -3027000 -1024600 ) ( -3021000 1024600 )
        + FIXED ( 3057720 1031940 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -3000 -1024600 ) ( 3000 1024600 )
        + LAYER TopMetal1 ( -103800 -1024600 ) ( -97800 1024600 )
        + LAYER TopMetal1 ( -204600 -1024600 ) ( -198600 1024600 )
        + LAYER TopMetal1 ( -305400 -1024600 ) ( -299400 1024600 )
        + LAYER TopMetal1 ( -406200 -1024600 ) ( -400200 1024600 )
        + LAYER TopMetal1 ( -507000 -1024600 ) ( -501000 1024600 )
        + LAYER TopMetal1 ( -607800 -1024600 ) ( -601800 1024600 )
        + LAYER TopMetal1 ( -708600 -1024600 ) ( -702600 1024600 )
        + LAYER TopMetal1 ( -809400 -1024600 ) ( -803400 1024600 )
        + LAYER TopMetal1 ( -910200 -1024600 ) ( -904200 1024600 )
        + LAYER TopMetal1 ( -1011000 -1024600 ) ( -1005000 1024600 )
        + LAYER TopMetal1 ( -1111800 -1024600 ) ( -1105800 1024600 )
        + LAYER TopMetal1 ( -1212600 -1024600 ) ( -1206600 1024600 )
        + LAYER TopMetal1 ( -1313400 -1024600 ) ( -1307400 1024600 )
        + LAYER TopMetal1 ( -1414200 -1025010 ) ( -1408200 1025010 )
        + LAYER TopMetal1 ( -1515000 -1025010 ) ( -1509000 1025010 )
        + LAYER TopMetal1 ( -1615800 -1024600 ) ( -1609800 1024600 )
        + LAYER TopMetal1 ( -1716600 -1024600 ) ( -1710600 1024600 )
        + LAYER TopMetal1 ( -1817400 -1024600 ) ( -1811400 1024600 )
        + LAYER TopMetal1 ( -1918200 -1024600 ) ( -1912200 1024600 )
        + LAYER TopMetal1 ( -2019000 -1024600 ) ( -2013000 1024600 )
        + LAYER TopMetal1 ( -2119800 -1024600 ) ( -2113800 1024600 )
        + LAYER TopMetal1 ( -2220600 -1024600 ) ( -2214600 1024600 )
        + LAYER TopMetal1 ( -2321400 -1024600 ) ( -2315400 1024600 )
        + LAYER TopMetal1 ( -2422200 -1024600 ) ( -2416200 1024600 )
        + LAYER TopMetal1 ( -2523000 -1024600 ) ( -2517000 1024600 )
        + LAYER TopMetal1 ( -2623800 -1024600 ) ( -2617800 1024600 )
        + LAYER TopMetal1 ( -2724600 -1024600 ) ( -2718600 1024600 )
        + LAYER TopMetal1 ( -2825400 -1024600 ) ( -2819400 1024600 )
        + LAYER TopMetal1 ( -2926200 -1024600 ) ( -2920200 1024600 )
        + FIXED ( 3007320 1031940 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1053360 ) N ;
    - clk_ring + NET clk_ring + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1546560 2063520 ) N ;
    - res_resp[0] + NET res_resp[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 1063440 ) N ;
    - res_resp[10] + NET res_resp[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 1038240 ) N ;
    - res_resp[11] + NET res_resp[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 1035720 ) N ;
    - res_resp[12] + NET res_resp[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 1033200 ) N ;
    - res_resp[13] + NET res_resp[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 1030680 ) N ;
    - res_resp[14] + NET res_resp[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 1028160 ) N ;
    - res_resp[15] + NET res_resp[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 1025640 ) N ;
    - res_resp[16] + NET res_resp[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 1023120 ) N ;
    - res_resp[17] + NET res_resp[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 1020600 ) N ;
    - res_resp[18] + NET res_resp[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 1018080 ) N ;
    - res_resp[19] + NET res_resp[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 1015560 ) N ;
    - res_resp[1] + NET res_resp[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 1060920 ) N ;
    - res_resp[20] + NET res_resp[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 1013040 ) N ;
    - res_resp[21] + NET res_resp[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 1010520 ) N ;
    - res_resp[22] + NET res_resp[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 1008000 ) N ;
    - res_resp[23] + NET res_resp[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 1005480 ) N ;
    - res_resp[24] + NET res_resp[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 1002960 ) N ;
    - res_resp[25] + NET res_resp[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 1000440 ) N ;
    - res_resp[26] + NET res_resp[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 997920 ) N ;
    - res_resp[27] + NET res_resp[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 995400 ) N ;
    - res_resp[28] + NET res_resp[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 992880 ) N ;
    - res_resp[29] + NET res_resp[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 990360 ) N ;
    - res_resp[2] + NET res_resp[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 1058400 ) N ;
    - res_resp[30] + NET res_resp[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 987840 ) N ;
    - res_resp[31] + NET res_resp[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 985320 ) N ;
    - res_resp[32] + NET res_resp[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 982800 ) N ;
    - res_resp[33] + NET res_resp[33] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 980280 ) N ;
    - res_resp[34] + NET res_resp[34] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 977760 ) N ;
    - res_resp[35] + NET res_resp[35] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 975240 ) N ;
    - res_resp[36] + NET res_resp[36] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 972720 ) N ;
    - res_resp[37] + NET res_resp[37] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 970200 ) N ;
    - res_resp[38] + NET res_resp[38] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 967680 ) N ;
    - res_resp[39] + NET res_resp[39] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 965160 ) N ;
    - res_resp[3] + NET res_resp[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 1055880 ) N ;
    - res_resp[4] + NET res_resp[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 1053360 ) N ;
    - res_resp[5] + NET res_resp[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 1050840 ) N ;
    - res_resp[6] + NET res_resp[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 1048320 ) N ;
    - res_resp[7] + NET res_resp[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 1045800 ) N ;
    - res_resp[8] + NET res_resp[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 1043280 ) N ;
    - res_resp[9] + NET res_resp[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 1040760 ) N ;
    - res_state[0] + NET res_state[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 1096200 ) N ;
    - res_state[1] + NET res_state[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 1093680 ) N ;
    - res_state[2] + NET res_state[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 1091160 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 1098720 ) N ;
    - res_well[0] + NET res_well[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 1088640 ) N ;
    - res_well[1] + NET res_well[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 1086120 ) N ;
    - res_well[2] + NET res_well[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 1083600 ) N ;
    - res_well[3] + NET res_well[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 1081080 ) N ;
    - res_well[4] + NET res_well[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 1078560 ) N ;
    - res_well[5] + NET res_well[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 1076040 ) N ;
    - res_well[6] + NET res_well[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 1073520 ) N ;
    - res_well[7] + NET res_well[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 1071000 ) N ;
    - res_well[8] + NET res_well[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 1068480 ) N ;
    - res_well[9] + NET res_well[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3097560 1065960 ) N ;
    - ring_in_data[0] + NET ring_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1523520 2063520 ) N ;
    - ring_in_data[1] + NET ring_in_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1526400 2063520 ) N ;
    - ring_in_data[2] + NET ring_in_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1529280 2063520 ) N ;
    - ring_in_data[3] + NET ring_in_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1532160 2063520 ) N ;
    - ring_in_data[4] + NET ring_in_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1535040 2063520 ) N ;
    - ring_in_data[5] + NET ring_in_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1537920 2063520 ) N ;
    - ring_in_data[6] + NET ring_in_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1540800 2063520 ) N ;
    - ring_in_data[7] + NET ring_in_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1543680 2063520 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1520640 2063520 ) N ;
    - ring_out_data[0] + NET ring_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1555200 2063520 ) N ;
    - ring_out_data[1] + NET ring_out_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1558080 2063520 ) N ;
    - ring_out_data[2] + NET ring_out_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1560960 2063520 ) N ;
    - ring_out_data[3] + NET ring_out_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1563840 2063520 ) N ;
    - ring_out_data[4] + NET ring_out_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1566720 2063520 ) N ;
    - ring_out_data[5] + NET ring_out_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1569600 2063520 ) N ;
    - ring_out_data[6] + NET ring_out_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1572480 2063520 ) N ;
    - ring_out_data[7] + NET ring_out_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1575360 2063520 ) N ;
    - ring_out_valid + NET ring_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1552320 2063520 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1050840 ) N ;
    - rst_ring_n + NET rst_ring_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1549440 2063520 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1523520 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1529280 360 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1535040 360 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1540800 360 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1546560 360 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1552320 360 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1558080 360 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1563840 360 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1569600 360 ) N ;
    - scan_out[0] + NET scan_out_port_0 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1532160 360 ) N ;
    - scan_out[1] + NET scan_out_port_1 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1537920 360 ) N ;
    - scan_out[2] + NET scan_out_port_2 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1543680 360 ) N ;
    - scan_out[3] + NET scan_out_port_3 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1549440 360 ) N ;
    - scan_out[4] + NET scan_out_port_4 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1555200 360 ) N ;
    - scan_out[5] + NET scan_out_port_5 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1560960 360 ) N ;
    - scan_out[6] + NET scan_out_port_6 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1566720 360 ) N ;
    - scan_out[7] + NET scan_out_port_7 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1572480 360 ) N ;
    - smp_restart + NET smp_restart + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1081080 ) N ;
    - smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1083600 ) N ;
    - smp_well[0] + NET smp_well[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1078560 ) N ;
    - smp_well[1] + NET smp_well[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1076040 ) N ;
    - smp_well[2] + NET smp_well[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1073520 ) N ;
    - smp_well[3] + NET smp_well[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1071000 ) N ;
    - smp_well[4] + NET smp_well[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1068480 ) N ;
    - smp_well[5] + NET smp_well[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1065960 ) N ;
    - smp_well[6] + NET smp_well[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1063440 ) N ;
    - smp_well[7] + NET smp_well[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1060920 ) N ;
    - smp_well[8] + NET smp_well[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1058400 ) N ;
    - smp_well[9] + NET smp_well[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1055880 ) N ;
    - smp_x0[0] + NET smp_x0[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1013040 ) N ;
    - smp_x0[10] + NET smp_x0[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1023120 ) N ;
    - smp_x0[11] + NET smp_x0[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1020600 ) N ;
    - smp_x0[12] + NET smp_x0[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1018080 ) N ;
    - smp_x0[13] + NET smp_x0[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1015560 ) N ;
    - smp_x0[1] + NET smp_x0[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1045800 ) N ;
    - smp_x0[2] + NET smp_x0[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1043280 ) N ;
    - smp_x0[3] + NET smp_x0[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1040760 ) N ;
    - smp_x0[4] + NET smp_x0[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1038240 ) N ;
    - smp_x0[5] + NET smp_x0[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1035720 ) N ;
    - smp_x0[6] + NET smp_x0[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1033200 ) N ;
    - smp_x0[7] + NET smp_x0[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1030680 ) N ;
    - smp_x0[8] + NET smp_x0[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1028160 ) N ;
    - smp_x0[9] + NET smp_x0[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1025640 ) N ;
    - smp_x1[0] + NET smp_x1[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1048320 ) N ;
    - smp_x1[10] + NET smp_x1[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 987840 ) N ;
    - smp_x1[11] + NET smp_x1[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 985320 ) N ;
    - smp_x1[12] + NET smp_x1[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 982800 ) N ;
    - smp_x1[13] + NET smp_x1[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 980280 ) N ;
    - smp_x1[1] + NET smp_x1[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1010520 ) N ;
    - smp_x1[2] + NET smp_x1[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1008000 ) N ;
    - smp_x1[3] + NET smp_x1[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1005480 ) N ;
    - smp_x1[4] + NET smp_x1[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1002960 ) N ;
    - smp_x1[5] + NET smp_x1[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1000440 ) N ;
    - smp_x1[6] + NET smp_x1[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 997920 ) N ;
    - smp_x1[7] + NET smp_x1[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 995400 ) N ;
    - smp_x1[8] + NET smp_x1[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 992880 ) N ;
    - smp_x1[9] + NET smp_x1[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 990360 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1526400 360 ) N ;
END PINS

END DESIGN
