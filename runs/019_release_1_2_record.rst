..
   ----------------------------------------------------------------------------
   019_release_1_2_record.rst : release 1.2 layout and its record run
   ----------------------------------------------------------------------------

=====================================================
Run 019: release 1.2 from synthesis, and its record
=====================================================

1 Run
=====

Run 018's build folder was lost with its machine, so release 1.2 was built
again from synthesis in an empty folder at 12 threads, from b75be38: the
power work of run 018 and the fix that keeps a taken winner counted as queued
for one more cycle (specification, sections 5 and 7.5). ``make cts`` and then
``make -j2 gds congestion``; then ``RECORD=1 RUN=019 make signoff`` on the
same folder, which found every stage up to date. The sign-off configuration
reads the kit's main DRC deck alone (signoff/burst_rx.toml, [decks]).

.. table:: Stage times

   ================  =========
   Stage             Seconds
   ================  =========
   synthesis         91
   global place      221
   clock tree        299
   clock tree repair 331
   route repair      394
   global route      218
   detailed route    1,525
   ECO round 1       2,175
   ECO round 2       1,613
   final and GDS     112
   ================  =========

2 Function
==========

The twelve bench runs pass with case c24_taken_winner in the run of c16, c17,
c22 and c23; on the RTL before the fix that run fails on c24 alone
(CAND_POSTED_COUNT 2 against 1, BURST_ALLOCATED_COUNT 2 against 1). The
bench's simulation takes 31.9 s of its 40 s budget on a loaded machine. The
mutant check catches 28 of 30 and 18 of 20. Control survivor 94
(u_tracker.finish_valid stuck at 1 where derotated_q loads) is equivalent,
as the README explains; survivor 108 and the two unreset flip-flops stay as
listed.

3 Layout
========

Synthesis gives 79,402 cells without buffers and ties and 10,112 flip-flops
(one more than run 018, the fix's win_taken). Starting utilization is 56.23%
and final 60.28% (release 1.1: 56.08% and 60.43%). The global route has no
overflow. The flow's slacks, setup at the slow corner and hold at the fast
one, in ns:

=====================================  ===============
Stage                                  Setup, hold
=====================================  ===============
clock tree repair                      +0.021, -0.064
route repair                           -0.019, +0.051
global route (own estimate)            -1.058, -0.035
detailed route extraction              -0.816, +0.007
after ECO round 1, its extraction      -0.665, -0.053
final (sign-off's parasitics)          +0.014, +0.050
=====================================  ===============

The global route's -1.058 ns is scan_en into the bridge's pclk registers
and its clock gate (u_bridge.u_hold_gate SCE), timed only while the flow
leaves scan_en free; sign-off's functional mode holds it at 0. On the
detailed route's extraction the worst functional path is the address of
tracker store 3 (-0.816 ns, the same with scan_en held), because the SRAM
branch arrived 1.425 ns ahead of the registers against the 1.14 ns it was
built for. The first ECO round put a delay cell ahead of the branch (offset
1.110 ns), and the two rounds closed the rest. runs/layout_019.png is the
final stage's picture: macros, pins and grid are release 1.1's.

4 Sign-off
==========

``signoff run signoff/burst_rx.toml -j 12 --record`` ends in

.. code-block:: text

   SIGNOFF FAIL burst_rx (not signed off): 29 passed; failed: clocks, faults;
   not applicable: frozen, levels, record

and the own checks in 15 passed and 2 failed (the clock check, and make
signoff's step for the sign-off run). The misses stand in signoff/pending:

* Clock slew at the typical corner: 191 ps against 150 ps on 11 clock pins
  behind u_detector.u_work_gate, in both modes. The tree of smaller cells
  leaves that leaf net's driver too weak; every other clock item passes.
* Port registers at the slow corner (own clock check): 146 of 332 lie more
  than 0.300 ns after clk's mean arrival, worst +0.400 ns on
  u_output.m_axis_tdata[50]. The fast corner passes (+0.147 ns). Sign-off's
  own port skew passes.
* Planted faults: ir_load_tripled and weak_vss_grid no longer took the drop
  over its limit at the new power, and port_register_late cannot run while
  its clean run fails on the port register miss. The IR faults now plant a
  load five times heavier (ir_load_fivefold) and a VSS grid six times weaker;
  ``signoff run --only faults`` on run 019's supply files catches both, and
  9 of 10 faults pass.

Run 019's runs/signoff.csv, views, IR report and integration tables were not
committed, because the layout is not signed off; main keeps release 1.1's.

4.1 Against release 1.1
-----------------------

Release 1.1's column is run 015's record (runs/015), byte-identical to its
release build.

.. table:: Figures, release 1.1 and 1.2

   ======================================  ===============  ===============
   Figure                                  1.1 (run 015)    1.2 (run 019)
   ======================================  ===============  ===============
   cells at synthesis, buffers and ties    80,130           79,402
   aside
   flip-flops, clock gates                 10,111, 134      10,112, 178
   cells of the final netlist              165,350          163,615
   cell area, final                        1,623,750 um2    1,614,590 um2
   wire length                             6,788,340 um     6,729,920 um
   setup slack (slow, func)                +0.051 ns        +0.015 ns
   hold slack (fast)                       +0.049 ns        +0.050 ns
   power at the workload, typical          89.46 mW         62.20 mW
   ======================================  ===============  ===============

Power by group and by unit, from scripts/power_analysis.tcl and .py on the
sign-off files (release 1.1: runs/017), in mW:

=============  =====  =====    ===========  =====  =====
Group          1.1    1.2      Unit         1.1    1.2
=============  =====  =====    ===========  =====  =====
clock network  32.24  15.02    u_crossbar   21.55  21.03
registers      26.18  16.04    u_scheduler  21.97  15.67
SRAM           20.99  20.99    u_detector   13.25  12.30
logic          10.06  10.16    u_queue      14.20  5.79
total          89.46  62.20    u_tracker    7.06   2.91
                               u_writer     4.13   0.71
                               u_output     1.59   0.71
                               u_input      1.22   0.62
                               u_combiner   1.75   0.21
=============  =====  =====    ===========  =====  =====

The power is 17.8 mW under the goal of 80.0 mW, and within 0.27 mW of the
clock tree stage's estimate (run 018, 61.93 mW). Every group is within the
budget of the specification, section 14.

.. table:: Worst paths and margins

   ======================================  ================================  ================================
   Item                                    1.1 (run 015)                     1.2 (run 019)
   ======================================  ================================  ================================
   setup, slow                             +0.051, m_axis_tready to          +0.015, s_axis_tlast to
                                           u_output.skid_data[8]             u_input.beat_data[23]
   m_axis_tready's worst path              +0.051, to skid_data[8]           +0.094, to m_axis_tdata[3]
   hold, fast                              +0.049                            +0.050, u_output.skid_data[59]
                                                                             to m_axis_tlast SCD
   capacitance, slow                       297.6 of 300 fF, place29760/X     283 of 300 fF, place28507/X
   slew, slow                              0.5765 of 0.5952 ns               0.5828 of 0.5952 ns, store 3
                                                                             A_ADDR[8]
   clock slew, typical                     82.2 of 150 ps                    191 of 150 ps, 11 pins
   SRAM clock offset, slow                 1.073 to 1.138 ns                 1.051 to 1.152 ns
   port registers, slow / fast             +0.229 / +0.164 ns                +0.400 / +0.147 ns
   drop at 1.25 x, own check               VDD 8.89, VSS 8.64 mV             VDD 5.90, VSS 5.80 mV
   drop at 1.0 x, sign-off                 VDD 7.11, VSS 6.91 mV             4.72 mV
   ======================================  ================================  ================================

No driver pin lies within 5% of its capacitance limit on the final slow
extraction (scripts/cap_margin.tcl: 0 pins), so the finding of release 1.1's
record, a net under 95% before the last reroute that grew to 297.6 fF after
it, does not recur. The input buffer of m_axis_tready is now a buf_2 driving
84 fF (0.29 ns, against a buf_1 at 104 fF and 0.48 ns), and the skid
register loads behind its own clock gate, so tready no longer reaches its
data inputs; its worst path ends at the output data register (+0.094 ns).
The narrowest setup path is s_axis_tlast into the input stream's holding
register, which carries two hold delay cells (0.62 and 0.64 ns) that the
input's zero minimum budget asks for.

The LEF abstract differs from release 1.1's only in the antenna gate and
diffusion areas of 16 signal pins; outline, pin shapes, taps and
obstructions are the same.

5 Result
========

Release 1.2's layout meets its power goal (62.20 mW) and setup and hold in
every mode and corner, but is not signed off: the typical-corner clock slew
behind one clock gate and the output stream's port registers at the slow
corner are open, and with the latter the port register fault. The next step
is a scripted ECO on this routed database for both, then the record again.
