# Bad case for scripts/check_pins.py: release 2.0's abstract, without its antenna figures, with
# a TopMetal2 obstruction over the whole block.
# Written by the layout tool's abstract writer (make views) from release 2.0's layout, then edited.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO granite_eme
  FOREIGN granite_eme 0 0 ;
  CLASS BLOCK ;
  SIZE 3097.92 BY 2063.88 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  3054.72 7.34 3060.72 2056.54 ;
        RECT  2953.92 7.34 2959.92 2056.54 ;
        RECT  2853.12 7.34 2859.12 2056.54 ;
        RECT  2752.32 7.34 2758.32 2056.54 ;
        RECT  2651.52 7.34 2657.52 2056.54 ;
        RECT  2550.72 7.34 2556.72 2056.54 ;
        RECT  2449.92 7.34 2455.92 2056.54 ;
        RECT  2349.12 7.34 2355.12 2056.54 ;
        RECT  2248.32 7.34 2254.32 2056.54 ;
        RECT  2147.52 7.34 2153.52 2056.54 ;
        RECT  2046.72 7.34 2052.72 2056.54 ;
        RECT  1945.92 7.34 1951.92 2056.54 ;
        RECT  1845.12 7.34 1851.12 2056.54 ;
        RECT  1744.32 7.34 1750.32 2056.54 ;
        RECT  1643.52 7.34 1649.52 2056.54 ;
        RECT  1542.72 7.34 1548.72 2056.54 ;
        RECT  1441.92 7.34 1447.92 2056.54 ;
        RECT  1341.12 7.34 1347.12 2056.54 ;
        RECT  1240.32 7.34 1246.32 2056.54 ;
        RECT  1139.52 7.34 1145.52 2056.54 ;
        RECT  1038.72 7.34 1044.72 2056.54 ;
        RECT  937.92 7.34 943.92 2056.54 ;
        RECT  837.12 7.34 843.12 2056.54 ;
        RECT  736.32 7.34 742.32 2056.54 ;
        RECT  635.52 7.34 641.52 2056.54 ;
        RECT  534.72 7.34 540.72 2056.54 ;
        RECT  433.92 7.34 439.92 2056.54 ;
        RECT  333.12 7.34 339.12 2056.54 ;
        RECT  232.32 7.34 238.32 2056.54 ;
        RECT  131.52 7.34 137.52 2056.54 ;
        RECT  30.72 7.34 36.72 2056.54 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  3004.32 7.34 3010.32 2056.54 ;
        RECT  2903.52 7.34 2909.52 2056.54 ;
        RECT  2802.72 7.34 2808.72 2056.54 ;
        RECT  2701.92 7.34 2707.92 2056.54 ;
        RECT  2601.12 7.34 2607.12 2056.54 ;
        RECT  2500.32 7.34 2506.32 2056.54 ;
        RECT  2399.52 7.34 2405.52 2056.54 ;
        RECT  2298.72 7.34 2304.72 2056.54 ;
        RECT  2197.92 7.34 2203.92 2056.54 ;
        RECT  2097.12 7.34 2103.12 2056.54 ;
        RECT  1996.32 7.34 2002.32 2056.54 ;
        RECT  1895.52 7.34 1901.52 2056.54 ;
        RECT  1794.72 7.34 1800.72 2056.54 ;
        RECT  1693.92 7.34 1699.92 2056.54 ;
        RECT  1593.12 6.93 1599.12 2056.95 ;
        RECT  1492.32 6.93 1498.32 2056.95 ;
        RECT  1391.52 7.34 1397.52 2056.54 ;
        RECT  1290.72 7.34 1296.72 2056.54 ;
        RECT  1189.92 7.34 1195.92 2056.54 ;
        RECT  1089.12 7.34 1095.12 2056.54 ;
        RECT  988.32 7.34 994.32 2056.54 ;
        RECT  887.52 7.34 893.52 2056.54 ;
        RECT  786.72 7.34 792.72 2056.54 ;
        RECT  685.92 7.34 691.92 2056.54 ;
        RECT  585.12 7.34 591.12 2056.54 ;
        RECT  484.32 7.34 490.32 2056.54 ;
        RECT  383.52 7.34 389.52 2056.54 ;
        RECT  282.72 7.34 288.72 2056.54 ;
        RECT  181.92 7.34 187.92 2056.54 ;
        RECT  81.12 7.34 87.12 2056.54 ;
    END
  END VSS
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1053.26 0.72 1053.46 ;
    END
  END clk_core
  PIN clk_ring
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1546.46 2063.16 1546.66 2063.88 ;
    END
  END clk_ring
  PIN res_resp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 1063.34 3097.92 1063.54 ;
    END
  END res_resp[0]
  PIN res_resp[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 1038.14 3097.92 1038.34 ;
    END
  END res_resp[10]
  PIN res_resp[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 1035.62 3097.92 1035.82 ;
    END
  END res_resp[11]
  PIN res_resp[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 1033.1 3097.92 1033.3 ;
    END
  END res_resp[12]
  PIN res_resp[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 1030.58 3097.92 1030.78 ;
    END
  END res_resp[13]
  PIN res_resp[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 1028.06 3097.92 1028.26 ;
    END
  END res_resp[14]
  PIN res_resp[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 1025.54 3097.92 1025.74 ;
    END
  END res_resp[15]
  PIN res_resp[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 1023.02 3097.92 1023.22 ;
    END
  END res_resp[16]
  PIN res_resp[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 1020.5 3097.92 1020.7 ;
    END
  END res_resp[17]
  PIN res_resp[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 1017.98 3097.92 1018.18 ;
    END
  END res_resp[18]
  PIN res_resp[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 1015.46 3097.92 1015.66 ;
    END
  END res_resp[19]
  PIN res_resp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 1060.82 3097.92 1061.02 ;
    END
  END res_resp[1]
  PIN res_resp[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 1012.94 3097.92 1013.14 ;
    END
  END res_resp[20]
  PIN res_resp[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 1010.42 3097.92 1010.62 ;
    END
  END res_resp[21]
  PIN res_resp[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 1007.9 3097.92 1008.1 ;
    END
  END res_resp[22]
  PIN res_resp[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 1005.38 3097.92 1005.58 ;
    END
  END res_resp[23]
  PIN res_resp[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 1002.86 3097.92 1003.06 ;
    END
  END res_resp[24]
  PIN res_resp[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 1000.34 3097.92 1000.54 ;
    END
  END res_resp[25]
  PIN res_resp[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 997.82 3097.92 998.02 ;
    END
  END res_resp[26]
  PIN res_resp[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 995.3 3097.92 995.5 ;
    END
  END res_resp[27]
  PIN res_resp[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 992.78 3097.92 992.98 ;
    END
  END res_resp[28]
  PIN res_resp[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 990.26 3097.92 990.46 ;
    END
  END res_resp[29]
  PIN res_resp[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 1058.3 3097.92 1058.5 ;
    END
  END res_resp[2]
  PIN res_resp[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 987.74 3097.92 987.94 ;
    END
  END res_resp[30]
  PIN res_resp[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 985.22 3097.92 985.42 ;
    END
  END res_resp[31]
  PIN res_resp[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 982.7 3097.92 982.9 ;
    END
  END res_resp[32]
  PIN res_resp[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 980.18 3097.92 980.38 ;
    END
  END res_resp[33]
  PIN res_resp[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 977.66 3097.92 977.86 ;
    END
  END res_resp[34]
  PIN res_resp[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 975.14 3097.92 975.34 ;
    END
  END res_resp[35]
  PIN res_resp[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 972.62 3097.92 972.82 ;
    END
  END res_resp[36]
  PIN res_resp[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 970.1 3097.92 970.3 ;
    END
  END res_resp[37]
  PIN res_resp[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 967.58 3097.92 967.78 ;
    END
  END res_resp[38]
  PIN res_resp[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 965.06 3097.92 965.26 ;
    END
  END res_resp[39]
  PIN res_resp[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 1055.78 3097.92 1055.98 ;
    END
  END res_resp[3]
  PIN res_resp[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 1053.26 3097.92 1053.46 ;
    END
  END res_resp[4]
  PIN res_resp[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 1050.74 3097.92 1050.94 ;
    END
  END res_resp[5]
  PIN res_resp[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 1048.22 3097.92 1048.42 ;
    END
  END res_resp[6]
  PIN res_resp[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 1045.7 3097.92 1045.9 ;
    END
  END res_resp[7]
  PIN res_resp[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 1043.18 3097.92 1043.38 ;
    END
  END res_resp[8]
  PIN res_resp[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 1040.66 3097.92 1040.86 ;
    END
  END res_resp[9]
  PIN res_state[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 1096.1 3097.92 1096.3 ;
    END
  END res_state[0]
  PIN res_state[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 1093.58 3097.92 1093.78 ;
    END
  END res_state[1]
  PIN res_state[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 1091.06 3097.92 1091.26 ;
    END
  END res_state[2]
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 1098.62 3097.92 1098.82 ;
    END
  END res_valid
  PIN res_well[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 1088.54 3097.92 1088.74 ;
    END
  END res_well[0]
  PIN res_well[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 1086.02 3097.92 1086.22 ;
    END
  END res_well[1]
  PIN res_well[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 1083.5 3097.92 1083.7 ;
    END
  END res_well[2]
  PIN res_well[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 1080.98 3097.92 1081.18 ;
    END
  END res_well[3]
  PIN res_well[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 1078.46 3097.92 1078.66 ;
    END
  END res_well[4]
  PIN res_well[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 1075.94 3097.92 1076.14 ;
    END
  END res_well[5]
  PIN res_well[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 1073.42 3097.92 1073.62 ;
    END
  END res_well[6]
  PIN res_well[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 1070.9 3097.92 1071.1 ;
    END
  END res_well[7]
  PIN res_well[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 1068.38 3097.92 1068.58 ;
    END
  END res_well[8]
  PIN res_well[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3097.2 1065.86 3097.92 1066.06 ;
    END
  END res_well[9]
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1523.42 2063.16 1523.62 2063.88 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1526.3 2063.16 1526.5 2063.88 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1529.18 2063.16 1529.38 2063.88 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1532.06 2063.16 1532.26 2063.88 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1534.94 2063.16 1535.14 2063.88 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1537.82 2063.16 1538.02 2063.88 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1540.7 2063.16 1540.9 2063.88 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1543.58 2063.16 1543.78 2063.88 ;
    END
  END ring_in_data[7]
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1520.54 2063.16 1520.74 2063.88 ;
    END
  END ring_in_valid
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1555.1 2063.16 1555.3 2063.88 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1557.98 2063.16 1558.18 2063.88 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1560.86 2063.16 1561.06 2063.88 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1563.74 2063.16 1563.94 2063.88 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1566.62 2063.16 1566.82 2063.88 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1569.5 2063.16 1569.7 2063.88 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1572.38 2063.16 1572.58 2063.88 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1575.26 2063.16 1575.46 2063.88 ;
    END
  END ring_out_data[7]
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1552.22 2063.16 1552.42 2063.88 ;
    END
  END ring_out_valid
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1050.74 0.72 1050.94 ;
    END
  END rst_core_n
  PIN rst_ring_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1549.34 2063.16 1549.54 2063.88 ;
    END
  END rst_ring_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1523.42 0 1523.62 0.72 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1529.18 0 1529.38 0.72 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1534.94 0 1535.14 0.72 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1540.7 0 1540.9 0.72 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1546.46 0 1546.66 0.72 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1552.22 0 1552.42 0.72 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1557.98 0 1558.18 0.72 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1563.74 0 1563.94 0.72 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1569.5 0 1569.7 0.72 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1532.06 0 1532.26 0.72 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1537.82 0 1538.02 0.72 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1543.58 0 1543.78 0.72 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1549.34 0 1549.54 0.72 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1555.1 0 1555.3 0.72 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1560.86 0 1561.06 0.72 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1566.62 0 1566.82 0.72 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1572.38 0 1572.58 0.72 ;
    END
  END scan_out[7]
  PIN smp_restart
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1080.98 0.72 1081.18 ;
    END
  END smp_restart
  PIN smp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1083.5 0.72 1083.7 ;
    END
  END smp_valid
  PIN smp_well[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1078.46 0.72 1078.66 ;
    END
  END smp_well[0]
  PIN smp_well[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1075.94 0.72 1076.14 ;
    END
  END smp_well[1]
  PIN smp_well[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1073.42 0.72 1073.62 ;
    END
  END smp_well[2]
  PIN smp_well[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1070.9 0.72 1071.1 ;
    END
  END smp_well[3]
  PIN smp_well[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1068.38 0.72 1068.58 ;
    END
  END smp_well[4]
  PIN smp_well[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1065.86 0.72 1066.06 ;
    END
  END smp_well[5]
  PIN smp_well[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1063.34 0.72 1063.54 ;
    END
  END smp_well[6]
  PIN smp_well[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1060.82 0.72 1061.02 ;
    END
  END smp_well[7]
  PIN smp_well[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1058.3 0.72 1058.5 ;
    END
  END smp_well[8]
  PIN smp_well[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1055.78 0.72 1055.98 ;
    END
  END smp_well[9]
  PIN smp_x0[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1048.22 0.72 1048.42 ;
    END
  END smp_x0[0]
  PIN smp_x0[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1023.02 0.72 1023.22 ;
    END
  END smp_x0[10]
  PIN smp_x0[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1020.5 0.72 1020.7 ;
    END
  END smp_x0[11]
  PIN smp_x0[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1017.98 0.72 1018.18 ;
    END
  END smp_x0[12]
  PIN smp_x0[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1015.46 0.72 1015.66 ;
    END
  END smp_x0[13]
  PIN smp_x0[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1045.7 0.72 1045.9 ;
    END
  END smp_x0[1]
  PIN smp_x0[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1043.18 0.72 1043.38 ;
    END
  END smp_x0[2]
  PIN smp_x0[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1040.66 0.72 1040.86 ;
    END
  END smp_x0[3]
  PIN smp_x0[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1038.14 0.72 1038.34 ;
    END
  END smp_x0[4]
  PIN smp_x0[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1035.62 0.72 1035.82 ;
    END
  END smp_x0[5]
  PIN smp_x0[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1033.1 0.72 1033.3 ;
    END
  END smp_x0[6]
  PIN smp_x0[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1030.58 0.72 1030.78 ;
    END
  END smp_x0[7]
  PIN smp_x0[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1028.06 0.72 1028.26 ;
    END
  END smp_x0[8]
  PIN smp_x0[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1025.54 0.72 1025.74 ;
    END
  END smp_x0[9]
  PIN smp_x1[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1012.94 0.72 1013.14 ;
    END
  END smp_x1[0]
  PIN smp_x1[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 987.74 0.72 987.94 ;
    END
  END smp_x1[10]
  PIN smp_x1[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 985.22 0.72 985.42 ;
    END
  END smp_x1[11]
  PIN smp_x1[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 982.7 0.72 982.9 ;
    END
  END smp_x1[12]
  PIN smp_x1[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 980.18 0.72 980.38 ;
    END
  END smp_x1[13]
  PIN smp_x1[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1010.42 0.72 1010.62 ;
    END
  END smp_x1[1]
  PIN smp_x1[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1007.9 0.72 1008.1 ;
    END
  END smp_x1[2]
  PIN smp_x1[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1005.38 0.72 1005.58 ;
    END
  END smp_x1[3]
  PIN smp_x1[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1002.86 0.72 1003.06 ;
    END
  END smp_x1[4]
  PIN smp_x1[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1000.34 0.72 1000.54 ;
    END
  END smp_x1[5]
  PIN smp_x1[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 997.82 0.72 998.02 ;
    END
  END smp_x1[6]
  PIN smp_x1[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 995.3 0.72 995.5 ;
    END
  END smp_x1[7]
  PIN smp_x1[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 992.78 0.72 992.98 ;
    END
  END smp_x1[8]
  PIN smp_x1[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 990.26 0.72 990.46 ;
    END
  END smp_x1[9]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1526.3 0 1526.5 0.72 ;
    END
  END test_mode
  OBS
    LAYER Metal1 ;
     RECT  0 0 3097.92 2063.88 ;
    LAYER Metal2 ;
     RECT  0 0 3097.92 2063.88 ;
    LAYER Metal3 ;
     RECT  0 0 3097.92 2063.88 ;
    LAYER Metal4 ;
     RECT  0 0 3097.92 2063.88 ;
    LAYER Metal5 ;
     RECT  0 0 3097.92 2063.88 ;
    LAYER TopMetal1 ;
     RECT  0 0 3097.92 2063.88 ;
    LAYER TopMetal2 ;
     RECT  0 0 3097.92 2063.88 ;
  END
END granite_eme
END LIBRARY

