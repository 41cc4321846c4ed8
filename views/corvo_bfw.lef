# Corvo-BFW abstract, written by flow/views_lef.tcl (make views) from the routed database
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO corvo_bfw
  FOREIGN corvo_bfw 0 0 ;
  CLASS BLOCK ;
  SIZE 264.384 BY 190.08 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT  128.592 189.996 128.616 190.08 ;
    END
  END clk
  PIN ring_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT  92.304 189.996 92.328 190.08 ;
    END
  END ring_clk
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.488 189.996 91.512 190.08 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.584 189.996 97.608 190.08 ;
    END
  END ring_in_data[10]
  PIN ring_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.68 189.996 97.704 190.08 ;
    END
  END ring_in_data[11]
  PIN ring_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.912 189.996 96.936 190.08 ;
    END
  END ring_in_data[12]
  PIN ring_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.008 189.996 97.032 190.08 ;
    END
  END ring_in_data[13]
  PIN ring_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.2 189.996 97.224 190.08 ;
    END
  END ring_in_data[14]
  PIN ring_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.336 189.996 96.36 190.08 ;
    END
  END ring_in_data[15]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.016 189.996 92.04 190.08 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.496 189.996 92.52 190.08 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.56 189.996 94.584 190.08 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.24 189.996 96.264 190.08 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.904 189.996 95.928 190.08 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.624 189.996 96.648 190.08 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96 189.996 96.024 190.08 ;
    END
  END ring_in_data[7]
  PIN ring_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.816 189.996 96.84 190.08 ;
    END
  END ring_in_data[8]
  PIN ring_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.104 189.996 97.128 190.08 ;
    END
  END ring_in_data[9]
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.528 189.996 96.552 190.08 ;
    END
  END ring_in_valid
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.984 189.996 94.008 190.08 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.536 189.996 91.56 190.08 ;
    END
  END ring_out_data[10]
  PIN ring_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.4 189.996 92.424 190.08 ;
    END
  END ring_out_data[11]
  PIN ring_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.616 189.996 95.64 190.08 ;
    END
  END ring_out_data[12]
  PIN ring_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.432 189.996 96.456 190.08 ;
    END
  END ring_out_data[13]
  PIN ring_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.04 189.996 95.064 190.08 ;
    END
  END ring_out_data[14]
  PIN ring_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.168 189.996 99.192 190.08 ;
    END
  END ring_out_data[15]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.976 189.996 93 190.08 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.36 189.996 93.384 190.08 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.464 189.996 94.488 190.08 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.944 189.996 94.968 190.08 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.512 189.996 100.536 190.08 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.656 189.996 94.68 190.08 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.84 189.996 99.864 190.08 ;
    END
  END ring_out_data[7]
  PIN ring_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.296 189.996 91.32 190.08 ;
    END
  END ring_out_data[8]
  PIN ring_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.72 189.996 90.744 190.08 ;
    END
  END ring_out_data[9]
  PIN ring_out_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.84 189.996 105.864 190.08 ;
    END
  END ring_out_ready
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.256 189.996 98.28 190.08 ;
    END
  END ring_out_valid
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.024 189.996 105.048 190.08 ;
    END
  END ring_rst_n
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.304 189.996 128.328 190.08 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  221.856 189.996 221.88 190.08 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.096 189.996 138.12 190.08 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.192 189.996 138.216 190.08 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.024 189.996 141.048 190.08 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.48 189.996 150.504 190.08 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  159.696 189.996 159.72 190.08 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  167.232 189.996 167.256 190.08 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  174 189.996 174.024 190.08 ;
    END
  END scan_in[15]
  PIN scan_in[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.288 189.996 138.312 190.08 ;
    END
  END scan_in[16]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.384 189.996 138.408 190.08 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.48 189.996 138.504 190.08 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.576 189.996 138.6 190.08 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.672 189.996 138.696 190.08 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.768 189.996 138.792 190.08 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.864 189.996 138.888 190.08 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.96 189.996 138.984 190.08 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.008 189.996 139.032 190.08 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.104 189.996 139.128 190.08 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.2 189.996 139.224 190.08 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.832 189.996 140.856 190.08 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.664 189.996 149.688 190.08 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.184 189.996 155.208 190.08 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.44 189.996 157.464 190.08 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.256 189.996 170.28 190.08 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  226.848 189.996 226.872 190.08 ;
    END
  END scan_out[15]
  PIN scan_out[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.296 189.996 139.32 190.08 ;
    END
  END scan_out[16]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.392 189.996 139.416 190.08 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.488 189.996 139.512 190.08 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.584 189.996 139.608 190.08 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.68 189.996 139.704 190.08 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.776 189.996 139.8 190.08 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.872 189.996 139.896 190.08 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.968 189.996 139.992 190.08 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.064 189.996 140.088 190.08 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.16 189.996 140.184 190.08 ;
    END
  END scan_out[9]
  PIN sounding_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.456 0.084 3.48 ;
    END
  END sounding_tdata[0]
  PIN sounding_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.52 0.084 11.544 ;
    END
  END sounding_tdata[10]
  PIN sounding_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.712 0.084 11.736 ;
    END
  END sounding_tdata[11]
  PIN sounding_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.144 0.084 12.168 ;
    END
  END sounding_tdata[12]
  PIN sounding_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.24 0.084 12.264 ;
    END
  END sounding_tdata[13]
  PIN sounding_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.824 0.084 13.848 ;
    END
  END sounding_tdata[14]
  PIN sounding_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.488 0.084 19.512 ;
    END
  END sounding_tdata[15]
  PIN sounding_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.464 0.084 4.488 ;
    END
  END sounding_tdata[16]
  PIN sounding_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.656 0.084 4.68 ;
    END
  END sounding_tdata[17]
  PIN sounding_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.752 0.084 4.776 ;
    END
  END sounding_tdata[18]
  PIN sounding_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.376 0.084 5.4 ;
    END
  END sounding_tdata[19]
  PIN sounding_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.984 0.084 4.008 ;
    END
  END sounding_tdata[1]
  PIN sounding_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.848 0.084 4.872 ;
    END
  END sounding_tdata[20]
  PIN sounding_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.992 0.084 5.016 ;
    END
  END sounding_tdata[21]
  PIN sounding_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.76 0.084 5.784 ;
    END
  END sounding_tdata[22]
  PIN sounding_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.336 0.084 6.36 ;
    END
  END sounding_tdata[23]
  PIN sounding_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.872 0.084 19.896 ;
    END
  END sounding_tdata[24]
  PIN sounding_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.784 0.084 20.808 ;
    END
  END sounding_tdata[25]
  PIN sounding_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.128 0.084 10.152 ;
    END
  END sounding_tdata[26]
  PIN sounding_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.56 0.084 10.584 ;
    END
  END sounding_tdata[27]
  PIN sounding_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.04 0.084 11.064 ;
    END
  END sounding_tdata[28]
  PIN sounding_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.328 0.084 11.352 ;
    END
  END sounding_tdata[29]
  PIN sounding_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.696 0.084 3.72 ;
    END
  END sounding_tdata[2]
  PIN sounding_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.424 0.084 11.448 ;
    END
  END sounding_tdata[30]
  PIN sounding_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18 0.084 18.024 ;
    END
  END sounding_tdata[31]
  PIN sounding_tdata[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.536 0.084 79.56 ;
    END
  END sounding_tdata[32]
  PIN sounding_tdata[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.816 0.084 78.84 ;
    END
  END sounding_tdata[33]
  PIN sounding_tdata[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.912 0.084 78.936 ;
    END
  END sounding_tdata[34]
  PIN sounding_tdata[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.952 0.084 71.976 ;
    END
  END sounding_tdata[35]
  PIN sounding_tdata[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.616 0.084 77.64 ;
    END
  END sounding_tdata[36]
  PIN sounding_tdata[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.088 0.084 71.112 ;
    END
  END sounding_tdata[37]
  PIN sounding_tdata[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.248 0.084 73.272 ;
    END
  END sounding_tdata[38]
  PIN sounding_tdata[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.432 0.084 72.456 ;
    END
  END sounding_tdata[39]
  PIN sounding_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.6 0.084 3.624 ;
    END
  END sounding_tdata[3]
  PIN sounding_tdata[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.856 0.084 53.88 ;
    END
  END sounding_tdata[40]
  PIN sounding_tdata[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.88 0.084 50.904 ;
    END
  END sounding_tdata[41]
  PIN sounding_tdata[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.656 0.084 52.68 ;
    END
  END sounding_tdata[42]
  PIN sounding_tdata[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.368 0.084 52.392 ;
    END
  END sounding_tdata[43]
  PIN sounding_tdata[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.888 0.084 51.912 ;
    END
  END sounding_tdata[44]
  PIN sounding_tdata[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.696 0.084 51.72 ;
    END
  END sounding_tdata[45]
  PIN sounding_tdata[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.952 0.084 59.976 ;
    END
  END sounding_tdata[46]
  PIN sounding_tdata[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.68 0.084 49.704 ;
    END
  END sounding_tdata[47]
  PIN sounding_tdata[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.592 0.084 80.616 ;
    END
  END sounding_tdata[48]
  PIN sounding_tdata[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.528 0.084 78.552 ;
    END
  END sounding_tdata[49]
  PIN sounding_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.504 0.084 3.528 ;
    END
  END sounding_tdata[4]
  PIN sounding_tdata[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.24 0.084 78.264 ;
    END
  END sounding_tdata[50]
  PIN sounding_tdata[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.968 0.084 73.992 ;
    END
  END sounding_tdata[51]
  PIN sounding_tdata[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.416 0.084 76.44 ;
    END
  END sounding_tdata[52]
  PIN sounding_tdata[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.96 0.084 72.984 ;
    END
  END sounding_tdata[53]
  PIN sounding_tdata[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.456 0.084 75.48 ;
    END
  END sounding_tdata[54]
  PIN sounding_tdata[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.768 0.084 72.792 ;
    END
  END sounding_tdata[55]
  PIN sounding_tdata[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.448 0.084 56.472 ;
    END
  END sounding_tdata[56]
  PIN sounding_tdata[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.224 0.084 58.248 ;
    END
  END sounding_tdata[57]
  PIN sounding_tdata[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.968 0.084 55.992 ;
    END
  END sounding_tdata[58]
  PIN sounding_tdata[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.056 0.084 55.08 ;
    END
  END sounding_tdata[59]
  PIN sounding_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.792 0.084 3.816 ;
    END
  END sounding_tdata[5]
  PIN sounding_tdata[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.48 0.084 54.504 ;
    END
  END sounding_tdata[60]
  PIN sounding_tdata[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.048 0.084 54.072 ;
    END
  END sounding_tdata[61]
  PIN sounding_tdata[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.376 0.084 53.4 ;
    END
  END sounding_tdata[62]
  PIN sounding_tdata[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.088 0.084 53.112 ;
    END
  END sounding_tdata[63]
  PIN sounding_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.888 0.084 3.912 ;
    END
  END sounding_tdata[6]
  PIN sounding_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.56 0.084 4.584 ;
    END
  END sounding_tdata[7]
  PIN sounding_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.416 0.084 16.44 ;
    END
  END sounding_tdata[8]
  PIN sounding_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.224 0.084 16.248 ;
    END
  END sounding_tdata[9]
  PIN sounding_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 180.912 0.084 180.936 ;
    END
  END sounding_tlast
  PIN sounding_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 181.296 0.084 181.32 ;
    END
  END sounding_tready
  PIN sounding_tuser[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 168.576 0.084 168.6 ;
    END
  END sounding_tuser[0]
  PIN sounding_tuser[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 181.008 0.084 181.032 ;
    END
  END sounding_tuser[1]
  PIN sounding_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 181.2 0.084 181.224 ;
    END
  END sounding_tvalid
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.256 189.996 140.28 190.08 ;
    END
  END test_mode
  PIN weight_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 88.848 264.384 88.872 ;
    END
  END weight_tdata[0]
  PIN weight_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 94.32 264.384 94.344 ;
    END
  END weight_tdata[10]
  PIN weight_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 93.12 264.384 93.144 ;
    END
  END weight_tdata[11]
  PIN weight_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 100.272 264.384 100.296 ;
    END
  END weight_tdata[12]
  PIN weight_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 95.04 264.384 95.064 ;
    END
  END weight_tdata[13]
  PIN weight_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 104.352 264.384 104.376 ;
    END
  END weight_tdata[14]
  PIN weight_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 96.528 264.384 96.552 ;
    END
  END weight_tdata[15]
  PIN weight_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 89.328 264.384 89.352 ;
    END
  END weight_tdata[16]
  PIN weight_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 103.584 264.384 103.608 ;
    END
  END weight_tdata[17]
  PIN weight_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 86.256 264.384 86.28 ;
    END
  END weight_tdata[18]
  PIN weight_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 92.832 264.384 92.856 ;
    END
  END weight_tdata[19]
  PIN weight_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 99.984 264.384 100.008 ;
    END
  END weight_tdata[1]
  PIN weight_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 100.8 264.384 100.824 ;
    END
  END weight_tdata[20]
  PIN weight_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 93.312 264.384 93.336 ;
    END
  END weight_tdata[21]
  PIN weight_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 94.992 264.384 95.016 ;
    END
  END weight_tdata[22]
  PIN weight_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 92.448 264.384 92.472 ;
    END
  END weight_tdata[23]
  PIN weight_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 95.232 264.384 95.256 ;
    END
  END weight_tdata[24]
  PIN weight_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 92.736 264.384 92.76 ;
    END
  END weight_tdata[25]
  PIN weight_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 99.792 264.384 99.816 ;
    END
  END weight_tdata[26]
  PIN weight_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 86.064 264.384 86.088 ;
    END
  END weight_tdata[27]
  PIN weight_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 87.984 264.384 88.008 ;
    END
  END weight_tdata[28]
  PIN weight_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 104.256 264.384 104.28 ;
    END
  END weight_tdata[29]
  PIN weight_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 97.2 264.384 97.224 ;
    END
  END weight_tdata[2]
  PIN weight_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 98.784 264.384 98.808 ;
    END
  END weight_tdata[30]
  PIN weight_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 89.376 264.384 89.4 ;
    END
  END weight_tdata[31]
  PIN weight_tdata[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 90.528 264.384 90.552 ;
    END
  END weight_tdata[32]
  PIN weight_tdata[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 95.136 264.384 95.16 ;
    END
  END weight_tdata[33]
  PIN weight_tdata[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 180.576 264.384 180.6 ;
    END
  END weight_tdata[34]
  PIN weight_tdata[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 9.936 264.384 9.96 ;
    END
  END weight_tdata[35]
  PIN weight_tdata[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 90.816 264.384 90.84 ;
    END
  END weight_tdata[36]
  PIN weight_tdata[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 89.472 264.384 89.496 ;
    END
  END weight_tdata[37]
  PIN weight_tdata[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 98.88 264.384 98.904 ;
    END
  END weight_tdata[38]
  PIN weight_tdata[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 178.608 264.384 178.632 ;
    END
  END weight_tdata[39]
  PIN weight_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 85.488 264.384 85.512 ;
    END
  END weight_tdata[3]
  PIN weight_tdata[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 83.088 264.384 83.112 ;
    END
  END weight_tdata[40]
  PIN weight_tdata[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 87.36 264.384 87.384 ;
    END
  END weight_tdata[41]
  PIN weight_tdata[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 90.624 264.384 90.648 ;
    END
  END weight_tdata[42]
  PIN weight_tdata[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 90.96 264.384 90.984 ;
    END
  END weight_tdata[43]
  PIN weight_tdata[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 16.512 264.384 16.536 ;
    END
  END weight_tdata[44]
  PIN weight_tdata[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 96.288 264.384 96.312 ;
    END
  END weight_tdata[45]
  PIN weight_tdata[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 10.224 264.384 10.248 ;
    END
  END weight_tdata[46]
  PIN weight_tdata[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 10.128 264.384 10.152 ;
    END
  END weight_tdata[47]
  PIN weight_tdata[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 82.416 264.384 82.44 ;
    END
  END weight_tdata[48]
  PIN weight_tdata[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 91.44 264.384 91.464 ;
    END
  END weight_tdata[49]
  PIN weight_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 94.224 264.384 94.248 ;
    END
  END weight_tdata[4]
  PIN weight_tdata[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 108.528 264.384 108.552 ;
    END
  END weight_tdata[50]
  PIN weight_tdata[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 97.008 264.384 97.032 ;
    END
  END weight_tdata[51]
  PIN weight_tdata[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 95.712 264.384 95.736 ;
    END
  END weight_tdata[52]
  PIN weight_tdata[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 178.896 264.384 178.92 ;
    END
  END weight_tdata[53]
  PIN weight_tdata[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 102.672 264.384 102.696 ;
    END
  END weight_tdata[54]
  PIN weight_tdata[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 180.096 264.384 180.12 ;
    END
  END weight_tdata[55]
  PIN weight_tdata[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 84.864 264.384 84.888 ;
    END
  END weight_tdata[56]
  PIN weight_tdata[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 85.968 264.384 85.992 ;
    END
  END weight_tdata[57]
  PIN weight_tdata[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 91.728 264.384 91.752 ;
    END
  END weight_tdata[58]
  PIN weight_tdata[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 174.624 264.384 174.648 ;
    END
  END weight_tdata[59]
  PIN weight_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 88.56 264.384 88.584 ;
    END
  END weight_tdata[5]
  PIN weight_tdata[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 106.464 264.384 106.488 ;
    END
  END weight_tdata[60]
  PIN weight_tdata[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 91.824 264.384 91.848 ;
    END
  END weight_tdata[61]
  PIN weight_tdata[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 91.152 264.384 91.176 ;
    END
  END weight_tdata[62]
  PIN weight_tdata[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 96.432 264.384 96.456 ;
    END
  END weight_tdata[63]
  PIN weight_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 93.84 264.384 93.864 ;
    END
  END weight_tdata[6]
  PIN weight_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 93.024 264.384 93.048 ;
    END
  END weight_tdata[7]
  PIN weight_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 94.704 264.384 94.728 ;
    END
  END weight_tdata[8]
  PIN weight_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 88.08 264.384 88.104 ;
    END
  END weight_tdata[9]
  PIN weight_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 95.808 264.384 95.832 ;
    END
  END weight_tlast
  PIN weight_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 180.672 264.384 180.696 ;
    END
  END weight_tready
  PIN weight_tuser[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 181.008 264.384 181.032 ;
    END
  END weight_tuser[0]
  PIN weight_tuser[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 181.488 264.384 181.512 ;
    END
  END weight_tuser[1]
  PIN weight_tuser[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 182.256 264.384 182.28 ;
    END
  END weight_tuser[2]
  PIN weight_tuser[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 182.064 264.384 182.088 ;
    END
  END weight_tuser[3]
  PIN weight_tuser[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 98.496 264.384 98.52 ;
    END
  END weight_tuser[4]
  PIN weight_tuser[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 97.824 264.384 97.848 ;
    END
  END weight_tuser[5]
  PIN weight_tuser[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 181.872 264.384 181.896 ;
    END
  END weight_tuser[6]
  PIN weight_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  264.3 180.768 264.384 180.792 ;
    END
  END weight_tvalid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  257.32 2.151 258.92 187.929 ;
        RECT  246.52 2.151 248.12 187.929 ;
        RECT  235.72 2.151 237.32 187.929 ;
        RECT  224.92 2.151 226.52 187.929 ;
        RECT  214.12 2.151 215.72 187.929 ;
        RECT  203.32 2.151 204.92 187.929 ;
        RECT  192.52 2.151 194.12 187.929 ;
        RECT  181.72 2.151 183.32 187.929 ;
        RECT  170.92 2.151 172.52 187.929 ;
        RECT  160.12 2.151 161.72 187.929 ;
        RECT  149.32 2.151 150.92 187.929 ;
        RECT  138.52 2.151 140.12 187.929 ;
        RECT  127.72 2.151 129.32 187.929 ;
        RECT  116.92 2.151 118.52 187.929 ;
        RECT  106.12 2.151 107.72 187.929 ;
        RECT  95.32 2.151 96.92 187.929 ;
        RECT  84.52 2.151 86.12 187.929 ;
        RECT  73.72 2.151 75.32 187.929 ;
        RECT  62.92 2.151 64.52 187.929 ;
        RECT  52.12 2.151 53.72 187.929 ;
        RECT  41.32 2.151 42.92 187.929 ;
        RECT  30.52 2.151 32.12 187.929 ;
        RECT  19.72 2.151 21.32 187.929 ;
        RECT  8.92 2.151 10.52 187.929 ;
        RECT  260.548 2.151 261.092 187.929 ;
        RECT  217.348 2.151 217.892 187.929 ;
        RECT  39.148 2.151 39.692 187.929 ;
        RECT  6.748 2.151 7.292 187.929 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  251.92 2.12 253.52 187.96 ;
        RECT  241.12 2.12 242.72 187.96 ;
        RECT  230.32 2.12 231.92 187.96 ;
        RECT  219.52 2.12 221.12 187.96 ;
        RECT  208.72 2.12 210.32 187.96 ;
        RECT  197.92 2.12 199.52 187.96 ;
        RECT  187.12 2.12 188.72 187.96 ;
        RECT  176.32 2.12 177.92 187.96 ;
        RECT  165.52 2.12 167.12 187.96 ;
        RECT  154.72 2.12 156.32 187.96 ;
        RECT  143.92 2.12 145.52 187.96 ;
        RECT  133.12 2.12 134.72 187.96 ;
        RECT  122.32 2.12 123.92 187.96 ;
        RECT  111.52 2.12 113.12 187.96 ;
        RECT  100.72 2.12 102.32 187.96 ;
        RECT  89.92 2.12 91.52 187.96 ;
        RECT  79.12 2.12 80.72 187.96 ;
        RECT  68.32 2.12 69.92 187.96 ;
        RECT  57.52 2.12 59.12 187.96 ;
        RECT  46.72 2.12 48.32 187.96 ;
        RECT  35.92 2.12 37.52 187.96 ;
        RECT  25.12 2.12 26.72 187.96 ;
        RECT  14.32 2.12 15.92 187.96 ;
        RECT  3.52 2.12 5.12 187.96 ;
        RECT  255.148 2.12 255.692 187.96 ;
        RECT  211.948 2.12 212.492 187.96 ;
        RECT  87.748 2.12 88.292 187.96 ;
        RECT  17.548 2.12 18.092 187.96 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 264.384 190.08 ;
    LAYER M2 ;
     RECT  0 0 264.384 190.08 ;
    LAYER M3 ;
     RECT  0 0 264.384 190.08 ;
    LAYER M4 ;
     RECT  0 0 264.384 190.08 ;
    LAYER M5 ;
     RECT  0 0 264.384 190.08 ;
    LAYER M6 ;
     RECT  0 0 264.384 190.08 ;
    LAYER M7 ;
     RECT  0 0 264.384 190.08 ;
    LAYER M8 ;
     RECT  0 0 264.384 190.08 ;
  END
END corvo_bfw
END LIBRARY
