.. ===========================================================================
.. integration_pins.rst : pin table, written by make pin-table
.. ===========================================================================

=============  =========  =====  =====  =====  =============================================
Port           Direction  Width  Edge   Layer  Pin centres (um)
=============  =========  =====  =====  =====  =============================================
clk            input      1      south  M5     x = 72.108
rst_n          input      1      south  M5     x = 73.068
hclk           input      1      south  M5     x = 27.468
hresetn        input      1      south  M5     x = 27.948
smp_data       input      16     west   M4     y = 48.396 to 77.196
smp_start      input      1      west   M4     y = 44.556
smp_valid      input      1      west   M4     y = 46.476
phase          input      6      north  M5     x = 21.036 to 25.836
dec_bits       output     2      east   M4     y = 46.620 to 47.580
dec_first      output     1      east   M4     y = 48.540
dec_last       output     1      east   M4     y = 49.500
dec_tag        output     8      east   M4     y = 50.460 to 57.180
dec_valid      output     1      east   M4     y = 58.140
ahb_haddr      input      12     south  M5     x = 29.388 to 34.668
ahb_hrdata     output     32     south  M5     x = 35.148 to 50.028
ahb_hready     input      1      south  M5     x = 50.508
ahb_hreadyout  output     1      south  M5     x = 50.988
ahb_hresp      output     1      south  M5     x = 51.468
ahb_hsel       input      1      south  M5     x = 51.948
ahb_hsize      input      3      south  M5     x = 52.428 to 53.388
ahb_htrans     input      2      south  M5     x = 53.868 to 54.348
ahb_hwdata     input      32     south  M5     x = 54.828 to 69.708
ahb_hwrite     input      1      south  M5     x = 70.188
scan_en        input      1      south  M5     x = 74.028
test_mode      input      1      south  M5     x = 74.988
scan_in        input      8      south  M5     x = 28.428 to 98.364
scan_out       output     8      south  M5     x = 28.908 to 99.324
VSS            inout             top    M9     13 straps, x = 7.150 to 136.750, pitch 10.80
VDD            inout             top    M9     13 straps, x = 10.750 to 140.350, pitch 10.80
=============  =========  =====  =====  =====  =============================================
