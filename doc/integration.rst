..
   ----------------------------------------------------------------------------
   integration.rst : placing burst_rx on the chip
   ----------------------------------------------------------------------------

==============================
burst_rx integration notes
==============================

1 Design
========

burst_rx is one slice of the uplink demodulator of an ultra-narrowband IoT base
station. It takes 512 FFT bins every 10 ms frame on an AXI4-Stream input,
finds and tracks DBPSK bursts, and sends combined soft bits to the host on an
AXI4-Stream output. Configuration is APB3 on its own clock. The chip places
four copies, each serving a 51.2 kHz quarter of the band.

The block is a hard macro in IHP SG13G2, one flat level with 15 single-port
SRAM macros. The core clock ``clk`` runs at 117.5 MHz and the APB clock
``pclk`` at 50 MHz, asynchronous to it. Signals are routed on Metal2 to
Metal5, the supply grid uses Metal1, Metal5 and TopMetal1, and nothing is
drawn on TopMetal2, which is left to the chip. Supply enters through ten
TopMetal1 taps on the north and south edges.

These notes describe the release 1.2 layout of run 020, its record build
(make signoff from synthesis with an empty build folder, flow files of
commit 9a7f9bf). Every figure that comes from the layout is taken from run
020 and is written into these notes by scripts/integration_tables.tcl
(section 10). Its sign-off run ends in SIGNOFF PASS, and every own layout
check passes on its layout. Release 1.2's release build, a rebuild from a
fresh clone of the commit that holds run 020's record, has not been run.
Release 1.1 and its notes stay at commit 9afb64d (runs 015 and 016), and
release 1.0 at 486ecd4 (run 012). Section 1.1 lists what changed for the
chip between release 1.1 and this layout, and section 11 what is open.

1.1 Changes from release 1.1
----------------------------

The layout of run 020 lowers the block's power at the workload with clock
gates on register groups and a clock tree of smaller cells, and keeps a
burst's re-crossing a duplicate in the cycle after the tracker takes its
winner (specification, sections 5 and 7.5). Every output of the workload is
that of release 1.1. It was rebuilt from synthesis on release 1.1's
floorplan. For the chip:

* Outline, pins and taps: unchanged. The LEF abstract differs from release
  1.1's only in the ANTENNAGATEAREA and ANTENNADIFFAREA of 17 signal pins
  (apb_addr[3], apb_sel, apb_wdata[12], apb_wdata[15], clk, m_axis_tready,
  rst_n, s_axis_tlast, s_axis_tuser[0] to [4], s_axis_tvalid, scan_en,
  scan_in[15], test_mode); every pin shape, the supply taps and the
  obstructions are the same, so the chip's grid and routing stand. The
  chip's antenna check must read the new areas.
* Port timing: the port budgets and the constraints (section 5) are
  unchanged, and the block meets them in both modes at every corner. The
  timing models have the same arcs with new values: the largest changes at
  the slow corner are the setup arcs of apb_sel (3.987 to 5.944 ns) and
  apb_enable (3.372 to 5.433 ns), the setup and hold arcs of apb_addr[4]
  (setup 0.911 to -0.317 ns, hold -0.724 to 0.414 ns) and the
  clock-to-output of s_axis_tready (3.991 to 5.290 ns). The chip's timing
  must be run again with these models.
* Clocks: the mean clk insertion delay at the slow corner is 2.843 ns
  (2.665 ns in 1.1, latest flip-flop 4.043 ns against 3.362 ns) and the
  pclk mean 1.498 ns (1.355 ns); section 4.2 lists every corner.
* Power: 62.31 mW on the workload at the typical corner (89.46 mW in 1.1);
  the worst tap carries 22.1 mA at 1.25 times peak (30.7 mA), and the
  block's own drop at 1.25 times is VDD 6.26 mV and VSS 5.87 mV (8.89 and
  8.64 mV), which leaves the chip 17.74 mV of 24 mV (15.11 mV).

2 Outline and orientation
=========================

2.1 Outline
-----------

The outline was fixed at RTL freeze and will not grow. Its figures are given
below.

.. include:: integration_tables.rst
   :start-after: .. part outline
   :end-before: .. end outline

2.2 Orientation
---------------

A copy may be placed R0, MX, MY or R180. Rotations by 90 degrees are not
allowed, because every standard cell of the kit declares ``SYMMETRY X Y`` in
its LEF, so a rotated copy would hold cells in orientations that their
library does not allow. A rotated copy would also turn the block's TopMetal1
straps horizontal and its Metal1 followpins vertical, against the kit's
preferred directions.

Mirroring moves the interfaces to other edges, as listed below. MX also
reverses the order of the pins along the west and east edges, and MY along
the south edge, so bus bits run the other way there.

.. table:: Interfaces by orientation

   ======================================  ======  ======  ======  ======
   Interface                               R0      MX      MY      R180
   ======================================  ======  ======  ======  ======
   input stream (s_axis)                   west    west    east    east
   output stream (m_axis) and APB          east    east    west    west
   clock, reset and scan                   south   north   south   north
   supply taps                             both    both    both    both
   ======================================  ======  ======  ======  ======

The taps lie at W/10, 3W/10, 5W/10, 7W/10 and 9W/10 on both edges, which is
symmetric about the vertical centre line. MY therefore keeps the net of every
tap, while MX and R180 exchange the nets of the north and the south edge. The
nets at each tap position are listed below for every orientation, in the
frame of the placed copy.

.. include:: integration_tables.rst
   :start-after: .. part orientations
   :end-before: .. end orientations

Both rows of taps lie at the same distance from their edge, so they keep
their height above the copy's origin in every orientation. Each line pair of
the chip grid (section 8.3) holds both nets over every tap, and therefore
reaches every tap in any orientation. The four-copies test (section 8.4)
covers only copies placed R0.

3 Pins
======

The signal pins are listed below by edge, with the centre of each pin shape.
Pins on the west and east edges are on Metal3 and pins on the south edge on
Metal2, each on a track of its layer and reaching 1.2 um into the die. The
function of every port is given in the interface specification (burst_rx
interface, section 1).

.. include:: integration_tables.rst
   :start-after: .. part pins_west
   :end-before: .. end pins_west

.. include:: integration_tables.rst
   :start-after: .. part pins_east
   :end-before: .. end pins_east

.. include:: integration_tables.rst
   :start-after: .. part pins_south
   :end-before: .. end pins_south

.. include:: integration_tables.rst
   :start-after: .. part pins_north
   :end-before: .. end pins_north

4 Clocks
========

4.1 Clocks by mode
------------------

The block has two clock pins. Their periods in the two constrained modes are
listed below.

.. table:: Clocks

   ======  =====================  ====================================  ==============
   Clock   Pin                    func                                  shift
   ======  =====================  ====================================  ==============
   clk     south edge, centre     8.51 ns (117.5 MHz)                   40 ns (25 MHz)
   pclk    east edge, with APB    20 ns (50 MHz), asynchronous to clk   40 ns (25 MHz)
   ======  =====================  ====================================  ==============

Setup uncertainty is 0.26 ns and hold uncertainty 0.05 ns in both modes, with
5% early and late derates on cells and nets. The constraints assume an
sg13g2_buf_8 driving each clock pin. Paths between clk and pclk are bounded
to one core period (half a shift period in shift mode) without a hold check.
Every one of them ends on a synchroniser or on a field that a synchronised
level qualifies.

4.2 Insertion delay
-------------------

The insertion delay from each clock pin to its sinks is listed below for the
slow, typical and fast corners. It is timed on the final layout with the
sign-off run's extracted parasitics of each corner and the functional
constraints, and each sink's delay is taken midway between its early and late
arrival with the derates, as the port budgets count it. The shift mode has
the same tree, and the sign-off run's clock arrivals are the same in both
modes (run 020).

.. include:: integration_tables.rst
   :start-after: .. part clocks
   :end-before: .. end clocks

The SRAM clock pins are fed from an early branch of the clk tree by design, so
that they see the clock about 1.1 ns ahead of the flip-flops at the slow
corner (specification, section 12). The chip must balance its own registers
that exchange data with the block against the flip-flops' mean, never against
the SRAMs.

5 Port timing
=============

5.1 Reference
-------------

Every port budget counts from the mean arrival of the port's clock at the
block's flip-flops, that is from the clock pin's edge plus the mean insertion
delay of section 4.2. An input budget is the time that the chip's path from
its launching register to the pin may take, and an output budget the time
that the chip's path from the pin into its capturing register may take,
setup included. Minimum delays are zero, so an input may change as early as
the clock edge at the block's flip-flops but not before it, and an output
changes no earlier than that edge. The chip meets both most easily by
clocking its side of each interface at the block's mean arrival.

5.2 Functional mode
-------------------

The budgets of the functional mode are listed below. test_mode and scan_en
are held low in this mode.

.. table:: Port budgets, func

   ======================================  =====  ===========  ===========  ========
   Ports                                   Clock  Input (ns)   Output (ns)  Min (ns)
   ======================================  =====  ===========  ===========  ========
   s_axis_tdata, tvalid, tlast, tuser      clk    3.40                      0.00
   s_axis_tready                           clk                 3.40         0.00
   m_axis_tready                           clk    4.30                      0.00
   m_axis_tdata, tvalid, tlast             clk                 4.30         0.00
   apb_addr, sel, enable, write, wdata     pclk   9.00                      0.00
   apb_rdata, ready, slverr, irq           pclk                9.00         0.00
   scan_in[14:0], scan_en                  clk    2.13                      0.00
   scan_out[14:0]                          clk                 2.13         0.00
   scan_in[15]                             pclk   5.00                      0.00
   scan_out[15]                            pclk                5.00         0.00
   ======================================  =====  ===========  ===========  ========

The resets rst_n and presetn have no budget against a clock. They reach only
reset synchronisers and are bounded to 8.51 ns from the pin, with no removal
check (section 6). ``m_axis_tready`` goes straight into a skid register, so
the output stream's 4.30 ns covers it too.

5.3 Shift mode
--------------

In shift mode every port gets 25% of the 40 ns period, in and out, with a
zero minimum. The streams, scan chains 0 to 14, scan_en and rst_n are timed
against clk, and APB, scan chain 15, rst_n and presetn against pclk. The
tester changes a reset only while the shift clocks are stopped.

5.4 Drivers and loads
---------------------

The budgets hold for the drivers and loads below, which the constraints of
both modes assume.

.. table:: Drivers and loads

   ======================================  ==========================
   Ports                                   Driver or load
   ======================================  ==========================
   clk, pclk                               sg13g2_buf_8
   every other input                       sg13g2_buf_4
   m_axis outputs                          20 fF
   s_axis_tready, apb and scan outputs     10 fF
   ======================================  ==========================

6 Resets
========

Each clock domain has its own reset, low active, asserted asynchronously and
released through a reset synchroniser of its domain. The minimum pulse widths
follow from the synchronisers (specification, section 11.3) and are listed
below.

.. table:: Resets

   =======  ===========================================  ===========================================
   Reset    Clears                                       Minimum low time
   =======  ===========================================  ===========================================
   rst_n    the core, and the bridge's request level     4 pclk cycles (80 ns), clk and pclk running
   presetn  the APB bridge's request level and state     2 pclk cycles (40 ns), pclk running
   =======  ===========================================  ===========================================

rst_n must stay low long enough for the bridge to see the core's
synchronised reset through its own synchroniser, which takes two pclk edges,
and this also covers the two clk edges of the core's synchroniser. Both
clocks must therefore run while rst_n is low.

No order between the two resets is required. While presetn is low the core
keeps running, and after its release the bridge waits for the core's
acknowledge to fall before it starts an access. While rst_n is low every APB
access completes with ``apb_slverr`` set, and after its release the core
takes only a request that rises after its reset ended. At power-up both
resets are asserted with the clocks running, held for at least their minimum
time, and released in any order. The first APB access that is expected to
succeed starts at least five pclk cycles after the release of both.

test_mode must be low in operation. When it is high, every reset
synchroniser is bypassed and the tester drives each flip-flop's reset from
the pin directly.

7 Test
======

Every flip-flop is a scan flip-flop with reset. The chains are listed below,
as traced in the final netlist from each scan input to its scan output.

.. include:: integration_tables.rst
   :start-after: .. part scan
   :end-before: .. end scan

Chains 0 to 14 are balanced to within one flip-flop. No chain mixes clocks and
none ends on the first stage of a synchroniser. The shift mode is constrained
at 25 MHz on both clocks, with the test controls set as below.

.. table:: Test controls

   =========  =========  ===================================================================
   Control    Shift      Effect when high
   =========  =========  ===================================================================
   scan_en    1          flip-flops take their scan input, clock gates open, SRAM enables low
   test_mode  1          reset synchronisers bypassed, resets driven from the pins
   =========  =========  ===================================================================

Only the functional and the shift modes are constrained and signed off. A
capture mode with test_mode high and scan_en low has no constraints of its
own, so capture at speed is not covered.

8 Power
=======

8.1 Supply taps
---------------

The block runs from a single 1.2 V supply. Current enters through ten
TopMetal1 taps, five on each of the north and south edges, with the nets
alternating along each edge. The currents below are those of the sign-off
run's static analysis at the power of its workload, the testbench's
sustained run, which the specification takes as peak power, and at 1.25
times that power, the case to which the grid is held (specification,
section 14). The grid is linear, so the currents scale with the power.

.. include:: integration_tables.rst
   :start-after: .. part taps
   :end-before: .. end taps

The worst static drop inside the block, from the taps to any cell's supply
pin, is given below from the same analysis. The limit is 2% of the supply
(24 mV) at 1.25 times peak power, for the block and the chip together, and
what the block leaves is the chip's share (section 9).

.. include:: integration_tables.rst
   :start-after: .. part drop
   :end-before: .. end drop

8.2 Block grid
--------------

The block's own grid is given for reference, since the chip does not connect
to it except at the taps. Along each edge a TopMetal1 outer bar of one net
runs 1 um inside the die, cut where the other net's taps pass, and an inner
bar of the other net runs inside it. Vertical TopMetal1 straps in VDD and VSS
pairs meet their own net's inner bar directly, or pass under the other net's
inner bar on a Metal5 link to their outer bar. Metal5 straps run horizontally
over the logic and over the SRAMs, and Metal1 carries the followpins. The
elements read from the final database are listed below.

.. include:: integration_tables.rst
   :start-after: .. part grid
   :end-before: .. end grid

The via arrays of the grid are listed below with the elements that each one
joins. A stack is a via landing on the pad of the next via rather than on a
wire of the grid.

.. include:: integration_tables.rst
   :start-after: .. part vias
   :end-before: .. end vias

8.3 Chip grid on TopMetal2
--------------------------

Supply enters the block only through the taps of section 8.1, and the block
draws nothing on TopMetal2, so the chip's TopMetal2 grid can run horizontally
over the copies. Every row of taps lies under a pair of TopMetal2 lines
centred on the row, with VSS in the lower line and VDD in the upper one. Each
line covers part of the tap height. A tap is joined to the line of its own
net by a TopVia2 array and passes under the other net's line without a via.
The lines continue across the gap between copies placed side by side, so the
grid sets no bound on that gap.

The kit's rule TM2.bR asks for 5 um between TopMetal2 lines where one of them
is wider than 5 um and they run side by side for more than 50 um, which every
line across a copy does. It sets the space within a pair. Because each pair
reaches past the die edge, it also sets the least gap between two rows of
copies.

The grid is kept in doc/chip_grid.toml. The four-copies test of section 8.4
draws it, and scripts/integration_tables.tcl checks it against the taps of
the final database, the kit's TopMetal2 and TopVia2 rules and the current
density limits of section 9. Each TopVia2 array is the largest that fits
where a tap and its line overlap, inside both enclosures, at the kit's cut
size and space. Both scripts read these rules from the kit's rule deck. The
grid is listed below.

.. include:: integration_tables.rst
   :start-after: .. part chip_grid
   :end-before: .. end chip_grid

The currents are those of the tap table at 1.25 times peak power. The
busiest line is taken to carry every tap of its net on its row of copies
from one end. The estimates count the TopVia2 array at the kit's cut
resistance and the line at its sheet resistance, and leave out the chip's
grid beyond the pairs.

8.4 Four-copies test
--------------------

``make four-copies`` reads the block's LEF abstract, places four copies as
listed in section 8.3, draws the pairs over every row of taps and a TopVia2
array wherever a line lies over a tap of its own net, and then reads the
layout back by layer. Every tap of every copy must be joined to a line of the
net that the abstract gives it, with at least the required number of cuts.
No TopMetal2 shape may carry or join two nets, and every cut must join
exactly one tap to one line. The taps must agree in net, layer and centre
with the tap centres of the sign-off configuration. The copies must be the
abstract as read, and the chip draws only on TopMetal2 and TopVia2. The test
measures TM2.a, TM2.b, TM2.bR and Slt.c on the drawn TopMetal2, and TV2.a to
TV2.d on the cuts, with the rule values read from the kit.

On the abstract of run 020's final database the test gives the results
below.

.. table:: Four copies, run 020

   ==========================================  ===============  ===========
   Item                                        Measured         Limit
   ==========================================  ===============  ===========
   taps joined to a line of their own net      40 of 40         all
   TopVia2 cuts                                480, 12 a tap    12 a tap
   nearest space under TM2.bR                  6.000 um         5.0 um
   TM2.a, TM2.b, Slt.c, TV2.a to TV2.d         no violation
   ==========================================  ===============  ===========

The kit's DRC deck compares TopMetal2 with its own parts wider than 5 um, so
it reports a narrow line next to a wide one but not two wide lines. On the
test floorplan with rows 30 um apart, which leaves 2 um between two 20 um
lines, it reports nothing, while the test reports the TM2.bR miss. The test
is run on the bad inputs below on every ``make four-copies`` and must fail
each one with the line that names it.

.. table:: Bad inputs of the four-copies test

   ==========================================  ===========================================
   Bad input                                   Failing item
   ==========================================  ===========================================
   north VSS tap at 3W/10 moved 40 um south    taps joined to a TopMetal2 line, 36 of 40
   north taps at W/10 and 3W/10 trade nets     taps against the plan, 8 of 10 agree
   rows of copies 30 um apart                  TM2.bR, 2.000 um
   pair pitch of 18 um, lines overlapping      TopMetal2 shapes with exactly one net
   tap coordinate not a number                 input cannot be read
   abstract missing                            input cannot be read
   ==========================================  ===========================================

9 Left to the chip
==================

The items below are not covered by the block and must be met at chip level.

* TopMetal2. The block draws nothing on it (run 020), and every TopMetal2
  shape over a copy is the chip's, including the line pairs of section 8.3.
* Static drop. The chip's drop from its supply pads to the taps of every copy
  must stay within 24 mV less the block's own worst drop, both at 1.25 times
  peak power, with all four copies drawing current at once. The drop table of
  section 8.1 gives the block's drop and the chip's share, and the tap table
  the current that each copy draws on each rail.
* Current density. The line pairs and the chip's grid beyond them carry the
  tap currents of section 8.1 for all four copies. Held to the same 70% of
  the kit LEF's DC limits as the block, TopMetal2 may carry 11.2 mA/um and a
  TopVia2 cut 7 mA.
* Metal density and fill. The block's GDS holds no metal or active fill, and
  the sign-off DRC of run 020 did not check density. The kit's global density
  rules (Activ, GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2) must be
  met by the chip's fill run, which must cover the copies as well. The block's
  own densities have not been measured.
* Clock trees to clk and pclk, balanced against the insertion delays of
  section 4.2, and the chip's port registers within the budgets of section 5.
* Signal routing to the pins from outside the copy. Over a copy only
  TopMetal2 is free.

10 Hand-off files
=================

The views below are written by ``make views`` into build/flow/views/ from
the final database of a build.

.. table:: Hand-off views

   ===============================  ==============================================================
   View                             Content
   ===============================  ==============================================================
   GDS                              the full layout, SRAM cells included
   Verilog netlist                  the final netlist, and a variant with the supply connections
   LEF abstract                     outline, signal pins and supply taps
   Liberty                          timing model at the slow, typical and fast corners
   SPEF                             extracted parasitics at the slow and fast corners
   SDC                              constraints of the func and the shift mode
   ===============================  ==============================================================

The whole set is rebuilt from a clean checkout, a fresh clone with an empty
build folder, by ``make signoff``, which runs the flow to GDS, the full
sign-off run and the project's own layout checks, and then ``make views``.
make signoff also runs ``make integration-notes`` as its last step, which
writes the tables of these notes from the final database, the sign-off
run's parasitics and supply files and the chip grid of section 8.3. The
script stops without writing on a missing input, a value that it cannot read,
a supply shape that fits no element of the grid, a scan chain that does not
reach its output, sign-off files of another database, or a chip grid that
does not fit the taps, the kit's rules or the current density limits. Its
output names the run. The tables in this edition of the notes are those of run
020, the record build of release 1.2.

11 Open items
=============

The record build of release 1.2 (run 020) leaves no timing, electrical,
clock, supply or layout item of the block open; its release build has not
been run. The items below matter to the chip.

* Metal density. The sign-off run did not check density, and the block
  holds no fill (section 9).
* Margins. The narrowest are the worst setup slack (+0.022 ns at the slow
  corner, from m_axis_tready's budget into the output stream's data
  register m_axis_tdata[3]), the worst hold slack (+0.049 ns at the fast
  corner), the slowest SRAM input slew (0.5828 ns against 0.5952 ns, tracker
  store 3's A_ADDR[8]) and the capacitance of one buffer's output (283 fF
  against 300 fF at the slow corner). The chip's port paths are held by the
  budgets of section 5.
* Function. The specification's known limitations (specification,
  section 16): the current bin follows the tracker's progress, a stronger
  burst within two bins can draw the path, a fast-drifting burst crossing
  into the next bin lags by one or two frames, a few bursts settle their
  phase loop half a turn off, and the crossing line is not always the one
  nearest zero slope.
