..
   ----------------------------------------------------------------------------
   002_trial_placement.rst : first placement of the full design
   ----------------------------------------------------------------------------

=====================================
Run 002: trial placement, LANES = 4
=====================================

1 Purpose
=========

The full design with all 15 SRAMs and four lanes is taken through synthesis,
floorplan, scan flip-flop replacement, grid, global and detailed placement
(make place, 8 threads, 16 minutes), at commit 1e5aa75.

2 Result
========

.. table:: Floorplan and placement

   ===========================  =====================================
   Figure                       Value
   ===========================  =====================================
   cells without buffers, ties  76,987
   flip-flops                   9,496, all replaced by sg13g2_sdfrbp_1
   standard-cell area           1,120,657 um2, 1,310,182 um2 with scan
   macro area                   2,052,310 um2
   die                          3053.92 x 2035.84 um (1.5001)
   core                         3013.92 x 1995.84 um, inset 20 um
   starting utilization         55.90%
   ===========================  =====================================

Placed timing at the slow corner, with scan flip-flops, clock gates, 5%
derates, 0.26 ns uncertainty, placement parasitics and ideal clocks, and
without timing repair:

.. code-block:: text

   worst negative slack         -0.692 ns
   total negative slack        -14.983 ns

.. table:: Worst paths

   =========  ===================================  ========================================
   Slack ns   Start                                End
   =========  ===================================  ========================================
   -0.692     u_crossbar.bank_q[12]                g_lane[1].u_lane.aligned_sum[7]
   -0.613     u_tracker.state[0]                   u_tracker.request_ref_q[6]
   -0.577     u_scheduler.run_index[0]             u_queue.win_acc_q[3]
   =========  ===================================  ========================================

The first path spends 2.4 ns buffering the crossbar's lane output to its eight
loads and then selects, shifts and pre-adds in one stage. The second decodes
the tracker state through about 35 levels into the request stage. The third
selects a queue entry's best state by the scheduler's run index.

The floorplan-stage grid estimate (scripts/grid_estimate.py, estimated
currents at 1.25 times 110 mW, fed from the ten taps) gave 17.2 mV on VDD and
17.4 mV on VSS against 24 mV, and the worst current densities below their 70%
limits (TopMetal1 5.9 of 10.5 mA/um, Metal5 0.79 of 1.4 mA/um, Metal1 0.56 of
0.7 mA/um).

3 Diagnosis and next step
=========================

The three paths are logic placed in one cycle that the RTL can split without
changing a result. Each gets a register stage or an earlier decision (run 003).
The placement flow stays without timing repair, so that the placed figure
measures the RTL.

A global route estimate of the earlier 06:49 netlist gave 41,587 overflow, 90%
of it over the SRAM columns. The routing stages are not part of this run; that
congestion is the first item of the routing work.
