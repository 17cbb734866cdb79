.. ===========================================================================
.. integration_pins.rst : pin table, written by make pin-table
.. ===========================================================================

=============  =========  =====  =====  =====  ============================================
Port           Direction  Width  Edge   Layer  Pin centres (um)
=============  =========  =====  =====  =====  ============================================
clk            input      1      south  M5     x = 70.716
rst_n          input      1      south  M5     x = 71.676
hclk           input      1      south  M5     x = 26.076
hresetn        input      1      south  M5     x = 26.556
smp_data       input      16     west   M4     y = 47.868 to 76.668
smp_start      input      1      west   M4     y = 44.028
smp_valid      input      1      west   M4     y = 45.948
phase          input      6      north  M5     x = 21.036 to 25.836
dec_bits       output     2      east   M4     y = 46.092 to 47.052
dec_first      output     1      east   M4     y = 48.012
dec_last       output     1      east   M4     y = 48.972
dec_tag        output     8      east   M4     y = 49.932 to 56.652
dec_valid      output     1      east   M4     y = 57.612
ahb_haddr      input      12     south  M5     x = 27.996 to 33.276
ahb_hrdata     output     32     south  M5     x = 33.756 to 48.636
ahb_hready     input      1      south  M5     x = 49.116
ahb_hreadyout  output     1      south  M5     x = 49.596
ahb_hresp      output     1      south  M5     x = 50.076
ahb_hsel       input      1      south  M5     x = 50.556
ahb_hsize      input      3      south  M5     x = 51.036 to 51.996
ahb_htrans     input      2      south  M5     x = 52.476 to 52.956
ahb_hwdata     input      32     south  M5     x = 53.436 to 68.316
ahb_hwrite     input      1      south  M5     x = 68.796
scan_en        input      1      south  M5     x = 72.636
test_mode      input      1      south  M5     x = 73.596
scan_in        input      8      south  M5     x = 27.036 to 96.876
scan_out       output     8      south  M5     x = 27.516 to 97.836
VSS            inout             top    M9     13 straps, x = 4.450 to 134.050, pitch 10.80
VDD            inout             top    M9     13 straps, x = 8.050 to 137.650, pitch 10.80
=============  =========  =====  =====  =====  ============================================
