..
   ----------------------------------------------------------------------------
   017_power_analysis.rst : power of release 1.1 at the workload, and a plan
   ----------------------------------------------------------------------------

=====================================================
Run 017: power of release 1.1 at the workload, a plan
=====================================================

1 Run
=====

Release 1.1 draws 89.46 mW at the typical corner on the sustained workload
(runs/signoff.csv, run 016). Release 1.2 must draw at most 80.0 mW with the
function of 1.1. This record takes 1.1's power apart before any change, and
ends with the levers that follow from it.

Every figure below is read from run 016's sign-off folder: its final
database, its typical-corner SPEF, the workload activity that its power
check annotated (100% of 334,576 pins, from a simulation of the final
netlist) and that check's table of power per instance. The commands, from a
clone of 9afb64d with run 016's build folder as build/:

.. code-block:: text

   openroad -no_init -exit scripts/power_analysis.tcl
   python3 scripts/power_analysis.py build/signoff/burst_rx build/power_analysis

scripts/power_analysis.tcl walks the clk and pclk networks from their ports
and writes every clock cell (level, driven wire and pin capacitance, the
enable duty of a clock gate), every clock sink (driving cell, nearest gate
above it, typical-corner clock arrival, D and Q toggle rates) and the SRAM
enable duties. scripts/power_analysis.py joins them with the power table.
The groups are those of the power check: its clock figure (32.24 mW) is the
clock network below, and its sequential figure (26.18 mW) the registers.

2 Power by group and by unit
============================

The clock network and the registers take 65% of the block's power, the SRAMs
23% and the logic 11%.

=============  =======  =====  =====
Group          Cells    mW     %
=============  =======  =====  =====
clock network  3,055    32.24  36.0
registers      10,113   26.18  29.3
SRAM           15       20.99  23.5
logic          296,456  10.06  11.2
total          309,639  89.46  100.0
=============  =======  =====  =====

The units are split as follows. A clock cell of the shared tree is counted
in the units of the sinks below it, in proportion, and an unnamed logic cell
in the unit of the nearest named cell that its output reaches.

=============  =============  =========  =====  =====  =====
Unit           Clock network  Registers  SRAM   Logic  Total
=============  =============  =========  =====  =====  =====
u_scheduler    7.48           9.22       0.00   5.28   21.97
u_crossbar     3.32           2.63       15.25  0.34   21.55
u_queue        7.05           5.80       0.00   1.35   14.20
u_detector     4.05           2.72       5.41   1.08   13.25
u_tracker      4.46           2.16       0.32   0.12   7.06
u_writer       2.34           1.72       0.00   0.07   4.13
top            0.49           0.00       0.00   1.56   2.05
u_combiner     1.08           0.66       0.00   0.00   1.75
u_output       0.91           0.67       0.00   0.00   1.59
u_input        0.57           0.44       0.00   0.21   1.22
u_bridge       0.19           0.10       0.00   0.03   0.33
u_registers    0.27           0.05       0.00   0.00   0.32
=============  =============  =========  =====  =====  =====

The queue draws 14.2 mW although it is idle for most of the workload: its
16 best-result stores are gated and draw nothing, but 1,126 of its
flip-flops are clocked in every cycle.

3 Clock gates and registers
===========================

3.1 Gates
---------

Release 1.1 has 134 clock gates. The largest, with their enable duty (the
share of the workload's time that the enable is high), are listed here. A
flip-flop is counted behind the nearest gate above it.

========================================  ==========  ===========  ============  ================
Gate                                      Flip-flops  Enable duty  Registers mW  Gate and tree mW
========================================  ==========  ===========  ============  ================
u_tracker.u_gate                          574         0.041        0.12          0.13
u_scheduler.g_lane[0 to 3].u_lane         4 x 410     0.338        5.91          3.22
u_registers.u_counter_gate                144         0.003        0.00          0.00
u_crossbar.g_bank[0 to 7].u_pipe_gate     8 x 128     0.231-0.252  2.12          2.10
u_combiner.u_sum_gate                     112         0.001        0.00          0.00
u_detector.g_stage[1 to 4].u_gate         259         0.773        1.20          1.25
u_combiner.u_gate                         105         0.003        0.00          0.00
u_tracker.u_request_gate                  91          0.002        0.00          0.00
u_detector.u_fetch_gate, u_work_gate      130         0.193        0.31          0.18
u_detector.u_capture_gate, u_even_gate    96          0.386        0.21          0.34
u_detector.g_sum[0 to 3].u_gate           4 x 64      0.097        0.16          0.21
u_queue.g_best[0 to 15].u_clock_gate      16 x 60     0.000        0.00          0.00
u_detector.g_level[0 to 7].u_gate         8 x 32      0.024        0.08          0.08
81 other gates                            1,174       0.000-0.773  0.15          0.31
========================================  ==========  ===========  ============  ================

6,821 flip-flops sit behind a gate and draw 10.26 mW. Most of it is the
lanes (34% duty, data changing in about half of their clocked cycles) and
the detector's pipeline stages (77% duty).

3.2 Flip-flops behind no gate
-----------------------------

3,292 flip-flops are clocked in every cycle and draw 15.92 mW, about 4.8 uW
each whether or not their data change.

===========  ==========  ============
Unit         Flip-flops  Registers mW
===========  ==========  ============
u_queue      1,126       5.40
u_scheduler  684         3.26
u_tracker    410         2.01
u_writer     375         1.72
u_output     133         0.67
u_combiner   130         0.66
u_detector   104         0.65
u_crossbar   91          0.51
u_input      90          0.44
top          88          0.44
others       61          0.16
total        3,292       15.92
===========  ==========  ============

3.3 Clocked cycles without a change
-----------------------------------

The register groups that draw most are listed below. The clocked share is
the enable duty of the gate above the group (1 behind no gate). A word
changes in at least as many clocked cycles as its busiest bit, so one minus
that bit's changes per clocked cycle bounds the share of clocked cycles in
which the word keeps its value.

================================  ====  ==============  =============  ===============  ===========  ====
Register                          Bits  Gate            Clocked share  Bit changes      Kept, at     mW
                                                                       (mean, busiest)  most
================================  ====  ==============  =============  ===============  ===========  ====
u_crossbar.g_bank[*].capture_q    512   u_pipe_gate     0.242          0.193, 0.236     0.764        1.09
u_crossbar.g_bank[*].transport_q  512   u_pipe_gate     0.242          0.193, 0.236     0.764        1.03
u_writer.exponent_file            160   none            1.000          0.000, 0.000     1.000        0.81
u_scheduler.chain                 144   none            1.000          0.054, 0.336     0.664        0.77
u_queue.entry_bin                 144   none            1.000          0.000, 0.000     1.000        0.72
u_queue.entry_posted              128   none            1.000          0.000, 0.000     1.000        0.65
u_queue.post_span                 112   none            1.000          0.000, 0.003     0.997        0.55
u_writer.fifo_data_q              128   none            1.000          0.047, 0.049     0.951        0.53
u_scheduler.cache_bins            128   none            1.000          0.000, 0.000     1.000        0.47
lanes' rotate_i, rotate_q         192   lane gate       0.338          0.461, 0.489     0.511        0.76
lanes' rotate_common              92    lane gate       0.338          0.460, 0.496     0.504        0.38
u_tracker.complete_mask           64    none            1.000          0.000, 0.000     1.000        0.33
u_tracker.burst_linger            64    none            1.000          0.000, 0.000     1.000        0.33
u_combiner.head                   64    none            1.000          0.000, 0.000     1.000        0.32
u_output.skid_data                64    none            1.000          0.000, 0.000     1.000        0.32
u_output.m_axis_tdata             64    none            1.000          0.000, 0.000     1.000        0.32
u_tracker.used, tracking          128   none            1.000          0.000, 0.000     1.000        0.64
u_crossbar.bank_q                 54    none            1.000          0.131, 0.336     0.664        0.32
u_queue.entry_frame               64    none            1.000          0.000, 0.000     1.000        0.31
u_input.beat_data                 64    none            1.000          0.095, 0.100     0.900        0.30
================================  ====  ==============  =============  ===============  ===========  ====

The ungated groups at the top keep their value in nearly every cycle: the
queue's entries, the writer's exponent file, the scheduler's start-cache
bins, the tracker's burst masks and the output words change a few times per
thousand cycles or less. The lanes' pipeline registers change in about half
of their clocked cycles, so a finer gate inside a lane would save little.

4 Clock tree
============

4.1 Cells and capacitance
-------------------------

The clk network holds 2,850 sg13g2_buf_16 and 133 clock gates. The tree
builder chose buf_16 for every tree and sink buffer ("Sink buffer is
sg13g2_buf_16", "Characterization buffer is sg13g2_buf_16" in the clock tree
log), since its buffer selection favours the strongest buffer of the list by
default. The cells by type, with the capacitance of the nets that they
drive, from the typical-corner extraction:

=====  ====================  =====  =======  =====  ==============  =============
Clock  Cell                  Cells  Levels   mW     Wire pF driven  Pin pF driven
=====  ====================  =====  =======  =====  ==============  =============
clk    sg13g2_buf_16         2850   2 to 22  31.19  61.24           77.34
clk    sg13g2_buf_8          14     1 to 5   0.44   1.67            0.19
clk    sg13g2_buf_1, 2, 4    19     5 to 20  0.08   0.03            0.07
clk    sg13g2_dlygate4sd2_1  1      1        0.01   0.00            0.01
clk    sg13g2_slgcp_1        133    9 to 20  0.32   0.56            2.57
pclk   sg13g2_buf_16         37     1 to 12  0.20   1.02            0.86
pclk   sg13g2_slgcp_1        1      3        0.00   0.00            0.02
all                          3055            32.24  64.52           81.05
=====  ====================  =====  =======  =====  ==============  =============

Of the 81 pF of clock pins, the flip-flops' clock pins are 29.7 pF (10,113 at
2.94 fF) and the buf_16 inputs 49 pF (2,887 at 17.05 fF; a buf_4 input is
3.70 fF). The tree's own inputs are thus the largest load that it drives.

The clk tree by level (level 1 is driven by the clock port; levels 1 to 6
hold the SRAM branch and the register delay):

=====  =====  ==========================  =====  ==============
Level  Cells  Cells by type               mW     Wire pF driven
=====  =====  ==========================  =====  ==============
1-6    49     SRAM branch, register root  0.90   2.01
7-12   91     buf_16 83, slgcp_1 8        1.85   2.93
13-14  114    buf_16 99, slgcp_1 15       1.54   3.65
15     189    buf_16 187, slgcp_1 2       1.51   5.23
16     336    buf_16 331, slgcp_1 5       2.41   6.08
17     271    buf_16 246, slgcp_1 25      2.57   6.77
18     488    buf_16 481, slgcp_1 7       4.54   7.40
19     342    buf_16 296, slgcp_1 46      5.49   8.29
20     713    buf_16 686, slgcp_1 26      11.03  11.38
21     186    buf_16 186                  0.19   4.22
22     244    buf_16 244                  0.00   5.54
=====  =====  ==========================  =====  ==============

By role, the tree builder's buffers (clkbuf) draw 28.60 mW, its 116 latency
balancing buffers (delaybuf, all buf_16) 2.67 mW, the clock gates 0.32 mW,
the SRAM branch 0.36 mW and the register delay 0.05 mW. Levels 21 and 22 are
the trees below gates that are closed for the whole workload (queue and
tracker) and draw nothing.

4.2 Insertion delay and the SRAM offset
---------------------------------------

Clock arrival at the sinks, typical corner (sign-off's slow corner has a
mean register arrival of 2.665 ns):

=====  =====  ======  =====  =====  =====
Clock  Sinks  Count   Min    Mean   Max
=====  =====  ======  =====  =====  =====
clk    flop   10,024  1.557  1.795  2.264
clk    sram   15      1.013  1.033  1.051
pclk   flop   89      0.821  0.905  0.942
=====  =====  ======  =====  =====  =====

The SRAMs are ahead by the depth of the register tree, not by delay built
on either side. The SRAM branch is five cells deep (a delay cell that the
ECO stage put at its root, a buf_8 root, a column buffer, a channel-mouth
buffer and a leaf of buf_1 to buf_8 beside each macro), against 15 to 22
levels of buf_16 to a flip-flop. On the register side one buf_8
(clock_register_delay_0) sits ahead of the register trees; it draws 0.05 mW.
So the offset costs almost nothing today, and a register tree of smaller
cells, being later, needs no register delay at all.

5 SRAM accesses
===============

An access is a cycle with A_MEN high. The accesses per macro per cycle at
the workload are the A_MEN duties:

==============================  ======  ===========  ===========  =====
Macro                           Size    Accesses     A_WEN duty   mW
                                        per cycle
==============================  ======  ===========  ===========  =====
u_crossbar.g_bank[0 to 7]       512x64  0.198-0.213  0.022-0.025  15.25
u_detector.u_accumulator        512x64  0.767        0.386        5.41
u_tracker.g_store[0 to 3]       512x64  0.000-0.001  0.000-0.001  0.19
u_tracker.u_table_a, u_table_b  64x64   0.005-0.007  0.002-0.005  0.12
==============================  ======  ===========  ===========  =====

The function needs these accesses. A lane requests a bank word only for a
window frame from 2 to 31 that has been written and whose bin lies in 0 to
511 (rd_valid in rtl/hypothesis_lane.sv), and the lanes are busy 33.8% of
the time (their gates' duty), so four lanes make 4 x 0.338 x 30/32 = 1.27
reads per cycle, 0.158 per bank; the writer adds one write per bank every
40 cycles (A_WEN duty), and the detector and tracker reads make up the rest
of about 0.205. The detector's accumulator reads and writes every bin of
every frame that it accumulates (0.38 of each per cycle). An access costs
78 pJ (1.91 mW at 0.206 per cycle at 117.5 MHz), against the 68.9 pJ that
the specification (section 14) estimated. No SRAM enable is high without a
use for its word, so SRAM enables are no lever.

6 Plan
======

The levers, largest first, each with its expected saving from the figures
above. Lever 1 was tried on release 1.1's own placement (3_3_scan_chains.odb
of run 016) with the clock tree stage alone, and its power estimated with
scripts/power_estimate.tcl: the stage's database with placement parasitics,
the workload activity of run 016 by pin name, and every clock pin toggling
at the clock rate times the duties of the gates above it. The same estimate
gives 88.73 mW on run 016's own clock tree database and 88.92 mW on its final
database with the sign-off SPEF, against sign-off's 89.46 mW.

.. list-table::
   :header-rows: 1

   * - Lever
     - Cause (section)
     - Expected saving
   * - 1 Clock tree of smaller cells: sink buffers buf_4 and tree buffers buf_8, root buf_16
     - every tree buffer is buf_16, whose 49 pF of inputs exceed the flip-flops' 29.7 pF (4.1)
     - 11.5 mW: 88.73 to 77.09 mW at the clock tree stage, the clock network from 32.20 to 20.73 mW
   * - 2 Clock gates on register groups that keep their value: queue entries, writer exponent file, scheduler start cache, tracker burst masks, combiner head, output words
     - 3,292 ungated flip-flops draw 15.92 mW, and the largest groups change in under 1% of cycles (3.2, 3.3)
     - about 10 mW of registers and 2 to 3 mW of leaf buffers that stop with them
   * - 3 Latency balancing buffers of smaller cells
     - 116 delaybuf of buf_16 draw 2.67 mW (4.1)
     - part of lever 1
   * - 4 SRAM offset on the SRAM branch
     - the offset comes from the register tree's depth; one buf_8 of delay, 0.05 mW (4.2)
     - none beyond lever 1
   * - 5 SRAM enables only on used accesses
     - every access is used (5)
     - none
   * - 6 Finer gates inside the lanes, operand isolation
     - lane registers change in half of their clocked cycles (3.3)
     - under 1 mW
   * - 7 Downsizing of logic with slack
     - logic is 10.06 mW in all (2)
     - under 1 mW, late stage

The estimates of lever 1 on the clock tree stage of release 1.1's placement:

======================================================  =============  =====  ===========
Clock tree                                              Clock network  Total  SRAM offset
                                                        mW             mW     ns
======================================================  =============  =====  ===========
1.1, every buffer buf_16 (run 016's database)           32.20          88.73  1.122
sinks buf_8, tree buf_16 (buffer selection derate 0.3)  26.03          82.52  1.112
sinks buf_4, tree buf_8, root buf_16                    20.73          77.09  1.109
======================================================  =============  =====  ===========

A tree of buf_4 cells throughout was tried too. It left the registers so late
that the SRAM offset was 2.08 ns before any sizing of the SRAM branch, beyond
what the branch's sizing steps can take back, and it was stopped.

Levers 1 and 2 are taken. Lever 1 alone brings the estimate 2.9 mW under
the goal, but the estimate leaves out what the route and the ECO stage add
(clock buffer clones, repair buffers), so lever 2 goes in as well for
margin. Each is judged again at the clock tree stage of release 1.2, with
the workload activity, before routing.

Release 1.2's netlist has new generated cell names, so run 016's activity
cannot be applied to it pin by pin. For it, scripts/power_estimate.tcl
(MATCH=registers) applies the activity only to the ports, to the pins of the
SRAMs and clock gates, and to every flip-flop's D and Q found by register
name, whatever cell the synthesis chose; the enables of new gates take their
duty from the RTL simulation of the workload (ENABLES), and the logic takes
the activity that the timer propagates. On run 016's own clock tree database
this gives the clock network, registers and SRAMs within 0.01 mW of the
estimate by pin name (32.20, 25.99 and 20.97 mW) and the logic at 36.33 mW
against 9.58 mW, so the logic is scaled by 0.264 (LOGIC_SCALE). A gate-level
simulation of the stage's own netlist was tried first: Verilator 5.046's
SAIF output held none of the netlist's nets.

With sink buffers of buf_4 the SRAM branch's root and column buffers, which
had been sized for the mean offset nearest 1.10 ns, left four SRAMs late
(0.97 to 1.00 ns). The clock tree stage now sizes them for 1.14 ns, since
the steps after them can delay an early SRAM but cannot bring a late one
forward.
