VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO vhm_bank
  FOREIGN vhm_bank 0 0 ;
  CLASS BLOCK ;
  SIZE 87.48 BY 87.48 ;
  PIN bank_id[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.96 0.084 72.984 ;
    END
  END bank_id[0]
  PIN bank_id[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.056 0.084 73.08 ;
    END
  END bank_id[1]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.152 0.084 73.176 ;
    END
  END clk
  PIN evict_credit
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 29.088 87.48 29.112 ;
    END
  END evict_credit
  PIN evict_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 29.184 87.48 29.208 ;
    END
  END evict_tdata[0]
  PIN evict_tdata[100]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 38.784 87.48 38.808 ;
    END
  END evict_tdata[100]
  PIN evict_tdata[101]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 38.88 87.48 38.904 ;
    END
  END evict_tdata[101]
  PIN evict_tdata[102]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 38.976 87.48 39 ;
    END
  END evict_tdata[102]
  PIN evict_tdata[103]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 39.072 87.48 39.096 ;
    END
  END evict_tdata[103]
  PIN evict_tdata[104]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 39.168 87.48 39.192 ;
    END
  END evict_tdata[104]
  PIN evict_tdata[105]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 39.264 87.48 39.288 ;
    END
  END evict_tdata[105]
  PIN evict_tdata[106]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 39.36 87.48 39.384 ;
    END
  END evict_tdata[106]
  PIN evict_tdata[107]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 39.456 87.48 39.48 ;
    END
  END evict_tdata[107]
  PIN evict_tdata[108]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 39.552 87.48 39.576 ;
    END
  END evict_tdata[108]
  PIN evict_tdata[109]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 39.648 87.48 39.672 ;
    END
  END evict_tdata[109]
  PIN evict_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 30.144 87.48 30.168 ;
    END
  END evict_tdata[10]
  PIN evict_tdata[110]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 39.744 87.48 39.768 ;
    END
  END evict_tdata[110]
  PIN evict_tdata[111]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 39.84 87.48 39.864 ;
    END
  END evict_tdata[111]
  PIN evict_tdata[112]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 39.936 87.48 39.96 ;
    END
  END evict_tdata[112]
  PIN evict_tdata[113]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 40.032 87.48 40.056 ;
    END
  END evict_tdata[113]
  PIN evict_tdata[114]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 40.128 87.48 40.152 ;
    END
  END evict_tdata[114]
  PIN evict_tdata[115]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 40.224 87.48 40.248 ;
    END
  END evict_tdata[115]
  PIN evict_tdata[116]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 40.32 87.48 40.344 ;
    END
  END evict_tdata[116]
  PIN evict_tdata[117]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 40.416 87.48 40.44 ;
    END
  END evict_tdata[117]
  PIN evict_tdata[118]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 40.512 87.48 40.536 ;
    END
  END evict_tdata[118]
  PIN evict_tdata[119]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 40.608 87.48 40.632 ;
    END
  END evict_tdata[119]
  PIN evict_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 30.24 87.48 30.264 ;
    END
  END evict_tdata[11]
  PIN evict_tdata[120]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 40.704 87.48 40.728 ;
    END
  END evict_tdata[120]
  PIN evict_tdata[121]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 40.8 87.48 40.824 ;
    END
  END evict_tdata[121]
  PIN evict_tdata[122]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 40.896 87.48 40.92 ;
    END
  END evict_tdata[122]
  PIN evict_tdata[123]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 40.992 87.48 41.016 ;
    END
  END evict_tdata[123]
  PIN evict_tdata[124]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 41.088 87.48 41.112 ;
    END
  END evict_tdata[124]
  PIN evict_tdata[125]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 41.184 87.48 41.208 ;
    END
  END evict_tdata[125]
  PIN evict_tdata[126]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 41.28 87.48 41.304 ;
    END
  END evict_tdata[126]
  PIN evict_tdata[127]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 41.376 87.48 41.4 ;
    END
  END evict_tdata[127]
  PIN evict_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 30.336 87.48 30.36 ;
    END
  END evict_tdata[12]
  PIN evict_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 30.432 87.48 30.456 ;
    END
  END evict_tdata[13]
  PIN evict_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 30.528 87.48 30.552 ;
    END
  END evict_tdata[14]
  PIN evict_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 30.624 87.48 30.648 ;
    END
  END evict_tdata[15]
  PIN evict_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 30.72 87.48 30.744 ;
    END
  END evict_tdata[16]
  PIN evict_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 30.816 87.48 30.84 ;
    END
  END evict_tdata[17]
  PIN evict_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 30.912 87.48 30.936 ;
    END
  END evict_tdata[18]
  PIN evict_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 31.008 87.48 31.032 ;
    END
  END evict_tdata[19]
  PIN evict_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 29.28 87.48 29.304 ;
    END
  END evict_tdata[1]
  PIN evict_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 31.104 87.48 31.128 ;
    END
  END evict_tdata[20]
  PIN evict_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 31.2 87.48 31.224 ;
    END
  END evict_tdata[21]
  PIN evict_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 31.296 87.48 31.32 ;
    END
  END evict_tdata[22]
  PIN evict_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 31.392 87.48 31.416 ;
    END
  END evict_tdata[23]
  PIN evict_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 31.488 87.48 31.512 ;
    END
  END evict_tdata[24]
  PIN evict_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 31.584 87.48 31.608 ;
    END
  END evict_tdata[25]
  PIN evict_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 31.68 87.48 31.704 ;
    END
  END evict_tdata[26]
  PIN evict_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 31.776 87.48 31.8 ;
    END
  END evict_tdata[27]
  PIN evict_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 31.872 87.48 31.896 ;
    END
  END evict_tdata[28]
  PIN evict_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 31.968 87.48 31.992 ;
    END
  END evict_tdata[29]
  PIN evict_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 29.376 87.48 29.4 ;
    END
  END evict_tdata[2]
  PIN evict_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 32.064 87.48 32.088 ;
    END
  END evict_tdata[30]
  PIN evict_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 32.16 87.48 32.184 ;
    END
  END evict_tdata[31]
  PIN evict_tdata[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 32.256 87.48 32.28 ;
    END
  END evict_tdata[32]
  PIN evict_tdata[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 32.352 87.48 32.376 ;
    END
  END evict_tdata[33]
  PIN evict_tdata[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 32.448 87.48 32.472 ;
    END
  END evict_tdata[34]
  PIN evict_tdata[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 32.544 87.48 32.568 ;
    END
  END evict_tdata[35]
  PIN evict_tdata[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 32.64 87.48 32.664 ;
    END
  END evict_tdata[36]
  PIN evict_tdata[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 32.736 87.48 32.76 ;
    END
  END evict_tdata[37]
  PIN evict_tdata[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 32.832 87.48 32.856 ;
    END
  END evict_tdata[38]
  PIN evict_tdata[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 32.928 87.48 32.952 ;
    END
  END evict_tdata[39]
  PIN evict_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 29.472 87.48 29.496 ;
    END
  END evict_tdata[3]
  PIN evict_tdata[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 33.024 87.48 33.048 ;
    END
  END evict_tdata[40]
  PIN evict_tdata[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 33.12 87.48 33.144 ;
    END
  END evict_tdata[41]
  PIN evict_tdata[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 33.216 87.48 33.24 ;
    END
  END evict_tdata[42]
  PIN evict_tdata[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 33.312 87.48 33.336 ;
    END
  END evict_tdata[43]
  PIN evict_tdata[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 33.408 87.48 33.432 ;
    END
  END evict_tdata[44]
  PIN evict_tdata[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 33.504 87.48 33.528 ;
    END
  END evict_tdata[45]
  PIN evict_tdata[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 33.6 87.48 33.624 ;
    END
  END evict_tdata[46]
  PIN evict_tdata[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 33.696 87.48 33.72 ;
    END
  END evict_tdata[47]
  PIN evict_tdata[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 33.792 87.48 33.816 ;
    END
  END evict_tdata[48]
  PIN evict_tdata[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 33.888 87.48 33.912 ;
    END
  END evict_tdata[49]
  PIN evict_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 29.568 87.48 29.592 ;
    END
  END evict_tdata[4]
  PIN evict_tdata[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 33.984 87.48 34.008 ;
    END
  END evict_tdata[50]
  PIN evict_tdata[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 34.08 87.48 34.104 ;
    END
  END evict_tdata[51]
  PIN evict_tdata[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 34.176 87.48 34.2 ;
    END
  END evict_tdata[52]
  PIN evict_tdata[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 34.272 87.48 34.296 ;
    END
  END evict_tdata[53]
  PIN evict_tdata[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 34.368 87.48 34.392 ;
    END
  END evict_tdata[54]
  PIN evict_tdata[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 34.464 87.48 34.488 ;
    END
  END evict_tdata[55]
  PIN evict_tdata[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 34.56 87.48 34.584 ;
    END
  END evict_tdata[56]
  PIN evict_tdata[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 34.656 87.48 34.68 ;
    END
  END evict_tdata[57]
  PIN evict_tdata[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 34.752 87.48 34.776 ;
    END
  END evict_tdata[58]
  PIN evict_tdata[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 34.848 87.48 34.872 ;
    END
  END evict_tdata[59]
  PIN evict_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 29.664 87.48 29.688 ;
    END
  END evict_tdata[5]
  PIN evict_tdata[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 34.944 87.48 34.968 ;
    END
  END evict_tdata[60]
  PIN evict_tdata[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 35.04 87.48 35.064 ;
    END
  END evict_tdata[61]
  PIN evict_tdata[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 35.136 87.48 35.16 ;
    END
  END evict_tdata[62]
  PIN evict_tdata[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 35.232 87.48 35.256 ;
    END
  END evict_tdata[63]
  PIN evict_tdata[64]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 35.328 87.48 35.352 ;
    END
  END evict_tdata[64]
  PIN evict_tdata[65]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 35.424 87.48 35.448 ;
    END
  END evict_tdata[65]
  PIN evict_tdata[66]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 35.52 87.48 35.544 ;
    END
  END evict_tdata[66]
  PIN evict_tdata[67]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 35.616 87.48 35.64 ;
    END
  END evict_tdata[67]
  PIN evict_tdata[68]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 35.712 87.48 35.736 ;
    END
  END evict_tdata[68]
  PIN evict_tdata[69]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 35.808 87.48 35.832 ;
    END
  END evict_tdata[69]
  PIN evict_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 29.76 87.48 29.784 ;
    END
  END evict_tdata[6]
  PIN evict_tdata[70]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 35.904 87.48 35.928 ;
    END
  END evict_tdata[70]
  PIN evict_tdata[71]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 36 87.48 36.024 ;
    END
  END evict_tdata[71]
  PIN evict_tdata[72]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 36.096 87.48 36.12 ;
    END
  END evict_tdata[72]
  PIN evict_tdata[73]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 36.192 87.48 36.216 ;
    END
  END evict_tdata[73]
  PIN evict_tdata[74]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 36.288 87.48 36.312 ;
    END
  END evict_tdata[74]
  PIN evict_tdata[75]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 36.384 87.48 36.408 ;
    END
  END evict_tdata[75]
  PIN evict_tdata[76]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 36.48 87.48 36.504 ;
    END
  END evict_tdata[76]
  PIN evict_tdata[77]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 36.576 87.48 36.6 ;
    END
  END evict_tdata[77]
  PIN evict_tdata[78]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 36.672 87.48 36.696 ;
    END
  END evict_tdata[78]
  PIN evict_tdata[79]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 36.768 87.48 36.792 ;
    END
  END evict_tdata[79]
  PIN evict_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 29.856 87.48 29.88 ;
    END
  END evict_tdata[7]
  PIN evict_tdata[80]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 36.864 87.48 36.888 ;
    END
  END evict_tdata[80]
  PIN evict_tdata[81]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 36.96 87.48 36.984 ;
    END
  END evict_tdata[81]
  PIN evict_tdata[82]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 37.056 87.48 37.08 ;
    END
  END evict_tdata[82]
  PIN evict_tdata[83]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 37.152 87.48 37.176 ;
    END
  END evict_tdata[83]
  PIN evict_tdata[84]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 37.248 87.48 37.272 ;
    END
  END evict_tdata[84]
  PIN evict_tdata[85]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 37.344 87.48 37.368 ;
    END
  END evict_tdata[85]
  PIN evict_tdata[86]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 37.44 87.48 37.464 ;
    END
  END evict_tdata[86]
  PIN evict_tdata[87]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 37.536 87.48 37.56 ;
    END
  END evict_tdata[87]
  PIN evict_tdata[88]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 37.632 87.48 37.656 ;
    END
  END evict_tdata[88]
  PIN evict_tdata[89]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 37.728 87.48 37.752 ;
    END
  END evict_tdata[89]
  PIN evict_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 29.952 87.48 29.976 ;
    END
  END evict_tdata[8]
  PIN evict_tdata[90]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 37.824 87.48 37.848 ;
    END
  END evict_tdata[90]
  PIN evict_tdata[91]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 37.92 87.48 37.944 ;
    END
  END evict_tdata[91]
  PIN evict_tdata[92]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 38.016 87.48 38.04 ;
    END
  END evict_tdata[92]
  PIN evict_tdata[93]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 38.112 87.48 38.136 ;
    END
  END evict_tdata[93]
  PIN evict_tdata[94]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 38.208 87.48 38.232 ;
    END
  END evict_tdata[94]
  PIN evict_tdata[95]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 38.304 87.48 38.328 ;
    END
  END evict_tdata[95]
  PIN evict_tdata[96]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 38.4 87.48 38.424 ;
    END
  END evict_tdata[96]
  PIN evict_tdata[97]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 38.496 87.48 38.52 ;
    END
  END evict_tdata[97]
  PIN evict_tdata[98]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 38.592 87.48 38.616 ;
    END
  END evict_tdata[98]
  PIN evict_tdata[99]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 38.688 87.48 38.712 ;
    END
  END evict_tdata[99]
  PIN evict_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 30.048 87.48 30.072 ;
    END
  END evict_tdata[9]
  PIN evict_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 41.472 87.48 41.496 ;
    END
  END evict_tlast
  PIN evict_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 41.568 87.48 41.592 ;
    END
  END evict_tvalid
  PIN flush_done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 41.664 87.48 41.688 ;
    END
  END flush_done
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.248 0.084 73.272 ;
    END
  END ring_clk
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.344 0.084 73.368 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.44 0.084 73.464 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.536 0.084 73.56 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.632 0.084 73.656 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.728 0.084 73.752 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.824 0.084 73.848 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.92 0.084 73.944 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.016 0.084 74.04 ;
    END
  END ring_in_data[7]
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.112 0.084 74.136 ;
    END
  END ring_in_valid
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 41.76 87.48 41.784 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 41.856 87.48 41.88 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 41.952 87.48 41.976 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 42.048 87.48 42.072 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 42.144 87.48 42.168 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 42.24 87.48 42.264 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 42.336 87.48 42.36 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 42.432 87.48 42.456 ;
    END
  END ring_out_data[7]
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 42.528 87.48 42.552 ;
    END
  END ring_out_valid
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.208 0.084 74.232 ;
    END
  END ring_rst_n
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.304 0.084 74.328 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.4 0.084 74.424 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.496 0.084 74.52 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.592 0.084 74.616 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.688 0.084 74.712 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.784 0.084 74.808 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 42.624 87.48 42.648 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 42.72 87.48 42.744 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 42.816 87.48 42.84 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  87.396 42.912 87.48 42.936 ;
    END
  END scan_out[3]
  PIN upd_credit
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.88 0.084 74.904 ;
    END
  END upd_credit
  PIN upd_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.976 0.084 75 ;
    END
  END upd_data[0]
  PIN upd_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.936 0.084 75.96 ;
    END
  END upd_data[10]
  PIN upd_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.032 0.084 76.056 ;
    END
  END upd_data[11]
  PIN upd_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.128 0.084 76.152 ;
    END
  END upd_data[12]
  PIN upd_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.224 0.084 76.248 ;
    END
  END upd_data[13]
  PIN upd_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.32 0.084 76.344 ;
    END
  END upd_data[14]
  PIN upd_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.416 0.084 76.44 ;
    END
  END upd_data[15]
  PIN upd_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.512 0.084 76.536 ;
    END
  END upd_data[16]
  PIN upd_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.608 0.084 76.632 ;
    END
  END upd_data[17]
  PIN upd_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.704 0.084 76.728 ;
    END
  END upd_data[18]
  PIN upd_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.8 0.084 76.824 ;
    END
  END upd_data[19]
  PIN upd_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.072 0.084 75.096 ;
    END
  END upd_data[1]
  PIN upd_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.896 0.084 76.92 ;
    END
  END upd_data[20]
  PIN upd_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.992 0.084 77.016 ;
    END
  END upd_data[21]
  PIN upd_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.088 0.084 77.112 ;
    END
  END upd_data[22]
  PIN upd_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.184 0.084 77.208 ;
    END
  END upd_data[23]
  PIN upd_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.28 0.084 77.304 ;
    END
  END upd_data[24]
  PIN upd_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.376 0.084 77.4 ;
    END
  END upd_data[25]
  PIN upd_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.472 0.084 77.496 ;
    END
  END upd_data[26]
  PIN upd_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.568 0.084 77.592 ;
    END
  END upd_data[27]
  PIN upd_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.664 0.084 77.688 ;
    END
  END upd_data[28]
  PIN upd_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.76 0.084 77.784 ;
    END
  END upd_data[29]
  PIN upd_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.168 0.084 75.192 ;
    END
  END upd_data[2]
  PIN upd_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.856 0.084 77.88 ;
    END
  END upd_data[30]
  PIN upd_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.952 0.084 77.976 ;
    END
  END upd_data[31]
  PIN upd_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.048 0.084 78.072 ;
    END
  END upd_data[32]
  PIN upd_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.144 0.084 78.168 ;
    END
  END upd_data[33]
  PIN upd_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.24 0.084 78.264 ;
    END
  END upd_data[34]
  PIN upd_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.336 0.084 78.36 ;
    END
  END upd_data[35]
  PIN upd_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.432 0.084 78.456 ;
    END
  END upd_data[36]
  PIN upd_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.528 0.084 78.552 ;
    END
  END upd_data[37]
  PIN upd_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.624 0.084 78.648 ;
    END
  END upd_data[38]
  PIN upd_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.72 0.084 78.744 ;
    END
  END upd_data[39]
  PIN upd_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.264 0.084 75.288 ;
    END
  END upd_data[3]
  PIN upd_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.816 0.084 78.84 ;
    END
  END upd_data[40]
  PIN upd_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.912 0.084 78.936 ;
    END
  END upd_data[41]
  PIN upd_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.008 0.084 79.032 ;
    END
  END upd_data[42]
  PIN upd_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.104 0.084 79.128 ;
    END
  END upd_data[43]
  PIN upd_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.2 0.084 79.224 ;
    END
  END upd_data[44]
  PIN upd_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.296 0.084 79.32 ;
    END
  END upd_data[45]
  PIN upd_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.392 0.084 79.416 ;
    END
  END upd_data[46]
  PIN upd_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.488 0.084 79.512 ;
    END
  END upd_data[47]
  PIN upd_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.36 0.084 75.384 ;
    END
  END upd_data[4]
  PIN upd_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.456 0.084 75.48 ;
    END
  END upd_data[5]
  PIN upd_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.552 0.084 75.576 ;
    END
  END upd_data[6]
  PIN upd_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.648 0.084 75.672 ;
    END
  END upd_data[7]
  PIN upd_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.744 0.084 75.768 ;
    END
  END upd_data[8]
  PIN upd_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.84 0.084 75.864 ;
    END
  END upd_data[9]
  PIN upd_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.584 0.084 79.608 ;
    END
  END upd_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  1.08 83.436 86.4 83.724 ;
        RECT  1.08 78.036 86.4 78.324 ;
        RECT  1.08 72.636 86.4 72.924 ;
        RECT  1.08 67.236 86.4 67.524 ;
        RECT  1.08 61.836 86.4 62.124 ;
        RECT  1.08 56.436 86.4 56.724 ;
        RECT  1.08 51.036 86.4 51.324 ;
        RECT  1.08 45.636 86.4 45.924 ;
        RECT  1.08 40.236 86.4 40.524 ;
        RECT  1.08 34.836 86.4 35.124 ;
        RECT  1.08 29.436 86.4 29.724 ;
        RECT  1.08 24.036 86.4 24.324 ;
        RECT  1.08 18.636 86.4 18.924 ;
        RECT  1.08 13.236 86.4 13.524 ;
        RECT  1.08 7.836 86.4 8.124 ;
        RECT  1.08 2.436 86.4 2.724 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.08 83.82 86.4 84.108 ;
        RECT  1.08 78.42 86.4 78.708 ;
        RECT  1.08 73.02 86.4 73.308 ;
        RECT  1.08 67.62 86.4 67.908 ;
        RECT  1.08 62.22 86.4 62.508 ;
        RECT  1.08 56.82 86.4 57.108 ;
        RECT  1.08 51.42 86.4 51.708 ;
        RECT  1.08 46.02 86.4 46.308 ;
        RECT  1.08 40.62 86.4 40.908 ;
        RECT  1.08 35.22 86.4 35.508 ;
        RECT  1.08 29.82 86.4 30.108 ;
        RECT  1.08 24.42 86.4 24.708 ;
        RECT  1.08 19.02 86.4 19.308 ;
        RECT  1.08 13.62 86.4 13.908 ;
        RECT  1.08 8.22 86.4 8.508 ;
        RECT  1.08 2.82 86.4 3.108 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 1.057 87.48 86.423 ;
    LAYER LVTP ;
     RECT  0 1.057 87.48 86.423 ;
    LAYER RVTN ;
     RECT  0 1.057 87.48 86.423 ;
    LAYER RVTP ;
     RECT  0 1.057 87.48 86.423 ;
    LAYER SLVTN ;
     RECT  0 1.057 87.48 86.423 ;
    LAYER SLVTP ;
     RECT  0 1.057 87.48 86.423 ;
    LAYER M1 ;
     RECT  0 1.057 87.48 86.423 ;
    LAYER M2 ;
     RECT  0 1.057 87.48 86.423 ;
    LAYER M3 ;
     RECT  0 1.057 87.48 86.423 ;
    LAYER M4 ;
     RECT  0 1.057 87.48 86.423 ;
    LAYER M5 ;
     RECT  0 1.057 87.48 86.423 ;
    LAYER M6 ;
     RECT  0 1.057 87.48 86.423 ;
  END
END vhm_bank
END LIBRARY
