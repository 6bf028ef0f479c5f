# Bad case for scripts/check_pins.py: the abstract of commit c2ea730, without its antenna
# figures, with a TopMetal2 obstruction added by hand over the whole block.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO granite_eme
  FOREIGN granite_eme 0 0 ;
  CLASS BLOCK ;
  SIZE 3464.64 BY 2309.58 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  3357.12 7.34 3363.12 2302.24 ;
        RECT  3256.32 7.34 3262.32 2302.24 ;
        RECT  3155.52 7.34 3161.52 2302.24 ;
        RECT  3054.72 7.34 3060.72 2302.24 ;
        RECT  2953.92 7.34 2959.92 2302.24 ;
        RECT  2853.12 7.34 2859.12 2302.24 ;
        RECT  2752.32 7.34 2758.32 2302.24 ;
        RECT  2651.52 7.34 2657.52 2302.24 ;
        RECT  2550.72 7.34 2556.72 2302.24 ;
        RECT  2449.92 7.34 2455.92 2302.24 ;
        RECT  2349.12 7.34 2355.12 2302.24 ;
        RECT  2248.32 7.34 2254.32 2302.24 ;
        RECT  2147.52 7.34 2153.52 2302.24 ;
        RECT  2046.72 7.34 2052.72 2302.24 ;
        RECT  1945.92 7.34 1951.92 2302.65 ;
        RECT  1845.12 7.34 1851.12 2302.65 ;
        RECT  1744.32 7.34 1750.32 2302.65 ;
        RECT  1643.52 7.34 1649.52 2302.65 ;
        RECT  1542.72 7.34 1548.72 2302.65 ;
        RECT  1441.92 7.34 1447.92 2302.65 ;
        RECT  1341.12 7.34 1347.12 2302.24 ;
        RECT  1240.32 7.34 1246.32 2302.24 ;
        RECT  1139.52 7.34 1145.52 2302.24 ;
        RECT  1038.72 7.34 1044.72 2302.24 ;
        RECT  937.92 7.34 943.92 2302.24 ;
        RECT  837.12 7.34 843.12 2302.24 ;
        RECT  736.32 7.34 742.32 2302.24 ;
        RECT  635.52 7.34 641.52 2302.24 ;
        RECT  534.72 7.34 540.72 2302.24 ;
        RECT  433.92 7.34 439.92 2302.24 ;
        RECT  333.12 7.34 339.12 2302.24 ;
        RECT  232.32 7.34 238.32 2302.24 ;
        RECT  131.52 7.34 137.52 2302.24 ;
        RECT  30.72 7.34 36.72 2302.24 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  3407.52 7.34 3413.52 2302.24 ;
        RECT  3306.72 7.34 3312.72 2302.24 ;
        RECT  3205.92 7.34 3211.92 2302.24 ;
        RECT  3105.12 7.34 3111.12 2302.24 ;
        RECT  3004.32 7.34 3010.32 2302.24 ;
        RECT  2903.52 7.34 2909.52 2302.24 ;
        RECT  2802.72 7.34 2808.72 2302.24 ;
        RECT  2701.92 7.34 2707.92 2302.24 ;
        RECT  2601.12 7.34 2607.12 2302.24 ;
        RECT  2500.32 7.34 2506.32 2302.24 ;
        RECT  2399.52 7.34 2405.52 2302.24 ;
        RECT  2298.72 7.34 2304.72 2302.24 ;
        RECT  2197.92 7.34 2203.92 2302.24 ;
        RECT  2097.12 7.34 2103.12 2302.24 ;
        RECT  1996.32 6.93 2002.32 2302.24 ;
        RECT  1895.52 6.93 1901.52 2302.24 ;
        RECT  1794.72 6.93 1800.72 2302.24 ;
        RECT  1693.92 6.93 1699.92 2302.24 ;
        RECT  1593.12 6.93 1599.12 2302.24 ;
        RECT  1492.32 6.93 1498.32 2302.24 ;
        RECT  1391.52 7.34 1397.52 2302.24 ;
        RECT  1290.72 7.34 1296.72 2302.24 ;
        RECT  1189.92 7.34 1195.92 2302.24 ;
        RECT  1089.12 7.34 1095.12 2302.24 ;
        RECT  988.32 7.34 994.32 2302.24 ;
        RECT  887.52 7.34 893.52 2302.24 ;
        RECT  786.72 7.34 792.72 2302.24 ;
        RECT  685.92 7.34 691.92 2302.24 ;
        RECT  585.12 7.34 591.12 2302.24 ;
        RECT  484.32 7.34 490.32 2302.24 ;
        RECT  383.52 7.34 389.52 2302.24 ;
        RECT  282.72 7.34 288.72 2302.24 ;
        RECT  181.92 7.34 187.92 2302.24 ;
        RECT  81.12 7.34 87.12 2302.24 ;
    END
  END VSS
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1176.74 0.72 1176.94 ;
    END
  END clk_core
  PIN clk_ring
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1730.78 2308.86 1730.98 2309.58 ;
    END
  END clk_ring
  PIN res_resp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1186.82 3464.64 1187.02 ;
    END
  END res_resp[0]
  PIN res_resp[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1161.62 3464.64 1161.82 ;
    END
  END res_resp[10]
  PIN res_resp[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1159.1 3464.64 1159.3 ;
    END
  END res_resp[11]
  PIN res_resp[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1156.58 3464.64 1156.78 ;
    END
  END res_resp[12]
  PIN res_resp[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1154.06 3464.64 1154.26 ;
    END
  END res_resp[13]
  PIN res_resp[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1151.54 3464.64 1151.74 ;
    END
  END res_resp[14]
  PIN res_resp[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1149.02 3464.64 1149.22 ;
    END
  END res_resp[15]
  PIN res_resp[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1146.5 3464.64 1146.7 ;
    END
  END res_resp[16]
  PIN res_resp[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1143.98 3464.64 1144.18 ;
    END
  END res_resp[17]
  PIN res_resp[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1141.46 3464.64 1141.66 ;
    END
  END res_resp[18]
  PIN res_resp[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1138.94 3464.64 1139.14 ;
    END
  END res_resp[19]
  PIN res_resp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1184.3 3464.64 1184.5 ;
    END
  END res_resp[1]
  PIN res_resp[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1136.42 3464.64 1136.62 ;
    END
  END res_resp[20]
  PIN res_resp[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1133.9 3464.64 1134.1 ;
    END
  END res_resp[21]
  PIN res_resp[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1131.38 3464.64 1131.58 ;
    END
  END res_resp[22]
  PIN res_resp[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1128.86 3464.64 1129.06 ;
    END
  END res_resp[23]
  PIN res_resp[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1126.34 3464.64 1126.54 ;
    END
  END res_resp[24]
  PIN res_resp[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1123.82 3464.64 1124.02 ;
    END
  END res_resp[25]
  PIN res_resp[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1121.3 3464.64 1121.5 ;
    END
  END res_resp[26]
  PIN res_resp[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1118.78 3464.64 1118.98 ;
    END
  END res_resp[27]
  PIN res_resp[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1116.26 3464.64 1116.46 ;
    END
  END res_resp[28]
  PIN res_resp[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1113.74 3464.64 1113.94 ;
    END
  END res_resp[29]
  PIN res_resp[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1181.78 3464.64 1181.98 ;
    END
  END res_resp[2]
  PIN res_resp[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1111.22 3464.64 1111.42 ;
    END
  END res_resp[30]
  PIN res_resp[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1108.7 3464.64 1108.9 ;
    END
  END res_resp[31]
  PIN res_resp[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1106.18 3464.64 1106.38 ;
    END
  END res_resp[32]
  PIN res_resp[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1103.66 3464.64 1103.86 ;
    END
  END res_resp[33]
  PIN res_resp[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1101.14 3464.64 1101.34 ;
    END
  END res_resp[34]
  PIN res_resp[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1098.62 3464.64 1098.82 ;
    END
  END res_resp[35]
  PIN res_resp[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1096.1 3464.64 1096.3 ;
    END
  END res_resp[36]
  PIN res_resp[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1093.58 3464.64 1093.78 ;
    END
  END res_resp[37]
  PIN res_resp[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1091.06 3464.64 1091.26 ;
    END
  END res_resp[38]
  PIN res_resp[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1088.54 3464.64 1088.74 ;
    END
  END res_resp[39]
  PIN res_resp[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1179.26 3464.64 1179.46 ;
    END
  END res_resp[3]
  PIN res_resp[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1176.74 3464.64 1176.94 ;
    END
  END res_resp[4]
  PIN res_resp[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1174.22 3464.64 1174.42 ;
    END
  END res_resp[5]
  PIN res_resp[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1171.7 3464.64 1171.9 ;
    END
  END res_resp[6]
  PIN res_resp[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1169.18 3464.64 1169.38 ;
    END
  END res_resp[7]
  PIN res_resp[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1166.66 3464.64 1166.86 ;
    END
  END res_resp[8]
  PIN res_resp[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1164.14 3464.64 1164.34 ;
    END
  END res_resp[9]
  PIN res_state[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1219.58 3464.64 1219.78 ;
    END
  END res_state[0]
  PIN res_state[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1217.06 3464.64 1217.26 ;
    END
  END res_state[1]
  PIN res_state[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1214.54 3464.64 1214.74 ;
    END
  END res_state[2]
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1222.1 3464.64 1222.3 ;
    END
  END res_valid
  PIN res_well[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1212.02 3464.64 1212.22 ;
    END
  END res_well[0]
  PIN res_well[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1209.5 3464.64 1209.7 ;
    END
  END res_well[1]
  PIN res_well[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1206.98 3464.64 1207.18 ;
    END
  END res_well[2]
  PIN res_well[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1204.46 3464.64 1204.66 ;
    END
  END res_well[3]
  PIN res_well[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1201.94 3464.64 1202.14 ;
    END
  END res_well[4]
  PIN res_well[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1199.42 3464.64 1199.62 ;
    END
  END res_well[5]
  PIN res_well[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1196.9 3464.64 1197.1 ;
    END
  END res_well[6]
  PIN res_well[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1194.38 3464.64 1194.58 ;
    END
  END res_well[7]
  PIN res_well[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1191.86 3464.64 1192.06 ;
    END
  END res_well[8]
  PIN res_well[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3463.92 1189.34 3464.64 1189.54 ;
    END
  END res_well[9]
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1707.74 2308.86 1707.94 2309.58 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1710.62 2308.86 1710.82 2309.58 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1713.5 2308.86 1713.7 2309.58 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1716.38 2308.86 1716.58 2309.58 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1719.26 2308.86 1719.46 2309.58 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1722.14 2308.86 1722.34 2309.58 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1725.02 2308.86 1725.22 2309.58 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1727.9 2308.86 1728.1 2309.58 ;
    END
  END ring_in_data[7]
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1704.86 2308.86 1705.06 2309.58 ;
    END
  END ring_in_valid
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1739.42 2308.86 1739.62 2309.58 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1742.3 2308.86 1742.5 2309.58 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1745.18 2308.86 1745.38 2309.58 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1748.06 2308.86 1748.26 2309.58 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1750.94 2308.86 1751.14 2309.58 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1753.82 2308.86 1754.02 2309.58 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1756.7 2308.86 1756.9 2309.58 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1759.58 2308.86 1759.78 2309.58 ;
    END
  END ring_out_data[7]
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1736.54 2308.86 1736.74 2309.58 ;
    END
  END ring_out_valid
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1174.22 0.72 1174.42 ;
    END
  END rst_core_n
  PIN rst_ring_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1733.66 2308.86 1733.86 2309.58 ;
    END
  END rst_ring_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1707.74 0 1707.94 0.72 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1713.5 0 1713.7 0.72 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1719.26 0 1719.46 0.72 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1725.02 0 1725.22 0.72 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1730.78 0 1730.98 0.72 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1736.54 0 1736.74 0.72 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1742.3 0 1742.5 0.72 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1748.06 0 1748.26 0.72 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1753.82 0 1754.02 0.72 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1716.38 0 1716.58 0.72 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1722.14 0 1722.34 0.72 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1727.9 0 1728.1 0.72 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1733.66 0 1733.86 0.72 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1739.42 0 1739.62 0.72 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1745.18 0 1745.38 0.72 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1750.94 0 1751.14 0.72 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1756.7 0 1756.9 0.72 ;
    END
  END scan_out[7]
  PIN smp_restart
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1204.46 0.72 1204.66 ;
    END
  END smp_restart
  PIN smp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1206.98 0.72 1207.18 ;
    END
  END smp_valid
  PIN smp_well[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1201.94 0.72 1202.14 ;
    END
  END smp_well[0]
  PIN smp_well[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1199.42 0.72 1199.62 ;
    END
  END smp_well[1]
  PIN smp_well[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1196.9 0.72 1197.1 ;
    END
  END smp_well[2]
  PIN smp_well[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1194.38 0.72 1194.58 ;
    END
  END smp_well[3]
  PIN smp_well[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1191.86 0.72 1192.06 ;
    END
  END smp_well[4]
  PIN smp_well[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1189.34 0.72 1189.54 ;
    END
  END smp_well[5]
  PIN smp_well[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1186.82 0.72 1187.02 ;
    END
  END smp_well[6]
  PIN smp_well[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1184.3 0.72 1184.5 ;
    END
  END smp_well[7]
  PIN smp_well[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1181.78 0.72 1181.98 ;
    END
  END smp_well[8]
  PIN smp_well[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1179.26 0.72 1179.46 ;
    END
  END smp_well[9]
  PIN smp_x0[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1171.7 0.72 1171.9 ;
    END
  END smp_x0[0]
  PIN smp_x0[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1146.5 0.72 1146.7 ;
    END
  END smp_x0[10]
  PIN smp_x0[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1143.98 0.72 1144.18 ;
    END
  END smp_x0[11]
  PIN smp_x0[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1141.46 0.72 1141.66 ;
    END
  END smp_x0[12]
  PIN smp_x0[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1138.94 0.72 1139.14 ;
    END
  END smp_x0[13]
  PIN smp_x0[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1169.18 0.72 1169.38 ;
    END
  END smp_x0[1]
  PIN smp_x0[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1166.66 0.72 1166.86 ;
    END
  END smp_x0[2]
  PIN smp_x0[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1164.14 0.72 1164.34 ;
    END
  END smp_x0[3]
  PIN smp_x0[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1161.62 0.72 1161.82 ;
    END
  END smp_x0[4]
  PIN smp_x0[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1159.1 0.72 1159.3 ;
    END
  END smp_x0[5]
  PIN smp_x0[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1156.58 0.72 1156.78 ;
    END
  END smp_x0[6]
  PIN smp_x0[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1154.06 0.72 1154.26 ;
    END
  END smp_x0[7]
  PIN smp_x0[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1151.54 0.72 1151.74 ;
    END
  END smp_x0[8]
  PIN smp_x0[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1149.02 0.72 1149.22 ;
    END
  END smp_x0[9]
  PIN smp_x1[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1136.42 0.72 1136.62 ;
    END
  END smp_x1[0]
  PIN smp_x1[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1111.22 0.72 1111.42 ;
    END
  END smp_x1[10]
  PIN smp_x1[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1108.7 0.72 1108.9 ;
    END
  END smp_x1[11]
  PIN smp_x1[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1106.18 0.72 1106.38 ;
    END
  END smp_x1[12]
  PIN smp_x1[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1103.66 0.72 1103.86 ;
    END
  END smp_x1[13]
  PIN smp_x1[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1133.9 0.72 1134.1 ;
    END
  END smp_x1[1]
  PIN smp_x1[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1131.38 0.72 1131.58 ;
    END
  END smp_x1[2]
  PIN smp_x1[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1128.86 0.72 1129.06 ;
    END
  END smp_x1[3]
  PIN smp_x1[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1126.34 0.72 1126.54 ;
    END
  END smp_x1[4]
  PIN smp_x1[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1123.82 0.72 1124.02 ;
    END
  END smp_x1[5]
  PIN smp_x1[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1121.3 0.72 1121.5 ;
    END
  END smp_x1[6]
  PIN smp_x1[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1118.78 0.72 1118.98 ;
    END
  END smp_x1[7]
  PIN smp_x1[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1116.26 0.72 1116.46 ;
    END
  END smp_x1[8]
  PIN smp_x1[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1113.74 0.72 1113.94 ;
    END
  END smp_x1[9]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1710.62 0 1710.82 0.72 ;
    END
  END test_mode
  OBS
    LAYER Metal1 ;
     RECT  0 0 3464.64 2309.58 ;
    LAYER Metal2 ;
     RECT  0 0 3464.64 2309.58 ;
    LAYER Metal3 ;
     RECT  0 0 3464.64 2309.58 ;
    LAYER Metal4 ;
     RECT  0 0 3464.64 2309.58 ;
    LAYER Metal5 ;
     RECT  0 0 3464.64 2309.58 ;
    LAYER TopMetal1 ;
     RECT  0 0 3464.64 2309.58 ;
    LAYER TopMetal2 ;
     RECT  0 0 3464.64 2309.58 ;
  END
END granite_eme
END LIBRARY
