# Written by tests/cases/link_receiver.py --gap 1.08, from flow/floorplan.cfg
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO link_receiver
  CLASS BLOCK ;
  FOREIGN link_receiver 0 0 ;
  ORIGIN 0 0 ;
  SIZE 73.44 BY 86.4 ;
  SYMMETRY X Y ;
  PIN link_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 85.392 0.192 85.416 ;
    END
  END link_data[15]
  PIN link_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 84.816 0.192 84.84 ;
    END
  END link_data[14]
  PIN link_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 84.192 0.192 84.216 ;
    END
  END link_data[13]
  PIN link_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 83.616 0.192 83.64 ;
    END
  END link_data[12]
  PIN link_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 83.04 0.192 83.064 ;
    END
  END link_data[11]
  PIN link_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 82.464 0.192 82.488 ;
    END
  END link_data[10]
  PIN link_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 81.888 0.192 81.912 ;
    END
  END link_data[9]
  PIN link_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 81.264 0.192 81.288 ;
    END
  END link_data[8]
  PIN link_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 80.688 0.192 80.712 ;
    END
  END link_data[7]
  PIN link_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 80.112 0.192 80.136 ;
    END
  END link_data[6]
  PIN link_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 79.536 0.192 79.56 ;
    END
  END link_data[5]
  PIN link_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 78.96 0.192 78.984 ;
    END
  END link_data[4]
  PIN link_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 78.336 0.192 78.36 ;
    END
  END link_data[3]
  PIN link_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 77.76 0.192 77.784 ;
    END
  END link_data[2]
  PIN link_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 77.184 0.192 77.208 ;
    END
  END link_data[1]
  PIN link_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 76.608 0.192 76.632 ;
    END
  END link_data[0]
  PIN link_valid[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 76.032 0.192 76.056 ;
    END
  END link_valid[0]
  PIN link_sof[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 75.408 0.192 75.432 ;
    END
  END link_sof[0]
  PIN link_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 74.832 0.192 74.856 ;
    END
  END link_data[31]
  PIN link_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 74.256 0.192 74.28 ;
    END
  END link_data[30]
  PIN link_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 73.68 0.192 73.704 ;
    END
  END link_data[29]
  PIN link_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 73.056 0.192 73.08 ;
    END
  END link_data[28]
  PIN link_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 72.48 0.192 72.504 ;
    END
  END link_data[27]
  PIN link_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 71.904 0.192 71.928 ;
    END
  END link_data[26]
  PIN link_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 71.328 0.192 71.352 ;
    END
  END link_data[25]
  PIN link_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 70.752 0.192 70.776 ;
    END
  END link_data[24]
  PIN link_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 70.128 0.192 70.152 ;
    END
  END link_data[23]
  PIN link_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 69.552 0.192 69.576 ;
    END
  END link_data[22]
  PIN link_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 68.976 0.192 69 ;
    END
  END link_data[21]
  PIN link_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 68.4 0.192 68.424 ;
    END
  END link_data[20]
  PIN link_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 67.824 0.192 67.848 ;
    END
  END link_data[19]
  PIN link_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 67.2 0.192 67.224 ;
    END
  END link_data[18]
  PIN link_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 66.624 0.192 66.648 ;
    END
  END link_data[17]
  PIN link_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 66.048 0.192 66.072 ;
    END
  END link_data[16]
  PIN link_valid[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 65.472 0.192 65.496 ;
    END
  END link_valid[1]
  PIN link_sof[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 64.896 0.192 64.92 ;
    END
  END link_sof[1]
  PIN link_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 64.272 0.192 64.296 ;
    END
  END link_data[47]
  PIN link_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 63.696 0.192 63.72 ;
    END
  END link_data[46]
  PIN link_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 63.12 0.192 63.144 ;
    END
  END link_data[45]
  PIN link_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 62.544 0.192 62.568 ;
    END
  END link_data[44]
  PIN link_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 61.92 0.192 61.944 ;
    END
  END link_data[43]
  PIN link_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 61.344 0.192 61.368 ;
    END
  END link_data[42]
  PIN link_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 60.768 0.192 60.792 ;
    END
  END link_data[41]
  PIN link_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 60.192 0.192 60.216 ;
    END
  END link_data[40]
  PIN link_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 59.616 0.192 59.64 ;
    END
  END link_data[39]
  PIN link_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 58.992 0.192 59.016 ;
    END
  END link_data[38]
  PIN link_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 58.416 0.192 58.44 ;
    END
  END link_data[37]
  PIN link_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 57.84 0.192 57.864 ;
    END
  END link_data[36]
  PIN link_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 57.264 0.192 57.288 ;
    END
  END link_data[35]
  PIN link_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 56.688 0.192 56.712 ;
    END
  END link_data[34]
  PIN link_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 56.064 0.192 56.088 ;
    END
  END link_data[33]
  PIN link_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 55.488 0.192 55.512 ;
    END
  END link_data[32]
  PIN link_valid[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 54.912 0.192 54.936 ;
    END
  END link_valid[2]
  PIN link_sof[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 54.336 0.192 54.36 ;
    END
  END link_sof[2]
  PIN link_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 53.76 0.192 53.784 ;
    END
  END link_data[63]
  PIN link_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 53.136 0.192 53.16 ;
    END
  END link_data[62]
  PIN link_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 52.56 0.192 52.584 ;
    END
  END link_data[61]
  PIN link_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 51.984 0.192 52.008 ;
    END
  END link_data[60]
  PIN link_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 51.408 0.192 51.432 ;
    END
  END link_data[59]
  PIN link_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 50.784 0.192 50.808 ;
    END
  END link_data[58]
  PIN link_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 50.208 0.192 50.232 ;
    END
  END link_data[57]
  PIN link_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 49.632 0.192 49.656 ;
    END
  END link_data[56]
  PIN link_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 49.056 0.192 49.08 ;
    END
  END link_data[55]
  PIN link_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 48.48 0.192 48.504 ;
    END
  END link_data[54]
  PIN link_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 47.856 0.192 47.88 ;
    END
  END link_data[53]
  PIN link_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 47.28 0.192 47.304 ;
    END
  END link_data[52]
  PIN link_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 46.704 0.192 46.728 ;
    END
  END link_data[51]
  PIN link_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 46.128 0.192 46.152 ;
    END
  END link_data[50]
  PIN link_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 45.552 0.192 45.576 ;
    END
  END link_data[49]
  PIN link_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 44.928 0.192 44.952 ;
    END
  END link_data[48]
  PIN link_valid[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 44.352 0.192 44.376 ;
    END
  END link_valid[3]
  PIN link_sof[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 43.776 0.192 43.8 ;
    END
  END link_sof[3]
  PIN link_data[79]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 43.2 0.192 43.224 ;
    END
  END link_data[79]
  PIN link_data[78]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 42.624 0.192 42.648 ;
    END
  END link_data[78]
  PIN link_data[77]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 42 0.192 42.024 ;
    END
  END link_data[77]
  PIN link_data[76]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 41.424 0.192 41.448 ;
    END
  END link_data[76]
  PIN link_data[75]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 40.848 0.192 40.872 ;
    END
  END link_data[75]
  PIN link_data[74]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 40.272 0.192 40.296 ;
    END
  END link_data[74]
  PIN link_data[73]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 39.648 0.192 39.672 ;
    END
  END link_data[73]
  PIN link_data[72]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 39.072 0.192 39.096 ;
    END
  END link_data[72]
  PIN link_data[71]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 38.496 0.192 38.52 ;
    END
  END link_data[71]
  PIN link_data[70]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 37.92 0.192 37.944 ;
    END
  END link_data[70]
  PIN link_data[69]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 37.344 0.192 37.368 ;
    END
  END link_data[69]
  PIN link_data[68]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 36.72 0.192 36.744 ;
    END
  END link_data[68]
  PIN link_data[67]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 36.144 0.192 36.168 ;
    END
  END link_data[67]
  PIN link_data[66]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 35.568 0.192 35.592 ;
    END
  END link_data[66]
  PIN link_data[65]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 34.992 0.192 35.016 ;
    END
  END link_data[65]
  PIN link_data[64]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 34.416 0.192 34.44 ;
    END
  END link_data[64]
  PIN link_valid[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 33.792 0.192 33.816 ;
    END
  END link_valid[4]
  PIN link_sof[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 33.216 0.192 33.24 ;
    END
  END link_sof[4]
  PIN link_data[95]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 32.64 0.192 32.664 ;
    END
  END link_data[95]
  PIN link_data[94]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 32.064 0.192 32.088 ;
    END
  END link_data[94]
  PIN link_data[93]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 31.488 0.192 31.512 ;
    END
  END link_data[93]
  PIN link_data[92]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 30.864 0.192 30.888 ;
    END
  END link_data[92]
  PIN link_data[91]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 30.288 0.192 30.312 ;
    END
  END link_data[91]
  PIN link_data[90]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 29.712 0.192 29.736 ;
    END
  END link_data[90]
  PIN link_data[89]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 29.136 0.192 29.16 ;
    END
  END link_data[89]
  PIN link_data[88]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 28.512 0.192 28.536 ;
    END
  END link_data[88]
  PIN link_data[87]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 27.936 0.192 27.96 ;
    END
  END link_data[87]
  PIN link_data[86]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 27.36 0.192 27.384 ;
    END
  END link_data[86]
  PIN link_data[85]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 26.784 0.192 26.808 ;
    END
  END link_data[85]
  PIN link_data[84]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 26.208 0.192 26.232 ;
    END
  END link_data[84]
  PIN link_data[83]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 25.584 0.192 25.608 ;
    END
  END link_data[83]
  PIN link_data[82]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 25.008 0.192 25.032 ;
    END
  END link_data[82]
  PIN link_data[81]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 24.432 0.192 24.456 ;
    END
  END link_data[81]
  PIN link_data[80]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 23.856 0.192 23.88 ;
    END
  END link_data[80]
  PIN link_valid[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 23.28 0.192 23.304 ;
    END
  END link_valid[5]
  PIN link_sof[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 22.656 0.192 22.68 ;
    END
  END link_sof[5]
  PIN link_data[111]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 22.08 0.192 22.104 ;
    END
  END link_data[111]
  PIN link_data[110]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 21.504 0.192 21.528 ;
    END
  END link_data[110]
  PIN link_data[109]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 20.928 0.192 20.952 ;
    END
  END link_data[109]
  PIN link_data[108]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 20.352 0.192 20.376 ;
    END
  END link_data[108]
  PIN link_data[107]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 19.728 0.192 19.752 ;
    END
  END link_data[107]
  PIN link_data[106]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 19.152 0.192 19.176 ;
    END
  END link_data[106]
  PIN link_data[105]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 18.576 0.192 18.6 ;
    END
  END link_data[105]
  PIN link_data[104]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 18 0.192 18.024 ;
    END
  END link_data[104]
  PIN link_data[103]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 17.376 0.192 17.4 ;
    END
  END link_data[103]
  PIN link_data[102]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 16.8 0.192 16.824 ;
    END
  END link_data[102]
  PIN link_data[101]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 16.224 0.192 16.248 ;
    END
  END link_data[101]
  PIN link_data[100]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 15.648 0.192 15.672 ;
    END
  END link_data[100]
  PIN link_data[99]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 15.072 0.192 15.096 ;
    END
  END link_data[99]
  PIN link_data[98]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 14.448 0.192 14.472 ;
    END
  END link_data[98]
  PIN link_data[97]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 13.872 0.192 13.896 ;
    END
  END link_data[97]
  PIN link_data[96]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 13.296 0.192 13.32 ;
    END
  END link_data[96]
  PIN link_valid[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 12.72 0.192 12.744 ;
    END
  END link_valid[6]
  PIN link_sof[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 12.144 0.192 12.168 ;
    END
  END link_sof[6]
  PIN link_data[127]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 11.52 0.192 11.544 ;
    END
  END link_data[127]
  PIN link_data[126]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 10.944 0.192 10.968 ;
    END
  END link_data[126]
  PIN link_data[125]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 10.368 0.192 10.392 ;
    END
  END link_data[125]
  PIN link_data[124]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 9.792 0.192 9.816 ;
    END
  END link_data[124]
  PIN link_data[123]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 9.216 0.192 9.24 ;
    END
  END link_data[123]
  PIN link_data[122]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 8.592 0.192 8.616 ;
    END
  END link_data[122]
  PIN link_data[121]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 8.016 0.192 8.04 ;
    END
  END link_data[121]
  PIN link_data[120]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 7.44 0.192 7.464 ;
    END
  END link_data[120]
  PIN link_data[119]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 6.864 0.192 6.888 ;
    END
  END link_data[119]
  PIN link_data[118]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 6.24 0.192 6.264 ;
    END
  END link_data[118]
  PIN link_data[117]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 5.664 0.192 5.688 ;
    END
  END link_data[117]
  PIN link_data[116]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 5.088 0.192 5.112 ;
    END
  END link_data[116]
  PIN link_data[115]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 4.512 0.192 4.536 ;
    END
  END link_data[115]
  PIN link_data[114]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 3.936 0.192 3.96 ;
    END
  END link_data[114]
  PIN link_data[113]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 3.312 0.192 3.336 ;
    END
  END link_data[113]
  PIN link_data[112]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 2.736 0.192 2.76 ;
    END
  END link_data[112]
  PIN link_valid[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 2.16 0.192 2.184 ;
    END
  END link_valid[7]
  PIN link_sof[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1.584 0.192 1.608 ;
    END
  END link_sof[7]
  PIN link_bc0
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1.008 0.192 1.032 ;
    END
  END link_bc0
  PIN link_data[143]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0.984 0 1.008 0.192 ;
    END
  END link_data[143]
  PIN link_data[142]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.464 0 1.488 0.192 ;
    END
  END link_data[142]
  PIN link_data[141]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.992 0 2.016 0.192 ;
    END
  END link_data[141]
  PIN link_data[140]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.472 0 2.496 0.192 ;
    END
  END link_data[140]
  PIN link_data[139]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3 0 3.024 0.192 ;
    END
  END link_data[139]
  PIN link_data[138]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.48 0 3.504 0.192 ;
    END
  END link_data[138]
  PIN link_data[137]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.008 0 4.032 0.192 ;
    END
  END link_data[137]
  PIN link_data[136]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.488 0 4.512 0.192 ;
    END
  END link_data[136]
  PIN link_data[135]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.968 0 4.992 0.192 ;
    END
  END link_data[135]
  PIN link_data[134]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.496 0 5.52 0.192 ;
    END
  END link_data[134]
  PIN link_data[133]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.976 0 6 0.192 ;
    END
  END link_data[133]
  PIN link_data[132]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.504 0 6.528 0.192 ;
    END
  END link_data[132]
  PIN link_data[131]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.984 0 7.008 0.192 ;
    END
  END link_data[131]
  PIN link_data[130]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.464 0 7.488 0.192 ;
    END
  END link_data[130]
  PIN link_data[129]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.992 0 8.016 0.192 ;
    END
  END link_data[129]
  PIN link_data[128]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.472 0 8.496 0.192 ;
    END
  END link_data[128]
  PIN link_valid[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9 0 9.024 0.192 ;
    END
  END link_valid[8]
  PIN link_sof[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.48 0 9.504 0.192 ;
    END
  END link_sof[8]
  PIN link_data[159]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.96 0 9.984 0.192 ;
    END
  END link_data[159]
  PIN link_data[158]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.488 0 10.512 0.192 ;
    END
  END link_data[158]
  PIN link_data[157]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.968 0 10.992 0.192 ;
    END
  END link_data[157]
  PIN link_data[156]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.496 0 11.52 0.192 ;
    END
  END link_data[156]
  PIN link_data[155]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.976 0 12 0.192 ;
    END
  END link_data[155]
  PIN link_data[154]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.456 0 12.48 0.192 ;
    END
  END link_data[154]
  PIN link_data[153]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.984 0 13.008 0.192 ;
    END
  END link_data[153]
  PIN link_data[152]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 13.464 0 13.488 0.192 ;
    END
  END link_data[152]
  PIN link_data[151]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 13.992 0 14.016 0.192 ;
    END
  END link_data[151]
  PIN link_data[150]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 14.472 0 14.496 0.192 ;
    END
  END link_data[150]
  PIN link_data[149]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15 0 15.024 0.192 ;
    END
  END link_data[149]
  PIN link_data[148]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15.48 0 15.504 0.192 ;
    END
  END link_data[148]
  PIN link_data[147]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15.96 0 15.984 0.192 ;
    END
  END link_data[147]
  PIN link_data[146]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 16.488 0 16.512 0.192 ;
    END
  END link_data[146]
  PIN link_data[145]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 16.968 0 16.992 0.192 ;
    END
  END link_data[145]
  PIN link_data[144]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 17.496 0 17.52 0.192 ;
    END
  END link_data[144]
  PIN link_valid[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 17.976 0 18 0.192 ;
    END
  END link_valid[9]
  PIN link_sof[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 18.456 0 18.48 0.192 ;
    END
  END link_sof[9]
  PIN link_data[175]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 18.984 0 19.008 0.192 ;
    END
  END link_data[175]
  PIN link_data[174]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.464 0 19.488 0.192 ;
    END
  END link_data[174]
  PIN link_data[173]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.992 0 20.016 0.192 ;
    END
  END link_data[173]
  PIN link_data[172]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.472 0 20.496 0.192 ;
    END
  END link_data[172]
  PIN link_data[171]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.952 0 20.976 0.192 ;
    END
  END link_data[171]
  PIN link_data[170]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 21.48 0 21.504 0.192 ;
    END
  END link_data[170]
  PIN link_data[169]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 21.96 0 21.984 0.192 ;
    END
  END link_data[169]
  PIN link_data[168]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 22.488 0 22.512 0.192 ;
    END
  END link_data[168]
  PIN link_data[167]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 22.968 0 22.992 0.192 ;
    END
  END link_data[167]
  PIN link_data[166]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 23.448 0 23.472 0.192 ;
    END
  END link_data[166]
  PIN link_data[165]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 23.976 0 24 0.192 ;
    END
  END link_data[165]
  PIN link_data[164]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 24.456 0 24.48 0.192 ;
    END
  END link_data[164]
  PIN link_data[163]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 24.984 0 25.008 0.192 ;
    END
  END link_data[163]
  PIN link_data[162]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 25.464 0 25.488 0.192 ;
    END
  END link_data[162]
  PIN link_data[161]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 25.944 0 25.968 0.192 ;
    END
  END link_data[161]
  PIN link_data[160]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 26.472 0 26.496 0.192 ;
    END
  END link_data[160]
  PIN link_valid[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 26.952 0 26.976 0.192 ;
    END
  END link_valid[10]
  PIN link_sof[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 27.48 0 27.504 0.192 ;
    END
  END link_sof[10]
  PIN link_data[191]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 27.96 0 27.984 0.192 ;
    END
  END link_data[191]
  PIN link_data[190]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 28.488 0 28.512 0.192 ;
    END
  END link_data[190]
  PIN link_data[189]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 28.968 0 28.992 0.192 ;
    END
  END link_data[189]
  PIN link_data[188]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 29.448 0 29.472 0.192 ;
    END
  END link_data[188]
  PIN link_data[187]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 29.976 0 30 0.192 ;
    END
  END link_data[187]
  PIN link_data[186]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 30.456 0 30.48 0.192 ;
    END
  END link_data[186]
  PIN link_data[185]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 30.984 0 31.008 0.192 ;
    END
  END link_data[185]
  PIN link_data[184]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 31.464 0 31.488 0.192 ;
    END
  END link_data[184]
  PIN link_data[183]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 31.944 0 31.968 0.192 ;
    END
  END link_data[183]
  PIN link_data[182]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 32.472 0 32.496 0.192 ;
    END
  END link_data[182]
  PIN link_data[181]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 32.952 0 32.976 0.192 ;
    END
  END link_data[181]
  PIN link_data[180]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 33.48 0 33.504 0.192 ;
    END
  END link_data[180]
  PIN link_data[179]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 33.96 0 33.984 0.192 ;
    END
  END link_data[179]
  PIN link_data[178]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 34.44 0 34.464 0.192 ;
    END
  END link_data[178]
  PIN link_data[177]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 34.968 0 34.992 0.192 ;
    END
  END link_data[177]
  PIN link_data[176]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 35.448 0 35.472 0.192 ;
    END
  END link_data[176]
  PIN link_valid[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 35.976 0 36 0.192 ;
    END
  END link_valid[11]
  PIN link_sof[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 36.456 0 36.48 0.192 ;
    END
  END link_sof[11]
  PIN link_data[207]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 36.936 0 36.96 0.192 ;
    END
  END link_data[207]
  PIN link_data[206]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 37.464 0 37.488 0.192 ;
    END
  END link_data[206]
  PIN link_data[205]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 37.944 0 37.968 0.192 ;
    END
  END link_data[205]
  PIN link_data[204]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 38.472 0 38.496 0.192 ;
    END
  END link_data[204]
  PIN link_data[203]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 38.952 0 38.976 0.192 ;
    END
  END link_data[203]
  PIN link_data[202]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 39.432 0 39.456 0.192 ;
    END
  END link_data[202]
  PIN link_data[201]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 39.96 0 39.984 0.192 ;
    END
  END link_data[201]
  PIN link_data[200]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 40.44 0 40.464 0.192 ;
    END
  END link_data[200]
  PIN link_data[199]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 40.968 0 40.992 0.192 ;
    END
  END link_data[199]
  PIN link_data[198]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 41.448 0 41.472 0.192 ;
    END
  END link_data[198]
  PIN link_data[197]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 41.976 0 42 0.192 ;
    END
  END link_data[197]
  PIN link_data[196]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 42.456 0 42.48 0.192 ;
    END
  END link_data[196]
  PIN link_data[195]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 42.936 0 42.96 0.192 ;
    END
  END link_data[195]
  PIN link_data[194]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 43.464 0 43.488 0.192 ;
    END
  END link_data[194]
  PIN link_data[193]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 43.944 0 43.968 0.192 ;
    END
  END link_data[193]
  PIN link_data[192]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 44.472 0 44.496 0.192 ;
    END
  END link_data[192]
  PIN link_valid[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 44.952 0 44.976 0.192 ;
    END
  END link_valid[12]
  PIN link_sof[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 45.432 0 45.456 0.192 ;
    END
  END link_sof[12]
  PIN link_data[223]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 45.96 0 45.984 0.192 ;
    END
  END link_data[223]
  PIN link_data[222]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 46.44 0 46.464 0.192 ;
    END
  END link_data[222]
  PIN link_data[221]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 46.968 0 46.992 0.192 ;
    END
  END link_data[221]
  PIN link_data[220]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 47.448 0 47.472 0.192 ;
    END
  END link_data[220]
  PIN link_data[219]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 47.928 0 47.952 0.192 ;
    END
  END link_data[219]
  PIN link_data[218]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 48.456 0 48.48 0.192 ;
    END
  END link_data[218]
  PIN link_data[217]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 48.936 0 48.96 0.192 ;
    END
  END link_data[217]
  PIN link_data[216]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 49.464 0 49.488 0.192 ;
    END
  END link_data[216]
  PIN link_data[215]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 49.944 0 49.968 0.192 ;
    END
  END link_data[215]
  PIN link_data[214]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 50.424 0 50.448 0.192 ;
    END
  END link_data[214]
  PIN link_data[213]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 50.952 0 50.976 0.192 ;
    END
  END link_data[213]
  PIN link_data[212]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 51.432 0 51.456 0.192 ;
    END
  END link_data[212]
  PIN link_data[211]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 51.96 0 51.984 0.192 ;
    END
  END link_data[211]
  PIN link_data[210]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 52.44 0 52.464 0.192 ;
    END
  END link_data[210]
  PIN link_data[209]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 52.968 0 52.992 0.192 ;
    END
  END link_data[209]
  PIN link_data[208]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 53.448 0 53.472 0.192 ;
    END
  END link_data[208]
  PIN link_valid[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 53.928 0 53.952 0.192 ;
    END
  END link_valid[13]
  PIN link_sof[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 54.456 0 54.48 0.192 ;
    END
  END link_sof[13]
  PIN link_data[239]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 54.936 0 54.96 0.192 ;
    END
  END link_data[239]
  PIN link_data[238]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 55.464 0 55.488 0.192 ;
    END
  END link_data[238]
  PIN link_data[237]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 55.944 0 55.968 0.192 ;
    END
  END link_data[237]
  PIN link_data[236]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 56.424 0 56.448 0.192 ;
    END
  END link_data[236]
  PIN link_data[235]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 56.952 0 56.976 0.192 ;
    END
  END link_data[235]
  PIN link_data[234]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 57.432 0 57.456 0.192 ;
    END
  END link_data[234]
  PIN link_data[233]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 57.96 0 57.984 0.192 ;
    END
  END link_data[233]
  PIN link_data[232]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 58.44 0 58.464 0.192 ;
    END
  END link_data[232]
  PIN link_data[231]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 58.92 0 58.944 0.192 ;
    END
  END link_data[231]
  PIN link_data[230]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 59.448 0 59.472 0.192 ;
    END
  END link_data[230]
  PIN link_data[229]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 59.928 0 59.952 0.192 ;
    END
  END link_data[229]
  PIN link_data[228]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 60.456 0 60.48 0.192 ;
    END
  END link_data[228]
  PIN link_data[227]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 60.936 0 60.96 0.192 ;
    END
  END link_data[227]
  PIN link_data[226]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 61.416 0 61.44 0.192 ;
    END
  END link_data[226]
  PIN link_data[225]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 61.944 0 61.968 0.192 ;
    END
  END link_data[225]
  PIN link_data[224]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 62.424 0 62.448 0.192 ;
    END
  END link_data[224]
  PIN link_valid[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 62.952 0 62.976 0.192 ;
    END
  END link_valid[14]
  PIN link_sof[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 63.432 0 63.456 0.192 ;
    END
  END link_sof[14]
  PIN link_data[255]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 63.912 0 63.936 0.192 ;
    END
  END link_data[255]
  PIN link_data[254]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 64.44 0 64.464 0.192 ;
    END
  END link_data[254]
  PIN link_data[253]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 64.92 0 64.944 0.192 ;
    END
  END link_data[253]
  PIN link_data[252]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 65.448 0 65.472 0.192 ;
    END
  END link_data[252]
  PIN link_data[251]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 65.928 0 65.952 0.192 ;
    END
  END link_data[251]
  PIN link_data[250]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 66.456 0 66.48 0.192 ;
    END
  END link_data[250]
  PIN link_data[249]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 66.936 0 66.96 0.192 ;
    END
  END link_data[249]
  PIN link_data[248]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 67.416 0 67.44 0.192 ;
    END
  END link_data[248]
  PIN link_data[247]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 67.944 0 67.968 0.192 ;
    END
  END link_data[247]
  PIN link_data[246]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 68.424 0 68.448 0.192 ;
    END
  END link_data[246]
  PIN link_data[245]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 68.952 0 68.976 0.192 ;
    END
  END link_data[245]
  PIN link_data[244]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 69.432 0 69.456 0.192 ;
    END
  END link_data[244]
  PIN link_data[243]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 69.912 0 69.936 0.192 ;
    END
  END link_data[243]
  PIN link_data[242]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 70.44 0 70.464 0.192 ;
    END
  END link_data[242]
  PIN link_data[241]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 70.92 0 70.944 0.192 ;
    END
  END link_data[241]
  PIN link_data[240]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 71.448 0 71.472 0.192 ;
    END
  END link_data[240]
  PIN link_valid[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 71.928 0 71.952 0.192 ;
    END
  END link_valid[15]
  PIN link_sof[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 72.408 0 72.432 0.192 ;
    END
  END link_sof[15]
  OBS
    LAYER M1 ;
      RECT 0 0 73.44 86.4 ;
    LAYER M2 ;
      RECT 0 0 73.44 86.4 ;
    LAYER M3 ;
      RECT 0 0 73.44 86.4 ;
    LAYER M4 ;
      RECT 0.384 0.384 73.44 86.4 ;
    LAYER M5 ;
      RECT 0.384 0.384 73.44 86.4 ;
    LAYER M6 ;
      RECT 0 0 73.44 86.4 ;
    LAYER M7 ;
      RECT 0 0 73.44 86.4 ;
  END
END link_receiver

END LIBRARY
