# mmse_precoder abstract from the layout of run signoff-20: write_abstract_lef in flow/views.tcl, OpenROAD 26Q2
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO mmse_precoder
  FOREIGN mmse_precoder 0 0 ;
  CLASS BLOCK ;
  SIZE 208.872 BY 140.67 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.888 0 21.912 0.2 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.848 0 22.872 0.2 ;
    END
  END core_rst_n
  PIN csi_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 42.816 0.069 42.848 ;
    END
  END csi_data[0]
  PIN csi_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 55.488 0.069 55.52 ;
    END
  END csi_data[10]
  PIN csi_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 47.808 0.069 47.84 ;
    END
  END csi_data[11]
  PIN csi_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 66.24 0.069 66.272 ;
    END
  END csi_data[12]
  PIN csi_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 55.104 0.069 55.136 ;
    END
  END csi_data[13]
  PIN csi_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 60.096 0.069 60.128 ;
    END
  END csi_data[14]
  PIN csi_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 43.584 0.069 43.616 ;
    END
  END csi_data[15]
  PIN csi_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 54.72 0.069 54.752 ;
    END
  END csi_data[16]
  PIN csi_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 51.264 0.069 51.296 ;
    END
  END csi_data[17]
  PIN csi_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 66.624 0.069 66.656 ;
    END
  END csi_data[18]
  PIN csi_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 47.04 0.069 47.072 ;
    END
  END csi_data[19]
  PIN csi_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 59.328 0.069 59.36 ;
    END
  END csi_data[1]
  PIN csi_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 62.016 0.069 62.048 ;
    END
  END csi_data[20]
  PIN csi_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 53.952 0.069 53.984 ;
    END
  END csi_data[21]
  PIN csi_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 61.632 0.069 61.664 ;
    END
  END csi_data[22]
  PIN csi_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 46.656 0.069 46.688 ;
    END
  END csi_data[23]
  PIN csi_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 53.568 0.069 53.6 ;
    END
  END csi_data[24]
  PIN csi_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 58.56 0.069 58.592 ;
    END
  END csi_data[25]
  PIN csi_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 64.32 0.069 64.352 ;
    END
  END csi_data[26]
  PIN csi_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 46.272 0.069 46.304 ;
    END
  END csi_data[27]
  PIN csi_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 56.64 0.069 56.672 ;
    END
  END csi_data[28]
  PIN csi_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 54.336 0.069 54.368 ;
    END
  END csi_data[29]
  PIN csi_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 52.8 0.069 52.832 ;
    END
  END csi_data[2]
  PIN csi_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 57.792 0.069 57.824 ;
    END
  END csi_data[30]
  PIN csi_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 45.888 0.069 45.92 ;
    END
  END csi_data[31]
  PIN csi_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 44.352 0.069 44.384 ;
    END
  END csi_data[32]
  PIN csi_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 63.168 0.069 63.2 ;
    END
  END csi_data[33]
  PIN csi_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 62.784 0.069 62.816 ;
    END
  END csi_data[34]
  PIN csi_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 52.032 0.069 52.064 ;
    END
  END csi_data[35]
  PIN csi_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 57.024 0.069 57.056 ;
    END
  END csi_data[36]
  PIN csi_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 61.248 0.069 61.28 ;
    END
  END csi_data[37]
  PIN csi_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 51.648 0.069 51.68 ;
    END
  END csi_data[38]
  PIN csi_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 64.704 0.069 64.736 ;
    END
  END csi_data[39]
  PIN csi_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 53.184 0.069 53.216 ;
    END
  END csi_data[3]
  PIN csi_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 43.2 0.069 43.232 ;
    END
  END csi_data[40]
  PIN csi_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 56.256 0.069 56.288 ;
    END
  END csi_data[41]
  PIN csi_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 68.16 0.069 68.192 ;
    END
  END csi_data[42]
  PIN csi_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 50.88 0.069 50.912 ;
    END
  END csi_data[43]
  PIN csi_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 67.392 0.069 67.424 ;
    END
  END csi_data[44]
  PIN csi_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 60.864 0.069 60.896 ;
    END
  END csi_data[45]
  PIN csi_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 50.496 0.069 50.528 ;
    END
  END csi_data[46]
  PIN csi_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 60.48 0.069 60.512 ;
    END
  END csi_data[47]
  PIN csi_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 63.552 0.069 63.584 ;
    END
  END csi_data[48]
  PIN csi_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 50.112 0.069 50.144 ;
    END
  END csi_data[49]
  PIN csi_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 45.504 0.069 45.536 ;
    END
  END csi_data[4]
  PIN csi_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 59.712 0.069 59.744 ;
    END
  END csi_data[50]
  PIN csi_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 65.088 0.069 65.12 ;
    END
  END csi_data[51]
  PIN csi_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 49.728 0.069 49.76 ;
    END
  END csi_data[52]
  PIN csi_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 62.4 0.069 62.432 ;
    END
  END csi_data[53]
  PIN csi_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 58.944 0.069 58.976 ;
    END
  END csi_data[54]
  PIN csi_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 55.872 0.069 55.904 ;
    END
  END csi_data[55]
  PIN csi_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 49.344 0.069 49.376 ;
    END
  END csi_data[56]
  PIN csi_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 45.12 0.069 45.152 ;
    END
  END csi_data[57]
  PIN csi_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 43.968 0.069 44 ;
    END
  END csi_data[58]
  PIN csi_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 65.472 0.069 65.504 ;
    END
  END csi_data[59]
  PIN csi_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 48.96 0.069 48.992 ;
    END
  END csi_data[5]
  PIN csi_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 63.936 0.069 63.968 ;
    END
  END csi_data[60]
  PIN csi_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 57.408 0.069 57.44 ;
    END
  END csi_data[61]
  PIN csi_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 65.856 0.069 65.888 ;
    END
  END csi_data[62]
  PIN csi_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 48.576 0.069 48.608 ;
    END
  END csi_data[63]
  PIN csi_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 67.008 0.069 67.04 ;
    END
  END csi_data[6]
  PIN csi_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 47.424 0.069 47.456 ;
    END
  END csi_data[7]
  PIN csi_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 44.736 0.069 44.768 ;
    END
  END csi_data[8]
  PIN csi_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 48.192 0.069 48.224 ;
    END
  END csi_data[9]
  PIN csi_last
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 67.776 0.069 67.808 ;
    END
  END csi_last
  PIN csi_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 52.416 0.069 52.448 ;
    END
  END csi_ready
  PIN csi_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 58.176 0.069 58.208 ;
    END
  END csi_valid
  PIN prec_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 26.304 208.872 26.336 ;
    END
  END prec_data[0]
  PIN prec_data[100]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 70.464 208.872 70.496 ;
    END
  END prec_data[100]
  PIN prec_data[101]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 70.08 208.872 70.112 ;
    END
  END prec_data[101]
  PIN prec_data[102]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 69.696 208.872 69.728 ;
    END
  END prec_data[102]
  PIN prec_data[103]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 69.312 208.872 69.344 ;
    END
  END prec_data[103]
  PIN prec_data[104]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 70.848 208.872 70.88 ;
    END
  END prec_data[104]
  PIN prec_data[105]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 68.928 208.872 68.96 ;
    END
  END prec_data[105]
  PIN prec_data[106]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 68.544 208.872 68.576 ;
    END
  END prec_data[106]
  PIN prec_data[107]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 68.16 208.872 68.192 ;
    END
  END prec_data[107]
  PIN prec_data[108]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 71.232 208.872 71.264 ;
    END
  END prec_data[108]
  PIN prec_data[109]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 67.776 208.872 67.808 ;
    END
  END prec_data[109]
  PIN prec_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 67.392 208.872 67.424 ;
    END
  END prec_data[10]
  PIN prec_data[110]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 67.008 208.872 67.04 ;
    END
  END prec_data[110]
  PIN prec_data[111]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 71.616 208.872 71.648 ;
    END
  END prec_data[111]
  PIN prec_data[112]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 66.624 208.872 66.656 ;
    END
  END prec_data[112]
  PIN prec_data[113]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 66.24 208.872 66.272 ;
    END
  END prec_data[113]
  PIN prec_data[114]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 65.856 208.872 65.888 ;
    END
  END prec_data[114]
  PIN prec_data[115]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 72 208.872 72.032 ;
    END
  END prec_data[115]
  PIN prec_data[116]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 65.472 208.872 65.504 ;
    END
  END prec_data[116]
  PIN prec_data[117]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 65.088 208.872 65.12 ;
    END
  END prec_data[117]
  PIN prec_data[118]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 64.704 208.872 64.736 ;
    END
  END prec_data[118]
  PIN prec_data[119]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 72.384 208.872 72.416 ;
    END
  END prec_data[119]
  PIN prec_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 64.32 208.872 64.352 ;
    END
  END prec_data[11]
  PIN prec_data[120]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 63.936 208.872 63.968 ;
    END
  END prec_data[120]
  PIN prec_data[121]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 63.552 208.872 63.584 ;
    END
  END prec_data[121]
  PIN prec_data[122]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 72.768 208.872 72.8 ;
    END
  END prec_data[122]
  PIN prec_data[123]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 63.168 208.872 63.2 ;
    END
  END prec_data[123]
  PIN prec_data[124]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 62.784 208.872 62.816 ;
    END
  END prec_data[124]
  PIN prec_data[125]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 62.4 208.872 62.432 ;
    END
  END prec_data[125]
  PIN prec_data[126]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 73.152 208.872 73.184 ;
    END
  END prec_data[126]
  PIN prec_data[127]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 62.016 208.872 62.048 ;
    END
  END prec_data[127]
  PIN prec_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 61.632 208.872 61.664 ;
    END
  END prec_data[12]
  PIN prec_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 61.248 208.872 61.28 ;
    END
  END prec_data[13]
  PIN prec_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 73.536 208.872 73.568 ;
    END
  END prec_data[14]
  PIN prec_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 60.864 208.872 60.896 ;
    END
  END prec_data[15]
  PIN prec_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 60.48 208.872 60.512 ;
    END
  END prec_data[16]
  PIN prec_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 60.096 208.872 60.128 ;
    END
  END prec_data[17]
  PIN prec_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 73.92 208.872 73.952 ;
    END
  END prec_data[18]
  PIN prec_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 59.712 208.872 59.744 ;
    END
  END prec_data[19]
  PIN prec_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 59.328 208.872 59.36 ;
    END
  END prec_data[1]
  PIN prec_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 58.944 208.872 58.976 ;
    END
  END prec_data[20]
  PIN prec_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 74.304 208.872 74.336 ;
    END
  END prec_data[21]
  PIN prec_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 58.56 208.872 58.592 ;
    END
  END prec_data[22]
  PIN prec_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 58.176 208.872 58.208 ;
    END
  END prec_data[23]
  PIN prec_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 57.792 208.872 57.824 ;
    END
  END prec_data[24]
  PIN prec_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 74.688 208.872 74.72 ;
    END
  END prec_data[25]
  PIN prec_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 57.408 208.872 57.44 ;
    END
  END prec_data[26]
  PIN prec_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 57.024 208.872 57.056 ;
    END
  END prec_data[27]
  PIN prec_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 56.64 208.872 56.672 ;
    END
  END prec_data[28]
  PIN prec_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 75.072 208.872 75.104 ;
    END
  END prec_data[29]
  PIN prec_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 56.256 208.872 56.288 ;
    END
  END prec_data[2]
  PIN prec_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 55.872 208.872 55.904 ;
    END
  END prec_data[30]
  PIN prec_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 55.488 208.872 55.52 ;
    END
  END prec_data[31]
  PIN prec_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 75.456 208.872 75.488 ;
    END
  END prec_data[32]
  PIN prec_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 55.104 208.872 55.136 ;
    END
  END prec_data[33]
  PIN prec_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 54.72 208.872 54.752 ;
    END
  END prec_data[34]
  PIN prec_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 54.336 208.872 54.368 ;
    END
  END prec_data[35]
  PIN prec_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 75.84 208.872 75.872 ;
    END
  END prec_data[36]
  PIN prec_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 53.952 208.872 53.984 ;
    END
  END prec_data[37]
  PIN prec_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 53.568 208.872 53.6 ;
    END
  END prec_data[38]
  PIN prec_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 53.184 208.872 53.216 ;
    END
  END prec_data[39]
  PIN prec_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 76.224 208.872 76.256 ;
    END
  END prec_data[3]
  PIN prec_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 52.8 208.872 52.832 ;
    END
  END prec_data[40]
  PIN prec_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 52.416 208.872 52.448 ;
    END
  END prec_data[41]
  PIN prec_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 52.032 208.872 52.064 ;
    END
  END prec_data[42]
  PIN prec_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 76.608 208.872 76.64 ;
    END
  END prec_data[43]
  PIN prec_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 51.648 208.872 51.68 ;
    END
  END prec_data[44]
  PIN prec_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 51.264 208.872 51.296 ;
    END
  END prec_data[45]
  PIN prec_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 50.88 208.872 50.912 ;
    END
  END prec_data[46]
  PIN prec_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 76.992 208.872 77.024 ;
    END
  END prec_data[47]
  PIN prec_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 50.496 208.872 50.528 ;
    END
  END prec_data[48]
  PIN prec_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 50.112 208.872 50.144 ;
    END
  END prec_data[49]
  PIN prec_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 49.728 208.872 49.76 ;
    END
  END prec_data[4]
  PIN prec_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 77.376 208.872 77.408 ;
    END
  END prec_data[50]
  PIN prec_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 49.344 208.872 49.376 ;
    END
  END prec_data[51]
  PIN prec_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 48.96 208.872 48.992 ;
    END
  END prec_data[52]
  PIN prec_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 48.576 208.872 48.608 ;
    END
  END prec_data[53]
  PIN prec_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 77.76 208.872 77.792 ;
    END
  END prec_data[54]
  PIN prec_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 48.192 208.872 48.224 ;
    END
  END prec_data[55]
  PIN prec_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 47.808 208.872 47.84 ;
    END
  END prec_data[56]
  PIN prec_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 47.424 208.872 47.456 ;
    END
  END prec_data[57]
  PIN prec_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 78.144 208.872 78.176 ;
    END
  END prec_data[58]
  PIN prec_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 47.04 208.872 47.072 ;
    END
  END prec_data[59]
  PIN prec_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 46.656 208.872 46.688 ;
    END
  END prec_data[5]
  PIN prec_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 46.272 208.872 46.304 ;
    END
  END prec_data[60]
  PIN prec_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 78.528 208.872 78.56 ;
    END
  END prec_data[61]
  PIN prec_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 45.888 208.872 45.92 ;
    END
  END prec_data[62]
  PIN prec_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 45.504 208.872 45.536 ;
    END
  END prec_data[63]
  PIN prec_data[64]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 45.12 208.872 45.152 ;
    END
  END prec_data[64]
  PIN prec_data[65]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 44.736 208.872 44.768 ;
    END
  END prec_data[65]
  PIN prec_data[66]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 44.352 208.872 44.384 ;
    END
  END prec_data[66]
  PIN prec_data[67]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 43.968 208.872 44 ;
    END
  END prec_data[67]
  PIN prec_data[68]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 43.584 208.872 43.616 ;
    END
  END prec_data[68]
  PIN prec_data[69]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 43.2 208.872 43.232 ;
    END
  END prec_data[69]
  PIN prec_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 42.816 208.872 42.848 ;
    END
  END prec_data[6]
  PIN prec_data[70]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 42.432 208.872 42.464 ;
    END
  END prec_data[70]
  PIN prec_data[71]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 42.048 208.872 42.08 ;
    END
  END prec_data[71]
  PIN prec_data[72]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 41.664 208.872 41.696 ;
    END
  END prec_data[72]
  PIN prec_data[73]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 41.28 208.872 41.312 ;
    END
  END prec_data[73]
  PIN prec_data[74]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 40.896 208.872 40.928 ;
    END
  END prec_data[74]
  PIN prec_data[75]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 40.512 208.872 40.544 ;
    END
  END prec_data[75]
  PIN prec_data[76]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 40.128 208.872 40.16 ;
    END
  END prec_data[76]
  PIN prec_data[77]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 39.744 208.872 39.776 ;
    END
  END prec_data[77]
  PIN prec_data[78]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 39.36 208.872 39.392 ;
    END
  END prec_data[78]
  PIN prec_data[79]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 38.976 208.872 39.008 ;
    END
  END prec_data[79]
  PIN prec_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 38.592 208.872 38.624 ;
    END
  END prec_data[7]
  PIN prec_data[80]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 38.208 208.872 38.24 ;
    END
  END prec_data[80]
  PIN prec_data[81]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 37.824 208.872 37.856 ;
    END
  END prec_data[81]
  PIN prec_data[82]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 37.44 208.872 37.472 ;
    END
  END prec_data[82]
  PIN prec_data[83]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 37.056 208.872 37.088 ;
    END
  END prec_data[83]
  PIN prec_data[84]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 36.672 208.872 36.704 ;
    END
  END prec_data[84]
  PIN prec_data[85]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 36.288 208.872 36.32 ;
    END
  END prec_data[85]
  PIN prec_data[86]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 35.904 208.872 35.936 ;
    END
  END prec_data[86]
  PIN prec_data[87]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 35.52 208.872 35.552 ;
    END
  END prec_data[87]
  PIN prec_data[88]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 35.136 208.872 35.168 ;
    END
  END prec_data[88]
  PIN prec_data[89]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 34.752 208.872 34.784 ;
    END
  END prec_data[89]
  PIN prec_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 34.368 208.872 34.4 ;
    END
  END prec_data[8]
  PIN prec_data[90]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 33.984 208.872 34.016 ;
    END
  END prec_data[90]
  PIN prec_data[91]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 33.6 208.872 33.632 ;
    END
  END prec_data[91]
  PIN prec_data[92]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 33.216 208.872 33.248 ;
    END
  END prec_data[92]
  PIN prec_data[93]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 32.832 208.872 32.864 ;
    END
  END prec_data[93]
  PIN prec_data[94]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 32.448 208.872 32.48 ;
    END
  END prec_data[94]
  PIN prec_data[95]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 32.064 208.872 32.096 ;
    END
  END prec_data[95]
  PIN prec_data[96]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 31.68 208.872 31.712 ;
    END
  END prec_data[96]
  PIN prec_data[97]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 31.296 208.872 31.328 ;
    END
  END prec_data[97]
  PIN prec_data[98]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 30.912 208.872 30.944 ;
    END
  END prec_data[98]
  PIN prec_data[99]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 30.528 208.872 30.56 ;
    END
  END prec_data[99]
  PIN prec_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 30.144 208.872 30.176 ;
    END
  END prec_data[9]
  PIN prec_exponent[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 29.76 208.872 29.792 ;
    END
  END prec_exponent[0]
  PIN prec_exponent[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 29.376 208.872 29.408 ;
    END
  END prec_exponent[1]
  PIN prec_exponent[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 28.992 208.872 29.024 ;
    END
  END prec_exponent[2]
  PIN prec_exponent[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 28.608 208.872 28.64 ;
    END
  END prec_exponent[3]
  PIN prec_exponent[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 28.224 208.872 28.256 ;
    END
  END prec_exponent[4]
  PIN prec_exponent[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 27.84 208.872 27.872 ;
    END
  END prec_exponent[5]
  PIN prec_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 27.456 208.872 27.488 ;
    END
  END prec_last
  PIN prec_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 27.072 208.872 27.104 ;
    END
  END prec_ready
  PIN prec_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 26.688 208.872 26.72 ;
    END
  END prec_valid
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.08 0 112.104 0.084 ;
    END
  END ring_clk
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.784 0 104.808 0.084 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.928 0 110.952 0.084 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.168 0 105.192 0.084 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.936 0 105.96 0.084 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.008 0 109.032 0.084 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.624 0 108.648 0.084 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.312 0 111.336 0.084 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.392 0 109.416 0.084 ;
    END
  END ring_in_data[7]
  PIN ring_in_frame
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.32 0 106.344 0.084 ;
    END
  END ring_in_frame
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.552 0 105.576 0.084 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.776 0 109.8 0.084 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.472 0 107.496 0.084 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.16 0 110.184 0.084 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.544 0 110.568 0.084 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.856 0 107.88 0.084 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.704 0 106.728 0.084 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.696 0 111.72 0.084 ;
    END
  END ring_out_data[7]
  PIN ring_out_frame
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.088 0 107.112 0.084 ;
    END
  END ring_out_frame
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.24 0 108.264 0.084 ;
    END
  END ring_rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.192 0 90.216 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.928 0 62.952 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.312 0 63.336 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.696 0 63.72 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.08 0 64.104 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.464 0 64.488 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.848 0 64.872 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.232 0 65.256 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.616 0 65.64 0.084 ;
    END
  END scan_in[7]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.648 0 93.672 0.084 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.264 0 93.288 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.88 0 92.904 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.496 0 92.52 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.112 0 92.136 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.728 0 91.752 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.344 0 91.368 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.96 0 90.984 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.576 0 90.6 0.084 ;
    END
  END scan_out[7]
  PIN srs_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 97.728 0.069 97.76 ;
    END
  END srs_data[0]
  PIN srs_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 72.384 0.069 72.416 ;
    END
  END srs_data[10]
  PIN srs_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 72.768 0.069 72.8 ;
    END
  END srs_data[11]
  PIN srs_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 73.152 0.069 73.184 ;
    END
  END srs_data[12]
  PIN srs_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 73.536 0.069 73.568 ;
    END
  END srs_data[13]
  PIN srs_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 73.92 0.069 73.952 ;
    END
  END srs_data[14]
  PIN srs_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 74.304 0.069 74.336 ;
    END
  END srs_data[15]
  PIN srs_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 74.688 0.069 74.72 ;
    END
  END srs_data[16]
  PIN srs_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 75.072 0.069 75.104 ;
    END
  END srs_data[17]
  PIN srs_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 75.456 0.069 75.488 ;
    END
  END srs_data[18]
  PIN srs_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 75.84 0.069 75.872 ;
    END
  END srs_data[19]
  PIN srs_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 76.224 0.069 76.256 ;
    END
  END srs_data[1]
  PIN srs_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 76.608 0.069 76.64 ;
    END
  END srs_data[20]
  PIN srs_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 76.992 0.069 77.024 ;
    END
  END srs_data[21]
  PIN srs_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 77.376 0.069 77.408 ;
    END
  END srs_data[22]
  PIN srs_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 77.76 0.069 77.792 ;
    END
  END srs_data[23]
  PIN srs_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 78.144 0.069 78.176 ;
    END
  END srs_data[24]
  PIN srs_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 78.528 0.069 78.56 ;
    END
  END srs_data[25]
  PIN srs_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 78.912 0.069 78.944 ;
    END
  END srs_data[26]
  PIN srs_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 79.296 0.069 79.328 ;
    END
  END srs_data[27]
  PIN srs_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 79.68 0.069 79.712 ;
    END
  END srs_data[28]
  PIN srs_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 80.064 0.069 80.096 ;
    END
  END srs_data[29]
  PIN srs_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 80.448 0.069 80.48 ;
    END
  END srs_data[2]
  PIN srs_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 80.832 0.069 80.864 ;
    END
  END srs_data[30]
  PIN srs_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 81.216 0.069 81.248 ;
    END
  END srs_data[31]
  PIN srs_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 81.6 0.069 81.632 ;
    END
  END srs_data[32]
  PIN srs_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 81.984 0.069 82.016 ;
    END
  END srs_data[33]
  PIN srs_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 82.368 0.069 82.4 ;
    END
  END srs_data[34]
  PIN srs_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 82.752 0.069 82.784 ;
    END
  END srs_data[35]
  PIN srs_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 83.136 0.069 83.168 ;
    END
  END srs_data[36]
  PIN srs_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 83.52 0.069 83.552 ;
    END
  END srs_data[37]
  PIN srs_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 83.904 0.069 83.936 ;
    END
  END srs_data[38]
  PIN srs_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 84.288 0.069 84.32 ;
    END
  END srs_data[39]
  PIN srs_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 84.672 0.069 84.704 ;
    END
  END srs_data[3]
  PIN srs_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 85.056 0.069 85.088 ;
    END
  END srs_data[40]
  PIN srs_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 85.44 0.069 85.472 ;
    END
  END srs_data[41]
  PIN srs_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 85.824 0.069 85.856 ;
    END
  END srs_data[42]
  PIN srs_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 86.208 0.069 86.24 ;
    END
  END srs_data[43]
  PIN srs_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 86.592 0.069 86.624 ;
    END
  END srs_data[44]
  PIN srs_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 86.976 0.069 87.008 ;
    END
  END srs_data[45]
  PIN srs_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 87.36 0.069 87.392 ;
    END
  END srs_data[46]
  PIN srs_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 87.744 0.069 87.776 ;
    END
  END srs_data[47]
  PIN srs_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 88.128 0.069 88.16 ;
    END
  END srs_data[48]
  PIN srs_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 88.512 0.069 88.544 ;
    END
  END srs_data[49]
  PIN srs_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 88.896 0.069 88.928 ;
    END
  END srs_data[4]
  PIN srs_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 89.28 0.069 89.312 ;
    END
  END srs_data[50]
  PIN srs_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 89.664 0.069 89.696 ;
    END
  END srs_data[51]
  PIN srs_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 90.048 0.069 90.08 ;
    END
  END srs_data[52]
  PIN srs_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 90.432 0.069 90.464 ;
    END
  END srs_data[53]
  PIN srs_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 90.816 0.069 90.848 ;
    END
  END srs_data[54]
  PIN srs_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 91.2 0.069 91.232 ;
    END
  END srs_data[55]
  PIN srs_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 91.584 0.069 91.616 ;
    END
  END srs_data[56]
  PIN srs_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 91.968 0.069 92 ;
    END
  END srs_data[57]
  PIN srs_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 92.352 0.069 92.384 ;
    END
  END srs_data[58]
  PIN srs_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 92.736 0.069 92.768 ;
    END
  END srs_data[59]
  PIN srs_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 93.12 0.069 93.152 ;
    END
  END srs_data[5]
  PIN srs_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 93.504 0.069 93.536 ;
    END
  END srs_data[60]
  PIN srs_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 93.888 0.069 93.92 ;
    END
  END srs_data[61]
  PIN srs_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 94.272 0.069 94.304 ;
    END
  END srs_data[62]
  PIN srs_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 94.656 0.069 94.688 ;
    END
  END srs_data[63]
  PIN srs_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 95.04 0.069 95.072 ;
    END
  END srs_data[6]
  PIN srs_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 95.424 0.069 95.456 ;
    END
  END srs_data[7]
  PIN srs_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 95.808 0.069 95.84 ;
    END
  END srs_data[8]
  PIN srs_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 96.192 0.069 96.224 ;
    END
  END srs_data[9]
  PIN srs_last
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 96.576 0.069 96.608 ;
    END
  END srs_last
  PIN srs_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 96.96 0.069 96.992 ;
    END
  END srs_ready
  PIN srs_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 97.344 0.069 97.376 ;
    END
  END srs_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  197.76 2.151 199.36 138.519 ;
        RECT  176.16 2.151 177.76 138.519 ;
        RECT  154.56 2.151 156.16 138.519 ;
        RECT  132.96 2.151 134.56 138.519 ;
        RECT  111.36 2.151 112.96 138.519 ;
        RECT  89.76 2.151 91.36 138.519 ;
        RECT  68.16 2.151 69.76 138.519 ;
        RECT  46.56 2.151 48.16 138.519 ;
        RECT  24.96 2.151 26.56 138.519 ;
        RECT  3.36 2.151 4.96 138.519 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  200.96 2.151 202.56 138.519 ;
        RECT  179.36 2.151 180.96 138.519 ;
        RECT  157.76 2.151 159.36 138.519 ;
        RECT  136.16 2.151 137.76 138.519 ;
        RECT  114.56 2.151 116.16 138.519 ;
        RECT  92.96 2.151 94.56 138.519 ;
        RECT  71.36 2.151 72.96 138.519 ;
        RECT  49.76 2.151 51.36 138.519 ;
        RECT  28.16 2.151 29.76 138.519 ;
        RECT  6.56 2.151 8.16 138.519 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 208.872 139.919 ;
    LAYER LVTP ;
     RECT  0 0 208.872 139.919 ;
    LAYER RVTN ;
     RECT  0 0 208.872 139.919 ;
    LAYER RVTP ;
     RECT  0 0 208.872 139.919 ;
    LAYER SLVTN ;
     RECT  0 0 208.872 139.919 ;
    LAYER SLVTP ;
     RECT  0 0 208.872 139.919 ;
    LAYER M1 ;
     RECT  0 0 208.872 139.919 ;
    LAYER M2 ;
     RECT  0 0 208.872 139.919 ;
    LAYER M3 ;
     RECT  0 0 208.872 139.919 ;
    LAYER M4 ;
     RECT  0 0 208.872 139.919 ;
    LAYER M5 ;
     RECT  0 0 208.872 139.919 ;
    LAYER M6 ;
     RECT  0 0 208.872 139.919 ;
    LAYER M7 ;
     RECT  0 0 208.872 139.919 ;
    LAYER M8 ;
     RECT  0 0 208.872 139.919 ;
    LAYER M9 ;
     RECT  0 0 208.872 139.919 ;
  END
END mmse_precoder
END LIBRARY
