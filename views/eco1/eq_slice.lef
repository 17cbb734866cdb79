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
  SIZE 144.18 BY 102.06 ;
  PIN ahb_haddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.376 0 29.4 0.192 ;
    END
  END ahb_haddr[0]
  PIN ahb_haddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.176 0 34.2 0.192 ;
    END
  END ahb_haddr[10]
  PIN ahb_haddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.656 0 34.68 0.192 ;
    END
  END ahb_haddr[11]
  PIN ahb_haddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.856 0 29.88 0.192 ;
    END
  END ahb_haddr[1]
  PIN ahb_haddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.336 0 30.36 0.192 ;
    END
  END ahb_haddr[2]
  PIN ahb_haddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.816 0 30.84 0.192 ;
    END
  END ahb_haddr[3]
  PIN ahb_haddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.296 0 31.32 0.192 ;
    END
  END ahb_haddr[4]
  PIN ahb_haddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.776 0 31.8 0.192 ;
    END
  END ahb_haddr[5]
  PIN ahb_haddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.256 0 32.28 0.192 ;
    END
  END ahb_haddr[6]
  PIN ahb_haddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.736 0 32.76 0.192 ;
    END
  END ahb_haddr[7]
  PIN ahb_haddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.216 0 33.24 0.192 ;
    END
  END ahb_haddr[8]
  PIN ahb_haddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.696 0 33.72 0.192 ;
    END
  END ahb_haddr[9]
  PIN ahb_hrdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.136 0 35.16 0.192 ;
    END
  END ahb_hrdata[0]
  PIN ahb_hrdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.936 0 39.96 0.192 ;
    END
  END ahb_hrdata[10]
  PIN ahb_hrdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.416 0 40.44 0.192 ;
    END
  END ahb_hrdata[11]
  PIN ahb_hrdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.896 0 40.92 0.192 ;
    END
  END ahb_hrdata[12]
  PIN ahb_hrdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.376 0 41.4 0.192 ;
    END
  END ahb_hrdata[13]
  PIN ahb_hrdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.856 0 41.88 0.192 ;
    END
  END ahb_hrdata[14]
  PIN ahb_hrdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.336 0 42.36 0.192 ;
    END
  END ahb_hrdata[15]
  PIN ahb_hrdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.816 0 42.84 0.192 ;
    END
  END ahb_hrdata[16]
  PIN ahb_hrdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.296 0 43.32 0.192 ;
    END
  END ahb_hrdata[17]
  PIN ahb_hrdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.776 0 43.8 0.192 ;
    END
  END ahb_hrdata[18]
  PIN ahb_hrdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.256 0 44.28 0.192 ;
    END
  END ahb_hrdata[19]
  PIN ahb_hrdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.616 0 35.64 0.192 ;
    END
  END ahb_hrdata[1]
  PIN ahb_hrdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.736 0 44.76 0.192 ;
    END
  END ahb_hrdata[20]
  PIN ahb_hrdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.216 0 45.24 0.192 ;
    END
  END ahb_hrdata[21]
  PIN ahb_hrdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.696 0 45.72 0.192 ;
    END
  END ahb_hrdata[22]
  PIN ahb_hrdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.176 0 46.2 0.192 ;
    END
  END ahb_hrdata[23]
  PIN ahb_hrdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.656 0 46.68 0.192 ;
    END
  END ahb_hrdata[24]
  PIN ahb_hrdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.136 0 47.16 0.192 ;
    END
  END ahb_hrdata[25]
  PIN ahb_hrdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.616 0 47.64 0.192 ;
    END
  END ahb_hrdata[26]
  PIN ahb_hrdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.096 0 48.12 0.192 ;
    END
  END ahb_hrdata[27]
  PIN ahb_hrdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.576 0 48.6 0.192 ;
    END
  END ahb_hrdata[28]
  PIN ahb_hrdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.056 0 49.08 0.192 ;
    END
  END ahb_hrdata[29]
  PIN ahb_hrdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.096 0 36.12 0.192 ;
    END
  END ahb_hrdata[2]
  PIN ahb_hrdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.536 0 49.56 0.192 ;
    END
  END ahb_hrdata[30]
  PIN ahb_hrdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.016 0 50.04 0.192 ;
    END
  END ahb_hrdata[31]
  PIN ahb_hrdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.576 0 36.6 0.192 ;
    END
  END ahb_hrdata[3]
  PIN ahb_hrdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.056 0 37.08 0.192 ;
    END
  END ahb_hrdata[4]
  PIN ahb_hrdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.536 0 37.56 0.192 ;
    END
  END ahb_hrdata[5]
  PIN ahb_hrdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.016 0 38.04 0.192 ;
    END
  END ahb_hrdata[6]
  PIN ahb_hrdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.496 0 38.52 0.192 ;
    END
  END ahb_hrdata[7]
  PIN ahb_hrdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.976 0 39 0.192 ;
    END
  END ahb_hrdata[8]
  PIN ahb_hrdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.456 0 39.48 0.192 ;
    END
  END ahb_hrdata[9]
  PIN ahb_hready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.496 0 50.52 0.192 ;
    END
  END ahb_hready
  PIN ahb_hreadyout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.976 0 51 0.192 ;
    END
  END ahb_hreadyout
  PIN ahb_hresp
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.456 0 51.48 0.192 ;
    END
  END ahb_hresp
  PIN ahb_hsel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.936 0 51.96 0.192 ;
    END
  END ahb_hsel
  PIN ahb_hsize[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.416 0 52.44 0.192 ;
    END
  END ahb_hsize[0]
  PIN ahb_hsize[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.896 0 52.92 0.192 ;
    END
  END ahb_hsize[1]
  PIN ahb_hsize[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.376 0 53.4 0.192 ;
    END
  END ahb_hsize[2]
  PIN ahb_htrans[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.856 0 53.88 0.192 ;
    END
  END ahb_htrans[0]
  PIN ahb_htrans[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.336 0 54.36 0.192 ;
    END
  END ahb_htrans[1]
  PIN ahb_hwdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.816 0 54.84 0.192 ;
    END
  END ahb_hwdata[0]
  PIN ahb_hwdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.616 0 59.64 0.192 ;
    END
  END ahb_hwdata[10]
  PIN ahb_hwdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.096 0 60.12 0.192 ;
    END
  END ahb_hwdata[11]
  PIN ahb_hwdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.576 0 60.6 0.192 ;
    END
  END ahb_hwdata[12]
  PIN ahb_hwdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.056 0 61.08 0.192 ;
    END
  END ahb_hwdata[13]
  PIN ahb_hwdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.536 0 61.56 0.192 ;
    END
  END ahb_hwdata[14]
  PIN ahb_hwdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.016 0 62.04 0.192 ;
    END
  END ahb_hwdata[15]
  PIN ahb_hwdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.496 0 62.52 0.192 ;
    END
  END ahb_hwdata[16]
  PIN ahb_hwdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.976 0 63 0.192 ;
    END
  END ahb_hwdata[17]
  PIN ahb_hwdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.456 0 63.48 0.192 ;
    END
  END ahb_hwdata[18]
  PIN ahb_hwdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.936 0 63.96 0.192 ;
    END
  END ahb_hwdata[19]
  PIN ahb_hwdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.296 0 55.32 0.192 ;
    END
  END ahb_hwdata[1]
  PIN ahb_hwdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.416 0 64.44 0.192 ;
    END
  END ahb_hwdata[20]
  PIN ahb_hwdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.896 0 64.92 0.192 ;
    END
  END ahb_hwdata[21]
  PIN ahb_hwdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.376 0 65.4 0.192 ;
    END
  END ahb_hwdata[22]
  PIN ahb_hwdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.856 0 65.88 0.192 ;
    END
  END ahb_hwdata[23]
  PIN ahb_hwdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.336 0 66.36 0.192 ;
    END
  END ahb_hwdata[24]
  PIN ahb_hwdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.816 0 66.84 0.192 ;
    END
  END ahb_hwdata[25]
  PIN ahb_hwdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.296 0 67.32 0.192 ;
    END
  END ahb_hwdata[26]
  PIN ahb_hwdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.776 0 67.8 0.192 ;
    END
  END ahb_hwdata[27]
  PIN ahb_hwdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.256 0 68.28 0.192 ;
    END
  END ahb_hwdata[28]
  PIN ahb_hwdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.736 0 68.76 0.192 ;
    END
  END ahb_hwdata[29]
  PIN ahb_hwdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.776 0 55.8 0.192 ;
    END
  END ahb_hwdata[2]
  PIN ahb_hwdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.216 0 69.24 0.192 ;
    END
  END ahb_hwdata[30]
  PIN ahb_hwdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.696 0 69.72 0.192 ;
    END
  END ahb_hwdata[31]
  PIN ahb_hwdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.256 0 56.28 0.192 ;
    END
  END ahb_hwdata[3]
  PIN ahb_hwdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.736 0 56.76 0.192 ;
    END
  END ahb_hwdata[4]
  PIN ahb_hwdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.216 0 57.24 0.192 ;
    END
  END ahb_hwdata[5]
  PIN ahb_hwdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.696 0 57.72 0.192 ;
    END
  END ahb_hwdata[6]
  PIN ahb_hwdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.176 0 58.2 0.192 ;
    END
  END ahb_hwdata[7]
  PIN ahb_hwdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.656 0 58.68 0.192 ;
    END
  END ahb_hwdata[8]
  PIN ahb_hwdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.136 0 59.16 0.192 ;
    END
  END ahb_hwdata[9]
  PIN ahb_hwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.176 0 70.2 0.192 ;
    END
  END ahb_hwrite
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.096 0 72.12 0.192 ;
    END
  END clk
  PIN dec_bits[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.988 46.608 144.18 46.632 ;
    END
  END dec_bits[0]
  PIN dec_bits[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.988 47.568 144.18 47.592 ;
    END
  END dec_bits[1]
  PIN dec_first
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.988 48.528 144.18 48.552 ;
    END
  END dec_first
  PIN dec_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.988 49.488 144.18 49.512 ;
    END
  END dec_last
  PIN dec_tag[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.988 50.448 144.18 50.472 ;
    END
  END dec_tag[0]
  PIN dec_tag[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.988 51.408 144.18 51.432 ;
    END
  END dec_tag[1]
  PIN dec_tag[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.988 52.368 144.18 52.392 ;
    END
  END dec_tag[2]
  PIN dec_tag[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.988 53.328 144.18 53.352 ;
    END
  END dec_tag[3]
  PIN dec_tag[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.988 54.288 144.18 54.312 ;
    END
  END dec_tag[4]
  PIN dec_tag[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.988 55.248 144.18 55.272 ;
    END
  END dec_tag[5]
  PIN dec_tag[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.988 56.208 144.18 56.232 ;
    END
  END dec_tag[6]
  PIN dec_tag[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.988 57.168 144.18 57.192 ;
    END
  END dec_tag[7]
  PIN dec_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.988 58.128 144.18 58.152 ;
    END
  END dec_valid
  PIN hclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.456 0 27.48 0.192 ;
    END
  END hclk
  PIN hresetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.936 0 27.96 0.192 ;
    END
  END hresetn
  PIN phase[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.024 101.868 21.048 102.06 ;
    END
  END phase[0]
  PIN phase[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.984 101.868 22.008 102.06 ;
    END
  END phase[1]
  PIN phase[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.944 101.868 22.968 102.06 ;
    END
  END phase[2]
  PIN phase[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.904 101.868 23.928 102.06 ;
    END
  END phase[3]
  PIN phase[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.864 101.868 24.888 102.06 ;
    END
  END phase[4]
  PIN phase[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.824 101.868 25.848 102.06 ;
    END
  END phase[5]
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.056 0 73.08 0.192 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.016 0 74.04 0.192 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.832 0 86.856 0.192 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.752 0 88.776 0.192 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.672 0 90.696 0.192 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.592 0 92.616 0.192 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.512 0 94.536 0.192 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.432 0 96.456 0.192 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.352 0 98.376 0.192 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.416 0 28.44 0.192 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.792 0 87.816 0.192 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.712 0 89.736 0.192 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.632 0 91.656 0.192 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.552 0 93.576 0.192 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.472 0 95.496 0.192 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.392 0 97.416 0.192 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.312 0 99.336 0.192 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.896 0 28.92 0.192 ;
    END
  END scan_out[7]
  PIN smp_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.384 0.192 48.408 ;
    END
  END smp_data[0]
  PIN smp_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.584 0.192 67.608 ;
    END
  END smp_data[10]
  PIN smp_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.504 0.192 69.528 ;
    END
  END smp_data[11]
  PIN smp_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.424 0.192 71.448 ;
    END
  END smp_data[12]
  PIN smp_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.344 0.192 73.368 ;
    END
  END smp_data[13]
  PIN smp_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.264 0.192 75.288 ;
    END
  END smp_data[14]
  PIN smp_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.184 0.192 77.208 ;
    END
  END smp_data[15]
  PIN smp_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.304 0.192 50.328 ;
    END
  END smp_data[1]
  PIN smp_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.224 0.192 52.248 ;
    END
  END smp_data[2]
  PIN smp_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.144 0.192 54.168 ;
    END
  END smp_data[3]
  PIN smp_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.064 0.192 56.088 ;
    END
  END smp_data[4]
  PIN smp_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.984 0.192 58.008 ;
    END
  END smp_data[5]
  PIN smp_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.904 0.192 59.928 ;
    END
  END smp_data[6]
  PIN smp_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.824 0.192 61.848 ;
    END
  END smp_data[7]
  PIN smp_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.744 0.192 63.768 ;
    END
  END smp_data[8]
  PIN smp_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.664 0.192 65.688 ;
    END
  END smp_data[9]
  PIN smp_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.544 0.192 44.568 ;
    END
  END smp_start
  PIN smp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.464 0.192 46.488 ;
    END
  END smp_valid
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.976 0 75 0.192 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  135.95 1.071 137.55 101.08 ;
        RECT  125.15 1.071 126.75 101.08 ;
        RECT  114.35 1.071 115.95 101.08 ;
        RECT  103.55 1.071 105.15 101.08 ;
        RECT  92.75 1.071 94.35 101.08 ;
        RECT  81.95 1.071 83.55 101.08 ;
        RECT  71.15 1.071 72.75 101.08 ;
        RECT  60.35 1.071 61.95 101.08 ;
        RECT  49.55 1.071 51.15 101.08 ;
        RECT  38.75 1.071 40.35 101.08 ;
        RECT  27.95 1.071 29.55 101.08 ;
        RECT  17.15 1.071 18.75 101.08 ;
        RECT  6.35 1.071 7.95 101.08 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  139.55 1.071 141.15 100.989 ;
        RECT  128.75 1.071 130.35 100.989 ;
        RECT  117.95 1.071 119.55 100.989 ;
        RECT  107.15 1.071 108.75 100.989 ;
        RECT  96.35 1.071 97.95 100.989 ;
        RECT  85.55 1.071 87.15 100.989 ;
        RECT  74.75 1.071 76.35 100.989 ;
        RECT  63.95 1.071 65.55 100.989 ;
        RECT  53.15 1.071 54.75 100.989 ;
        RECT  42.35 1.071 43.95 100.989 ;
        RECT  31.55 1.071 33.15 100.989 ;
        RECT  20.75 1.071 22.35 100.989 ;
        RECT  9.95 1.071 11.55 100.989 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 144.18 87.06 ;
     RECT  0 87.06 129.18 102.06 ;
    LAYER LVTP ;
     RECT  0 0 144.18 87.06 ;
     RECT  0 87.06 129.18 102.06 ;
    LAYER RVTN ;
     RECT  0 0 144.18 87.06 ;
     RECT  0 87.06 129.18 102.06 ;
    LAYER RVTP ;
     RECT  0 0 144.18 87.06 ;
     RECT  0 87.06 129.18 102.06 ;
    LAYER SLVTN ;
     RECT  0 0 144.18 87.06 ;
     RECT  0 87.06 129.18 102.06 ;
    LAYER SLVTP ;
     RECT  0 0 144.18 87.06 ;
     RECT  0 87.06 129.18 102.06 ;
    LAYER M1 ;
     RECT  0 0 144.18 87.06 ;
     RECT  0 87.06 129.18 102.06 ;
    LAYER M2 ;
     RECT  0 0 144.18 87.06 ;
     RECT  0 87.06 129.18 102.06 ;
    LAYER M3 ;
     RECT  0 0 144.18 87.06 ;
     RECT  0 87.06 129.18 102.06 ;
    LAYER M4 ;
     RECT  0 0 144.18 102.06 ;
    LAYER M5 ;
     RECT  0 0 144.18 102.06 ;
    LAYER M6 ;
     RECT  0 0 144.18 102.06 ;
    LAYER M7 ;
     RECT  0 0 144.18 102.06 ;
    LAYER M8 ;
     RECT  0 0 144.18 102.06 ;
    LAYER M9 ;
     RECT  0 0 144.18 102.06 ;
  END
END eq_slice
END LIBRARY
