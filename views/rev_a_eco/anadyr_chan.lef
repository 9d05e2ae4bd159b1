# Generated file: abstract of anadyr_chan from its final layout, written by flow/common/write_views.tcl (make chan-eco REVISION=a). Do not edit.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO anadyr_chan
  FOREIGN anadyr_chan 0 0 ;
  CLASS BLOCK ;
  SIZE 76 BY 227.34 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.968 0 37.992 0.084 ;
    END
  END clk
  PIN ctl_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6 0 6.024 0.084 ;
    END
  END ctl_addr[0]
  PIN ctl_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.24 0 6.264 0.084 ;
    END
  END ctl_addr[1]
  PIN ctl_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.48 0 6.504 0.084 ;
    END
  END ctl_addr[2]
  PIN ctl_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.72 0 6.744 0.084 ;
    END
  END ctl_addr[3]
  PIN ctl_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.96 0 6.984 0.084 ;
    END
  END ctl_addr[4]
  PIN ctl_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.2 0 7.224 0.084 ;
    END
  END ctl_addr[5]
  PIN ctl_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.44 0 7.464 0.084 ;
    END
  END ctl_addr[6]
  PIN ctl_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.68 0 7.704 0.084 ;
    END
  END ctl_addr[7]
  PIN ctl_done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.92 0 7.944 0.084 ;
    END
  END ctl_done
  PIN ctl_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.16 0 8.184 0.084 ;
    END
  END ctl_rdata[0]
  PIN ctl_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.56 0 10.584 0.084 ;
    END
  END ctl_rdata[10]
  PIN ctl_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.8 0 10.824 0.084 ;
    END
  END ctl_rdata[11]
  PIN ctl_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.04 0 11.064 0.084 ;
    END
  END ctl_rdata[12]
  PIN ctl_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.28 0 11.304 0.084 ;
    END
  END ctl_rdata[13]
  PIN ctl_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.52 0 11.544 0.084 ;
    END
  END ctl_rdata[14]
  PIN ctl_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.76 0 11.784 0.084 ;
    END
  END ctl_rdata[15]
  PIN ctl_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12 0 12.024 0.084 ;
    END
  END ctl_rdata[16]
  PIN ctl_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.24 0 12.264 0.084 ;
    END
  END ctl_rdata[17]
  PIN ctl_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.48 0 12.504 0.084 ;
    END
  END ctl_rdata[18]
  PIN ctl_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.72 0 12.744 0.084 ;
    END
  END ctl_rdata[19]
  PIN ctl_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.4 0 8.424 0.084 ;
    END
  END ctl_rdata[1]
  PIN ctl_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.96 0 12.984 0.084 ;
    END
  END ctl_rdata[20]
  PIN ctl_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.2 0 13.224 0.084 ;
    END
  END ctl_rdata[21]
  PIN ctl_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.44 0 13.464 0.084 ;
    END
  END ctl_rdata[22]
  PIN ctl_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.68 0 13.704 0.084 ;
    END
  END ctl_rdata[23]
  PIN ctl_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.92 0 13.944 0.084 ;
    END
  END ctl_rdata[24]
  PIN ctl_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.16 0 14.184 0.084 ;
    END
  END ctl_rdata[25]
  PIN ctl_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.4 0 14.424 0.084 ;
    END
  END ctl_rdata[26]
  PIN ctl_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.64 0 14.664 0.084 ;
    END
  END ctl_rdata[27]
  PIN ctl_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.88 0 14.904 0.084 ;
    END
  END ctl_rdata[28]
  PIN ctl_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.12 0 15.144 0.084 ;
    END
  END ctl_rdata[29]
  PIN ctl_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.64 0 8.664 0.084 ;
    END
  END ctl_rdata[2]
  PIN ctl_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.36 0 15.384 0.084 ;
    END
  END ctl_rdata[30]
  PIN ctl_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.6 0 15.624 0.084 ;
    END
  END ctl_rdata[31]
  PIN ctl_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.88 0 8.904 0.084 ;
    END
  END ctl_rdata[3]
  PIN ctl_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.12 0 9.144 0.084 ;
    END
  END ctl_rdata[4]
  PIN ctl_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.36 0 9.384 0.084 ;
    END
  END ctl_rdata[5]
  PIN ctl_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.6 0 9.624 0.084 ;
    END
  END ctl_rdata[6]
  PIN ctl_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.84 0 9.864 0.084 ;
    END
  END ctl_rdata[7]
  PIN ctl_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.08 0 10.104 0.084 ;
    END
  END ctl_rdata[8]
  PIN ctl_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.32 0 10.344 0.084 ;
    END
  END ctl_rdata[9]
  PIN ctl_rvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.84 0 15.864 0.084 ;
    END
  END ctl_rvalid
  PIN ctl_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.08 0 16.104 0.084 ;
    END
  END ctl_valid
  PIN ctl_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.32 0 16.344 0.084 ;
    END
  END ctl_wdata[0]
  PIN ctl_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.72 0 18.744 0.084 ;
    END
  END ctl_wdata[10]
  PIN ctl_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.96 0 18.984 0.084 ;
    END
  END ctl_wdata[11]
  PIN ctl_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.2 0 19.224 0.084 ;
    END
  END ctl_wdata[12]
  PIN ctl_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.44 0 19.464 0.084 ;
    END
  END ctl_wdata[13]
  PIN ctl_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.68 0 19.704 0.084 ;
    END
  END ctl_wdata[14]
  PIN ctl_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.92 0 19.944 0.084 ;
    END
  END ctl_wdata[15]
  PIN ctl_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.16 0 20.184 0.084 ;
    END
  END ctl_wdata[16]
  PIN ctl_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.4 0 20.424 0.084 ;
    END
  END ctl_wdata[17]
  PIN ctl_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.64 0 20.664 0.084 ;
    END
  END ctl_wdata[18]
  PIN ctl_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.88 0 20.904 0.084 ;
    END
  END ctl_wdata[19]
  PIN ctl_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.56 0 16.584 0.084 ;
    END
  END ctl_wdata[1]
  PIN ctl_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.12 0 21.144 0.084 ;
    END
  END ctl_wdata[20]
  PIN ctl_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.36 0 21.384 0.084 ;
    END
  END ctl_wdata[21]
  PIN ctl_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.6 0 21.624 0.084 ;
    END
  END ctl_wdata[22]
  PIN ctl_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.84 0 21.864 0.084 ;
    END
  END ctl_wdata[23]
  PIN ctl_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.08 0 22.104 0.084 ;
    END
  END ctl_wdata[24]
  PIN ctl_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.32 0 22.344 0.084 ;
    END
  END ctl_wdata[25]
  PIN ctl_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.56 0 22.584 0.084 ;
    END
  END ctl_wdata[26]
  PIN ctl_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.8 0 22.824 0.084 ;
    END
  END ctl_wdata[27]
  PIN ctl_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.04 0 23.064 0.084 ;
    END
  END ctl_wdata[28]
  PIN ctl_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.28 0 23.304 0.084 ;
    END
  END ctl_wdata[29]
  PIN ctl_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.8 0 16.824 0.084 ;
    END
  END ctl_wdata[2]
  PIN ctl_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.52 0 23.544 0.084 ;
    END
  END ctl_wdata[30]
  PIN ctl_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.76 0 23.784 0.084 ;
    END
  END ctl_wdata[31]
  PIN ctl_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.04 0 17.064 0.084 ;
    END
  END ctl_wdata[3]
  PIN ctl_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.28 0 17.304 0.084 ;
    END
  END ctl_wdata[4]
  PIN ctl_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.52 0 17.544 0.084 ;
    END
  END ctl_wdata[5]
  PIN ctl_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.76 0 17.784 0.084 ;
    END
  END ctl_wdata[6]
  PIN ctl_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18 0 18.024 0.084 ;
    END
  END ctl_wdata[7]
  PIN ctl_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.24 0 18.264 0.084 ;
    END
  END ctl_wdata[8]
  PIN ctl_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.48 0 18.504 0.084 ;
    END
  END ctl_wdata[9]
  PIN ctl_write
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24 0 24.024 0.084 ;
    END
  END ctl_write
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.008 0 37.032 0.084 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.976 0 39 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.224 0 4.248 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.728 0 13.752 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.232 0 23.256 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.736 0 32.76 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.24 0 42.264 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.744 0 51.768 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.248 0 61.272 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.752 0 70.776 0.084 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.232 0 5.256 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.736 0 14.76 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.24 0 24.264 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.744 0 33.768 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.248 0 43.272 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.752 0 52.776 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.256 0 62.28 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.76 0 71.784 0.084 ;
    END
  END scan_out[7]
  PIN smp_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.6 227.256 3.624 227.34 ;
    END
  END smp_data[0]
  PIN smp_data[100]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.6 227.256 27.624 227.34 ;
    END
  END smp_data[100]
  PIN smp_data[101]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.84 227.256 27.864 227.34 ;
    END
  END smp_data[101]
  PIN smp_data[102]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.08 227.256 28.104 227.34 ;
    END
  END smp_data[102]
  PIN smp_data[103]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.32 227.256 28.344 227.34 ;
    END
  END smp_data[103]
  PIN smp_data[104]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.56 227.256 28.584 227.34 ;
    END
  END smp_data[104]
  PIN smp_data[105]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.8 227.256 28.824 227.34 ;
    END
  END smp_data[105]
  PIN smp_data[106]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.04 227.256 29.064 227.34 ;
    END
  END smp_data[106]
  PIN smp_data[107]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.28 227.256 29.304 227.34 ;
    END
  END smp_data[107]
  PIN smp_data[108]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.52 227.256 29.544 227.34 ;
    END
  END smp_data[108]
  PIN smp_data[109]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.76 227.256 29.784 227.34 ;
    END
  END smp_data[109]
  PIN smp_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6 227.256 6.024 227.34 ;
    END
  END smp_data[10]
  PIN smp_data[110]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30 227.256 30.024 227.34 ;
    END
  END smp_data[110]
  PIN smp_data[111]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.24 227.256 30.264 227.34 ;
    END
  END smp_data[111]
  PIN smp_data[112]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.48 227.256 30.504 227.34 ;
    END
  END smp_data[112]
  PIN smp_data[113]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.72 227.256 30.744 227.34 ;
    END
  END smp_data[113]
  PIN smp_data[114]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.96 227.256 30.984 227.34 ;
    END
  END smp_data[114]
  PIN smp_data[115]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.2 227.256 31.224 227.34 ;
    END
  END smp_data[115]
  PIN smp_data[116]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.44 227.256 31.464 227.34 ;
    END
  END smp_data[116]
  PIN smp_data[117]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.68 227.256 31.704 227.34 ;
    END
  END smp_data[117]
  PIN smp_data[118]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.92 227.256 31.944 227.34 ;
    END
  END smp_data[118]
  PIN smp_data[119]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.16 227.256 32.184 227.34 ;
    END
  END smp_data[119]
  PIN smp_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.24 227.256 6.264 227.34 ;
    END
  END smp_data[11]
  PIN smp_data[120]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.4 227.256 32.424 227.34 ;
    END
  END smp_data[120]
  PIN smp_data[121]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.64 227.256 32.664 227.34 ;
    END
  END smp_data[121]
  PIN smp_data[122]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.88 227.256 32.904 227.34 ;
    END
  END smp_data[122]
  PIN smp_data[123]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.12 227.256 33.144 227.34 ;
    END
  END smp_data[123]
  PIN smp_data[124]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.36 227.256 33.384 227.34 ;
    END
  END smp_data[124]
  PIN smp_data[125]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.6 227.256 33.624 227.34 ;
    END
  END smp_data[125]
  PIN smp_data[126]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.84 227.256 33.864 227.34 ;
    END
  END smp_data[126]
  PIN smp_data[127]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.08 227.256 34.104 227.34 ;
    END
  END smp_data[127]
  PIN smp_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.48 227.256 6.504 227.34 ;
    END
  END smp_data[12]
  PIN smp_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.72 227.256 6.744 227.34 ;
    END
  END smp_data[13]
  PIN smp_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.96 227.256 6.984 227.34 ;
    END
  END smp_data[14]
  PIN smp_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.2 227.256 7.224 227.34 ;
    END
  END smp_data[15]
  PIN smp_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.44 227.256 7.464 227.34 ;
    END
  END smp_data[16]
  PIN smp_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.68 227.256 7.704 227.34 ;
    END
  END smp_data[17]
  PIN smp_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.92 227.256 7.944 227.34 ;
    END
  END smp_data[18]
  PIN smp_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.16 227.256 8.184 227.34 ;
    END
  END smp_data[19]
  PIN smp_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.84 227.256 3.864 227.34 ;
    END
  END smp_data[1]
  PIN smp_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.4 227.256 8.424 227.34 ;
    END
  END smp_data[20]
  PIN smp_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.64 227.256 8.664 227.34 ;
    END
  END smp_data[21]
  PIN smp_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.88 227.256 8.904 227.34 ;
    END
  END smp_data[22]
  PIN smp_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.12 227.256 9.144 227.34 ;
    END
  END smp_data[23]
  PIN smp_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.36 227.256 9.384 227.34 ;
    END
  END smp_data[24]
  PIN smp_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.6 227.256 9.624 227.34 ;
    END
  END smp_data[25]
  PIN smp_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.84 227.256 9.864 227.34 ;
    END
  END smp_data[26]
  PIN smp_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.08 227.256 10.104 227.34 ;
    END
  END smp_data[27]
  PIN smp_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.32 227.256 10.344 227.34 ;
    END
  END smp_data[28]
  PIN smp_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.56 227.256 10.584 227.34 ;
    END
  END smp_data[29]
  PIN smp_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.08 227.256 4.104 227.34 ;
    END
  END smp_data[2]
  PIN smp_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.8 227.256 10.824 227.34 ;
    END
  END smp_data[30]
  PIN smp_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.04 227.256 11.064 227.34 ;
    END
  END smp_data[31]
  PIN smp_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.28 227.256 11.304 227.34 ;
    END
  END smp_data[32]
  PIN smp_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.52 227.256 11.544 227.34 ;
    END
  END smp_data[33]
  PIN smp_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.76 227.256 11.784 227.34 ;
    END
  END smp_data[34]
  PIN smp_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12 227.256 12.024 227.34 ;
    END
  END smp_data[35]
  PIN smp_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.24 227.256 12.264 227.34 ;
    END
  END smp_data[36]
  PIN smp_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.48 227.256 12.504 227.34 ;
    END
  END smp_data[37]
  PIN smp_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.72 227.256 12.744 227.34 ;
    END
  END smp_data[38]
  PIN smp_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.96 227.256 12.984 227.34 ;
    END
  END smp_data[39]
  PIN smp_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.32 227.256 4.344 227.34 ;
    END
  END smp_data[3]
  PIN smp_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.2 227.256 13.224 227.34 ;
    END
  END smp_data[40]
  PIN smp_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.44 227.256 13.464 227.34 ;
    END
  END smp_data[41]
  PIN smp_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.68 227.256 13.704 227.34 ;
    END
  END smp_data[42]
  PIN smp_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.92 227.256 13.944 227.34 ;
    END
  END smp_data[43]
  PIN smp_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.16 227.256 14.184 227.34 ;
    END
  END smp_data[44]
  PIN smp_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.4 227.256 14.424 227.34 ;
    END
  END smp_data[45]
  PIN smp_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.64 227.256 14.664 227.34 ;
    END
  END smp_data[46]
  PIN smp_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.88 227.256 14.904 227.34 ;
    END
  END smp_data[47]
  PIN smp_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.12 227.256 15.144 227.34 ;
    END
  END smp_data[48]
  PIN smp_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.36 227.256 15.384 227.34 ;
    END
  END smp_data[49]
  PIN smp_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.56 227.256 4.584 227.34 ;
    END
  END smp_data[4]
  PIN smp_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.6 227.256 15.624 227.34 ;
    END
  END smp_data[50]
  PIN smp_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.84 227.256 15.864 227.34 ;
    END
  END smp_data[51]
  PIN smp_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.08 227.256 16.104 227.34 ;
    END
  END smp_data[52]
  PIN smp_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.32 227.256 16.344 227.34 ;
    END
  END smp_data[53]
  PIN smp_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.56 227.256 16.584 227.34 ;
    END
  END smp_data[54]
  PIN smp_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.8 227.256 16.824 227.34 ;
    END
  END smp_data[55]
  PIN smp_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.04 227.256 17.064 227.34 ;
    END
  END smp_data[56]
  PIN smp_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.28 227.256 17.304 227.34 ;
    END
  END smp_data[57]
  PIN smp_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.52 227.256 17.544 227.34 ;
    END
  END smp_data[58]
  PIN smp_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.76 227.256 17.784 227.34 ;
    END
  END smp_data[59]
  PIN smp_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.8 227.256 4.824 227.34 ;
    END
  END smp_data[5]
  PIN smp_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18 227.256 18.024 227.34 ;
    END
  END smp_data[60]
  PIN smp_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.24 227.256 18.264 227.34 ;
    END
  END smp_data[61]
  PIN smp_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.48 227.256 18.504 227.34 ;
    END
  END smp_data[62]
  PIN smp_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.72 227.256 18.744 227.34 ;
    END
  END smp_data[63]
  PIN smp_data[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.96 227.256 18.984 227.34 ;
    END
  END smp_data[64]
  PIN smp_data[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.2 227.256 19.224 227.34 ;
    END
  END smp_data[65]
  PIN smp_data[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.44 227.256 19.464 227.34 ;
    END
  END smp_data[66]
  PIN smp_data[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.68 227.256 19.704 227.34 ;
    END
  END smp_data[67]
  PIN smp_data[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.92 227.256 19.944 227.34 ;
    END
  END smp_data[68]
  PIN smp_data[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.16 227.256 20.184 227.34 ;
    END
  END smp_data[69]
  PIN smp_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.04 227.256 5.064 227.34 ;
    END
  END smp_data[6]
  PIN smp_data[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.4 227.256 20.424 227.34 ;
    END
  END smp_data[70]
  PIN smp_data[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.64 227.256 20.664 227.34 ;
    END
  END smp_data[71]
  PIN smp_data[72]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.88 227.256 20.904 227.34 ;
    END
  END smp_data[72]
  PIN smp_data[73]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.12 227.256 21.144 227.34 ;
    END
  END smp_data[73]
  PIN smp_data[74]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.36 227.256 21.384 227.34 ;
    END
  END smp_data[74]
  PIN smp_data[75]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.6 227.256 21.624 227.34 ;
    END
  END smp_data[75]
  PIN smp_data[76]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.84 227.256 21.864 227.34 ;
    END
  END smp_data[76]
  PIN smp_data[77]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.08 227.256 22.104 227.34 ;
    END
  END smp_data[77]
  PIN smp_data[78]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.32 227.256 22.344 227.34 ;
    END
  END smp_data[78]
  PIN smp_data[79]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.56 227.256 22.584 227.34 ;
    END
  END smp_data[79]
  PIN smp_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.28 227.256 5.304 227.34 ;
    END
  END smp_data[7]
  PIN smp_data[80]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.8 227.256 22.824 227.34 ;
    END
  END smp_data[80]
  PIN smp_data[81]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.04 227.256 23.064 227.34 ;
    END
  END smp_data[81]
  PIN smp_data[82]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.28 227.256 23.304 227.34 ;
    END
  END smp_data[82]
  PIN smp_data[83]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.52 227.256 23.544 227.34 ;
    END
  END smp_data[83]
  PIN smp_data[84]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.76 227.256 23.784 227.34 ;
    END
  END smp_data[84]
  PIN smp_data[85]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24 227.256 24.024 227.34 ;
    END
  END smp_data[85]
  PIN smp_data[86]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.24 227.256 24.264 227.34 ;
    END
  END smp_data[86]
  PIN smp_data[87]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.48 227.256 24.504 227.34 ;
    END
  END smp_data[87]
  PIN smp_data[88]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.72 227.256 24.744 227.34 ;
    END
  END smp_data[88]
  PIN smp_data[89]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.96 227.256 24.984 227.34 ;
    END
  END smp_data[89]
  PIN smp_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.52 227.256 5.544 227.34 ;
    END
  END smp_data[8]
  PIN smp_data[90]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.2 227.256 25.224 227.34 ;
    END
  END smp_data[90]
  PIN smp_data[91]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.44 227.256 25.464 227.34 ;
    END
  END smp_data[91]
  PIN smp_data[92]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.68 227.256 25.704 227.34 ;
    END
  END smp_data[92]
  PIN smp_data[93]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.92 227.256 25.944 227.34 ;
    END
  END smp_data[93]
  PIN smp_data[94]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.16 227.256 26.184 227.34 ;
    END
  END smp_data[94]
  PIN smp_data[95]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.4 227.256 26.424 227.34 ;
    END
  END smp_data[95]
  PIN smp_data[96]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.64 227.256 26.664 227.34 ;
    END
  END smp_data[96]
  PIN smp_data[97]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.88 227.256 26.904 227.34 ;
    END
  END smp_data[97]
  PIN smp_data[98]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.12 227.256 27.144 227.34 ;
    END
  END smp_data[98]
  PIN smp_data[99]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.36 227.256 27.384 227.34 ;
    END
  END smp_data[99]
  PIN smp_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.76 227.256 5.784 227.34 ;
    END
  END smp_data[9]
  PIN smp_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.32 227.256 34.344 227.34 ;
    END
  END smp_ready
  PIN smp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.56 227.256 34.584 227.34 ;
    END
  END smp_valid
  PIN snap_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.48 0 42.504 0.084 ;
    END
  END snap_addr[0]
  PIN snap_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.72 0 42.744 0.084 ;
    END
  END snap_addr[1]
  PIN snap_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.96 0 42.984 0.084 ;
    END
  END snap_addr[2]
  PIN snap_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.2 0 43.224 0.084 ;
    END
  END snap_addr[3]
  PIN snap_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.44 0 43.464 0.084 ;
    END
  END snap_addr[4]
  PIN snap_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.68 0 43.704 0.084 ;
    END
  END snap_addr[5]
  PIN snap_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.92 0 43.944 0.084 ;
    END
  END snap_rdata[0]
  PIN snap_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.32 0 46.344 0.084 ;
    END
  END snap_rdata[10]
  PIN snap_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.56 0 46.584 0.084 ;
    END
  END snap_rdata[11]
  PIN snap_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.8 0 46.824 0.084 ;
    END
  END snap_rdata[12]
  PIN snap_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.04 0 47.064 0.084 ;
    END
  END snap_rdata[13]
  PIN snap_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.28 0 47.304 0.084 ;
    END
  END snap_rdata[14]
  PIN snap_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.52 0 47.544 0.084 ;
    END
  END snap_rdata[15]
  PIN snap_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.76 0 47.784 0.084 ;
    END
  END snap_rdata[16]
  PIN snap_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48 0 48.024 0.084 ;
    END
  END snap_rdata[17]
  PIN snap_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.24 0 48.264 0.084 ;
    END
  END snap_rdata[18]
  PIN snap_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.48 0 48.504 0.084 ;
    END
  END snap_rdata[19]
  PIN snap_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.16 0 44.184 0.084 ;
    END
  END snap_rdata[1]
  PIN snap_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.72 0 48.744 0.084 ;
    END
  END snap_rdata[20]
  PIN snap_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.96 0 48.984 0.084 ;
    END
  END snap_rdata[21]
  PIN snap_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.2 0 49.224 0.084 ;
    END
  END snap_rdata[22]
  PIN snap_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.44 0 49.464 0.084 ;
    END
  END snap_rdata[23]
  PIN snap_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.68 0 49.704 0.084 ;
    END
  END snap_rdata[24]
  PIN snap_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.92 0 49.944 0.084 ;
    END
  END snap_rdata[25]
  PIN snap_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.16 0 50.184 0.084 ;
    END
  END snap_rdata[26]
  PIN snap_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.4 0 50.424 0.084 ;
    END
  END snap_rdata[27]
  PIN snap_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.64 0 50.664 0.084 ;
    END
  END snap_rdata[28]
  PIN snap_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.88 0 50.904 0.084 ;
    END
  END snap_rdata[29]
  PIN snap_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.4 0 44.424 0.084 ;
    END
  END snap_rdata[2]
  PIN snap_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.12 0 51.144 0.084 ;
    END
  END snap_rdata[30]
  PIN snap_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.36 0 51.384 0.084 ;
    END
  END snap_rdata[31]
  PIN snap_rdata[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.6 0 51.624 0.084 ;
    END
  END snap_rdata[32]
  PIN snap_rdata[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.84 0 51.864 0.084 ;
    END
  END snap_rdata[33]
  PIN snap_rdata[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.08 0 52.104 0.084 ;
    END
  END snap_rdata[34]
  PIN snap_rdata[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.32 0 52.344 0.084 ;
    END
  END snap_rdata[35]
  PIN snap_rdata[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.56 0 52.584 0.084 ;
    END
  END snap_rdata[36]
  PIN snap_rdata[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.8 0 52.824 0.084 ;
    END
  END snap_rdata[37]
  PIN snap_rdata[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.04 0 53.064 0.084 ;
    END
  END snap_rdata[38]
  PIN snap_rdata[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.28 0 53.304 0.084 ;
    END
  END snap_rdata[39]
  PIN snap_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.64 0 44.664 0.084 ;
    END
  END snap_rdata[3]
  PIN snap_rdata[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.52 0 53.544 0.084 ;
    END
  END snap_rdata[40]
  PIN snap_rdata[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.76 0 53.784 0.084 ;
    END
  END snap_rdata[41]
  PIN snap_rdata[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54 0 54.024 0.084 ;
    END
  END snap_rdata[42]
  PIN snap_rdata[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.24 0 54.264 0.084 ;
    END
  END snap_rdata[43]
  PIN snap_rdata[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.48 0 54.504 0.084 ;
    END
  END snap_rdata[44]
  PIN snap_rdata[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.72 0 54.744 0.084 ;
    END
  END snap_rdata[45]
  PIN snap_rdata[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.96 0 54.984 0.084 ;
    END
  END snap_rdata[46]
  PIN snap_rdata[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.2 0 55.224 0.084 ;
    END
  END snap_rdata[47]
  PIN snap_rdata[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.44 0 55.464 0.084 ;
    END
  END snap_rdata[48]
  PIN snap_rdata[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.68 0 55.704 0.084 ;
    END
  END snap_rdata[49]
  PIN snap_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.88 0 44.904 0.084 ;
    END
  END snap_rdata[4]
  PIN snap_rdata[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.92 0 55.944 0.084 ;
    END
  END snap_rdata[50]
  PIN snap_rdata[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.16 0 56.184 0.084 ;
    END
  END snap_rdata[51]
  PIN snap_rdata[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.4 0 56.424 0.084 ;
    END
  END snap_rdata[52]
  PIN snap_rdata[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.64 0 56.664 0.084 ;
    END
  END snap_rdata[53]
  PIN snap_rdata[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.88 0 56.904 0.084 ;
    END
  END snap_rdata[54]
  PIN snap_rdata[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.12 0 57.144 0.084 ;
    END
  END snap_rdata[55]
  PIN snap_rdata[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.36 0 57.384 0.084 ;
    END
  END snap_rdata[56]
  PIN snap_rdata[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.6 0 57.624 0.084 ;
    END
  END snap_rdata[57]
  PIN snap_rdata[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.84 0 57.864 0.084 ;
    END
  END snap_rdata[58]
  PIN snap_rdata[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.08 0 58.104 0.084 ;
    END
  END snap_rdata[59]
  PIN snap_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.12 0 45.144 0.084 ;
    END
  END snap_rdata[5]
  PIN snap_rdata[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.32 0 58.344 0.084 ;
    END
  END snap_rdata[60]
  PIN snap_rdata[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.56 0 58.584 0.084 ;
    END
  END snap_rdata[61]
  PIN snap_rdata[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.8 0 58.824 0.084 ;
    END
  END snap_rdata[62]
  PIN snap_rdata[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.04 0 59.064 0.084 ;
    END
  END snap_rdata[63]
  PIN snap_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.36 0 45.384 0.084 ;
    END
  END snap_rdata[6]
  PIN snap_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.6 0 45.624 0.084 ;
    END
  END snap_rdata[7]
  PIN snap_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.84 0 45.864 0.084 ;
    END
  END snap_rdata[8]
  PIN snap_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.08 0 46.104 0.084 ;
    END
  END snap_rdata[9]
  PIN snap_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.28 0 59.304 0.084 ;
    END
  END snap_req
  PIN snap_rvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.52 0 59.544 0.084 ;
    END
  END snap_rvalid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.08 223.22 74.898 223.508 ;
        RECT  1.08 217.82 74.898 218.108 ;
        RECT  1.08 212.42 74.898 212.708 ;
        RECT  1.08 207.02 74.898 207.308 ;
        RECT  1.08 201.62 74.898 201.908 ;
        RECT  1.08 196.22 74.898 196.508 ;
        RECT  1.08 190.82 74.898 191.108 ;
        RECT  1.08 185.42 74.898 185.708 ;
        RECT  1.08 180.02 74.898 180.308 ;
        RECT  1.08 174.62 74.898 174.908 ;
        RECT  1.08 169.22 74.898 169.508 ;
        RECT  1.08 163.82 74.898 164.108 ;
        RECT  1.08 158.42 74.898 158.708 ;
        RECT  1.08 153.02 74.898 153.308 ;
        RECT  1.08 147.62 74.898 147.908 ;
        RECT  1.08 142.22 74.898 142.508 ;
        RECT  1.08 136.82 74.898 137.108 ;
        RECT  1.08 131.42 74.898 131.708 ;
        RECT  1.08 126.02 74.898 126.308 ;
        RECT  1.08 120.62 74.898 120.908 ;
        RECT  1.08 115.22 74.898 115.508 ;
        RECT  1.08 109.82 74.898 110.108 ;
        RECT  1.08 104.42 74.898 104.708 ;
        RECT  1.08 99.02 74.898 99.308 ;
        RECT  1.08 93.62 74.898 93.908 ;
        RECT  1.08 88.22 74.898 88.508 ;
        RECT  1.08 82.82 74.898 83.108 ;
        RECT  1.08 77.42 74.898 77.708 ;
        RECT  1.08 72.02 74.898 72.308 ;
        RECT  1.08 66.62 74.898 66.908 ;
        RECT  1.08 61.22 74.898 61.508 ;
        RECT  1.08 55.82 74.898 56.108 ;
        RECT  1.08 50.42 74.898 50.708 ;
        RECT  1.08 45.02 74.898 45.308 ;
        RECT  1.08 39.62 74.898 39.908 ;
        RECT  1.08 34.22 74.898 34.508 ;
        RECT  1.08 28.82 74.898 29.108 ;
        RECT  1.08 23.42 74.898 23.708 ;
        RECT  1.08 18.02 74.898 18.308 ;
        RECT  1.08 12.62 74.898 12.908 ;
        RECT  1.08 7.22 74.898 7.508 ;
        RECT  1.08 1.82 74.898 2.108 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  1.08 222.836 74.898 223.124 ;
        RECT  1.08 217.436 74.898 217.724 ;
        RECT  1.08 212.036 74.898 212.324 ;
        RECT  1.08 206.636 74.898 206.924 ;
        RECT  1.08 201.236 74.898 201.524 ;
        RECT  1.08 195.836 74.898 196.124 ;
        RECT  1.08 190.436 74.898 190.724 ;
        RECT  1.08 185.036 74.898 185.324 ;
        RECT  1.08 179.636 74.898 179.924 ;
        RECT  1.08 174.236 74.898 174.524 ;
        RECT  1.08 168.836 74.898 169.124 ;
        RECT  1.08 163.436 74.898 163.724 ;
        RECT  1.08 158.036 74.898 158.324 ;
        RECT  1.08 152.636 74.898 152.924 ;
        RECT  1.08 147.236 74.898 147.524 ;
        RECT  1.08 141.836 74.898 142.124 ;
        RECT  1.08 136.436 74.898 136.724 ;
        RECT  1.08 131.036 74.898 131.324 ;
        RECT  1.08 125.636 74.898 125.924 ;
        RECT  1.08 120.236 74.898 120.524 ;
        RECT  1.08 114.836 74.898 115.124 ;
        RECT  1.08 109.436 74.898 109.724 ;
        RECT  1.08 104.036 74.898 104.324 ;
        RECT  1.08 98.636 74.898 98.924 ;
        RECT  1.08 93.236 74.898 93.524 ;
        RECT  1.08 87.836 74.898 88.124 ;
        RECT  1.08 82.436 74.898 82.724 ;
        RECT  1.08 77.036 74.898 77.324 ;
        RECT  1.08 71.636 74.898 71.924 ;
        RECT  1.08 66.236 74.898 66.524 ;
        RECT  1.08 60.836 74.898 61.124 ;
        RECT  1.08 55.436 74.898 55.724 ;
        RECT  1.08 50.036 74.898 50.324 ;
        RECT  1.08 44.636 74.898 44.924 ;
        RECT  1.08 39.236 74.898 39.524 ;
        RECT  1.08 33.836 74.898 34.124 ;
        RECT  1.08 28.436 74.898 28.724 ;
        RECT  1.08 23.036 74.898 23.324 ;
        RECT  1.08 17.636 74.898 17.924 ;
        RECT  1.08 12.236 74.898 12.524 ;
        RECT  1.08 6.836 74.898 7.124 ;
        RECT  1.08 1.436 74.898 1.724 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 76 227.34 ;
    LAYER LVTP ;
     RECT  0 0 76 227.34 ;
    LAYER SLVTN ;
     RECT  0 0 76 227.34 ;
    LAYER SLVTP ;
     RECT  0 0 76 227.34 ;
    LAYER M1 ;
     RECT  0 0 76 227.34 ;
    LAYER M2 ;
     RECT  0 0 76 227.34 ;
    LAYER M3 ;
     RECT  0 0 76 227.34 ;
    LAYER M4 ;
     RECT  0 0 76 227.34 ;
    LAYER M5 ;
     RECT  0 0 76 227.34 ;
    LAYER M6 ;
     RECT  0 0 76 227.34 ;
  END
END anadyr_chan
END LIBRARY
