..
   ----------------------------------------------------------------------------
   003_placement_timing_met.rst : placed timing after the RTL fixes
   ----------------------------------------------------------------------------

==========================================
Run 003: placement after the RTL timing fixes
==========================================

1 Purpose
=========

The three path groups of run 002 and the detector path that followed them
were fixed in the RTL, each without changing a result. The design was placed
again with make place (12 threads, 13 minutes) at commit 1a679c3.

2 Changes between the runs
==========================

.. table:: RTL changes and the paths they serve

   =======================================  ==========  ==========================================
   Path                                      Before ns   Change
   =======================================  ==========  ==========================================
   crossbar output to lane aligned_sum       -0.692      lane input register before the alignment
   tracker state to request_ref              -0.613      idle flag, raw fields, select stage
   scheduler run_index to queue win_acc      -0.577      copy of the running entry
   detector phase to head and own level      -0.585      bin of the phase selected a cycle ahead
   =======================================  ==========  ==========================================

The detector path appeared in an intermediate placement with the first three
fixes, once the paths in front of it were gone.

3 Result
========

.. code-block:: text

   Corner slow, placement parasitics, 5% derates, ideal clocks
   worst negative slack          0.000 ns
   worst slack                   0.045 ns
   total negative slack          0.000 ns

.. table:: Worst paths

   =========  =====================================  ==================================
   Slack ns   Start                                  End
   =========  =====================================  ==================================
   0.045      g_lane[0].u_lane.rd_valid              u_writer.hold_ok_q
   0.165      g_bank[6].u_bank.u_macro (DOUT)        g_bank[6].capture_q[56]
   0.171      g_bank[6].u_bank.u_macro (DOUT)        g_bank[6].capture_q[55]
   =========  =====================================  ==================================

The SRAM read paths are timed here with an ideal clock. The early branch of the
clock tree, planned to reach the SRAM clock pins 1.1 ns before the registers,
gives them that much more once the tree is built.

.. table:: Floorplan of the run

   ===========================  =====================================
   Figure                       Value
   ===========================  =====================================
   cells without buffers, ties  78,512
   flip-flops                   9,882, all sg13g2_sdfrbp_1
   standard-cell area           1,146,576 um2, 1,343,805 um2 with scan
   die                          3070.72 x 2047.18 um (1.5000)
   core                         3030.72 x 2007.18 um, inset 20 um
   starting utilization         55.83%
   grid solve at 1.25 x 110 mW  10.2 mV per rail, 1.41 mA/um worst bar
   ===========================  =====================================

4 Grid estimate
===============

scripts/grid_estimate.py solved the placed grid with estimated currents at 1.25
times 110 mW, fed from the ten taps (analyze_power_grid):

.. code-block:: text

   worst drop, VDD                              19.36 mV               at most 24 mV              pass
   worst drop, VSS                              24.30 mV               at most 24 mV              MISS
       at u_detector.g_head\[1\].value_q\[26\]$_DFF_PN0_ (885, 1109)
   Metal5 (mA/um)                               0.828                  at most 1.400              pass
   TopMetal1 (mA/um)                            5.967                  at most 10.500             pass
   Via4 (mA per cut)                            0.0686                 at most 0.280              pass

The flow's own solve, which sized the straps and bars, leaves out Metal5 and
reads 10.2 mV, so it underestimates the drop between the straps and the cells.
The VSS miss lies at mid-height just east of the west column, where the banks'
current and the detector's meet, farthest from both edge bars. The next grid
sizes the TopMetal1 straps and the Metal5 straps over logic from this solve.
The item is pending.

5 Unchecked
===========

Hold is not judged at placement. No global route was run on this database,
so its congestion is not known; the estimate of an earlier netlist overflowed
over the SRAM columns (run 002).
