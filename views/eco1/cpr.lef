VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO cpr
  FOREIGN cpr 0 0 ;
  CLASS BLOCK ;
  SIZE 168.369 BY 112.972 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1.584 0.2 1.608 ;
    END
  END clk
  PIN dm_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 3.072 168.369 3.096 ;
    END
  END dm_data[0]
  PIN dm_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 16.368 168.369 16.392 ;
    END
  END dm_data[10]
  PIN dm_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 17.712 168.369 17.736 ;
    END
  END dm_data[11]
  PIN dm_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 19.008 168.369 19.032 ;
    END
  END dm_data[12]
  PIN dm_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 20.352 168.369 20.376 ;
    END
  END dm_data[13]
  PIN dm_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 21.696 168.369 21.72 ;
    END
  END dm_data[14]
  PIN dm_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 22.992 168.369 23.016 ;
    END
  END dm_data[15]
  PIN dm_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 24.336 168.369 24.36 ;
    END
  END dm_data[16]
  PIN dm_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 25.68 168.369 25.704 ;
    END
  END dm_data[17]
  PIN dm_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 27.024 168.369 27.048 ;
    END
  END dm_data[18]
  PIN dm_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 28.32 168.369 28.344 ;
    END
  END dm_data[19]
  PIN dm_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 4.416 168.369 4.44 ;
    END
  END dm_data[1]
  PIN dm_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 29.664 168.369 29.688 ;
    END
  END dm_data[20]
  PIN dm_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 31.008 168.369 31.032 ;
    END
  END dm_data[21]
  PIN dm_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 32.304 168.369 32.328 ;
    END
  END dm_data[22]
  PIN dm_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 33.648 168.369 33.672 ;
    END
  END dm_data[23]
  PIN dm_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 34.992 168.369 35.016 ;
    END
  END dm_data[24]
  PIN dm_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 36.288 168.369 36.312 ;
    END
  END dm_data[25]
  PIN dm_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 37.632 168.369 37.656 ;
    END
  END dm_data[26]
  PIN dm_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 38.976 168.369 39 ;
    END
  END dm_data[27]
  PIN dm_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 40.32 168.369 40.344 ;
    END
  END dm_data[28]
  PIN dm_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 41.616 168.369 41.64 ;
    END
  END dm_data[29]
  PIN dm_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 5.712 168.369 5.736 ;
    END
  END dm_data[2]
  PIN dm_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 42.96 168.369 42.984 ;
    END
  END dm_data[30]
  PIN dm_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 44.304 168.369 44.328 ;
    END
  END dm_data[31]
  PIN dm_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 45.6 168.369 45.624 ;
    END
  END dm_data[32]
  PIN dm_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 46.944 168.369 46.968 ;
    END
  END dm_data[33]
  PIN dm_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 48.288 168.369 48.312 ;
    END
  END dm_data[34]
  PIN dm_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 49.584 168.369 49.608 ;
    END
  END dm_data[35]
  PIN dm_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 50.928 168.369 50.952 ;
    END
  END dm_data[36]
  PIN dm_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 52.272 168.369 52.296 ;
    END
  END dm_data[37]
  PIN dm_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 53.616 168.369 53.64 ;
    END
  END dm_data[38]
  PIN dm_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 54.912 168.369 54.936 ;
    END
  END dm_data[39]
  PIN dm_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 7.056 168.369 7.08 ;
    END
  END dm_data[3]
  PIN dm_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 58.896 168.369 58.92 ;
    END
  END dm_data[40]
  PIN dm_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 60.24 168.369 60.264 ;
    END
  END dm_data[41]
  PIN dm_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 61.584 168.369 61.608 ;
    END
  END dm_data[42]
  PIN dm_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 62.88 168.369 62.904 ;
    END
  END dm_data[43]
  PIN dm_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 64.224 168.369 64.248 ;
    END
  END dm_data[44]
  PIN dm_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 65.568 168.369 65.592 ;
    END
  END dm_data[45]
  PIN dm_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 66.912 168.369 66.936 ;
    END
  END dm_data[46]
  PIN dm_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 68.208 168.369 68.232 ;
    END
  END dm_data[47]
  PIN dm_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 69.552 168.369 69.576 ;
    END
  END dm_data[48]
  PIN dm_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 70.896 168.369 70.92 ;
    END
  END dm_data[49]
  PIN dm_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 8.4 168.369 8.424 ;
    END
  END dm_data[4]
  PIN dm_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 72.192 168.369 72.216 ;
    END
  END dm_data[50]
  PIN dm_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 73.536 168.369 73.56 ;
    END
  END dm_data[51]
  PIN dm_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 74.88 168.369 74.904 ;
    END
  END dm_data[52]
  PIN dm_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 76.176 168.369 76.2 ;
    END
  END dm_data[53]
  PIN dm_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 77.52 168.369 77.544 ;
    END
  END dm_data[54]
  PIN dm_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 78.864 168.369 78.888 ;
    END
  END dm_data[55]
  PIN dm_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 80.208 168.369 80.232 ;
    END
  END dm_data[56]
  PIN dm_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 81.504 168.369 81.528 ;
    END
  END dm_data[57]
  PIN dm_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 82.848 168.369 82.872 ;
    END
  END dm_data[58]
  PIN dm_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 84.192 168.369 84.216 ;
    END
  END dm_data[59]
  PIN dm_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 9.696 168.369 9.72 ;
    END
  END dm_data[5]
  PIN dm_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 85.488 168.369 85.512 ;
    END
  END dm_data[60]
  PIN dm_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 86.832 168.369 86.856 ;
    END
  END dm_data[61]
  PIN dm_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 88.176 168.369 88.2 ;
    END
  END dm_data[62]
  PIN dm_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 89.472 168.369 89.496 ;
    END
  END dm_data[63]
  PIN dm_data[64]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 90.816 168.369 90.84 ;
    END
  END dm_data[64]
  PIN dm_data[65]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 92.16 168.369 92.184 ;
    END
  END dm_data[65]
  PIN dm_data[66]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 93.504 168.369 93.528 ;
    END
  END dm_data[66]
  PIN dm_data[67]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 94.8 168.369 94.824 ;
    END
  END dm_data[67]
  PIN dm_data[68]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 96.144 168.369 96.168 ;
    END
  END dm_data[68]
  PIN dm_data[69]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 97.488 168.369 97.512 ;
    END
  END dm_data[69]
  PIN dm_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 11.04 168.369 11.064 ;
    END
  END dm_data[6]
  PIN dm_data[70]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 98.784 168.369 98.808 ;
    END
  END dm_data[70]
  PIN dm_data[71]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 100.128 168.369 100.152 ;
    END
  END dm_data[71]
  PIN dm_data[72]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 101.472 168.369 101.496 ;
    END
  END dm_data[72]
  PIN dm_data[73]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 102.768 168.369 102.792 ;
    END
  END dm_data[73]
  PIN dm_data[74]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 104.112 168.369 104.136 ;
    END
  END dm_data[74]
  PIN dm_data[75]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 105.456 168.369 105.48 ;
    END
  END dm_data[75]
  PIN dm_data[76]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 106.8 168.369 106.824 ;
    END
  END dm_data[76]
  PIN dm_data[77]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 108.096 168.369 108.12 ;
    END
  END dm_data[77]
  PIN dm_data[78]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 109.44 168.369 109.464 ;
    END
  END dm_data[78]
  PIN dm_data[79]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 110.784 168.369 110.808 ;
    END
  END dm_data[79]
  PIN dm_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 12.384 168.369 12.408 ;
    END
  END dm_data[7]
  PIN dm_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 13.728 168.369 13.752 ;
    END
  END dm_data[8]
  PIN dm_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 15.024 168.369 15.048 ;
    END
  END dm_data[9]
  PIN dm_frame
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 57.6 168.369 57.624 ;
    END
  END dm_frame
  PIN dm_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.169 56.256 168.369 56.28 ;
    END
  END dm_valid
  PIN eq_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.072 0.2 3.096 ;
    END
  END eq_data[0]
  PIN eq_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.368 0.2 16.392 ;
    END
  END eq_data[10]
  PIN eq_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.712 0.2 17.736 ;
    END
  END eq_data[11]
  PIN eq_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.008 0.2 19.032 ;
    END
  END eq_data[12]
  PIN eq_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.352 0.2 20.376 ;
    END
  END eq_data[13]
  PIN eq_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.696 0.2 21.72 ;
    END
  END eq_data[14]
  PIN eq_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.992 0.2 23.016 ;
    END
  END eq_data[15]
  PIN eq_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.336 0.2 24.36 ;
    END
  END eq_data[16]
  PIN eq_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.68 0.2 25.704 ;
    END
  END eq_data[17]
  PIN eq_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.024 0.2 27.048 ;
    END
  END eq_data[18]
  PIN eq_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.32 0.2 28.344 ;
    END
  END eq_data[19]
  PIN eq_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.416 0.2 4.44 ;
    END
  END eq_data[1]
  PIN eq_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 29.664 0.2 29.688 ;
    END
  END eq_data[20]
  PIN eq_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.008 0.2 31.032 ;
    END
  END eq_data[21]
  PIN eq_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 32.304 0.2 32.328 ;
    END
  END eq_data[22]
  PIN eq_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 33.648 0.2 33.672 ;
    END
  END eq_data[23]
  PIN eq_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 34.992 0.2 35.016 ;
    END
  END eq_data[24]
  PIN eq_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.288 0.2 36.312 ;
    END
  END eq_data[25]
  PIN eq_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.632 0.2 37.656 ;
    END
  END eq_data[26]
  PIN eq_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.976 0.2 39 ;
    END
  END eq_data[27]
  PIN eq_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.32 0.2 40.344 ;
    END
  END eq_data[28]
  PIN eq_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.616 0.2 41.64 ;
    END
  END eq_data[29]
  PIN eq_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.712 0.2 5.736 ;
    END
  END eq_data[2]
  PIN eq_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.96 0.2 42.984 ;
    END
  END eq_data[30]
  PIN eq_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.304 0.2 44.328 ;
    END
  END eq_data[31]
  PIN eq_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.6 0.2 45.624 ;
    END
  END eq_data[32]
  PIN eq_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.944 0.2 46.968 ;
    END
  END eq_data[33]
  PIN eq_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.288 0.2 48.312 ;
    END
  END eq_data[34]
  PIN eq_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.584 0.2 49.608 ;
    END
  END eq_data[35]
  PIN eq_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.928 0.2 50.952 ;
    END
  END eq_data[36]
  PIN eq_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.272 0.2 52.296 ;
    END
  END eq_data[37]
  PIN eq_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.616 0.2 53.64 ;
    END
  END eq_data[38]
  PIN eq_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.912 0.2 54.936 ;
    END
  END eq_data[39]
  PIN eq_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.056 0.2 7.08 ;
    END
  END eq_data[3]
  PIN eq_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.896 0.2 58.92 ;
    END
  END eq_data[40]
  PIN eq_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.24 0.2 60.264 ;
    END
  END eq_data[41]
  PIN eq_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.584 0.2 61.608 ;
    END
  END eq_data[42]
  PIN eq_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.88 0.2 62.904 ;
    END
  END eq_data[43]
  PIN eq_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.224 0.2 64.248 ;
    END
  END eq_data[44]
  PIN eq_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.568 0.2 65.592 ;
    END
  END eq_data[45]
  PIN eq_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.912 0.2 66.936 ;
    END
  END eq_data[46]
  PIN eq_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.208 0.2 68.232 ;
    END
  END eq_data[47]
  PIN eq_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.552 0.2 69.576 ;
    END
  END eq_data[48]
  PIN eq_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.896 0.2 70.92 ;
    END
  END eq_data[49]
  PIN eq_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.4 0.2 8.424 ;
    END
  END eq_data[4]
  PIN eq_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.192 0.2 72.216 ;
    END
  END eq_data[50]
  PIN eq_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.536 0.2 73.56 ;
    END
  END eq_data[51]
  PIN eq_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.88 0.2 74.904 ;
    END
  END eq_data[52]
  PIN eq_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.176 0.2 76.2 ;
    END
  END eq_data[53]
  PIN eq_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.52 0.2 77.544 ;
    END
  END eq_data[54]
  PIN eq_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.864 0.2 78.888 ;
    END
  END eq_data[55]
  PIN eq_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.208 0.2 80.232 ;
    END
  END eq_data[56]
  PIN eq_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.504 0.2 81.528 ;
    END
  END eq_data[57]
  PIN eq_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.848 0.2 82.872 ;
    END
  END eq_data[58]
  PIN eq_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.192 0.2 84.216 ;
    END
  END eq_data[59]
  PIN eq_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.696 0.2 9.72 ;
    END
  END eq_data[5]
  PIN eq_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.488 0.2 85.512 ;
    END
  END eq_data[60]
  PIN eq_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.832 0.2 86.856 ;
    END
  END eq_data[61]
  PIN eq_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.176 0.2 88.2 ;
    END
  END eq_data[62]
  PIN eq_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.472 0.2 89.496 ;
    END
  END eq_data[63]
  PIN eq_data[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.816 0.2 90.84 ;
    END
  END eq_data[64]
  PIN eq_data[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.16 0.2 92.184 ;
    END
  END eq_data[65]
  PIN eq_data[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.504 0.2 93.528 ;
    END
  END eq_data[66]
  PIN eq_data[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.8 0.2 94.824 ;
    END
  END eq_data[67]
  PIN eq_data[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 96.144 0.2 96.168 ;
    END
  END eq_data[68]
  PIN eq_data[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 97.488 0.2 97.512 ;
    END
  END eq_data[69]
  PIN eq_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.04 0.2 11.064 ;
    END
  END eq_data[6]
  PIN eq_data[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 98.784 0.2 98.808 ;
    END
  END eq_data[70]
  PIN eq_data[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 100.128 0.2 100.152 ;
    END
  END eq_data[71]
  PIN eq_data[72]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 101.472 0.2 101.496 ;
    END
  END eq_data[72]
  PIN eq_data[73]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 102.768 0.2 102.792 ;
    END
  END eq_data[73]
  PIN eq_data[74]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 104.112 0.2 104.136 ;
    END
  END eq_data[74]
  PIN eq_data[75]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 105.456 0.2 105.48 ;
    END
  END eq_data[75]
  PIN eq_data[76]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 106.8 0.2 106.824 ;
    END
  END eq_data[76]
  PIN eq_data[77]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 108.096 0.2 108.12 ;
    END
  END eq_data[77]
  PIN eq_data[78]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 109.44 0.2 109.464 ;
    END
  END eq_data[78]
  PIN eq_data[79]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 110.784 0.2 110.808 ;
    END
  END eq_data[79]
  PIN eq_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.384 0.2 12.408 ;
    END
  END eq_data[7]
  PIN eq_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.728 0.2 13.752 ;
    END
  END eq_data[8]
  PIN eq_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.024 0.2 15.048 ;
    END
  END eq_data[9]
  PIN eq_frame
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.6 0.2 57.624 ;
    END
  END eq_frame
  PIN eq_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.256 0.2 56.28 ;
    END
  END eq_valid
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.352 112.772 62.376 112.972 ;
    END
  END ring_clk
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.32 112.772 46.344 112.972 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.336 112.772 48.36 112.972 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.352 112.772 50.376 112.972 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.32 112.772 52.344 112.972 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.336 112.772 54.36 112.972 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.352 112.772 56.376 112.972 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.32 112.772 58.344 112.972 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.336 112.772 60.36 112.972 ;
    END
  END ring_in_data[7]
  PIN ring_in_sop
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.352 112.772 44.376 112.972 ;
    END
  END ring_in_sop
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.336 112.772 42.36 112.972 ;
    END
  END ring_in_valid
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.32 112.772 70.344 112.972 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.336 112.772 72.36 112.972 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.352 112.772 74.376 112.972 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.32 112.772 76.344 112.972 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.336 112.772 78.36 112.972 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.352 112.772 80.376 112.972 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.32 112.772 82.344 112.972 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.336 112.772 84.36 112.972 ;
    END
  END ring_out_data[7]
  PIN ring_out_sop
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.352 112.772 68.376 112.972 ;
    END
  END ring_out_sop
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.336 112.772 66.36 112.972 ;
    END
  END ring_out_valid
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.32 112.772 64.344 112.972 ;
    END
  END ring_rst_n
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.584 0 1.608 0.2 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.08 0 4.104 0.2 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.192 0 18.216 0.2 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.968 0 37.992 0.2 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.744 0 57.768 0.2 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.52 0 77.544 0.2 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.296 0 97.32 0.2 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.072 0 117.096 0.2 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.8 0 136.824 0.2 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.576 0 156.6 0.2 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.568 0 5.592 0.2 ;
    END
  END scan_in[8]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.592 0 2.616 0.2 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.68 0 19.704 0.2 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.456 0 39.48 0.2 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.232 0 59.256 0.2 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.008 0 79.032 0.2 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.784 0 98.808 0.2 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.56 0 118.584 0.2 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.336 0 138.36 0.2 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.112 0 158.136 0.2 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.056 0 7.08 0.2 ;
    END
  END scan_out[8]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  166.26 1.071 167.86 111.789 ;
        RECT  155.46 1.071 157.06 111.789 ;
        RECT  144.66 1.071 146.26 111.789 ;
        RECT  133.86 1.071 135.46 111.789 ;
        RECT  123.06 1.071 124.66 111.789 ;
        RECT  112.26 1.071 113.86 111.789 ;
        RECT  101.46 1.071 103.06 111.789 ;
        RECT  90.66 1.071 92.26 111.789 ;
        RECT  79.86 1.071 81.46 111.789 ;
        RECT  69.06 1.071 70.66 111.789 ;
        RECT  58.26 1.071 59.86 111.789 ;
        RECT  47.46 1.071 49.06 111.789 ;
        RECT  36.66 1.071 38.26 111.789 ;
        RECT  25.86 1.071 27.46 111.789 ;
        RECT  15.06 1.071 16.66 111.789 ;
        RECT  4.26 1.071 5.86 111.789 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  158.06 1.071 159.66 111.789 ;
        RECT  147.26 1.071 148.86 111.789 ;
        RECT  136.46 1.071 138.06 111.789 ;
        RECT  125.66 1.071 127.26 111.789 ;
        RECT  114.86 1.071 116.46 111.789 ;
        RECT  104.06 1.071 105.66 111.789 ;
        RECT  93.26 1.071 94.86 111.789 ;
        RECT  82.46 1.071 84.06 111.789 ;
        RECT  71.66 1.071 73.26 111.789 ;
        RECT  60.86 1.071 62.46 111.789 ;
        RECT  50.06 1.071 51.66 111.789 ;
        RECT  39.26 1.071 40.86 111.789 ;
        RECT  28.46 1.071 30.06 111.789 ;
        RECT  17.66 1.071 19.26 111.789 ;
        RECT  6.86 1.071 8.46 111.789 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 168.369 112.972 ;
    LAYER LVTP ;
     RECT  0 0 168.369 112.972 ;
    LAYER RVTN ;
     RECT  0 0 168.369 112.972 ;
    LAYER RVTP ;
     RECT  0 0 168.369 112.972 ;
    LAYER SLVTN ;
     RECT  0 0 168.369 112.972 ;
    LAYER SLVTP ;
     RECT  0 0 168.369 112.972 ;
    LAYER M1 ;
     RECT  0 0 168.369 112.972 ;
    LAYER M2 ;
     RECT  0 0 168.369 112.972 ;
    LAYER M3 ;
     RECT  0 0 168.369 112.972 ;
    LAYER M4 ;
     RECT  0 0 168.369 112.972 ;
    LAYER M5 ;
     RECT  0 0 168.369 112.972 ;
    LAYER M6 ;
     RECT  0 0 168.369 112.972 ;
    LAYER M7 ;
     RECT  0 0 168.369 112.972 ;
    LAYER M8 ;
     RECT  0 0 168.369 112.972 ;
    LAYER M9 ;
     RECT  0 0 168.369 112.972 ;
  END
END cpr
END LIBRARY
