VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO sensor_rx_phy
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN sensor_rx_phy 0 0 ;
  SIZE 400.000 BY 500.000 ;
  SYMMETRY X Y ;
  PIN lane_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 78.220 400.000 79.060 ;
    END
  END lane_data[0]
  PIN lane_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 80.740 400.000 81.580 ;
    END
  END lane_data[1]
  PIN lane_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 83.260 400.000 84.100 ;
    END
  END lane_data[2]
  PIN lane_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 85.780 400.000 86.620 ;
    END
  END lane_data[3]
  PIN lane_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 88.300 400.000 89.140 ;
    END
  END lane_data[4]
  PIN lane_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 90.820 400.000 91.660 ;
    END
  END lane_data[5]
  PIN lane_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 93.340 400.000 94.180 ;
    END
  END lane_data[6]
  PIN lane_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 95.860 400.000 96.700 ;
    END
  END lane_data[7]
  PIN lane_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 98.380 400.000 99.220 ;
    END
  END lane_data[8]
  PIN lane_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 100.900 400.000 101.740 ;
    END
  END lane_data[9]
  PIN lane_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 103.420 400.000 104.260 ;
    END
  END lane_data[10]
  PIN lane_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 105.940 400.000 106.780 ;
    END
  END lane_data[11]
  PIN lane_line_valid[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 108.460 400.000 109.300 ;
    END
  END lane_line_valid[0]
  PIN lane_frame_valid[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 110.980 400.000 111.820 ;
    END
  END lane_frame_valid[0]
  PIN deskew[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 113.500 400.000 114.340 ;
    END
  END deskew[0]
  PIN deskew[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 116.020 400.000 116.860 ;
    END
  END deskew[1]
  PIN deskew[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 118.540 400.000 119.380 ;
    END
  END deskew[2]
  PIN lane_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 121.060 400.000 121.900 ;
    END
  END lane_data[12]
  PIN lane_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 123.580 400.000 124.420 ;
    END
  END lane_data[13]
  PIN lane_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 126.100 400.000 126.940 ;
    END
  END lane_data[14]
  PIN lane_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 128.620 400.000 129.460 ;
    END
  END lane_data[15]
  PIN lane_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 131.140 400.000 131.980 ;
    END
  END lane_data[16]
  PIN lane_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 133.660 400.000 134.500 ;
    END
  END lane_data[17]
  PIN lane_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 136.180 400.000 137.020 ;
    END
  END lane_data[18]
  PIN lane_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 138.700 400.000 139.540 ;
    END
  END lane_data[19]
  PIN lane_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 141.220 400.000 142.060 ;
    END
  END lane_data[20]
  PIN lane_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 143.740 400.000 144.580 ;
    END
  END lane_data[21]
  PIN lane_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 146.260 400.000 147.100 ;
    END
  END lane_data[22]
  PIN lane_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 148.780 400.000 149.620 ;
    END
  END lane_data[23]
  PIN lane_line_valid[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 151.300 400.000 152.140 ;
    END
  END lane_line_valid[1]
  PIN lane_frame_valid[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 153.820 400.000 154.660 ;
    END
  END lane_frame_valid[1]
  PIN deskew[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 156.340 400.000 157.180 ;
    END
  END deskew[3]
  PIN deskew[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 158.860 400.000 159.700 ;
    END
  END deskew[4]
  PIN deskew[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 161.380 400.000 162.220 ;
    END
  END deskew[5]
  PIN lane_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 163.900 400.000 164.740 ;
    END
  END lane_data[24]
  PIN lane_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 166.420 400.000 167.260 ;
    END
  END lane_data[25]
  PIN lane_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 168.940 400.000 169.780 ;
    END
  END lane_data[26]
  PIN lane_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 171.460 400.000 172.300 ;
    END
  END lane_data[27]
  PIN lane_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 173.980 400.000 174.820 ;
    END
  END lane_data[28]
  PIN lane_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 176.500 400.000 177.340 ;
    END
  END lane_data[29]
  PIN lane_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 179.020 400.000 179.860 ;
    END
  END lane_data[30]
  PIN lane_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 181.540 400.000 182.380 ;
    END
  END lane_data[31]
  PIN lane_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 184.060 400.000 184.900 ;
    END
  END lane_data[32]
  PIN lane_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 186.580 400.000 187.420 ;
    END
  END lane_data[33]
  PIN lane_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 189.100 400.000 189.940 ;
    END
  END lane_data[34]
  PIN lane_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 191.620 400.000 192.460 ;
    END
  END lane_data[35]
  PIN lane_line_valid[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 194.140 400.000 194.980 ;
    END
  END lane_line_valid[2]
  PIN lane_frame_valid[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 196.660 400.000 197.500 ;
    END
  END lane_frame_valid[2]
  PIN deskew[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 199.180 400.000 200.020 ;
    END
  END deskew[6]
  PIN deskew[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 201.700 400.000 202.540 ;
    END
  END deskew[7]
  PIN deskew[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 204.220 400.000 205.060 ;
    END
  END deskew[8]
  PIN lane_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 206.740 400.000 207.580 ;
    END
  END lane_data[36]
  PIN lane_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 209.260 400.000 210.100 ;
    END
  END lane_data[37]
  PIN lane_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 211.780 400.000 212.620 ;
    END
  END lane_data[38]
  PIN lane_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 214.300 400.000 215.140 ;
    END
  END lane_data[39]
  PIN lane_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 216.820 400.000 217.660 ;
    END
  END lane_data[40]
  PIN lane_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 219.340 400.000 220.180 ;
    END
  END lane_data[41]
  PIN lane_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 221.860 400.000 222.700 ;
    END
  END lane_data[42]
  PIN lane_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 224.380 400.000 225.220 ;
    END
  END lane_data[43]
  PIN lane_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 226.900 400.000 227.740 ;
    END
  END lane_data[44]
  PIN lane_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 229.420 400.000 230.260 ;
    END
  END lane_data[45]
  PIN lane_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 231.940 400.000 232.780 ;
    END
  END lane_data[46]
  PIN lane_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 234.460 400.000 235.300 ;
    END
  END lane_data[47]
  PIN lane_line_valid[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 236.980 400.000 237.820 ;
    END
  END lane_line_valid[3]
  PIN lane_frame_valid[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 239.500 400.000 240.340 ;
    END
  END lane_frame_valid[3]
  PIN deskew[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 242.020 400.000 242.860 ;
    END
  END deskew[9]
  PIN deskew[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 244.540 400.000 245.380 ;
    END
  END deskew[10]
  PIN deskew[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 247.060 400.000 247.900 ;
    END
  END deskew[11]
  PIN pix_clk
    DIRECTION OUTPUT ;
    USE CLOCK ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 249.580 400.000 250.420 ;
    END
  END pix_clk
  PIN lane_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 252.100 400.000 252.940 ;
    END
  END lane_data[48]
  PIN lane_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 254.620 400.000 255.460 ;
    END
  END lane_data[49]
  PIN lane_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 257.140 400.000 257.980 ;
    END
  END lane_data[50]
  PIN lane_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 259.660 400.000 260.500 ;
    END
  END lane_data[51]
  PIN lane_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 262.180 400.000 263.020 ;
    END
  END lane_data[52]
  PIN lane_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 264.700 400.000 265.540 ;
    END
  END lane_data[53]
  PIN lane_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 267.220 400.000 268.060 ;
    END
  END lane_data[54]
  PIN lane_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 269.740 400.000 270.580 ;
    END
  END lane_data[55]
  PIN lane_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 272.260 400.000 273.100 ;
    END
  END lane_data[56]
  PIN lane_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 274.780 400.000 275.620 ;
    END
  END lane_data[57]
  PIN lane_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 277.300 400.000 278.140 ;
    END
  END lane_data[58]
  PIN lane_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 279.820 400.000 280.660 ;
    END
  END lane_data[59]
  PIN lane_line_valid[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 282.340 400.000 283.180 ;
    END
  END lane_line_valid[4]
  PIN lane_frame_valid[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 284.860 400.000 285.700 ;
    END
  END lane_frame_valid[4]
  PIN deskew[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 287.380 400.000 288.220 ;
    END
  END deskew[12]
  PIN deskew[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 289.900 400.000 290.740 ;
    END
  END deskew[13]
  PIN deskew[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 292.420 400.000 293.260 ;
    END
  END deskew[14]
  PIN lane_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 294.940 400.000 295.780 ;
    END
  END lane_data[60]
  PIN lane_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 297.460 400.000 298.300 ;
    END
  END lane_data[61]
  PIN lane_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 299.980 400.000 300.820 ;
    END
  END lane_data[62]
  PIN lane_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 302.500 400.000 303.340 ;
    END
  END lane_data[63]
  PIN lane_data[64]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 305.020 400.000 305.860 ;
    END
  END lane_data[64]
  PIN lane_data[65]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 307.540 400.000 308.380 ;
    END
  END lane_data[65]
  PIN lane_data[66]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 310.060 400.000 310.900 ;
    END
  END lane_data[66]
  PIN lane_data[67]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 312.580 400.000 313.420 ;
    END
  END lane_data[67]
  PIN lane_data[68]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 315.100 400.000 315.940 ;
    END
  END lane_data[68]
  PIN lane_data[69]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 317.620 400.000 318.460 ;
    END
  END lane_data[69]
  PIN lane_data[70]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 320.140 400.000 320.980 ;
    END
  END lane_data[70]
  PIN lane_data[71]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 322.660 400.000 323.500 ;
    END
  END lane_data[71]
  PIN lane_line_valid[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 325.180 400.000 326.020 ;
    END
  END lane_line_valid[5]
  PIN lane_frame_valid[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 327.700 400.000 328.540 ;
    END
  END lane_frame_valid[5]
  PIN deskew[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 330.220 400.000 331.060 ;
    END
  END deskew[15]
  PIN deskew[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 332.740 400.000 333.580 ;
    END
  END deskew[16]
  PIN deskew[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 335.260 400.000 336.100 ;
    END
  END deskew[17]
  PIN lane_data[72]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 337.780 400.000 338.620 ;
    END
  END lane_data[72]
  PIN lane_data[73]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 340.300 400.000 341.140 ;
    END
  END lane_data[73]
  PIN lane_data[74]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 342.820 400.000 343.660 ;
    END
  END lane_data[74]
  PIN lane_data[75]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 345.340 400.000 346.180 ;
    END
  END lane_data[75]
  PIN lane_data[76]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 347.860 400.000 348.700 ;
    END
  END lane_data[76]
  PIN lane_data[77]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 350.380 400.000 351.220 ;
    END
  END lane_data[77]
  PIN lane_data[78]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 352.900 400.000 353.740 ;
    END
  END lane_data[78]
  PIN lane_data[79]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 355.420 400.000 356.260 ;
    END
  END lane_data[79]
  PIN lane_data[80]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 357.940 400.000 358.780 ;
    END
  END lane_data[80]
  PIN lane_data[81]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 360.460 400.000 361.300 ;
    END
  END lane_data[81]
  PIN lane_data[82]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 362.980 400.000 363.820 ;
    END
  END lane_data[82]
  PIN lane_data[83]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 365.500 400.000 366.340 ;
    END
  END lane_data[83]
  PIN lane_line_valid[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 368.020 400.000 368.860 ;
    END
  END lane_line_valid[6]
  PIN lane_frame_valid[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 370.540 400.000 371.380 ;
    END
  END lane_frame_valid[6]
  PIN deskew[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 373.060 400.000 373.900 ;
    END
  END deskew[18]
  PIN deskew[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 375.580 400.000 376.420 ;
    END
  END deskew[19]
  PIN deskew[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 378.100 400.000 378.940 ;
    END
  END deskew[20]
  PIN lane_data[84]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 380.620 400.000 381.460 ;
    END
  END lane_data[84]
  PIN lane_data[85]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 383.140 400.000 383.980 ;
    END
  END lane_data[85]
  PIN lane_data[86]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 385.660 400.000 386.500 ;
    END
  END lane_data[86]
  PIN lane_data[87]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 388.180 400.000 389.020 ;
    END
  END lane_data[87]
  PIN lane_data[88]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 390.700 400.000 391.540 ;
    END
  END lane_data[88]
  PIN lane_data[89]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 393.220 400.000 394.060 ;
    END
  END lane_data[89]
  PIN lane_data[90]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 395.740 400.000 396.580 ;
    END
  END lane_data[90]
  PIN lane_data[91]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 398.260 400.000 399.100 ;
    END
  END lane_data[91]
  PIN lane_data[92]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 400.780 400.000 401.620 ;
    END
  END lane_data[92]
  PIN lane_data[93]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 403.300 400.000 404.140 ;
    END
  END lane_data[93]
  PIN lane_data[94]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 405.820 400.000 406.660 ;
    END
  END lane_data[94]
  PIN lane_data[95]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 408.340 400.000 409.180 ;
    END
  END lane_data[95]
  PIN lane_line_valid[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 410.860 400.000 411.700 ;
    END
  END lane_line_valid[7]
  PIN lane_frame_valid[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 413.380 400.000 414.220 ;
    END
  END lane_frame_valid[7]
  PIN deskew[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 415.900 400.000 416.740 ;
    END
  END deskew[21]
  PIN deskew[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 418.420 400.000 419.260 ;
    END
  END deskew[22]
  PIN deskew[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.040 420.940 400.000 421.780 ;
    END
  END deskew[23]
  PIN VDDRX
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal5 ;
        RECT 40.000 490.000 190.000 500.000 ;
    END
  END VDDRX
  PIN VSSRX
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal5 ;
        RECT 210.000 490.000 360.000 500.000 ;
    END
  END VSSRX
  OBS
    LAYER Metal1 ;
      RECT 0.000 0.000 400.000 500.000 ;
    LAYER Metal2 ;
      RECT 0.000 0.000 400.000 500.000 ;
    LAYER TopMetal1 ;
      RECT 0.000 0.000 400.000 500.000 ;
    LAYER Metal3 ;
      RECT 0.000 0.000 398.500 500.000 ;
    LAYER Metal4 ;
      RECT 0.000 0.000 398.500 500.000 ;
    LAYER Metal5 ;
      RECT 0.000 0.000 398.500 488.000 ;
  END
END sensor_rx_phy

END LIBRARY
