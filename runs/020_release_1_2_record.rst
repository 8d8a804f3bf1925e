..
   ----------------------------------------------------------------------------
   020_release_1_2_record.rst : release 1.2 with the clock ECO stage, record
   ----------------------------------------------------------------------------

================================================================
Run 020: release 1.2 with the clock ECO stage, and its record
================================================================

1 Run
=====

Run 019's build folder was lost with its machine, so release 1.2 was built
again from synthesis in an empty folder at 12 threads, with the flow files of
9a7f9bf: run 019's flow and RTL (the fix of the taken winner, specification,
sections 5 and 7.5) and the new clock ECO stage (flow/clock_eco.tcl, ``make
clock-eco``) between the second ECO round and the final stage. ``make -j2
gds congestion``, then ``make views``, the four committed views replaced by
the ones just written, and ``RECORD=1 RUN=020 make signoff`` on the same
folder, which found every stage up to date. signoff/pending was empty.

.. table:: Stage times

   =================  =========
   Stage              Seconds
   =================  =========
   synthesis          100
   global place       282
   clock tree         271
   clock tree repair  294
   route repair       317
   global route       163
   detailed route     1,361
   ECO round 1        2,244
   ECO round 2        1,787
   clock ECO pass 1   716
   clock ECO pass 2   1,137
   final and GDS      146
   sign-off supply    575
   sign-off run       1,529
   =================  =========

Up to the second ECO round the run repeats run 019 figure for figure: the
detailed route's extraction gives setup -0.816 ns and hold +0.007 ns with the
SRAM branch 1.425 ns ahead (1.110 ns after its delay cell), the first round's
extraction -0.665 ns and -0.053 ns, and the second round leaves no router or
antenna violation.

2 Clock ECO stage
=================

The stage works on the routed database after the second ECO round and its
extraction, at the slow corner (flow/clock_eco.tcl; reports
clock_eco_1.rpt and clock_eco_2.rpt of the build).

.. table:: Clock ECO, pass 1 on 5_4_eco.odb and pass 2 on pass 1's extraction

   ==============================================  ==========  ==========
   Figure                                          Pass 1      Pass 2
   ==============================================  ==========  ==========
   setup slack before (ns)                         +0.040      -0.005
   hold slack before (ns)                          +0.050      +0.045
   latest port register of clk before (ns)         +0.400      +0.221
   earliest port register of clk before (ns)       -0.340      -0.181
   clock pins over 0.16 ns of slew before          36          0
   clock buffers sized on late port branches       7           -
   buffers ahead of early clock gates              4           -
   buffers beside far clock pins                   13          -
   drivers sized for near clock pins               1           -
   setup slack after the edits, estimate (ns)      -0.013      -0.005
   hold slack after the edits, estimate (ns)       -0.088      +0.045
   setup and hold after repair, estimate (ns)      +0.040,     +0.040,
                                                   +0.050      +0.050
   cells added, moved or resized                   45          6
   router and antenna violations at the end        0, 0        0, 0
   ==============================================  ==========  ==========

"Before" is timed on the extraction of the pass's input; pass 2's "before" is
pass 1's result as extracted. The port register figures are from clk's mean
arrival at the slow corner, with the own clock check's limit of 0.300 ns. In
pass 2 one antenna net after routing was repaired by the first diode round.

3 Sign-off
==========

``signoff run signoff/burst_rx.toml -j 12 --record`` ends in

.. code-block:: text

   SIGNOFF PASS burst_rx: 31 passed; not applicable: frozen, levels, record

and writes runs/signoff.csv. make signoff's 17 own steps pass, 0 open:
sign-off supply and run, IR and current density at 1.25 times peak power and
doc/ir_em.rst, the integration tables, the timing models against the layout
(757 arcs a corner, largest difference 0.262, 0.154 and 0.101 ps at the
slow, typical and fast corners), reset X check, scan shift of the final
netlist, clocks, utilization, nothing on TopMetal2, four copies (40 of 40
taps, 480 cuts, 6 bad inputs caught), and the planted faults of the clock,
scan and view checks. Sign-off's planted faults pass 10 of 10, among them
port_register_late and the two IR faults made heavier after run 019.

The own clock check (scripts/check_clocks.tcl) passes in both modes: SRAM
clock offsets 1.070 to 1.170 ns at the slow corner (target 1.0 to 1.2), no
port register beyond 0.300 ns of its clock's mean, the worst
u_bridge.req_wdata[20] on pclk at +0.294 ns (slow) and +0.140 ns (fast); on
clk the worst is u_output.m_axis_tdata[50] at +0.220 ns (sign-off's port
skew, slow).

The bench passes 16 of 16 items, with case c24_taken_winner in the run of
c16, c17, c22 and c23, and the mutant check passes both draws with the
survivors listed in the README (25 and 29 of the first draw; 94 and 108 of
the control draw).

4 Against run 019 and release 1.1
=================================

Release 1.1's column is run 015's record (runs/015), byte-identical to its
release build, run 016. Run 019 is release 1.2 without the clock ECO stage.

.. table:: Figures

   ======================================  =============  =============  =============
   Figure                                  1.1 (run 015)  run 019        run 020
   ======================================  =============  =============  =============
   cells of the final netlist              165,350        163,615        163,615
   cell area, final                        1,623,750 um2  1,614,590 um2  1,615,640 um2
   wire length                             6,788,340 um   6,729,920 um   6,729,590 um
   final utilization                       60.43%         60.28%         60.30%
   timed endpoints                         62,690         -              62,802
   setup slack (slow, func)                +0.051 ns      +0.015 ns      +0.022 ns
   hold slack (fast)                       +0.049 ns      +0.050 ns      +0.049 ns
   power at the workload, typical          89.46 mW       62.20 mW       62.31 mW
   ======================================  =============  =============  =============

The count of the final netlist is sign-off's synth_cells figure; it is the
same in runs 019 and 020, and the cells that the clock ECO added show in the
cell area (+1,050 um2).

Power by group, from sign-off's power check and scripts/power_analysis.tcl
and .py on the sign-off files, in mW:

=============  =====  =======  =======
Group          1.1    run 019  run 020
=============  =====  =======  =======
clock network  32.24  15.02    15.12
registers      26.18  16.04    16.03
SRAM           20.99  20.99    20.99
logic          10.06  10.16    10.16
total          89.46  62.20    62.31
=============  =====  =======  =======

By unit the figures equal run 019's within 0.05 mW (u_crossbar 21.03,
u_scheduler 15.69, u_detector 12.30, u_queue 5.79, u_tracker 2.91, top 1.59,
u_output 0.76, u_writer 0.71, u_input 0.62). The clock ECO's buffers cost
0.11 mW; the power is 17.7 mW under the goal of 80.0 mW.

.. table:: Worst paths and margins

   ==============================  ======================  ======================  ======================
   Item                            1.1 (run 015)           run 019                 run 020
   ==============================  ======================  ======================  ======================
   setup, slow                     +0.051, m_axis_tready   +0.015, s_axis_tlast    +0.022, m_axis_tready
                                   to skid_data[8]         to beat_data[23]        to m_axis_tdata[3]
   hold, fast                      +0.049                  +0.050                  +0.049,
                                                                                   complete_clear_entry[3]
                                                                                   to win_ready SCD
   capacitance, slow               297.6 of 300 fF         283 of 300 fF           283 of 300 fF,
                                                                                   place28507/X
   slew, slow                      0.5765 of 0.5952 ns     0.5828 of 0.5952 ns     0.5828 of 0.5952 ns,
                                                                                   store 3 A_ADDR[8]
   clock slew, typical             82.2 of 150 ps          191 of 150 ps, 11 pins  97.5 of 150 ps
   SRAM clock offset, slow         1.073 to 1.138 ns       1.051 to 1.152 ns       1.070 to 1.170 ns
   clk port registers, slow/fast   +0.229 / +0.164 ns      +0.400 / +0.147 ns      +0.220 / +0.125 ns
   drop at 1.25 x, own check       VDD 8.89, VSS 8.64 mV   VDD 5.90, VSS 5.80 mV   VDD 6.26, VSS 5.87 mV
   drop at 1.0 x, sign-off         VDD 7.11, VSS 6.91 mV   4.72 mV                 VDD 5.01, VSS 4.70 mV
   ==============================  ======================  ======================  ======================

No driver pin lies within 5% of its capacitance limit on the final slow
extraction (scripts/cap_margin.tcl: 0 pins). The narrowest setup path is
again m_axis_tready into the output stream, now to the output data register
m_axis_tdata[3] (+0.094 ns in run 019): the clock ECO sized up the buffers
above the output stream's registers, which moved their clock towards clk's
mean (the latest from +0.400 to +0.220 ns at the slow corner), and an input
path that ends on them loses what their late capture edge gave it before.
Its capture clock arrives at 2.528 ns after derates and its data path from
the port takes 3.07 ns. The worst drop sits at
clkbuf_5_21_0_clk_regs, one of the tree buffers that the stage sized up.

The LEF abstract differs from release 1.1's only in the antenna gate and
diffusion areas of 17 signal pins (apb_addr[3], apb_sel, apb_wdata[12],
apb_wdata[15], clk, m_axis_tready, rst_n, s_axis_tlast, s_axis_tuser[0] to
[4], s_axis_tvalid, scan_en, scan_in[15], test_mode); outline, pin shapes,
taps and obstructions are the same. runs/layout_020.png is the final
stage's picture: macros, pins and grid are release 1.1's.

5 Result
========

The release 1.2 layout of run 020 carries the fix of the taken winner and
the power work, and is signed off by its record run: SIGNOFF PASS with every
own layout check passing, at 62.31 mW. runs/signoff.csv, the LEF and the
three timing models, doc/ir_em.rst and the integration tables are now run
020's. Release 1.2's release build, ``RELEASE=1 make signoff`` from a fresh
clone of the commit that holds this record, has not been run.
