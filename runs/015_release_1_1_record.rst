..
   ----------------------------------------------------------------------------
   015_release_1_1_record.rst : record build of release 1.1, against 1.0
   ----------------------------------------------------------------------------

==================================================
Run 015: record build of release 1.1, against 1.0
==================================================

1 Run
=====

Run 014's build folder (runs/014) held release 1.1 after its first ECO round.
This run went on in the same folder with ``RECORD=1 make signoff`` at the 12
threads that scripts/signoff.sh pins, from commit 209ab4c, whose flow files
are those of e052362 with which every earlier stage of that folder was made
(stages are redone when their inputs' content changes, so make went on at
the second ECO round). It ran the second ECO round, the final stage and the
GDS, wrote every hand-off view, ran ``signoff run signoff/burst_rx.toml -j 12
--record`` and every own layout check, and wrote doc/ir_em.rst and the
layout tables of the integration notes (20:32 to 23:57).

Two things differ from a release build:

* The sign-off run found no lock folder beside the clone and left the lock
  check not applicable. ``signoff run --only lock`` on the same checkout,
  with the lock in place, passes (2 of 2 items).
* Before the sign-off run started, the four committed views in the clone
  (LEF abstract and three timing models) were replaced by the ones that this
  build had just written, so that the rebuilt check compares the views that
  are committed with this record. They are committed unchanged.

doc/ir_em.rst and doc/integration_tables.rst were then written again from the
same files with RUN=015, so that they name this run; every figure in them is
the build's own.

Release 1.0's figures below are from run 012's build folder (the release
build of 486ecd4), read from its sign-off run's reports.

To see whether a fresh build repeats this layout, a fresh clone of 0c03632
(the commit that holds this record) was built with an empty build folder to
the clock tree repair (``make cts-repair`` at 12 threads): every database from
synthesis to 4_2_cts_repair.odb is byte-identical to this build's (compared
with cmp). The stages after it were not repeated.

2 Flow
======

Stage times of the whole build (runs 014 and 015, from the stage logs):

.. code-block:: text

   synthesis 209 s, floorplan to scan 23 s, grid 68 s, global placement 570 s,
   detailed placement 77 s, scan chains 77 s, clock tree 567 s,
   clock tree repair 442 s, route repair 536 s, global route 306 s,
   detailed route 2,657 s, ECO round 1 4,403 s, ECO round 2 2,646 s,
   final 214 s, GDS 21 s; 12,815 s of stage time (1.0, run 012: 13,989 s
   for flow_to_gds)

The second ECO round repaired 5 slew and 11 capacitance misses with 3
buffers, setup from -0.022 to +0.086 ns with one resized cell, and 22 hold
misses (worst -0.084 ns at a crossbar transport register's scan input) with
19 hold buffers; 37 cells were added, moved or resized, and it ended with no
router or antenna violation (the one antenna net left by the first round
among them). The final stage's own report, with the SDC read after its
extraction (open in 1.0, runs/011 section 3.3):

.. code-block:: text

   func   slow max +0.051 ns   slow min +0.141 ns   fast min +0.049 ns
   shift  slow max +0.495 ns   slow min +0.141 ns   fast min +0.049 ns

These equal sign-off's setup (+0.0511 ns) and hold (+0.0490 ns) below to the
last figure that the report prints.

3 Sign-off
==========

3.1 Verdict
-----------

``signoff run signoff/burst_rx.toml -j 12 --out build/signoff/burst_rx
--record`` (7,734 s, DRC 7,328 s with the kit's extra rules, which a
record run includes):

.. code-block:: text

   SIGNOFF PASS burst_rx: 30 passed; not applicable: lock, frozen, levels, record
   record     19 figures were written to runs/signoff.csv, not compared

Every own step of make signoff passed (17 of 17, 0 open), and the pending
list is empty.

3.2 Size and figures of record
------------------------------

.. table:: Size and recorded figures, release 1.0 and 1.1

   ======================================  ===============  ===============
   Figure                                  1.0 (run 012)    1.1 (run 015)
   ======================================  ===============  ===============
   cells at synthesis, buffers and ties    78,512           80,130
   aside (sign-off size check)
   flip-flops                              9,882            10,111
   cells of the final netlist              161,948          165,350
   (sign-off's synth_cells, fill aside)
   cell area, final                        1,609,180 um2    1,623,750 um2
   starting utilization                    55.83%           56.08%
   final utilization                       60.19%           60.43%
   wire length                             6,682,690 um     6,788,340 um
   timed endpoints                         61,303           62,690
   setup slack of record                   +0.138962 ns     +0.051078 ns
   hold slack of record                    +0.046419 ns     +0.048957 ns
   power of record (workload, typical)     89.265 mW        89.460 mW
   bench cycles, search fill               45,710, 21       45,710, 21
   ======================================  ===============  ===============

The 1.0 column of the last four rows and of the final netlist, cell area,
wire length and endpoints is run 010's record (runs/signoff.csv of release
1.0), which run 012 equalled within the record's tolerances.

3.3 Worst path per mode and corner
----------------------------------

From the sign-off run's timing reports (slack in ns; setup and recovery
with the slow corner's derates and uncertainty, hold and removal likewise at
each corner). Output rows are the ports' budgets; the scan mode holds
scan_en at 1.

.. table:: Worst slack per check, release 1.0 and 1.1

   =====  ======  ===========  =======  =======  ===============================================
   Mode   Corner  Check        1.0      1.1      1.1 path (start to end)
   =====  ======  ===========  =======  =======  ===============================================
   func   slow    setup        +0.139   +0.051   m_axis_tready to u_output.skid_data[8]
   func   slow    recovery     +1.285   +1.030   core reset to bank 4 transport_q[9]
   func   slow    hold         +0.187   +0.141   bank 3 transport_q[16] to bank 5
                                                 transport_q[24]/SCD
   func   slow    removal      +0.961   +0.950   APB reset to the bridge's ack synchroniser
   func   typ     setup        +1.790   +1.658   m_axis_tready to u_output.skid_data[8]
   func   typ     hold         +0.096   +0.094   as at slow
   func   fast    setup        +2.595   +2.535   m_axis_tready to u_output.skid_data[8]
   func   fast    hold         +0.046   +0.049   detector page_capture_q[2] to
                                                 g_sum[3].value_q[2]
   func   fast    removal      +0.325   +0.314   APB reset to the bridge's ack synchroniser
   func   slow    output       +2.807   +2.402   u_output.m_axis_tdata[38] to its port
   func   fast    output hold  +0.215   +0.131   lane 3 rotate_q[3] to scan_out[3]
   shift  slow    setup        +1.532   +3.194   rst_n to an antenna diode's input
   shift  slow    recovery     +0.466   +0.496   rst_n to bank 5 capture_q[43]
   shift  slow    hold         +0.187   +0.141   as in func
   shift  fast    hold         +0.046   +0.049   as in func
   =====  ======  ===========  =======  =======  ===============================================

The setup margin narrows from 0.139 to 0.051 ns; the worst path is now an
input budget (m_axis_tready to the output stream's skid buffer), no longer a
crossbar-to-lane path, and every register to register path has more slack
than it. Hold is 2.5 ps wider.

3.4 Electrical margins
----------------------

.. table:: Narrowest electrical margins (both modes give the same)

   ======================  ========================================  ========================================
   Item                    1.0 (run 012)                             1.1 (run 015)
   ======================  ========================================  ========================================
   slew, slow              0.5913 of 0.5952 ns, bank 3 A_DIN[48]     0.5765 of 0.5952 ns, tracker store 0
                                                                     A_BM[15]
   capacitance, slow       283.1 of 300 fF, table_b_rdata[38]/Q      297.6 of 300 fF, place29760/X
   slew, fast              0.2111 of 0.38 ns, table B A_DIN[31]      0.2283 of 0.38 ns, bank 3 A_DIN[3]
   capacitance, fast       24.29 of 64 fF, bank 3 A_DOUT[30]         23.25 of 64 fF, bank 6 A_DOUT[56]
   clock slew, typical     89.4 of 150 ps                            82.2 of 150 ps
   ======================  ========================================  ========================================

The slew margin at bank 3's write data, release 1.0's narrowest, is gone;
the narrowest margin is now the capacitance of one placement buffer's
output, 2.4 fF (0.8%) under its limit at the slow corner.

3.5 Clocks and ports
--------------------

.. table:: Clock offsets and port skew (own clock check and sign-off)

   ======================================  ===================  ===================
   Item                                    1.0 (run 012)        1.1 (run 015)
   ======================================  ===================  ===================
   SRAM clock offset, slow (1.0 to 1.2)    1.067 to 1.112 ns    1.073 to 1.138 ns
   SRAM clock offset, fast                 0.503 to 0.560 ns    0.508 to 0.539 ns
   port registers, slow / fast (0.300)     +0.259 / +0.175 ns   +0.229 / +0.164 ns
   sign-off port skew clk, slow (0.5)      0.2588 ns            0.2286 ns
   clk flip-flop insertion, slow           2.256 to 3.229 ns    2.277 to 3.362 ns
                                           (mean 2.633)         (mean 2.665)
   pclk flip-flop insertion, slow          1.195 to 1.455 ns    1.216 to 1.427 ns
   ======================================  ===================  ===================

3.6 Power and supply
--------------------

.. table:: Power and drop at the workload (typical corner)

   ======================================  ===================  ===================
   Item                                    1.0 (run 012)        1.1 (run 015)
   ======================================  ===================  ===================
   power (sign-off)                        89.26 mW             89.46 mW
   of it clock network / registers         32.29 / 25.74 mW     32.24 / 26.18 mW
   of it logic / SRAMs                     10.26 / 20.97 mW     10.06 / 20.99 mW
   drop, sign-off, 1.0 x                   VSS 8.27, VDD 7.76   VSS 6.91, VDD 7.11
                                           mV                   mV
   drop, own check, 1.25 x (24 mV)         VDD 9.70, VSS 10.33  VDD 8.89, VSS 8.64
                                           mV                   mV
   Metal1 / TopMetal1 current density      0.358 / 2.523 mA/um  0.298 / 2.555 mA/um
   worst tap, 1.25 x                       30.3 mA              30.7 mA
   ======================================  ===================  ===================

3.7 Hand-off views
------------------

The LEF abstract differs from release 1.0's only in the antenna areas of 14
signal pins (apb_addr[2], apb_addr[3], apb_addr[4], apb_wdata[12],
apb_wdata[15], apb_wdata[17], apb_write, clk, m_axis_tready, rst_n,
s_axis_tuser[0], s_axis_tvalid, scan_en and scan_out[0]); all 261 pin
shapes, the outline, the supply taps and the obstructions are identical
(compared pin by pin, geometry apart from the antenna lines). The largest
gate area seen from a pin falls (clk 3.08 to 0.83 um2), and the largest
diffusion area rises (scan_en gets an antenna diode, 8.06 um2).

The three timing models have the same 987 entries; every arc value may
differ. The largest changes at the slow corner: clock-to-output of
m_axis_tdata[38] +0.84 ns (still 2.40 ns inside its output budget), the
setup and hold arcs of apb_wdata[17] by 1.56 to 1.88 ns (rise: setup 2.006
to 0.451 ns, hold -1.847 to -0.270 ns), and the clock tree arcs by up to 0.26 ns. Every arc stays
within the port budgets of the SDC, which the sign-off slack check times.
Each model equals the layout within 0.229 ps (slow), 0.152 ps (typical) and
0.107 ps (fast) on its 757 arcs (check_views).

3.8 Own checks
--------------

.. code-block:: text

   reset X check                 pass
   scan shift of the final       16 chains, 10,111 flip-flops on chains, clk
   netlist                       chains 668 to 669, no mismatch
   IR and current density        VDD 8.89, VSS 8.64 mV at 1.25 x; every layer
                                 and via under its limit
   timing models vs layout       757 arcs each, largest 0.229 ps
   clock check                   SRAM offsets and port registers pass, both modes
   utilization                   56.08% starting (56% +- 1), 60.43% final
   nothing on TopMetal2          pass
   four copies                   40 of 40 taps joined, 480 TopVia2 cuts;
                                 6 bad inputs caught
   clock, scan and view faults   each planted fault caught

4 Layout
========

runs/layout_015.png is the final stage's picture. Macro placement, pins and
the grid are release 1.0's (runs/layout_012.png); the standard cells fill
the same central field and channels.

5 Result
========

Release 1.1's layout of record ends in SIGNOFF PASS with every own layout
check passing, and runs/signoff.csv now holds its figures. Against 1.0 it
has 2.1% more cells at synthesis, 0.25 points more starting utilization,
0.088 ns less setup margin (+0.051 ns), 2.5 ps more hold margin, 0.2 mW more
power and less drop. The release build (a fresh clone of the commit that
holds this record, an empty build folder, ``RELEASE=1 make signoff``) is
next.
