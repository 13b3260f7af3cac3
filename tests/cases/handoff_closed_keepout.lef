# Butare-JBM abstract with its obstructions over the process monitor corner, a bad case for make handoff-selftest
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO butare_jbm
  FOREIGN butare_jbm 0 0 ;
  CLASS BLOCK ;
  SIZE 2783.92 BY 2233.12 ;
  PIN cfg_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1401.78 2232.63 1401.92 2233.12 ;
    END
  END cfg_ack
  PIN cfg_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1352.1 2232.63 1352.24 2233.12 ;
    END
  END cfg_addr[0]
  PIN cfg_addr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1251.82 2232.63 1251.96 2233.12 ;
    END
  END cfg_addr[10]
  PIN cfg_addr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1241.7 2232.63 1241.84 2233.12 ;
    END
  END cfg_addr[11]
  PIN cfg_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1341.98 2232.63 1342.12 2233.12 ;
    END
  END cfg_addr[1]
  PIN cfg_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1331.86 2232.63 1332 2233.12 ;
    END
  END cfg_addr[2]
  PIN cfg_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1321.74 2232.63 1321.88 2233.12 ;
    END
  END cfg_addr[3]
  PIN cfg_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1312.08 2232.63 1312.22 2233.12 ;
    END
  END cfg_addr[4]
  PIN cfg_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1301.96 2232.63 1302.1 2233.12 ;
    END
  END cfg_addr[5]
  PIN cfg_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1291.84 2232.63 1291.98 2233.12 ;
    END
  END cfg_addr[6]
  PIN cfg_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1281.72 2232.63 1281.86 2233.12 ;
    END
  END cfg_addr[7]
  PIN cfg_addr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1272.06 2232.63 1272.2 2233.12 ;
    END
  END cfg_addr[8]
  PIN cfg_addr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1261.94 2232.63 1262.08 2233.12 ;
    END
  END cfg_addr[9]
  PIN cfg_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1721.94 2232.63 1722.08 2233.12 ;
    END
  END cfg_rdata[0]
  PIN cfg_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1622.12 2232.63 1622.26 2233.12 ;
    END
  END cfg_rdata[10]
  PIN cfg_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1612 2232.63 1612.14 2233.12 ;
    END
  END cfg_rdata[11]
  PIN cfg_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1601.88 2232.63 1602.02 2233.12 ;
    END
  END cfg_rdata[12]
  PIN cfg_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1591.76 2232.63 1591.9 2233.12 ;
    END
  END cfg_rdata[13]
  PIN cfg_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1582.1 2232.63 1582.24 2233.12 ;
    END
  END cfg_rdata[14]
  PIN cfg_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1571.98 2232.63 1572.12 2233.12 ;
    END
  END cfg_rdata[15]
  PIN cfg_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1561.86 2232.63 1562 2233.12 ;
    END
  END cfg_rdata[16]
  PIN cfg_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1551.74 2232.63 1551.88 2233.12 ;
    END
  END cfg_rdata[17]
  PIN cfg_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1542.08 2232.63 1542.22 2233.12 ;
    END
  END cfg_rdata[18]
  PIN cfg_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1531.96 2232.63 1532.1 2233.12 ;
    END
  END cfg_rdata[19]
  PIN cfg_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1711.82 2232.63 1711.96 2233.12 ;
    END
  END cfg_rdata[1]
  PIN cfg_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1521.84 2232.63 1521.98 2233.12 ;
    END
  END cfg_rdata[20]
  PIN cfg_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1511.72 2232.63 1511.86 2233.12 ;
    END
  END cfg_rdata[21]
  PIN cfg_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1502.06 2232.63 1502.2 2233.12 ;
    END
  END cfg_rdata[22]
  PIN cfg_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1491.94 2232.63 1492.08 2233.12 ;
    END
  END cfg_rdata[23]
  PIN cfg_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1481.82 2232.63 1481.96 2233.12 ;
    END
  END cfg_rdata[24]
  PIN cfg_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1471.7 2232.63 1471.84 2233.12 ;
    END
  END cfg_rdata[25]
  PIN cfg_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1462.04 2232.63 1462.18 2233.12 ;
    END
  END cfg_rdata[26]
  PIN cfg_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1451.92 2232.63 1452.06 2233.12 ;
    END
  END cfg_rdata[27]
  PIN cfg_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1441.8 2232.63 1441.94 2233.12 ;
    END
  END cfg_rdata[28]
  PIN cfg_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1431.68 2232.63 1431.82 2233.12 ;
    END
  END cfg_rdata[29]
  PIN cfg_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1701.7 2232.63 1701.84 2233.12 ;
    END
  END cfg_rdata[2]
  PIN cfg_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1422.02 2232.63 1422.16 2233.12 ;
    END
  END cfg_rdata[30]
  PIN cfg_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1411.9 2232.63 1412.04 2233.12 ;
    END
  END cfg_rdata[31]
  PIN cfg_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1692.04 2232.63 1692.18 2233.12 ;
    END
  END cfg_rdata[3]
  PIN cfg_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1681.92 2232.63 1682.06 2233.12 ;
    END
  END cfg_rdata[4]
  PIN cfg_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1671.8 2232.63 1671.94 2233.12 ;
    END
  END cfg_rdata[5]
  PIN cfg_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1661.68 2232.63 1661.82 2233.12 ;
    END
  END cfg_rdata[6]
  PIN cfg_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1652.02 2232.63 1652.16 2233.12 ;
    END
  END cfg_rdata[7]
  PIN cfg_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1641.9 2232.63 1642.04 2233.12 ;
    END
  END cfg_rdata[8]
  PIN cfg_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1631.78 2232.63 1631.92 2233.12 ;
    END
  END cfg_rdata[9]
  PIN cfg_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1371.88 2232.63 1372.02 2233.12 ;
    END
  END cfg_req
  PIN cfg_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1232.04 2232.63 1232.18 2233.12 ;
    END
  END cfg_wdata[0]
  PIN cfg_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1131.76 2232.63 1131.9 2233.12 ;
    END
  END cfg_wdata[10]
  PIN cfg_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1122.1 2232.63 1122.24 2233.12 ;
    END
  END cfg_wdata[11]
  PIN cfg_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1111.98 2232.63 1112.12 2233.12 ;
    END
  END cfg_wdata[12]
  PIN cfg_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1101.86 2232.63 1102 2233.12 ;
    END
  END cfg_wdata[13]
  PIN cfg_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1091.74 2232.63 1091.88 2233.12 ;
    END
  END cfg_wdata[14]
  PIN cfg_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1082.08 2232.63 1082.22 2233.12 ;
    END
  END cfg_wdata[15]
  PIN cfg_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1071.96 2232.63 1072.1 2233.12 ;
    END
  END cfg_wdata[16]
  PIN cfg_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1061.84 2232.63 1061.98 2233.12 ;
    END
  END cfg_wdata[17]
  PIN cfg_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1051.72 2232.63 1051.86 2233.12 ;
    END
  END cfg_wdata[18]
  PIN cfg_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1042.06 2232.63 1042.2 2233.12 ;
    END
  END cfg_wdata[19]
  PIN cfg_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1221.92 2232.63 1222.06 2233.12 ;
    END
  END cfg_wdata[1]
  PIN cfg_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1031.94 2232.63 1032.08 2233.12 ;
    END
  END cfg_wdata[20]
  PIN cfg_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1021.82 2232.63 1021.96 2233.12 ;
    END
  END cfg_wdata[21]
  PIN cfg_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1011.7 2232.63 1011.84 2233.12 ;
    END
  END cfg_wdata[22]
  PIN cfg_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1002.04 2232.63 1002.18 2233.12 ;
    END
  END cfg_wdata[23]
  PIN cfg_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  991.92 2232.63 992.06 2233.12 ;
    END
  END cfg_wdata[24]
  PIN cfg_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  981.8 2232.63 981.94 2233.12 ;
    END
  END cfg_wdata[25]
  PIN cfg_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  971.68 2232.63 971.82 2233.12 ;
    END
  END cfg_wdata[26]
  PIN cfg_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  962.02 2232.63 962.16 2233.12 ;
    END
  END cfg_wdata[27]
  PIN cfg_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  951.9 2232.63 952.04 2233.12 ;
    END
  END cfg_wdata[28]
  PIN cfg_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  941.78 2232.63 941.92 2233.12 ;
    END
  END cfg_wdata[29]
  PIN cfg_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1211.8 2232.63 1211.94 2233.12 ;
    END
  END cfg_wdata[2]
  PIN cfg_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  932.12 2232.63 932.26 2233.12 ;
    END
  END cfg_wdata[30]
  PIN cfg_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  922 2232.63 922.14 2233.12 ;
    END
  END cfg_wdata[31]
  PIN cfg_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1201.68 2232.63 1201.82 2233.12 ;
    END
  END cfg_wdata[3]
  PIN cfg_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1192.02 2232.63 1192.16 2233.12 ;
    END
  END cfg_wdata[4]
  PIN cfg_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1181.9 2232.63 1182.04 2233.12 ;
    END
  END cfg_wdata[5]
  PIN cfg_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1171.78 2232.63 1171.92 2233.12 ;
    END
  END cfg_wdata[6]
  PIN cfg_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1162.12 2232.63 1162.26 2233.12 ;
    END
  END cfg_wdata[7]
  PIN cfg_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1152 2232.63 1152.14 2233.12 ;
    END
  END cfg_wdata[8]
  PIN cfg_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1141.88 2232.63 1142.02 2233.12 ;
    END
  END cfg_wdata[9]
  PIN cfg_write
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1361.76 2232.63 1361.9 2233.12 ;
    END
  END cfg_write
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1392.12 2232.63 1392.26 2233.12 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1382 2232.63 1382.14 2233.12 ;
    END
  END core_rst_n
  PIN pl_circuit[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2783.12 657.07 2783.92 657.37 ;
    END
  END pl_circuit[0]
  PIN pl_circuit[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2783.12 667.27 2783.92 667.57 ;
    END
  END pl_circuit[1]
  PIN pl_circuit[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2783.12 677.47 2783.92 677.77 ;
    END
  END pl_circuit[2]
  PIN pl_circuit[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2783.12 686.99 2783.92 687.29 ;
    END
  END pl_circuit[3]
  PIN pl_circuit[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2783.12 697.19 2783.92 697.49 ;
    END
  END pl_circuit[4]
  PIN pl_circuit[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2783.12 707.39 2783.92 707.69 ;
    END
  END pl_circuit[5]
  PIN pl_circuit[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2783.12 717.59 2783.92 717.89 ;
    END
  END pl_circuit[6]
  PIN pl_circuit[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2783.12 727.11 2783.92 727.41 ;
    END
  END pl_circuit[7]
  PIN pl_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2783.12 567.31 2783.92 567.61 ;
    END
  END pl_data[0]
  PIN pl_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2783.12 577.51 2783.92 577.81 ;
    END
  END pl_data[1]
  PIN pl_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2783.12 587.03 2783.92 587.33 ;
    END
  END pl_data[2]
  PIN pl_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2783.12 597.23 2783.92 597.53 ;
    END
  END pl_data[3]
  PIN pl_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2783.12 607.43 2783.92 607.73 ;
    END
  END pl_data[4]
  PIN pl_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2783.12 616.95 2783.92 617.25 ;
    END
  END pl_data[5]
  PIN pl_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2783.12 627.15 2783.92 627.45 ;
    END
  END pl_data[6]
  PIN pl_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2783.12 637.35 2783.92 637.65 ;
    END
  END pl_data[7]
  PIN pl_frame
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2783.12 747.51 2783.92 747.81 ;
    END
  END pl_frame
  PIN pl_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2783.12 737.31 2783.92 737.61 ;
    END
  END pl_req
  PIN pl_underrun
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2783.12 557.11 2783.92 557.41 ;
    END
  END pl_underrun
  PIN pl_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2783.12 647.55 2783.92 647.85 ;
    END
  END pl_valid
  PIN rx_ctl0
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1503.67 0.8 1503.97 ;
    END
  END rx_ctl0
  PIN rx_ctl1
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1443.83 0.8 1444.13 ;
    END
  END rx_ctl1
  PIN rx_ctl2
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1383.99 0.8 1384.29 ;
    END
  END rx_ctl2
  PIN rx_ctl3
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1324.15 0.8 1324.45 ;
    END
  END rx_ctl3
  PIN rx_data0[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1513.87 0.8 1514.17 ;
    END
  END rx_data0[0]
  PIN rx_data0[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1524.07 0.8 1524.37 ;
    END
  END rx_data0[1]
  PIN rx_data0[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1533.59 0.8 1533.89 ;
    END
  END rx_data0[2]
  PIN rx_data0[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1543.79 0.8 1544.09 ;
    END
  END rx_data0[3]
  PIN rx_data1[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1454.03 0.8 1454.33 ;
    END
  END rx_data1[0]
  PIN rx_data1[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1463.55 0.8 1463.85 ;
    END
  END rx_data1[1]
  PIN rx_data1[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1473.75 0.8 1474.05 ;
    END
  END rx_data1[2]
  PIN rx_data1[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1483.95 0.8 1484.25 ;
    END
  END rx_data1[3]
  PIN rx_data2[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1393.51 0.8 1393.81 ;
    END
  END rx_data2[0]
  PIN rx_data2[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1403.71 0.8 1404.01 ;
    END
  END rx_data2[1]
  PIN rx_data2[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1413.91 0.8 1414.21 ;
    END
  END rx_data2[2]
  PIN rx_data2[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1424.11 0.8 1424.41 ;
    END
  END rx_data2[3]
  PIN rx_data3[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1333.67 0.8 1333.97 ;
    END
  END rx_data3[0]
  PIN rx_data3[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1343.87 0.8 1344.17 ;
    END
  END rx_data3[1]
  PIN rx_data3[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1354.07 0.8 1354.37 ;
    END
  END rx_data3[2]
  PIN rx_data3[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1363.59 0.8 1363.89 ;
    END
  END rx_data3[3]
  PIN rx_lclk0
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1553.99 0.8 1554.29 ;
    END
  END rx_lclk0
  PIN rx_lclk1
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1494.15 0.8 1494.45 ;
    END
  END rx_lclk1
  PIN rx_lclk2
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1433.63 0.8 1433.93 ;
    END
  END rx_lclk2
  PIN rx_lclk3
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1373.79 0.8 1374.09 ;
    END
  END rx_lclk3
  PIN rx_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1313.95 0.8 1314.25 ;
    END
  END rx_rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1396.72 0 1396.86 0.49 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  168.98 0 169.12 0.49 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  516.74 0 516.88 0.49 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  864.96 0 865.1 0.49 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1212.72 0 1212.86 0.49 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1560.94 0 1561.08 0.49 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1908.7 0 1908.84 0.49 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2256.92 0 2257.06 0.49 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2604.68 0 2604.82 0.49 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  179.1 0 179.24 0.49 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  526.86 0 527 0.49 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  875.08 0 875.22 0.49 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1222.84 0 1222.98 0.49 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1571.06 0 1571.2 0.49 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1918.82 0 1918.96 0.49 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2267.04 0 2267.18 0.49 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2614.8 0 2614.94 0.49 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1387.06 0 1387.2 0.49 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  2782.32 2185.28 2783.92 2188.48 ;
        RECT  0 2185.28 1.6 2188.48 ;
        RECT  0 2185.28 2783.92 2188.48 ;
        RECT  2782.32 2130.88 2783.92 2134.08 ;
        RECT  0 2130.88 1.6 2134.08 ;
        RECT  0 2130.88 2783.92 2134.08 ;
        RECT  2782.32 2076.48 2783.92 2079.68 ;
        RECT  0 2076.48 1.6 2079.68 ;
        RECT  0 2076.48 2783.92 2079.68 ;
        RECT  2782.32 2022.08 2783.92 2025.28 ;
        RECT  0 2022.08 1.6 2025.28 ;
        RECT  0 2022.08 2783.92 2025.28 ;
        RECT  2782.32 1967.68 2783.92 1970.88 ;
        RECT  0 1967.68 1.6 1970.88 ;
        RECT  0 1967.68 2783.92 1970.88 ;
        RECT  2782.32 1913.28 2783.92 1916.48 ;
        RECT  0 1913.28 1.6 1916.48 ;
        RECT  0 1913.28 2783.92 1916.48 ;
        RECT  2782.32 1858.88 2783.92 1862.08 ;
        RECT  0 1858.88 1.6 1862.08 ;
        RECT  0 1858.88 2783.92 1862.08 ;
        RECT  2782.32 1804.48 2783.92 1807.68 ;
        RECT  0 1804.48 1.6 1807.68 ;
        RECT  0 1804.48 2783.92 1807.68 ;
        RECT  2782.32 1750.08 2783.92 1753.28 ;
        RECT  0 1750.08 1.6 1753.28 ;
        RECT  0 1750.08 2783.92 1753.28 ;
        RECT  2782.32 1695.68 2783.92 1698.88 ;
        RECT  0 1695.68 1.6 1698.88 ;
        RECT  0 1695.68 2783.92 1698.88 ;
        RECT  2782.32 1641.28 2783.92 1644.48 ;
        RECT  0 1641.28 1.6 1644.48 ;
        RECT  0 1641.28 2783.92 1644.48 ;
        RECT  2782.32 1586.88 2783.92 1590.08 ;
        RECT  0 1586.88 1.6 1590.08 ;
        RECT  0 1586.88 2783.92 1590.08 ;
        RECT  2782.32 1532.48 2783.92 1535.68 ;
        RECT  0 1532.48 1.6 1535.68 ;
        RECT  0 1532.48 2783.92 1535.68 ;
        RECT  2782.32 1478.08 2783.92 1481.28 ;
        RECT  0 1478.08 1.6 1481.28 ;
        RECT  0 1478.08 2783.92 1481.28 ;
        RECT  2782.32 1423.68 2783.92 1426.88 ;
        RECT  0 1423.68 1.6 1426.88 ;
        RECT  0 1423.68 2783.92 1426.88 ;
        RECT  2782.32 1369.28 2783.92 1372.48 ;
        RECT  0 1369.28 1.6 1372.48 ;
        RECT  0 1369.28 2783.92 1372.48 ;
        RECT  2782.32 1314.88 2783.92 1318.08 ;
        RECT  0 1314.88 1.6 1318.08 ;
        RECT  0 1314.88 2783.92 1318.08 ;
        RECT  2782.32 1260.48 2783.92 1263.68 ;
        RECT  0 1260.48 1.6 1263.68 ;
        RECT  0 1260.48 2783.92 1263.68 ;
        RECT  2782.32 1206.08 2783.92 1209.28 ;
        RECT  0 1206.08 1.6 1209.28 ;
        RECT  0 1206.08 2783.92 1209.28 ;
        RECT  2782.32 1151.68 2783.92 1154.88 ;
        RECT  0 1151.68 1.6 1154.88 ;
        RECT  0 1151.68 2783.92 1154.88 ;
        RECT  2782.32 1097.28 2783.92 1100.48 ;
        RECT  0 1097.28 1.6 1100.48 ;
        RECT  0 1097.28 2783.92 1100.48 ;
        RECT  2782.32 1042.88 2783.92 1046.08 ;
        RECT  0 1042.88 1.6 1046.08 ;
        RECT  0 1042.88 2783.92 1046.08 ;
        RECT  2782.32 988.48 2783.92 991.68 ;
        RECT  0 988.48 1.6 991.68 ;
        RECT  0 988.48 2783.92 991.68 ;
        RECT  2782.32 934.08 2783.92 937.28 ;
        RECT  0 934.08 1.6 937.28 ;
        RECT  0 934.08 2783.92 937.28 ;
        RECT  2782.32 879.68 2783.92 882.88 ;
        RECT  0 879.68 1.6 882.88 ;
        RECT  0 879.68 2783.92 882.88 ;
        RECT  2782.32 825.28 2783.92 828.48 ;
        RECT  0 825.28 1.6 828.48 ;
        RECT  0 825.28 2783.92 828.48 ;
        RECT  2782.32 770.88 2783.92 774.08 ;
        RECT  0 770.88 1.6 774.08 ;
        RECT  0 770.88 2783.92 774.08 ;
        RECT  2782.32 716.48 2783.92 719.68 ;
        RECT  0 716.48 1.6 719.68 ;
        RECT  0 716.48 2783.92 719.68 ;
        RECT  2782.32 662.08 2783.92 665.28 ;
        RECT  0 662.08 1.6 665.28 ;
        RECT  0 662.08 2783.92 665.28 ;
        RECT  2782.32 607.68 2783.92 610.88 ;
        RECT  0 607.68 1.6 610.88 ;
        RECT  0 607.68 2783.92 610.88 ;
        RECT  2782.32 553.28 2783.92 556.48 ;
        RECT  0 553.28 1.6 556.48 ;
        RECT  0 553.28 2783.92 556.48 ;
        RECT  2782.32 498.88 2783.92 502.08 ;
        RECT  0 498.88 1.6 502.08 ;
        RECT  0 498.88 2783.92 502.08 ;
        RECT  2782.32 444.48 2783.92 447.68 ;
        RECT  0 444.48 1.6 447.68 ;
        RECT  0 444.48 2783.92 447.68 ;
        RECT  2782.32 390.08 2783.92 393.28 ;
        RECT  0 390.08 1.6 393.28 ;
        RECT  0 390.08 2783.92 393.28 ;
        RECT  2782.32 335.68 2783.92 338.88 ;
        RECT  0 335.68 1.6 338.88 ;
        RECT  0 335.68 2783.92 338.88 ;
        RECT  2782.32 281.28 2783.92 284.48 ;
        RECT  0 281.28 1.6 284.48 ;
        RECT  0 281.28 2783.92 284.48 ;
        RECT  2782.32 226.88 2783.92 230.08 ;
        RECT  0 226.88 1.6 230.08 ;
        RECT  0 226.88 2783.92 230.08 ;
        RECT  2782.32 172.48 2783.92 175.68 ;
        RECT  0 172.48 1.6 175.68 ;
        RECT  0 172.48 2783.92 175.68 ;
        RECT  2782.32 118.08 2783.92 121.28 ;
        RECT  0 118.08 1.6 121.28 ;
        RECT  0 118.08 2783.92 121.28 ;
        RECT  2782.32 63.68 2783.92 66.88 ;
        RECT  0 63.68 1.6 66.88 ;
        RECT  0 63.68 2783.92 66.88 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met5 ;
        RECT  2782.32 2212.48 2783.92 2215.68 ;
        RECT  0 2212.48 1.6 2215.68 ;
        RECT  0 2212.48 2783.92 2215.68 ;
        RECT  2782.32 2158.08 2783.92 2161.28 ;
        RECT  0 2158.08 1.6 2161.28 ;
        RECT  0 2158.08 2783.92 2161.28 ;
        RECT  2782.32 2103.68 2783.92 2106.88 ;
        RECT  0 2103.68 1.6 2106.88 ;
        RECT  0 2103.68 2783.92 2106.88 ;
        RECT  2782.32 2049.28 2783.92 2052.48 ;
        RECT  0 2049.28 1.6 2052.48 ;
        RECT  0 2049.28 2783.92 2052.48 ;
        RECT  2782.32 1994.88 2783.92 1998.08 ;
        RECT  0 1994.88 1.6 1998.08 ;
        RECT  0 1994.88 2783.92 1998.08 ;
        RECT  2782.32 1940.48 2783.92 1943.68 ;
        RECT  0 1940.48 1.6 1943.68 ;
        RECT  0 1940.48 2783.92 1943.68 ;
        RECT  2782.32 1886.08 2783.92 1889.28 ;
        RECT  0 1886.08 1.6 1889.28 ;
        RECT  0 1886.08 2783.92 1889.28 ;
        RECT  2782.32 1831.68 2783.92 1834.88 ;
        RECT  0 1831.68 1.6 1834.88 ;
        RECT  0 1831.68 2783.92 1834.88 ;
        RECT  2782.32 1777.28 2783.92 1780.48 ;
        RECT  0 1777.28 1.6 1780.48 ;
        RECT  0 1777.28 2783.92 1780.48 ;
        RECT  2782.32 1722.88 2783.92 1726.08 ;
        RECT  0 1722.88 1.6 1726.08 ;
        RECT  0 1722.88 2783.92 1726.08 ;
        RECT  2782.32 1668.48 2783.92 1671.68 ;
        RECT  0 1668.48 1.6 1671.68 ;
        RECT  0 1668.48 2783.92 1671.68 ;
        RECT  2782.32 1614.08 2783.92 1617.28 ;
        RECT  0 1614.08 1.6 1617.28 ;
        RECT  0 1614.08 2783.92 1617.28 ;
        RECT  2782.32 1559.68 2783.92 1562.88 ;
        RECT  0 1559.68 1.6 1562.88 ;
        RECT  0 1559.68 2783.92 1562.88 ;
        RECT  2782.32 1505.28 2783.92 1508.48 ;
        RECT  0 1505.28 1.6 1508.48 ;
        RECT  0 1505.28 2783.92 1508.48 ;
        RECT  2782.32 1450.88 2783.92 1454.08 ;
        RECT  0 1450.88 1.6 1454.08 ;
        RECT  0 1450.88 2783.92 1454.08 ;
        RECT  2782.32 1396.48 2783.92 1399.68 ;
        RECT  0 1396.48 1.6 1399.68 ;
        RECT  0 1396.48 2783.92 1399.68 ;
        RECT  2782.32 1342.08 2783.92 1345.28 ;
        RECT  0 1342.08 1.6 1345.28 ;
        RECT  0 1342.08 2783.92 1345.28 ;
        RECT  2782.32 1287.68 2783.92 1290.88 ;
        RECT  0 1287.68 1.6 1290.88 ;
        RECT  0 1287.68 2783.92 1290.88 ;
        RECT  2782.32 1233.28 2783.92 1236.48 ;
        RECT  0 1233.28 1.6 1236.48 ;
        RECT  0 1233.28 2783.92 1236.48 ;
        RECT  2782.32 1178.88 2783.92 1182.08 ;
        RECT  0 1178.88 1.6 1182.08 ;
        RECT  0 1178.88 2783.92 1182.08 ;
        RECT  2782.32 1124.48 2783.92 1127.68 ;
        RECT  0 1124.48 1.6 1127.68 ;
        RECT  0 1124.48 2783.92 1127.68 ;
        RECT  2782.32 1070.08 2783.92 1073.28 ;
        RECT  0 1070.08 1.6 1073.28 ;
        RECT  0 1070.08 2783.92 1073.28 ;
        RECT  2782.32 1015.68 2783.92 1018.88 ;
        RECT  0 1015.68 1.6 1018.88 ;
        RECT  0 1015.68 2783.92 1018.88 ;
        RECT  2782.32 961.28 2783.92 964.48 ;
        RECT  0 961.28 1.6 964.48 ;
        RECT  0 961.28 2783.92 964.48 ;
        RECT  2782.32 906.88 2783.92 910.08 ;
        RECT  0 906.88 1.6 910.08 ;
        RECT  0 906.88 2783.92 910.08 ;
        RECT  2782.32 852.48 2783.92 855.68 ;
        RECT  0 852.48 1.6 855.68 ;
        RECT  0 852.48 2783.92 855.68 ;
        RECT  2782.32 798.08 2783.92 801.28 ;
        RECT  0 798.08 1.6 801.28 ;
        RECT  0 798.08 2783.92 801.28 ;
        RECT  2782.32 743.68 2783.92 746.88 ;
        RECT  0 743.68 1.6 746.88 ;
        RECT  0 743.68 2783.92 746.88 ;
        RECT  2782.32 689.28 2783.92 692.48 ;
        RECT  0 689.28 1.6 692.48 ;
        RECT  0 689.28 2783.92 692.48 ;
        RECT  2782.32 634.88 2783.92 638.08 ;
        RECT  0 634.88 1.6 638.08 ;
        RECT  0 634.88 2783.92 638.08 ;
        RECT  2782.32 580.48 2783.92 583.68 ;
        RECT  0 580.48 1.6 583.68 ;
        RECT  0 580.48 2783.92 583.68 ;
        RECT  2782.32 526.08 2783.92 529.28 ;
        RECT  0 526.08 1.6 529.28 ;
        RECT  0 526.08 2783.92 529.28 ;
        RECT  2782.32 471.68 2783.92 474.88 ;
        RECT  0 471.68 1.6 474.88 ;
        RECT  0 471.68 2783.92 474.88 ;
        RECT  2782.32 417.28 2783.92 420.48 ;
        RECT  0 417.28 1.6 420.48 ;
        RECT  0 417.28 2783.92 420.48 ;
        RECT  2782.32 362.88 2783.92 366.08 ;
        RECT  0 362.88 1.6 366.08 ;
        RECT  0 362.88 2783.92 366.08 ;
        RECT  2782.32 308.48 2783.92 311.68 ;
        RECT  0 308.48 1.6 311.68 ;
        RECT  0 308.48 2783.92 311.68 ;
        RECT  2782.32 254.08 2783.92 257.28 ;
        RECT  0 254.08 1.6 257.28 ;
        RECT  0 254.08 2783.92 257.28 ;
        RECT  2782.32 199.68 2783.92 202.88 ;
        RECT  0 199.68 1.6 202.88 ;
        RECT  0 199.68 2783.92 202.88 ;
        RECT  2782.32 145.28 2783.92 148.48 ;
        RECT  0 145.28 1.6 148.48 ;
        RECT  0 145.28 2783.92 148.48 ;
        RECT  2782.32 90.88 2783.92 94.08 ;
        RECT  0 90.88 1.6 94.08 ;
        RECT  0 90.88 2783.92 94.08 ;
        RECT  2782.32 36.48 2783.92 39.68 ;
        RECT  0 36.48 1.6 39.68 ;
        RECT  0 36.48 2783.92 39.68 ;
    END
  END VSS
  OBS
    LAYER nwell ;
     RECT  0 0 2783.92 2233.12 ;
    LAYER pwell ;
     RECT  0 0 2783.92 2233.12 ;
    LAYER li1 ;
     RECT  0 0 2783.92 2233.12 ;
    LAYER met1 ;
     RECT  0 0 2783.92 2233.12 ;
    LAYER met2 ;
     RECT  0 0 2783.92 2233.12 ;
    LAYER met3 ;
     RECT  0 0 2783.92 2233.12 ;
    LAYER met4 ;
     RECT  0 0 2783.92 2233.12 ;
    LAYER met5 ;
     RECT  0 0 2783.92 2233.12 ;
  END
END butare_jbm
END LIBRARY
