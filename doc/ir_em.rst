..
   ----------------------------------------------------------------------------
   ir_em.rst : supply drop and current density of the final layout
   ----------------------------------------------------------------------------

========================================
burst_rx supply drop and current density
========================================

This report was written by scripts/ir_em_report.py from the final layout of run
020 and the files of its sign-off run (signoff 1.6d). scripts/signoff.sh writes
it again after each sign-off run, so it must not be edited by hand. Every
figure below is of run 020.

1 Grid and analysis
===================

Each rail is fed at its own 5 TopMetal1 tap pins and carries the load to the
cells and SRAMs through grid wires on Metal1, Metal5 and TopMetal1. The rail
via stacks land on pads on Metal2, Metal3 and Metal4. The sign-off run's ir
check solves each rail statically, with an ideal supply at the tap pins, the
kit's sheet and via resistances and the power of every instance in the workload
of section 2. Its files give the voltage at every supply pin and the current in
every resistor of the grid.

The grid is linear, so every drop and every current grows in proportion to the
load. The workload's power is taken as peak power, and the figures at 1.25
times peak power are the solved ones multiplied by 1.25. The solved layout has
the SHA-256 digest 1c7495132d6f237f, which the sign-off run recorded for it.

2 Workload and power
====================

The power is that of the testbench's sustained run (+test=workload, case
c13_workload). It feeds 69 frames back to back and makes 10 searches for 4
candidates at 4 lanes, so every lane sweeps while the tracker and the combiner
are busy. The sign-off run simulated it on the final netlist with clk at 8.51
ns and counted the activity from 8,395.1 ns to 397,370.2 ns. These are the
first input beat and the last output beat, which the bench prints as its
figures power_from_ns and power_to_ns and which power.from_ns and power.to_ns
of the sign-off configuration name. The window is 388,975.1 ns long, 45,709 clk
cycles, under the 50,000 cycles that the workload must stay within.

The power of that window at the typ_1p20V_25C corner (mode func) is given below
by what draws it, as the sign-off run's power check reports it, and at 1.25
times.

.. table:: Workload power

   ===============================================  =========  ==========  ======
   Drawn by                                         1.0 x, mW  1.25 x, mW  Share
   ===============================================  =========  ==========  ======
   SRAM macros                                      20.99      26.23       33.7%
   clock network (buffers, inverters, clock gates)  15.12      18.90       24.3%
   registers (flip-flops with their clock pins)     16.03      20.04       25.7%
   combinational logic                              10.16      12.70       16.3%
   total                                            62.31      77.88       100.0%
   ===============================================  =========  ==========  ======

Internal power is 47.87 mW, switching power 14.41 mW and leakage 0.028 mW. The
SRAMs are 13 RM_IHPSG13_1P_512x64_c2_bm_bist drawing 20.86 mW and 2
RM_IHPSG13_1P_64x64_c2_bm_bist drawing 0.12 mW. At 1.25 times each rail carries
64.9 mA. Glitches are not counted, because the activity comes from a simulation
without cell delays.

3 Static drop
=============

The worst drop on each rail is given below at the workload's power and at 1.25
times, with the pin where it occurs. The limit is 2% of 1.2 V (24 mV) at 1.25
times peak power. Every pin lies within its supply.

.. table:: Worst static drop

   ====  =======  =========  ==========  =========  ===============  ===================  ======
   Rail  Pins     1.0 x, mV  1.25 x, mV  Limit, mV  x, y (um)        Pin                  Result
   ====  =======  =========  ==========  =========  ===============  ===================  ======
   VDD   309,929  5.01       6.26        24         2191.52, 628.58  FILLER_161_4520/VDD  pass
   VSS   309,914  4.70       5.87        24         2188.64, 624.80  FILLER_159_4514/VSS  pass
   ====  =======  =========  ==========  =========  ===============  ===================  ======

4 Current density
=================

The worst current density on each layer at 1.25 times peak power is given below
against 70% of the DC limit (DCCURRENTDENSITY AVERAGE) of the flow's technology
LEF. Routing layers are judged in mA per um of width, over the narrow side of
the grid shape under each segment, and via layers in mA per cut, the number of
cuts of a via group being one cut's resistance over the group's. The via limits
of the LEF are taken as mA per cut, as the specification (section 14) reads
them. The place is the middle of the segment or via group.

.. table:: Worst current density

   =========  ==========  =============  ======  ========  ====  ===============  =======================  ======
   Layer      LEF limit   Allowed (70%)  1.25 x  Of limit  Rail  x, y (um)        Current                  Result
   =========  ==========  =============  ======  ========  ====  ===============  =======================  ======
   Metal1     1 mA/um     0.7            0.2143  21.4%     VSS   985.43, 957.44   0.094 mA over 0.44 um    pass
   Via1       0.4 mA/cut  0.28           0.0197  4.9%      VSS   998.87, 957.44   0.079 mA over 4 cuts     pass
   Metal2     2 mA/um     1.4            none                                                              n/a
   Via2       0.4 mA/cut  0.28           0.0197  4.9%      VSS   999.10, 957.44   0.079 mA over 4 cuts     pass
   Metal3     2 mA/um     1.4            none                                                              n/a
   Via3       0.4 mA/cut  0.28           0.0197  4.9%      VSS   999.10, 957.44   0.079 mA over 4 cuts     pass
   Metal4     2 mA/um     1.4            0.1358  6.8%      VSS   840.75, 1943.12  0.382 mA over 2.81 um    pass
   Via4       0.4 mA/cut  0.28           0.0197  4.9%      VSS   998.47, 957.44   0.079 mA over 4 cuts     pass
   Metal5     2 mA/um     1.4            0.2465  12.3%     VSS   833.34, 1943.96  1.232 mA over 5.00 um    pass
   TopVia1    1.4 mA/cut  0.98           0.0365  2.6%      VSS   834.77, 1943.00  0.547 mA over 15 cuts    pass
   TopMetal1  15 mA/um    10.5           1.8427  12.3%     VSS   921.22, 2032.68  22.113 mA over 12.00 um  pass
   =========  ==========  =============  ======  ========  ====  ===============  =======================  ======

Metal2 and Metal3 hold only the pads of the rail via stacks, so no current runs
along them in the solved network. The current that passes through them is
judged on the vias above and below.

Segments inside the supply pins of cells and SRAMs (60,195 on Metal1 and 8,555
on Metal4) are not judged here, since those pins are their libraries' own.

5 Share of the chip's drop budget
=================================

The chip's TopMetal2 grid feeds the tap pins, and its drop adds to the block's
own. Of the 24 mV allowed at 1.25 times peak power, the block takes the drops
below and leaves the rest to the chip's grid between its supply pads and the
block's tap pins.

.. table:: Drop budget at 1.25 x peak power

   ====  =========  ============  ====================
   Rail  Block, mV  Of the limit  Left to the chip, mV
   ====  =========  ============  ====================
   VDD   6.26       26%           17.74
   VSS   5.87       24%           18.13
   ====  =========  ============  ====================

The chip's grid must therefore drop at most 17.74 mV on VDD to any tap pin
while every slice draws 1.25 times its peak power. Had peak power been the
specification's estimate of 110 mW instead of the workload's 62.31 mW, the
block would take 11.06 mV on VDD and leave 12.94 mV.
