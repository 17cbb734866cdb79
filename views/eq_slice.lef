# eq_slice abstract, written by make views (flow/scripts/write_views.tcl)
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO eq_slice
  FOREIGN eq_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 141.48 BY 101.52 ;
  PIN ahb_haddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.984 0 28.008 0.192 ;
    END
  END ahb_haddr[0]
  PIN ahb_haddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.784 0 32.808 0.192 ;
    END
  END ahb_haddr[10]
  PIN ahb_haddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.264 0 33.288 0.192 ;
    END
  END ahb_haddr[11]
  PIN ahb_haddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.464 0 28.488 0.192 ;
    END
  END ahb_haddr[1]
  PIN ahb_haddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.944 0 28.968 0.192 ;
    END
  END ahb_haddr[2]
  PIN ahb_haddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.424 0 29.448 0.192 ;
    END
  END ahb_haddr[3]
  PIN ahb_haddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.904 0 29.928 0.192 ;
    END
  END ahb_haddr[4]
  PIN ahb_haddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.384 0 30.408 0.192 ;
    END
  END ahb_haddr[5]
  PIN ahb_haddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.864 0 30.888 0.192 ;
    END
  END ahb_haddr[6]
  PIN ahb_haddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.344 0 31.368 0.192 ;
    END
  END ahb_haddr[7]
  PIN ahb_haddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.824 0 31.848 0.192 ;
    END
  END ahb_haddr[8]
  PIN ahb_haddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.304 0 32.328 0.192 ;
    END
  END ahb_haddr[9]
  PIN ahb_hrdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.744 0 33.768 0.192 ;
    END
  END ahb_hrdata[0]
  PIN ahb_hrdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.544 0 38.568 0.192 ;
    END
  END ahb_hrdata[10]
  PIN ahb_hrdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.024 0 39.048 0.192 ;
    END
  END ahb_hrdata[11]
  PIN ahb_hrdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.504 0 39.528 0.192 ;
    END
  END ahb_hrdata[12]
  PIN ahb_hrdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.984 0 40.008 0.192 ;
    END
  END ahb_hrdata[13]
  PIN ahb_hrdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.464 0 40.488 0.192 ;
    END
  END ahb_hrdata[14]
  PIN ahb_hrdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.944 0 40.968 0.192 ;
    END
  END ahb_hrdata[15]
  PIN ahb_hrdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.424 0 41.448 0.192 ;
    END
  END ahb_hrdata[16]
  PIN ahb_hrdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.904 0 41.928 0.192 ;
    END
  END ahb_hrdata[17]
  PIN ahb_hrdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.384 0 42.408 0.192 ;
    END
  END ahb_hrdata[18]
  PIN ahb_hrdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.864 0 42.888 0.192 ;
    END
  END ahb_hrdata[19]
  PIN ahb_hrdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.224 0 34.248 0.192 ;
    END
  END ahb_hrdata[1]
  PIN ahb_hrdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.344 0 43.368 0.192 ;
    END
  END ahb_hrdata[20]
  PIN ahb_hrdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.824 0 43.848 0.192 ;
    END
  END ahb_hrdata[21]
  PIN ahb_hrdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.304 0 44.328 0.192 ;
    END
  END ahb_hrdata[22]
  PIN ahb_hrdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.784 0 44.808 0.192 ;
    END
  END ahb_hrdata[23]
  PIN ahb_hrdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.264 0 45.288 0.192 ;
    END
  END ahb_hrdata[24]
  PIN ahb_hrdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.744 0 45.768 0.192 ;
    END
  END ahb_hrdata[25]
  PIN ahb_hrdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.224 0 46.248 0.192 ;
    END
  END ahb_hrdata[26]
  PIN ahb_hrdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.704 0 46.728 0.192 ;
    END
  END ahb_hrdata[27]
  PIN ahb_hrdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.184 0 47.208 0.192 ;
    END
  END ahb_hrdata[28]
  PIN ahb_hrdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.664 0 47.688 0.192 ;
    END
  END ahb_hrdata[29]
  PIN ahb_hrdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.704 0 34.728 0.192 ;
    END
  END ahb_hrdata[2]
  PIN ahb_hrdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.144 0 48.168 0.192 ;
    END
  END ahb_hrdata[30]
  PIN ahb_hrdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.624 0 48.648 0.192 ;
    END
  END ahb_hrdata[31]
  PIN ahb_hrdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.184 0 35.208 0.192 ;
    END
  END ahb_hrdata[3]
  PIN ahb_hrdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.664 0 35.688 0.192 ;
    END
  END ahb_hrdata[4]
  PIN ahb_hrdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.144 0 36.168 0.192 ;
    END
  END ahb_hrdata[5]
  PIN ahb_hrdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.624 0 36.648 0.192 ;
    END
  END ahb_hrdata[6]
  PIN ahb_hrdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.104 0 37.128 0.192 ;
    END
  END ahb_hrdata[7]
  PIN ahb_hrdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.584 0 37.608 0.192 ;
    END
  END ahb_hrdata[8]
  PIN ahb_hrdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.064 0 38.088 0.192 ;
    END
  END ahb_hrdata[9]
  PIN ahb_hready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.104 0 49.128 0.192 ;
    END
  END ahb_hready
  PIN ahb_hreadyout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.584 0 49.608 0.192 ;
    END
  END ahb_hreadyout
  PIN ahb_hresp
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.064 0 50.088 0.192 ;
    END
  END ahb_hresp
  PIN ahb_hsel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.544 0 50.568 0.192 ;
    END
  END ahb_hsel
  PIN ahb_hsize[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.024 0 51.048 0.192 ;
    END
  END ahb_hsize[0]
  PIN ahb_hsize[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.504 0 51.528 0.192 ;
    END
  END ahb_hsize[1]
  PIN ahb_hsize[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.984 0 52.008 0.192 ;
    END
  END ahb_hsize[2]
  PIN ahb_htrans[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.464 0 52.488 0.192 ;
    END
  END ahb_htrans[0]
  PIN ahb_htrans[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.944 0 52.968 0.192 ;
    END
  END ahb_htrans[1]
  PIN ahb_hwdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.424 0 53.448 0.192 ;
    END
  END ahb_hwdata[0]
  PIN ahb_hwdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.224 0 58.248 0.192 ;
    END
  END ahb_hwdata[10]
  PIN ahb_hwdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.704 0 58.728 0.192 ;
    END
  END ahb_hwdata[11]
  PIN ahb_hwdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.184 0 59.208 0.192 ;
    END
  END ahb_hwdata[12]
  PIN ahb_hwdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.664 0 59.688 0.192 ;
    END
  END ahb_hwdata[13]
  PIN ahb_hwdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.144 0 60.168 0.192 ;
    END
  END ahb_hwdata[14]
  PIN ahb_hwdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.624 0 60.648 0.192 ;
    END
  END ahb_hwdata[15]
  PIN ahb_hwdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.104 0 61.128 0.192 ;
    END
  END ahb_hwdata[16]
  PIN ahb_hwdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.584 0 61.608 0.192 ;
    END
  END ahb_hwdata[17]
  PIN ahb_hwdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.064 0 62.088 0.192 ;
    END
  END ahb_hwdata[18]
  PIN ahb_hwdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.544 0 62.568 0.192 ;
    END
  END ahb_hwdata[19]
  PIN ahb_hwdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.904 0 53.928 0.192 ;
    END
  END ahb_hwdata[1]
  PIN ahb_hwdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.024 0 63.048 0.192 ;
    END
  END ahb_hwdata[20]
  PIN ahb_hwdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.504 0 63.528 0.192 ;
    END
  END ahb_hwdata[21]
  PIN ahb_hwdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.984 0 64.008 0.192 ;
    END
  END ahb_hwdata[22]
  PIN ahb_hwdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.464 0 64.488 0.192 ;
    END
  END ahb_hwdata[23]
  PIN ahb_hwdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.944 0 64.968 0.192 ;
    END
  END ahb_hwdata[24]
  PIN ahb_hwdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.424 0 65.448 0.192 ;
    END
  END ahb_hwdata[25]
  PIN ahb_hwdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.904 0 65.928 0.192 ;
    END
  END ahb_hwdata[26]
  PIN ahb_hwdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.384 0 66.408 0.192 ;
    END
  END ahb_hwdata[27]
  PIN ahb_hwdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.864 0 66.888 0.192 ;
    END
  END ahb_hwdata[28]
  PIN ahb_hwdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.344 0 67.368 0.192 ;
    END
  END ahb_hwdata[29]
  PIN ahb_hwdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.384 0 54.408 0.192 ;
    END
  END ahb_hwdata[2]
  PIN ahb_hwdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.824 0 67.848 0.192 ;
    END
  END ahb_hwdata[30]
  PIN ahb_hwdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.304 0 68.328 0.192 ;
    END
  END ahb_hwdata[31]
  PIN ahb_hwdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.864 0 54.888 0.192 ;
    END
  END ahb_hwdata[3]
  PIN ahb_hwdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.344 0 55.368 0.192 ;
    END
  END ahb_hwdata[4]
  PIN ahb_hwdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.824 0 55.848 0.192 ;
    END
  END ahb_hwdata[5]
  PIN ahb_hwdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.304 0 56.328 0.192 ;
    END
  END ahb_hwdata[6]
  PIN ahb_hwdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.784 0 56.808 0.192 ;
    END
  END ahb_hwdata[7]
  PIN ahb_hwdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.264 0 57.288 0.192 ;
    END
  END ahb_hwdata[8]
  PIN ahb_hwdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.744 0 57.768 0.192 ;
    END
  END ahb_hwdata[9]
  PIN ahb_hwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.784 0 68.808 0.192 ;
    END
  END ahb_hwrite
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.704 0 70.728 0.192 ;
    END
  END clk
  PIN dec_bits[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  141.288 46.08 141.48 46.104 ;
    END
  END dec_bits[0]
  PIN dec_bits[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  141.288 47.04 141.48 47.064 ;
    END
  END dec_bits[1]
  PIN dec_first
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  141.288 48 141.48 48.024 ;
    END
  END dec_first
  PIN dec_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  141.288 48.96 141.48 48.984 ;
    END
  END dec_last
  PIN dec_tag[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  141.288 49.92 141.48 49.944 ;
    END
  END dec_tag[0]
  PIN dec_tag[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  141.288 50.88 141.48 50.904 ;
    END
  END dec_tag[1]
  PIN dec_tag[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  141.288 51.84 141.48 51.864 ;
    END
  END dec_tag[2]
  PIN dec_tag[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  141.288 52.8 141.48 52.824 ;
    END
  END dec_tag[3]
  PIN dec_tag[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  141.288 53.76 141.48 53.784 ;
    END
  END dec_tag[4]
  PIN dec_tag[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  141.288 54.72 141.48 54.744 ;
    END
  END dec_tag[5]
  PIN dec_tag[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  141.288 55.68 141.48 55.704 ;
    END
  END dec_tag[6]
  PIN dec_tag[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  141.288 56.64 141.48 56.664 ;
    END
  END dec_tag[7]
  PIN dec_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  141.288 57.6 141.48 57.624 ;
    END
  END dec_valid
  PIN hclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.064 0 26.088 0.192 ;
    END
  END hclk
  PIN hresetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.544 0 26.568 0.192 ;
    END
  END hresetn
  PIN phase[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.024 101.328 21.048 101.52 ;
    END
  END phase[0]
  PIN phase[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.984 101.328 22.008 101.52 ;
    END
  END phase[1]
  PIN phase[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.944 101.328 22.968 101.52 ;
    END
  END phase[2]
  PIN phase[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.904 101.328 23.928 101.52 ;
    END
  END phase[3]
  PIN phase[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.864 101.328 24.888 101.52 ;
    END
  END phase[4]
  PIN phase[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.824 101.328 25.848 101.52 ;
    END
  END phase[5]
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.664 0 71.688 0.192 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.624 0 72.648 0.192 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.344 0 85.368 0.192 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.264 0 87.288 0.192 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.184 0 89.208 0.192 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.104 0 91.128 0.192 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.024 0 93.048 0.192 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.944 0 94.968 0.192 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.864 0 96.888 0.192 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.024 0 27.048 0.192 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.304 0 86.328 0.192 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.224 0 88.248 0.192 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.144 0 90.168 0.192 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.064 0 92.088 0.192 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.984 0 94.008 0.192 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.904 0 95.928 0.192 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.824 0 97.848 0.192 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.504 0 27.528 0.192 ;
    END
  END scan_out[7]
  PIN smp_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.856 0.192 47.88 ;
    END
  END smp_data[0]
  PIN smp_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.056 0.192 67.08 ;
    END
  END smp_data[10]
  PIN smp_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.976 0.192 69 ;
    END
  END smp_data[11]
  PIN smp_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.896 0.192 70.92 ;
    END
  END smp_data[12]
  PIN smp_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.816 0.192 72.84 ;
    END
  END smp_data[13]
  PIN smp_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.736 0.192 74.76 ;
    END
  END smp_data[14]
  PIN smp_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.656 0.192 76.68 ;
    END
  END smp_data[15]
  PIN smp_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.776 0.192 49.8 ;
    END
  END smp_data[1]
  PIN smp_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.696 0.192 51.72 ;
    END
  END smp_data[2]
  PIN smp_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.616 0.192 53.64 ;
    END
  END smp_data[3]
  PIN smp_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.536 0.192 55.56 ;
    END
  END smp_data[4]
  PIN smp_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.456 0.192 57.48 ;
    END
  END smp_data[5]
  PIN smp_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.376 0.192 59.4 ;
    END
  END smp_data[6]
  PIN smp_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.296 0.192 61.32 ;
    END
  END smp_data[7]
  PIN smp_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.216 0.192 63.24 ;
    END
  END smp_data[8]
  PIN smp_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.136 0.192 65.16 ;
    END
  END smp_data[9]
  PIN smp_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.016 0.192 44.04 ;
    END
  END smp_start
  PIN smp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.936 0.192 45.96 ;
    END
  END smp_valid
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.584 0 73.608 0.192 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  133.25 1.071 134.85 101.08 ;
        RECT  122.45 1.071 124.05 101.08 ;
        RECT  111.65 1.071 113.25 101.08 ;
        RECT  100.85 1.071 102.45 101.08 ;
        RECT  90.05 1.071 91.65 101.08 ;
        RECT  79.25 1.071 80.85 101.08 ;
        RECT  68.45 1.071 70.05 101.08 ;
        RECT  57.65 1.071 59.25 101.08 ;
        RECT  46.85 1.071 48.45 101.08 ;
        RECT  36.05 1.071 37.65 101.08 ;
        RECT  25.25 1.071 26.85 101.08 ;
        RECT  14.45 1.071 16.05 101.08 ;
        RECT  3.65 1.071 5.25 101.08 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  136.85 1.071 138.45 100.449 ;
        RECT  126.05 1.071 127.65 100.449 ;
        RECT  115.25 1.071 116.85 100.449 ;
        RECT  104.45 1.071 106.05 100.449 ;
        RECT  93.65 1.071 95.25 100.449 ;
        RECT  82.85 1.071 84.45 100.449 ;
        RECT  72.05 1.071 73.65 100.449 ;
        RECT  61.25 1.071 62.85 100.449 ;
        RECT  50.45 1.071 52.05 100.449 ;
        RECT  39.65 1.071 41.25 100.449 ;
        RECT  28.85 1.071 30.45 100.449 ;
        RECT  18.05 1.071 19.65 100.449 ;
        RECT  7.25 1.071 8.85 100.449 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 141.48 86.52 ;
     RECT  0 86.52 126.48 101.52 ;
    LAYER LVTP ;
     RECT  0 0 141.48 86.52 ;
     RECT  0 86.52 126.48 101.52 ;
    LAYER RVTN ;
     RECT  0 0 141.48 86.52 ;
     RECT  0 86.52 126.48 101.52 ;
    LAYER RVTP ;
     RECT  0 0 141.48 86.52 ;
     RECT  0 86.52 126.48 101.52 ;
    LAYER M1 ;
     RECT  0 0 141.48 86.52 ;
     RECT  0 86.52 126.48 101.52 ;
    LAYER M2 ;
     RECT  0 0 141.48 86.52 ;
     RECT  0 86.52 126.48 101.52 ;
    LAYER M3 ;
     RECT  0 0 141.48 86.52 ;
     RECT  0 86.52 126.48 101.52 ;
    LAYER M4 ;
     RECT  0 0 141.48 101.52 ;
    LAYER M5 ;
     RECT  0 0 141.48 101.52 ;
    LAYER M6 ;
     RECT  0 0 141.48 101.52 ;
    LAYER M7 ;
     RECT  0 0 141.48 101.52 ;
    LAYER M8 ;
     RECT  0 0 141.48 101.52 ;
    LAYER M9 ;
     RECT  0 0 141.48 101.52 ;
  END
END eq_slice
END LIBRARY
