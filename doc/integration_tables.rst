..
   ----------------------------------------------------------------------------
   integration_tables.rst : layout tables of the integration notes
   ----------------------------------------------------------------------------

.. Written by scripts/integration_tables.tcl from 6_final.odb of
   run 020 and the sign-off run on it (parasitics, ir and power), with the
   chip grid of chip_grid.toml. Do not edit; run make integration-notes.

.. part outline

.. table:: Outline, run 020

   ==================  =======================================
   Quantity            Value
   ==================  =======================================
   die                 3070.72 x 2047.18 um
   core                (20.00, 20.00) to (3050.72, 2027.18) um
   SRAM macros         15
   supply grid layers  Metal1, Metal5, TopMetal1
   ==================  =======================================

.. end outline

.. part taps

.. table:: Supply taps and their currents, run 020

   ===  =====  =======  =======  =============  =========  =============  ===========
   Net  Edge   x (um)   y (um)   Size (um)      Layer      Workload (mA)  1.25 x (mA)
   ===  =====  =======  =======  =============  =========  =============  ===========
   VDD  north  307.07   2038.18  12.00 x 16.00  TopMetal1  11.87          14.84
   VSS  south  307.07   9.00     12.00 x 16.00  TopMetal1  9.08           11.35
   VSS  north  921.22   2038.18  12.00 x 16.00  TopMetal1  17.69          22.11
   VDD  south  921.22   9.00     12.00 x 16.00  TopMetal1  15.56          19.45
   VDD  north  1535.36  2038.18  12.00 x 16.00  TopMetal1  10.53          13.16
   VSS  south  1535.36  9.00     12.00 x 16.00  TopMetal1  12.13          15.17
   VSS  north  2149.50  2038.18  12.00 x 16.00  TopMetal1  8.79           10.98
   VDD  south  2149.50  9.00     12.00 x 16.00  TopMetal1  10.79          13.49
   VDD  north  2763.65  2038.18  12.00 x 16.00  TopMetal1  3.17           3.96
   VSS  south  2763.65  9.00     12.00 x 16.00  TopMetal1  4.24           5.30
   VDD  all                                                51.92          64.90
   VSS  all                                                51.92          64.90
   ===  =====  =======  =======  =============  =========  =============  ===========

.. end taps

.. part drop

.. table:: Static drop, run 020

   ===============================  =================
   Quantity                         Value
   ===============================  =================
   workload power                   62.3 mW
   supply                           1.20 V
   VDD drop in the block, workload  5.01 mV
   VSS drop in the block, workload  4.70 mV
   VDD drop in the block, 1.25 x    6.26 mV
   VSS drop in the block, 1.25 x    5.87 mV
   left to the chip, 1.25 x         17.74 mV of 24 mV
   ===============================  =================

.. end drop

.. part orientations

.. table:: Tap nets and x (um) by orientation, run 020

   ===========  =============================================================  =============================================================
   Orientation  North edge, west to east                                       South edge, west to east
   ===========  =============================================================  =============================================================
   R0           VDD 307.07, VSS 921.22, VDD 1535.36, VSS 2149.50, VDD 2763.65  VSS 307.07, VDD 921.22, VSS 1535.36, VDD 2149.50, VSS 2763.65
   MX           VSS 307.07, VDD 921.22, VSS 1535.36, VDD 2149.50, VSS 2763.65  VDD 307.07, VSS 921.22, VDD 1535.36, VSS 2149.50, VDD 2763.65
   MY           VDD 307.07, VSS 921.22, VDD 1535.36, VSS 2149.50, VDD 2763.65  VSS 307.07, VDD 921.22, VSS 1535.36, VDD 2149.50, VSS 2763.65
   R180         VSS 307.07, VDD 921.22, VSS 1535.36, VDD 2149.50, VSS 2763.65  VDD 307.07, VSS 921.22, VDD 1535.36, VSS 2149.50, VDD 2763.65
   ===========  =============================================================  =============================================================

.. end orientations

.. part grid

.. table:: Supply grid of the block, run 020

   ========================  ===  =========  ===  ==========  ==========  ====================  ====================  =====
   Element                   Net  Layer      Dir  Width (um)  Pitch (um)  Position (um)         Extent (um)           Count
   ========================  ===  =========  ===  ==========  ==========  ====================  ====================  =====
   outer bar, north          VDD  TopMetal1  H    16.00       -           y 2030.18 to 2046.18  x 1.00 to 3069.72     3
   inner bar, north          VSS  TopMetal1  H    30.00       -           y 1998.18 to 2028.18  x 1.00 to 3069.72     1
   tap stubs, north          VSS  TopMetal1  V    12.00       1228.28     x 921.22 first        y 1998.18 to 2046.18  2
   Metal5 links, north       VDD  Metal5     V    30.00       156.35      x 33.00 first         y 1987.18 to 2046.18  20
   outer bar, south          VSS  TopMetal1  H    16.00       -           y 1.00 to 17.00       x 1.00 to 3069.72     3
   inner bar, south          VDD  TopMetal1  H    30.00       -           y 19.00 to 49.00      x 1.00 to 3069.72     1
   tap stubs, south          VDD  TopMetal1  V    12.00       1228.28     x 921.22 first        y 1.00 to 49.00       2
   Metal5 links, south       VSS  Metal5     V    30.00       156.35      x 67.00 first         y 1.00 to 60.00       20
   TopMetal1 straps          VDD  TopMetal1  V    18.00       156.35      x 39.00 first         y 19.00 to 1996.18    20
   TopMetal1 straps          VSS  TopMetal1  V    18.00       156.35      x 61.00 first         y 51.00 to 2028.18    20
   Metal5 straps over logic  VDD  Metal5     H    5.00        120.96      y 99.38 first         x 869.48 to 2201.24   16
   Metal5 straps over logic  VSS  Metal5     H    5.00        120.96      y 163.64 first        x 869.48 to 2201.24   16
   Metal5 straps over SRAMs  VDD  Metal5     H    5.00        40.00       y 28.00 first         x 80.00 to 2990.72    73
   Metal5 straps over SRAMs  VSS  Metal5     H    5.00        40.00       y 48.00 first         x 80.00 to 2990.72    81
   Metal1 followpins         VDD  Metal1     H    0.44        7.56        y 23.78 first         x 20.00 to 3050.72    627
   Metal1 followpins         VSS  Metal1     H    0.44        7.56        y 20.00 first         x 20.00 to 3050.72    626
   ========================  ===  =========  ===  ==========  ==========  ====================  ====================  =====

.. end grid

.. part vias

.. table:: Via arrays of the grid, run 020

   =======  =============  ========  ==========  ============================================  ====  ====
   Cut      Cuts (x by y)  Cut (um)  Space (um)  Joins                                         VDD   VSS
   =======  =============  ========  ==========  ============================================  ====  ====
   Via1     4 x 1          0.19      0.22        Metal1 followpins to stack                    3515  3520
   Via2     4 x 1          0.19      0.22        stack to stack                                3515  3520
   Via3     4 x 1          0.19      0.22        stack to stack                                3515  3520
   Via4     6 x 10         0.19      0.29        SRAM supply pin to Metal5 straps over SRAMs   4677  4499
   Via4     4 x 1          0.19      0.22        stack to Metal5 links                         60    90
   Via4     4 x 1          0.19      0.22        stack to stack                                3327  3302
   Via4     4 x 1          0.19      0.22        stack to Metal5 straps over logic             128   128
   Via4     6 x 10         0.19      0.29        SRAM supply pin to Metal5 links               0     13
   TopVia1  20 x 5         0.42      0.42        Metal5 straps over logic to TopMetal1 straps  128   128
   TopVia1  34 x 18        0.42      0.42        Metal5 links to outer bar                     20    20
   TopVia1  20 x 8         0.42      0.42        Metal5 links to TopMetal1 straps              20    20
   TopVia1  20 x 5         0.42      0.42        Metal5 straps over SRAMs to TopMetal1 straps  335   330
   TopVia1  4 x 1          0.42      0.42        stack to TopMetal1 straps                     3327  3302
   =======  =============  ========  ==========  ============================================  ====  ====

.. end vias

.. part chip_grid

.. table:: Chip grid over four copies, checked against the taps of run 020

   ================================  =========================================================
   Item                              Value
   ================================  =========================================================
   copies                            2 x 2, R0, 40.00 um apart in x and 40.00 um in y
   copy pitch                        3110.72 um in x, 2087.18 um in y
   TopMetal2 lines                   horizontal pairs, one centred on each row of taps
   pair centred at y = 9.00 um       VSS lower, VDD upper
   pair centred at y = 2038.18 um    VSS lower, VDD upper
   line width and pitch in a pair    20.00 um at 26.00 um, 6.00 um apart
   line over a tap of its own net    5.00 um of the tap height
   lines past the die edge           14.00 um north, 14.00 um south
   nearest space between two pairs   12.00 um
   least gap between rows of copies  33.00 um (TM2.bR)
   lines past the outermost copies   20.00 um
   TopVia2 array in each tap         6 x 2 cuts of 0.90 um at 1.96 um pitch, 0.50 um enclosure
   TopVia2 cuts in a tap, fewest     12, at least 12 required
   worst tap, 1.25 x                 22.1 mA, 1.84 mA a cut of 7.00 mA allowed
   busiest line, 1.25 x              66.2 mA from 2 copies, 224.0 mA allowed
   TopVia2 array, estimate           0.018 ohm, 0.41 mV at the worst tap
   TopMetal2 line, estimate          0.725 ohm per mm
   ================================  =========================================================

.. end chip_grid

.. part pins_west

.. table:: Pins on the west edge, centres, run 020

   ================  =========  ======  ======  ========  ===========
   Pin               Direction  Layer   x (um)  y (um)    Size (um)
   ================  =========  ======  ======  ========  ===========
   s_axis_tdata[0]   input      Metal3  0.600   933.080   1.20 x 0.20
   s_axis_tdata[1]   input      Metal3  0.600   935.600   1.20 x 0.20
   s_axis_tdata[2]   input      Metal3  0.600   938.120   1.20 x 0.20
   s_axis_tdata[3]   input      Metal3  0.600   940.640   1.20 x 0.20
   s_axis_tdata[4]   input      Metal3  0.600   943.160   1.20 x 0.20
   s_axis_tdata[5]   input      Metal3  0.600   945.680   1.20 x 0.20
   s_axis_tdata[6]   input      Metal3  0.600   948.200   1.20 x 0.20
   s_axis_tdata[7]   input      Metal3  0.600   950.720   1.20 x 0.20
   s_axis_tdata[8]   input      Metal3  0.600   952.820   1.20 x 0.20
   s_axis_tdata[9]   input      Metal3  0.600   955.340   1.20 x 0.20
   s_axis_tdata[10]  input      Metal3  0.600   957.860   1.20 x 0.20
   s_axis_tdata[11]  input      Metal3  0.600   960.380   1.20 x 0.20
   s_axis_tdata[12]  input      Metal3  0.600   962.900   1.20 x 0.20
   s_axis_tdata[13]  input      Metal3  0.600   965.420   1.20 x 0.20
   s_axis_tdata[14]  input      Metal3  0.600   967.940   1.20 x 0.20
   s_axis_tdata[15]  input      Metal3  0.600   970.460   1.20 x 0.20
   s_axis_tdata[16]  input      Metal3  0.600   972.980   1.20 x 0.20
   s_axis_tdata[17]  input      Metal3  0.600   975.500   1.20 x 0.20
   s_axis_tdata[18]  input      Metal3  0.600   978.020   1.20 x 0.20
   s_axis_tdata[19]  input      Metal3  0.600   980.540   1.20 x 0.20
   s_axis_tdata[20]  input      Metal3  0.600   983.060   1.20 x 0.20
   s_axis_tdata[21]  input      Metal3  0.600   985.580   1.20 x 0.20
   s_axis_tdata[22]  input      Metal3  0.600   988.100   1.20 x 0.20
   s_axis_tdata[23]  input      Metal3  0.600   990.620   1.20 x 0.20
   s_axis_tdata[24]  input      Metal3  0.600   993.140   1.20 x 0.20
   s_axis_tdata[25]  input      Metal3  0.600   995.660   1.20 x 0.20
   s_axis_tdata[26]  input      Metal3  0.600   998.180   1.20 x 0.20
   s_axis_tdata[27]  input      Metal3  0.600   1000.700  1.20 x 0.20
   s_axis_tdata[28]  input      Metal3  0.600   1003.220  1.20 x 0.20
   s_axis_tdata[29]  input      Metal3  0.600   1005.740  1.20 x 0.20
   s_axis_tdata[30]  input      Metal3  0.600   1008.260  1.20 x 0.20
   s_axis_tdata[31]  input      Metal3  0.600   1010.780  1.20 x 0.20
   s_axis_tdata[32]  input      Metal3  0.600   1013.300  1.20 x 0.20
   s_axis_tdata[33]  input      Metal3  0.600   1015.820  1.20 x 0.20
   s_axis_tdata[34]  input      Metal3  0.600   1018.340  1.20 x 0.20
   s_axis_tdata[35]  input      Metal3  0.600   1020.860  1.20 x 0.20
   s_axis_tdata[36]  input      Metal3  0.600   1023.380  1.20 x 0.20
   s_axis_tdata[37]  input      Metal3  0.600   1025.900  1.20 x 0.20
   s_axis_tdata[38]  input      Metal3  0.600   1028.420  1.20 x 0.20
   s_axis_tdata[39]  input      Metal3  0.600   1030.940  1.20 x 0.20
   s_axis_tdata[40]  input      Metal3  0.600   1033.460  1.20 x 0.20
   s_axis_tdata[41]  input      Metal3  0.600   1035.980  1.20 x 0.20
   s_axis_tdata[42]  input      Metal3  0.600   1038.500  1.20 x 0.20
   s_axis_tdata[43]  input      Metal3  0.600   1041.020  1.20 x 0.20
   s_axis_tdata[44]  input      Metal3  0.600   1043.540  1.20 x 0.20
   s_axis_tdata[45]  input      Metal3  0.600   1046.060  1.20 x 0.20
   s_axis_tdata[46]  input      Metal3  0.600   1048.580  1.20 x 0.20
   s_axis_tdata[47]  input      Metal3  0.600   1051.100  1.20 x 0.20
   s_axis_tdata[48]  input      Metal3  0.600   1053.620  1.20 x 0.20
   s_axis_tdata[49]  input      Metal3  0.600   1056.140  1.20 x 0.20
   s_axis_tdata[50]  input      Metal3  0.600   1058.660  1.20 x 0.20
   s_axis_tdata[51]  input      Metal3  0.600   1061.180  1.20 x 0.20
   s_axis_tdata[52]  input      Metal3  0.600   1063.700  1.20 x 0.20
   s_axis_tdata[53]  input      Metal3  0.600   1066.220  1.20 x 0.20
   s_axis_tdata[54]  input      Metal3  0.600   1068.740  1.20 x 0.20
   s_axis_tdata[55]  input      Metal3  0.600   1071.260  1.20 x 0.20
   s_axis_tdata[56]  input      Metal3  0.600   1073.780  1.20 x 0.20
   s_axis_tdata[57]  input      Metal3  0.600   1076.300  1.20 x 0.20
   s_axis_tdata[58]  input      Metal3  0.600   1078.820  1.20 x 0.20
   s_axis_tdata[59]  input      Metal3  0.600   1081.340  1.20 x 0.20
   s_axis_tdata[60]  input      Metal3  0.600   1083.860  1.20 x 0.20
   s_axis_tdata[61]  input      Metal3  0.600   1086.380  1.20 x 0.20
   s_axis_tdata[62]  input      Metal3  0.600   1088.900  1.20 x 0.20
   s_axis_tdata[63]  input      Metal3  0.600   1091.420  1.20 x 0.20
   s_axis_tuser[0]   input      Metal3  0.600   1093.940  1.20 x 0.20
   s_axis_tuser[1]   input      Metal3  0.600   1096.460  1.20 x 0.20
   s_axis_tuser[2]   input      Metal3  0.600   1098.980  1.20 x 0.20
   s_axis_tuser[3]   input      Metal3  0.600   1101.500  1.20 x 0.20
   s_axis_tuser[4]   input      Metal3  0.600   1104.020  1.20 x 0.20
   s_axis_tvalid     input      Metal3  0.600   1106.540  1.20 x 0.20
   s_axis_tlast      input      Metal3  0.600   1109.060  1.20 x 0.20
   s_axis_tready     output     Metal3  0.600   1111.580  1.20 x 0.20
   ================  =========  ======  ======  ========  ===========

.. end pins_west

.. part pins_east

.. table:: Pins on the east edge, centres, run 020

   ================  =========  ======  ========  =======  ===========
   Pin               Direction  Layer   x (um)    y (um)   Size (um)
   ================  =========  ======  ========  =======  ===========
   m_axis_tdata[0]   output     Metal3  3070.120  30.080   1.20 x 0.20
   m_axis_tdata[1]   output     Metal3  3070.120  32.600   1.20 x 0.20
   m_axis_tdata[2]   output     Metal3  3070.120  35.120   1.20 x 0.20
   m_axis_tdata[3]   output     Metal3  3070.120  37.640   1.20 x 0.20
   m_axis_tdata[4]   output     Metal3  3070.120  40.160   1.20 x 0.20
   m_axis_tdata[5]   output     Metal3  3070.120  42.680   1.20 x 0.20
   m_axis_tdata[6]   output     Metal3  3070.120  45.200   1.20 x 0.20
   m_axis_tdata[7]   output     Metal3  3070.120  47.720   1.20 x 0.20
   m_axis_tdata[8]   output     Metal3  3070.120  50.240   1.20 x 0.20
   m_axis_tdata[9]   output     Metal3  3070.120  52.760   1.20 x 0.20
   m_axis_tdata[10]  output     Metal3  3070.120  55.280   1.20 x 0.20
   m_axis_tdata[11]  output     Metal3  3070.120  57.800   1.20 x 0.20
   m_axis_tdata[12]  output     Metal3  3070.120  60.320   1.20 x 0.20
   m_axis_tdata[13]  output     Metal3  3070.120  62.840   1.20 x 0.20
   m_axis_tdata[14]  output     Metal3  3070.120  65.360   1.20 x 0.20
   m_axis_tdata[15]  output     Metal3  3070.120  67.880   1.20 x 0.20
   m_axis_tdata[16]  output     Metal3  3070.120  70.400   1.20 x 0.20
   m_axis_tdata[17]  output     Metal3  3070.120  72.920   1.20 x 0.20
   m_axis_tdata[18]  output     Metal3  3070.120  75.440   1.20 x 0.20
   m_axis_tdata[19]  output     Metal3  3070.120  77.960   1.20 x 0.20
   m_axis_tdata[20]  output     Metal3  3070.120  80.480   1.20 x 0.20
   m_axis_tdata[21]  output     Metal3  3070.120  83.000   1.20 x 0.20
   m_axis_tdata[22]  output     Metal3  3070.120  85.520   1.20 x 0.20
   m_axis_tdata[23]  output     Metal3  3070.120  88.040   1.20 x 0.20
   m_axis_tdata[24]  output     Metal3  3070.120  90.560   1.20 x 0.20
   m_axis_tdata[25]  output     Metal3  3070.120  93.080   1.20 x 0.20
   m_axis_tdata[26]  output     Metal3  3070.120  95.600   1.20 x 0.20
   m_axis_tdata[27]  output     Metal3  3070.120  98.120   1.20 x 0.20
   m_axis_tdata[28]  output     Metal3  3070.120  100.640  1.20 x 0.20
   m_axis_tdata[29]  output     Metal3  3070.120  103.160  1.20 x 0.20
   m_axis_tdata[30]  output     Metal3  3070.120  105.680  1.20 x 0.20
   m_axis_tdata[31]  output     Metal3  3070.120  108.200  1.20 x 0.20
   m_axis_tdata[32]  output     Metal3  3070.120  110.720  1.20 x 0.20
   m_axis_tdata[33]  output     Metal3  3070.120  113.240  1.20 x 0.20
   m_axis_tdata[34]  output     Metal3  3070.120  115.760  1.20 x 0.20
   m_axis_tdata[35]  output     Metal3  3070.120  118.280  1.20 x 0.20
   m_axis_tdata[36]  output     Metal3  3070.120  120.800  1.20 x 0.20
   m_axis_tdata[37]  output     Metal3  3070.120  123.320  1.20 x 0.20
   m_axis_tdata[38]  output     Metal3  3070.120  125.840  1.20 x 0.20
   m_axis_tdata[39]  output     Metal3  3070.120  128.360  1.20 x 0.20
   m_axis_tdata[40]  output     Metal3  3070.120  130.880  1.20 x 0.20
   m_axis_tdata[41]  output     Metal3  3070.120  133.400  1.20 x 0.20
   m_axis_tdata[42]  output     Metal3  3070.120  135.920  1.20 x 0.20
   m_axis_tdata[43]  output     Metal3  3070.120  138.440  1.20 x 0.20
   m_axis_tdata[44]  output     Metal3  3070.120  140.960  1.20 x 0.20
   m_axis_tdata[45]  output     Metal3  3070.120  143.480  1.20 x 0.20
   m_axis_tdata[46]  output     Metal3  3070.120  146.000  1.20 x 0.20
   m_axis_tdata[47]  output     Metal3  3070.120  148.520  1.20 x 0.20
   m_axis_tdata[48]  output     Metal3  3070.120  151.040  1.20 x 0.20
   m_axis_tdata[49]  output     Metal3  3070.120  153.560  1.20 x 0.20
   m_axis_tdata[50]  output     Metal3  3070.120  156.080  1.20 x 0.20
   m_axis_tdata[51]  output     Metal3  3070.120  158.600  1.20 x 0.20
   m_axis_tdata[52]  output     Metal3  3070.120  161.120  1.20 x 0.20
   m_axis_tdata[53]  output     Metal3  3070.120  163.640  1.20 x 0.20
   m_axis_tdata[54]  output     Metal3  3070.120  166.160  1.20 x 0.20
   m_axis_tdata[55]  output     Metal3  3070.120  168.680  1.20 x 0.20
   m_axis_tdata[56]  output     Metal3  3070.120  171.200  1.20 x 0.20
   m_axis_tdata[57]  output     Metal3  3070.120  173.720  1.20 x 0.20
   m_axis_tdata[58]  output     Metal3  3070.120  176.240  1.20 x 0.20
   m_axis_tdata[59]  output     Metal3  3070.120  178.760  1.20 x 0.20
   m_axis_tdata[60]  output     Metal3  3070.120  181.280  1.20 x 0.20
   m_axis_tdata[61]  output     Metal3  3070.120  183.800  1.20 x 0.20
   m_axis_tdata[62]  output     Metal3  3070.120  186.320  1.20 x 0.20
   m_axis_tdata[63]  output     Metal3  3070.120  188.840  1.20 x 0.20
   m_axis_tvalid     output     Metal3  3070.120  191.360  1.20 x 0.20
   m_axis_tlast      output     Metal3  3070.120  193.880  1.20 x 0.20
   m_axis_tready     input      Metal3  3070.120  196.400  1.20 x 0.20
   pclk              input      Metal3  3070.120  209.000  1.20 x 0.20
   presetn           input      Metal3  3070.120  211.520  1.20 x 0.20
   apb_addr[0]       input      Metal3  3070.120  214.040  1.20 x 0.20
   apb_addr[1]       input      Metal3  3070.120  216.560  1.20 x 0.20
   apb_addr[2]       input      Metal3  3070.120  219.080  1.20 x 0.20
   apb_addr[3]       input      Metal3  3070.120  221.600  1.20 x 0.20
   apb_addr[4]       input      Metal3  3070.120  224.120  1.20 x 0.20
   apb_addr[5]       input      Metal3  3070.120  226.640  1.20 x 0.20
   apb_addr[6]       input      Metal3  3070.120  229.160  1.20 x 0.20
   apb_addr[7]       input      Metal3  3070.120  231.680  1.20 x 0.20
   apb_addr[8]       input      Metal3  3070.120  234.200  1.20 x 0.20
   apb_addr[9]       input      Metal3  3070.120  236.720  1.20 x 0.20
   apb_addr[10]      input      Metal3  3070.120  239.240  1.20 x 0.20
   apb_addr[11]      input      Metal3  3070.120  241.760  1.20 x 0.20
   apb_sel           input      Metal3  3070.120  244.280  1.20 x 0.20
   apb_enable        input      Metal3  3070.120  246.800  1.20 x 0.20
   apb_write         input      Metal3  3070.120  249.320  1.20 x 0.20
   apb_wdata[0]      input      Metal3  3070.120  251.840  1.20 x 0.20
   apb_wdata[1]      input      Metal3  3070.120  254.360  1.20 x 0.20
   apb_wdata[2]      input      Metal3  3070.120  256.880  1.20 x 0.20
   apb_wdata[3]      input      Metal3  3070.120  259.400  1.20 x 0.20
   apb_wdata[4]      input      Metal3  3070.120  261.920  1.20 x 0.20
   apb_wdata[5]      input      Metal3  3070.120  264.440  1.20 x 0.20
   apb_wdata[6]      input      Metal3  3070.120  266.960  1.20 x 0.20
   apb_wdata[7]      input      Metal3  3070.120  269.480  1.20 x 0.20
   apb_wdata[8]      input      Metal3  3070.120  272.000  1.20 x 0.20
   apb_wdata[9]      input      Metal3  3070.120  274.520  1.20 x 0.20
   apb_wdata[10]     input      Metal3  3070.120  277.040  1.20 x 0.20
   apb_wdata[11]     input      Metal3  3070.120  279.560  1.20 x 0.20
   apb_wdata[12]     input      Metal3  3070.120  282.080  1.20 x 0.20
   apb_wdata[13]     input      Metal3  3070.120  284.600  1.20 x 0.20
   apb_wdata[14]     input      Metal3  3070.120  287.120  1.20 x 0.20
   apb_wdata[15]     input      Metal3  3070.120  289.640  1.20 x 0.20
   apb_wdata[16]     input      Metal3  3070.120  292.160  1.20 x 0.20
   apb_wdata[17]     input      Metal3  3070.120  294.680  1.20 x 0.20
   apb_wdata[18]     input      Metal3  3070.120  297.200  1.20 x 0.20
   apb_wdata[19]     input      Metal3  3070.120  299.720  1.20 x 0.20
   apb_wdata[20]     input      Metal3  3070.120  302.240  1.20 x 0.20
   apb_wdata[21]     input      Metal3  3070.120  304.760  1.20 x 0.20
   apb_wdata[22]     input      Metal3  3070.120  307.280  1.20 x 0.20
   apb_wdata[23]     input      Metal3  3070.120  309.800  1.20 x 0.20
   apb_wdata[24]     input      Metal3  3070.120  312.320  1.20 x 0.20
   apb_wdata[25]     input      Metal3  3070.120  314.840  1.20 x 0.20
   apb_wdata[26]     input      Metal3  3070.120  317.360  1.20 x 0.20
   apb_wdata[27]     input      Metal3  3070.120  319.880  1.20 x 0.20
   apb_wdata[28]     input      Metal3  3070.120  322.400  1.20 x 0.20
   apb_wdata[29]     input      Metal3  3070.120  324.920  1.20 x 0.20
   apb_wdata[30]     input      Metal3  3070.120  327.440  1.20 x 0.20
   apb_wdata[31]     input      Metal3  3070.120  329.960  1.20 x 0.20
   apb_rdata[0]      output     Metal3  3070.120  332.480  1.20 x 0.20
   apb_rdata[1]      output     Metal3  3070.120  335.000  1.20 x 0.20
   apb_rdata[2]      output     Metal3  3070.120  337.520  1.20 x 0.20
   apb_rdata[3]      output     Metal3  3070.120  340.040  1.20 x 0.20
   apb_rdata[4]      output     Metal3  3070.120  342.560  1.20 x 0.20
   apb_rdata[5]      output     Metal3  3070.120  345.080  1.20 x 0.20
   apb_rdata[6]      output     Metal3  3070.120  347.600  1.20 x 0.20
   apb_rdata[7]      output     Metal3  3070.120  350.120  1.20 x 0.20
   apb_rdata[8]      output     Metal3  3070.120  352.640  1.20 x 0.20
   apb_rdata[9]      output     Metal3  3070.120  355.160  1.20 x 0.20
   apb_rdata[10]     output     Metal3  3070.120  357.680  1.20 x 0.20
   apb_rdata[11]     output     Metal3  3070.120  360.200  1.20 x 0.20
   apb_rdata[12]     output     Metal3  3070.120  362.720  1.20 x 0.20
   apb_rdata[13]     output     Metal3  3070.120  365.240  1.20 x 0.20
   apb_rdata[14]     output     Metal3  3070.120  367.760  1.20 x 0.20
   apb_rdata[15]     output     Metal3  3070.120  370.280  1.20 x 0.20
   apb_rdata[16]     output     Metal3  3070.120  372.800  1.20 x 0.20
   apb_rdata[17]     output     Metal3  3070.120  375.320  1.20 x 0.20
   apb_rdata[18]     output     Metal3  3070.120  377.840  1.20 x 0.20
   apb_rdata[19]     output     Metal3  3070.120  380.360  1.20 x 0.20
   apb_rdata[20]     output     Metal3  3070.120  382.880  1.20 x 0.20
   apb_rdata[21]     output     Metal3  3070.120  385.400  1.20 x 0.20
   apb_rdata[22]     output     Metal3  3070.120  387.920  1.20 x 0.20
   apb_rdata[23]     output     Metal3  3070.120  390.440  1.20 x 0.20
   apb_rdata[24]     output     Metal3  3070.120  392.960  1.20 x 0.20
   apb_rdata[25]     output     Metal3  3070.120  395.480  1.20 x 0.20
   apb_rdata[26]     output     Metal3  3070.120  398.000  1.20 x 0.20
   apb_rdata[27]     output     Metal3  3070.120  400.520  1.20 x 0.20
   apb_rdata[28]     output     Metal3  3070.120  403.040  1.20 x 0.20
   apb_rdata[29]     output     Metal3  3070.120  405.560  1.20 x 0.20
   apb_rdata[30]     output     Metal3  3070.120  408.080  1.20 x 0.20
   apb_rdata[31]     output     Metal3  3070.120  410.600  1.20 x 0.20
   apb_ready         output     Metal3  3070.120  413.120  1.20 x 0.20
   apb_slverr        output     Metal3  3070.120  415.640  1.20 x 0.20
   apb_irq           output     Metal3  3070.120  418.160  1.20 x 0.20
   ================  =========  ======  ========  =======  ===========

.. end pins_east

.. part pins_south

.. table:: Pins on the south edge, centres, run 020

   ============  =========  ======  ========  ======  ===========
   Pin           Direction  Layer   x (um)    y (um)  Size (um)
   ============  =========  ======  ========  ======  ===========
   scan_in[15]   input      Metal2  1448.960  0.600   0.20 x 1.20
   scan_in[14]   input      Metal2  1453.760  0.600   0.20 x 1.20
   scan_in[13]   input      Metal2  1458.560  0.600   0.20 x 1.20
   scan_in[12]   input      Metal2  1463.360  0.600   0.20 x 1.20
   scan_in[11]   input      Metal2  1468.160  0.600   0.20 x 1.20
   scan_in[10]   input      Metal2  1472.960  0.600   0.20 x 1.20
   scan_in[9]    input      Metal2  1477.760  0.600   0.20 x 1.20
   scan_in[8]    input      Metal2  1482.560  0.600   0.20 x 1.20
   scan_in[7]    input      Metal2  1487.360  0.600   0.20 x 1.20
   scan_in[6]    input      Metal2  1492.160  0.600   0.20 x 1.20
   scan_in[5]    input      Metal2  1496.960  0.600   0.20 x 1.20
   scan_in[4]    input      Metal2  1501.760  0.600   0.20 x 1.20
   scan_in[3]    input      Metal2  1506.560  0.600   0.20 x 1.20
   scan_in[2]    input      Metal2  1511.360  0.600   0.20 x 1.20
   scan_in[1]    input      Metal2  1516.160  0.600   0.20 x 1.20
   scan_in[0]    input      Metal2  1520.960  0.600   0.20 x 1.20
   test_mode     input      Metal2  1525.760  0.600   0.20 x 1.20
   scan_en       input      Metal2  1530.560  0.600   0.20 x 1.20
   clk           input      Metal2  1535.360  0.600   0.20 x 1.20
   rst_n         input      Metal2  1540.160  0.600   0.20 x 1.20
   scan_out[0]   output     Metal2  1544.960  0.600   0.20 x 1.20
   scan_out[1]   output     Metal2  1549.760  0.600   0.20 x 1.20
   scan_out[2]   output     Metal2  1554.560  0.600   0.20 x 1.20
   scan_out[3]   output     Metal2  1559.360  0.600   0.20 x 1.20
   scan_out[4]   output     Metal2  1564.160  0.600   0.20 x 1.20
   scan_out[5]   output     Metal2  1568.960  0.600   0.20 x 1.20
   scan_out[6]   output     Metal2  1573.760  0.600   0.20 x 1.20
   scan_out[7]   output     Metal2  1578.560  0.600   0.20 x 1.20
   scan_out[8]   output     Metal2  1583.360  0.600   0.20 x 1.20
   scan_out[9]   output     Metal2  1588.160  0.600   0.20 x 1.20
   scan_out[10]  output     Metal2  1592.960  0.600   0.20 x 1.20
   scan_out[11]  output     Metal2  1597.760  0.600   0.20 x 1.20
   scan_out[12]  output     Metal2  1602.560  0.600   0.20 x 1.20
   scan_out[13]  output     Metal2  1607.360  0.600   0.20 x 1.20
   scan_out[14]  output     Metal2  1612.160  0.600   0.20 x 1.20
   scan_out[15]  output     Metal2  1616.960  0.600   0.20 x 1.20
   ============  =========  ======  ========  ======  ===========

.. end pins_south

.. part pins_north

No signal pin lies on the north edge.

.. end pins_north

.. part clocks

.. table:: Clock insertion delay from the pin, run 020

   =====  ==========  ===============  =====  ========  =========  ========
   Clock  Sinks       Corner           Count  Min (ns)  Mean (ns)  Max (ns)
   =====  ==========  ===============  =====  ========  =========  ========
   clk    flip-flops  slow_1p08V_125C  10023  2.420     2.843      4.043
   clk    flip-flops  typ_1p20V_25C    10023  1.538     1.799      2.523
   clk    flip-flops  fast_1p32V_m40C  10023  1.036     1.214      1.655
   clk    SRAMs       slow_1p08V_125C  15     1.672     1.711      1.773
   clk    SRAMs       typ_1p20V_25C    15     1.042     1.066      1.105
   clk    SRAMs       fast_1p32V_m40C  15     0.679     0.698      0.725
   pclk   flip-flops  slow_1p08V_125C  89     1.403     1.498      1.791
   pclk   flip-flops  typ_1p20V_25C    89     0.867     0.942      1.145
   pclk   flip-flops  fast_1p32V_m40C  89     0.581     0.637      0.777
   =====  ==========  ===============  =====  ========  =========  ========

.. end clocks

.. part scan

.. table:: Scan chains, traced in run 020

   =====  =====  ===========  ============  ==========
   Chain  Clock  Input        Output        Flip-flops
   =====  =====  ===========  ============  ==========
   0      clk    scan_in[0]   scan_out[0]   668
   1      clk    scan_in[1]   scan_out[1]   668
   2      clk    scan_in[2]   scan_out[2]   668
   3      clk    scan_in[3]   scan_out[3]   668
   4      clk    scan_in[4]   scan_out[4]   669
   5      clk    scan_in[5]   scan_out[5]   668
   6      clk    scan_in[6]   scan_out[6]   668
   7      clk    scan_in[7]   scan_out[7]   668
   8      clk    scan_in[8]   scan_out[8]   668
   9      clk    scan_in[9]   scan_out[9]   669
   10     clk    scan_in[10]  scan_out[10]  668
   11     clk    scan_in[11]  scan_out[11]  668
   12     clk    scan_in[12]  scan_out[12]  668
   13     clk    scan_in[13]  scan_out[13]  668
   14     clk    scan_in[14]  scan_out[14]  669
   15     pclk   scan_in[15]  scan_out[15]  89
   =====  =====  ===========  ============  ==========

.. end scan

