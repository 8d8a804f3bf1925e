..
   ----------------------------------------------------------------------------
   correlation_007.rst : estimated against extracted timing, run 007
   ----------------------------------------------------------------------------

=============================================
Run 007: timing correlation of the flow
=============================================

1 Purpose
=========

On run 007 the flow's final report read -1.349 ns of setup slack at the slow
corner and the sign-off run -2.278 ns on the same layout. Earlier in the flow
the global-route estimate read -1.509 ns where the first extraction, after the
detailed route, read -4.631 ns, and the placement estimate read +0.072 ns. This
record compares the parasitics of each stage on the worst 20 setup endpoints of
the sign-off run, finds where the estimates lose the wire, and derives layer
and via values for the estimates from the routed layout. The shift mode's
recovery paths are split as well.

Every figure is at the slow corner (1.08 V, 125 C) with the 5% derates and the
0.26 ns setup uncertainty of the functional SDC, on run 007's databases.

2 Findings
==========

* Sign-off and the flow extract identically. The final stage's SPEF and the
  sign-off run's typical SPEF are the same file apart from the date line, and
  the slow SPEF differs only in its capacitance unit (1.12 pF). That scale
  alone accounts for the whole gap between -1.349 ns and -2.278 ns, since the
  derates are the same in both. The flow never scales capacitance, neither in
  the ECO stage, which repaired on the detailed route's unscaled extraction,
  nor in the final report.
* Vias. set_layer_rc writes its values into the technology layers of the
  database, and write_db keeps them. The stage databases of run 007 read here
  (4_2, 5_0, 5_2 and 6_final) carry 2 ohm on Via1 to Via4, where the
  technology LEF gives 20 ohm, and per-square resistance and area
  capacitance rewritten on Metal2 to Metal5 (Metal2 0.507 ohm/sq against
  0.103 in the LEF). OpenRCX reads neither. It takes a via's resistance from
  the via's own definition (20 ohm a cut in the LEF), so the sign-off run's
  reset of the cut layers to the LEF values changes nothing, while a trial
  with every technology via at ten times its resistance changed the SPEF and
  moved setup to -4.112 ns. The estimates do use the 2 ohm of setRC.tcl, ten
  times too low. Vias are 84% of the extracted resistance of all signal nets
  and 62% on nets of 200 um or more.
* Metal5 capacitance. The router put 42% of the signal wire on Metal5 (52% on
  the worst paths). setRC.tcl gives Metal5 0.0857 fF/um, about half the
  0.159 fF/um of the extraction (0.178 at the slow corner). On the signal
  wire of the routed layout its values give 22% less capacitance than the
  slow extraction (29% on nets of 200 um or more), and Metal5 accounts for
  all of that shortfall.
* Detours round the SRAM columns. 478 of 5,023 signal nets of 300 um or more
  are routed at least twice the half-perimeter of their pins, 487 mm of wire
  beyond their boxes. The net of the worst path (_132946_, 347 um between
  its pins) runs from x = 906 um west along Metal5 to the core edge at
  x = 67 um, down Metal4 outside the west column, and back east along Metal5
  at y = 428 um, 2,429 um in all. The global route had already taken that
  way (2,441 um on Metal4 and Metal5), and only the placement estimate
  cannot see it.
* An unrepaired long net. That detour is driven by an o21ai_1 (_217553_) at
  471 fF against its 300 fF limit, 5.15 ns of the path's 8.11 ns of logic.
  The ECO stage left it, although the parasitics it repaired on gave the net
  429 fF.

3 Slack by method
=================

Each method was timed with scripts/timing_correlation.tcl, one OpenROAD
session a case, from scripts/correlation.sh, which reruns every case into
build/correlation (about an hour at four threads). The table gives worst setup
slack, the setup endpoints that fail and their total. Rows marked fitted use the
values of section 6 (scripts/correlation_rc.tcl) in place of setRC.tcl.

.. table:: Setup slack by method, run 007, slow corner

   ====================================================  ===================  ========  =======  ========
   Method                                                Database             WNS ns    Failing  TNS ns
   ====================================================  ===================  ========  =======  ========
   placement estimate, setRC.tcl [3]_                    4_2_cts_repair       +0.086          0     0.000
   placement estimate, fitted                            4_2_cts_repair       +0.013          0     0.000
   global-route estimate, setRC.tcl (flow)               5_0_route_repair     -1.509         73   -35.231
   global-route estimate, fitted                         5_0_route_repair     -5.683        672  -805.968
   detailed-route extraction, unscaled (ECO stage) [1]_  5_2_detail_route     -4.631        510  -473.872
   detailed-route extraction, C x 1.12                   5_2_detail_route     -5.885        530  -757.467
   final extraction, unscaled (final stage) [1]_         6_final              -1.349         16   -12.450
   extraction as sign-off, LEF cuts, C x 1.12            6_final              -2.278         95   -45.798
   sign-off run's slow SPEF                              6_final              -2.278         95   -45.798
   placement estimate, setRC.tcl                         6_final              +0.091          0     0.000
   global route again, setRC.tcl [2]_                    6_final              -2.932         89   -39.584
   global route again, fitted [2]_                       6_final              -7.674        485  -578.712
   ====================================================  ===================  ========  =======  ========

.. [1] As the stage timed it: both corners, scan_en and test_mode freed from
   their case analysis. With the SDC as read by sign-off the final SPEF gives
   the same -1.349 ns (TNS -12.457 ns).

.. [2] CUGR run again on the finished database, with fill and the ECO cells
   in place: 950 wire overflow against 595 in the flow, and longer detours
   (_132946_ 4,226 um), so these rows do not stand for the flow's estimate.

.. [3] The clock-tree stage's own report read +0.072 ns; this case times
   the sign-off SDC at the slow corner alone.

The fitted global-route estimate of the repaired netlist reads -5.683 ns where
the extraction of the same netlist, scaled to the slow corner, reads
-5.885 ns, and 672 failing endpoints against 530. With setRC.tcl the same
route read -1.509 ns. The extraction made as the sign-off run makes it
reproduces -2.278 ns, and its SPEF is the sign-off run's slow SPEF byte for
byte past the date line.

4 Worst paths
=============

The worst 20 setup endpoints of the sign-off run fall into two groups. Nine
start at the crossbar's bank 0 transport register 37 and end in the
scheduler's start cache, through _217553_. The others start at bank 3 and 5
transport registers and end at the burst table's SRAM inputs and the
tracker's alignment register. The table gives the slack of the same path
(through the same logic cells) in each method, and in parentheses the worst
path to that endpoint where it differs. The detailed-route and global-route
columns are on the netlist before the ECO stage.

.. table:: Slack of the worst 20 endpoints by method, ns

   ==  =============================  ========  ======  ===============  ===============  ===============  ===============
   #   Endpoint                       Sign-off  Final   Extraction       Global route     Global route     Placement
                                      SPEF      SPEF    5_2 x 1.12       5_0 fitted       5_0 setRC.tcl    4_2
   ==  =============================  ========  ======  ===============  ===============  ===============  ===============
   00  u_scheduler.cache_bins[85]/D   -2.278    -1.349  -3.053 (-5.749)  -2.457 (-5.649)  +0.995 (-1.471)  +3.991 (+2.588)
   01  u_scheduler.cache_bins[21]/D   -2.273    -1.345  -3.051 (-5.746)  -2.450 (-5.642)  +0.995 (-1.472)  +3.985 (+2.582)
   02  u_scheduler.cache_bins[53]/D   -2.166    -1.248  -2.956 (-5.652)  -2.383 (-5.575)  +1.025 (-1.442)  +4.053 (+2.630)
   03  u_scheduler.cache_bins[117]/D  -2.160    -1.242  -2.949 (-5.644)  -2.362 (-5.553)  +1.042 (-1.424)  +4.058 (+2.635)
   04  lane 0 select_sample[5]/D      -2.117    -1.246  -2.686 (-5.885)  -2.216 (-5.683)  +0.819 (-1.509)  +3.563 (+2.801)
   05  u_scheduler.cache_bins[37]/D   -1.946    -1.051  -2.780 (-5.476)  -2.223 (-5.415)  +1.088 (-1.378)  +4.291 (+3.061)
   06  u_scheduler.cache_bins[101]/D  -1.941    -1.047  -2.776 (-5.471)  -2.180 (-5.372)  +1.131 (-1.335)  +4.288 (+3.059)
   07  u_scheduler.cache_bins[5]/D    -1.924    -1.027  -2.903 (-5.598)  -2.323 (-5.515)  +0.978 (-1.489)  +4.200 (+3.021)
   08  u_scheduler.cache_bins[69]/D   -1.909    -1.012  -2.901 (-5.596)  -2.304 (-5.496)  +1.000 (-1.466)  +4.205 (+3.026)
   09  u_table_a A_DIN[54]            -1.260    -0.468  -3.417           -3.122           -0.167           +0.472
   10  u_table_a A_ADDR[3]            -1.158    -0.603  -1.082           -2.612           -1.095 (-1.099)  +1.171
   11  u_table_a A_DIN[41]            -0.975    -0.279  -3.657           -3.176           +0.093           +1.838 (+0.587)
   12  u_detector.work_sample_q[4]/D  -0.972    -0.286  -0.864 (-1.642)  -2.181 (-2.557)  +0.867 (+0.425)  +2.648 (+2.412)
   13  bank 3 A_ADDR[1]               -0.791    -0.171  -0.760 (-1.144)  -0.591 (-0.683)  +0.583           +1.232
   14  u_table_a A_DIN[43]            -0.749    -0.064  -1.610 (-1.815)  -0.933 (-1.626)  +0.935 (-0.055)  +1.308 (+0.269)
   15  u_tracker.align_a_q[3]/D       -0.740    +0.027  -1.751 (-2.285)  -1.646 (-1.715)  +0.824 (+0.129)  +1.725 (+1.210)
   16  u_tracker.align_a_q[0]/D       -0.733    +0.029  -1.746 (-3.354)  -1.674 (-3.061)  +0.776 (-0.457)  +1.709 (+1.288)
   17  u_tracker.align_a_q[1]/D       -0.714    +0.048  -1.726 (-3.327)  -1.655 (-3.025)  +0.789 (-0.436)  +1.739 (+1.216)
   18  u_tracker.align_a_q[2]/D       -0.700    +0.061  -1.712 (-2.208)  -1.645 (-1.707)  +0.797 (+0.095)  +1.751 (+1.246)
   19  u_tracker.align_a_q[5]/D       -0.683    +0.080  -1.686           -1.580           +0.849           +1.776 (+1.422)
   ==  =============================  ========  ======  ===============  ===============  ===============  ===============

The split below takes the path of endpoint 00 apart: launch and capture clock
latency, clock to Q, logic cells, the buffers that repair inserted, and wire
(every delay from a driver's output to the next input). Placement on 4_2 has
no wire40590 yet, which repair on the global route added.

.. table:: Path 00, transport_q[37] to cache_bins[85], ns

   ===============================  ======  =======  ==========  =====  =======  =====  ======
   Method                           Launch  Capture  Clock to Q  Logic  Buffers  Wire   Slack
   ===============================  ======  =======  ==========  =====  =======  =====  ======
   sign-off SPEF, 6_final           2.887   2.477    0.724       8.107  0.366    0.558  -2.278
   final SPEF unscaled, 6_final     2.793   2.421    0.689       7.332  0.344    0.501  -1.349
   extraction x 1.12, 5_2           2.479   2.540    1.393       8.260  0.596    0.746  -3.053
   global route fitted, 5_0         2.649   2.681    1.297       7.957  0.585    0.527  -2.457
   global route setRC.tcl, 5_0      2.666   2.561    0.903       5.017  0.436    0.429  +0.995
   placement, 6_final               3.268   2.666    0.745       2.797  0.417    0.652  +2.676
   placement, 4_2                   2.955   2.686    0.798       2.741  0.000    0.084  +3.991
   ===============================  ======  =======  ==========  =====  =======  =====  ======

The wire is lost in the load of a few drivers rather than in the wire delay
itself, which stays under 0.8 ns in every method. The loads below, with each
driver's delay, show it (fF / ns).

.. table:: Loads on the worst paths by method, fF / ns

   ==========================  ==========  =============  ============  ==========  ==========  ==========
   Driver                      Placement   Global route   Global route  Extraction  Final SPEF  Sign-off
                               4_2         5_0 setRC.tcl  5_0 fitted    5_2 x 1.12  unscaled    SPEF
   ==========================  ==========  =============  ============  ==========  ==========  ==========
   transport_q[37]/Q, path 00  113 / 0.80  136 / 0.90     224 / 1.30    253 / 1.39  146 / 0.69  162 / 0.72
   _217553_/Y, path 00         63 / 0.84   243 / 2.73     439 / 4.86    484 / 5.29  421 / 4.62  471 / 5.15
   transport_q[14]/Q, path 09  109 / 0.78  426 / 1.03     683 / 1.51    668 / 1.44  593 / 1.35  663 / 1.47
   _202956_/Y, path 09         33 / 0.56   61 / 0.85      97 / 1.24     114 / 1.41  107 / 1.33  120 / 1.47
   ==========================  ==========  =============  ============  ==========  ==========  ==========

On _132946_ the global route's 410 um of Metal4 and 2,030 um of Metal5 give
242 fF with setRC.tcl (174 fF of it on Metal5) and 440 fF with the fitted
values. Over the 128 nets of the 20 paths the global route of 5_0 is 45.1 mm
long, against 41.2 mm routed and 22.7 mm of pin boxes, with 58% on Metal5
(52% routed) and none on Metal2 (4%), so it knows the detours. The
placement estimate sees the 347 um between the pins, hence 63 fF.
Path 09 is the same story on the bank 5 transport register, whose net is
routed 3,728 um for a pin box of 613 um (6.1 times).

5 Via and layer resistance
==========================

The layer values that a stage database carries, as read back from run 007's
6_final.odb, and what OpenRCX used instead:

.. code-block:: text

   layer    database (after setRC.tcl)     technology LEF          extraction uses
   Via1-4   2.0 ohm                        20 ohm a cut            20.0 to 20.1 ohm a via (fit)
   TopVia1  0.4 ohm                        4.0 ohm                 no signal via
   Metal2   0.507 ohm/sq, 0.846 fF/um2     0.103 ohm/sq            0.439 ohm/um (rules file)
   Metal5   0.137 ohm/sq, 0.429 fF/um2     0.103 ohm/sq            0.440 ohm/um (rules file)

The flow's final extraction ran on a database holding 2 ohm cuts and the
sign-off extraction on one reset to 20 ohm, and their SPEFs are the same. With
every technology via's own resistance scaled by ten (scripts/correlation.sh,
case via_trial), the SPEF changes, so extraction follows the vias, not the cut
layers. The estimates follow set_layer_rc -via, 2 ohm.

6 Wire model and recommended values
===================================

scripts/wire_model_fit.py reads every net's routed length by layer and its
vias from 6_final.def and its total resistance and capacitance from the final
SPEF, and fits resistance and capacitance per micron of each layer and the
resistance of each via by least squares over all nets of one use (with
--nets build/correlation/path_nets.txt it lists the nets of the worst paths as
well). The fit
reproduces the total extracted resistance to 0.02% and the capacitance to 3%
(coupling is grounded, as the timer does).

.. table:: Routed signal wire of run 007 by layer, fitted and setRC.tcl values (unscaled)

   ======  =========  =====  ========  =======  ====================  ===================
   Layer   Length mm  Share  r ohm/um  c fF/um  setRC.tcl r ohm/um    setRC.tcl c fF/um
   ======  =========  =====  ========  =======  ====================  ===================
   Metal2  647.8      9.3%   0.439     0.135    2.535                 0.169
   Metal3  1,260.9    18.0%  0.441     0.134    1.543                 0.183
   Metal4  2,162.8    30.9%  0.436     0.170    0.631                 0.166
   Metal5  2,928.2    41.8%  0.440     0.159    0.684                 0.086
   ======  =========  =====  ========  =======  ====================  ===================

The vias of the same nets, with the fitted resistance a via:

.. table:: Signal vias of run 007

   =====  =======  ======  ========  =============
   Via    Count    Per mm  Fit ohm   setRC.tcl ohm
   =====  =======  ======  ========  =============
   Via1   306,616  43.8    20.09     2.0
   Via2   283,906  40.6    20.05     2.0
   Via3   112,532  16.1    20.03     2.0
   Via4   84,477   12.1    20.10     2.0
   =====  =======  ======  ========  =============

Nets of 200 um or more (7,864) carry 35 vias a millimetre and 53% of their
wire on Metal5: 1.149 ohm/um with their vias, 0.159 fF/um. Clock nets carry
107 vias a millimetre: 2.587 ohm/um, 0.147 fF/um.

The recommended values are these fits with capacitance scaled as the corner
SPEFs of the sign-off run are (1.12 slow, 0.88 fast):

.. table:: Recommended estimate values, slow corner

   ==================  ====================  ====================
   Item                Resistance kohm/um    Capacitance pF/um
                       (vias kohm)
   ==================  ====================  ====================
   Metal2              4.39E-04              1.511E-04
   Metal3              4.41E-04              1.500E-04
   Metal4              4.36E-04              1.902E-04
   Metal5              4.40E-04              1.782E-04
   Via1 to Via4        2.0E-02 a cut         -
   TopVia1             4.0E-03 a cut         -
   TopVia2             2.2E-03 a cut         -
   signal wire         1.15E-03              1.776E-04
   clock wire          2.59E-03              1.642E-04
   ==================  ====================  ====================

With them the global-route estimate predicts the slow extraction of the same
netlist within 0.21 ns of worst slack and 7% of total negative slack (section
3). The placement estimate barely moves (+0.086 to +0.013 ns), because what it
misses is the detours, not the wire's value per micron.

The change was also applied in parts to the global-route estimate of
5_0_route_repair, to see what each part is worth:

.. table:: Global-route estimate of the repaired netlist by part of the change

   =========================================  ======  =======  ========  ============
   Values                                     WNS ns  Failing  TNS ns    Path 00 ns
   =========================================  ======  =======  ========  ============
   setRC.tcl                                  -1.509       73   -35.231  +0.995
   setRC.tcl, vias at 20 ohm                  -1.578       88   -40.449  +0.973
   setRC.tcl, fitted capacitance x 1.12       -5.823      626  -780.509  -2.684
   fitted resistance, capacitance and vias    -5.683      672  -805.968  -2.457
   extraction of the same netlist x 1.12      -5.885      530  -757.467  -3.053
   =========================================  ======  =======  ========  ============

Capacitance is nearly the whole difference. The vias at their true value
alone cost 0.07 ns. The fitted wire resistance (0.44 ohm/um against 0.63 to
2.54 ohm/um in setRC.tcl) together with those vias gives back 0.14 ns, since
setRC.tcl's high wire resistance had partly stood in for its low via
resistance.

7 Shift-mode recovery
=====================

Timed with the sign-off run's slow SPEF and constraints/shift.sdc, 173
recovery endpoints fail, all from rst_n, as in the sign-off run. The worst
paths split as follows. The port arrival is the 10 ns budget on top of the
2.868 ns clock arrival of the reference register and 0.007 ns of drive.

.. table:: Worst shift recovery paths from rst_n, ns

   ==================================  ======  ======  ======  =====  =====  ========  ======
   Endpoint (RESET_B)                  Port    Input   Bypass  Reset  Wire   Recovery  Slack
                                               buffer  mux     tree          time
   ==================================  ======  ======  ======  =====  =====  ========  ======
   u_crossbar.g_bank[5].capture_q[54]  12.875  0.607   0.683   6.229  0.554  0.459     -1.407
   u_detector.g_head[1].value_q[5]     12.875  0.607   0.683   6.229  0.483  0.462     -1.339
   u_detector.g_head[1].value_q[12]    12.875  0.607   0.683   6.229  0.483  0.461     -1.339
   u_tracker.table_b_rdata[9]          12.875  0.607   0.683   5.853  0.567  0.497     -1.083
   ==================================  ======  ======  ======  =====  =====  ========  ======

rst_n enters at the south edge (x = 1,540 um) through input38511 (buf_2,
255 fF), runs 1.25 mm east to the test-mode bypass by the reset synchroniser
(_253416_ nand2_1 and _253594_ o21ai_1 at x = 2,796 um), and from there
through nine repair buffers back west and north to bank 5 (x = 794 um,
y = 1,319 um). Three buf_1 and one buf_2 of that tree drive 186 to 246 fF
each and give 4.66 ns of its 6.23 ns. The bound is 20 ns with
-ignore_clock_latency, so the 2.868 ns of reference clock arrival in the port
delay is not offset on the capture side.

8 Not covered
=============

* The fitted values were tried on the estimates of run 007 only. No flow run
  with them was made, so their effect on repair is not known.
* Whether set_layer_rc -corner also writes into the database was not tried.
* Hold and the fast corner were not compared.
* The fit's capacitance spread is 44% of the mean net (19% on long nets), so
  the per-layer values hold for totals and long nets, not for every short one.
