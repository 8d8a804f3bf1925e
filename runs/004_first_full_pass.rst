..
   ----------------------------------------------------------------------------
   004_first_full_pass.rst : scan, clock trees, routing and GDS
   ----------------------------------------------------------------------------

=================================================
Run 004: first pass through scan, clock and route
=================================================

1 Purpose
=========

The placed trial netlist of run 003 (RTL at 1a679c3) was taken through the
stages after placement for the first time: scan stitching, clock trees with
the early SRAM branch, global and detailed routing, fill and GDS. The flow is
make detail-route and make gds at 12 to 14 threads. Figures below come from
the databases of commits 05c2497 and later, and each table names its stage.

2 Scan chains
=============

flow/scan_chains.tcl cuts the clk flip-flops into 15 wedges of equal count
around the scan pins in the middle of the south edge and stitches each by
bands of distance. The report of the stage reads:

.. code-block:: text

   chain  clock     flops    length um last flip-flop
   0      clk         652        16194 u_scheduler.g_lane\[3\].u_lane.product_i\[11\]$_DFF_PN0_
   ...
   15     pclk         89         6503 u_bridge.req_addr\[1\]$_DFFE_PN0P_
   clk chains differ by at most 1 flip-flops

scripts/scan_shift.sh shifted a 717-bit pattern through all 16 chains of the
stitched and of the clock-tree database with no mismatch, and reports every
chain broken on the unstitched placement.

3 Congestion over the SRAM columns
==================================

The first global route, on the clock-tree database before any change, left
23,917 overflow after five FastRoute passes, almost all of it over the SRAMs,
where no vertical layer is free.

.. code-block:: text

   region                               H overflow V overflow  markers
   over u_crossbar.g_bank\[1\].u_bank           26       2455     1707
   over u_crossbar.g_bank\[2\].u_bank          383       2649     1786
   over u_crossbar.g_bank\[3\].u_bank          341       1885     1280
   over u_crossbar.g_bank\[4\].u_bank          342       2409     1558
   over u_tracker.g_store\[1\].u_store         749        763     1275
   central and edge strips                      60       3587     1115

The nets over the macros were those between two channels of one column: 674
nets had pins in two or more channels, among them 214 flip-flop outputs, 250
repair buffers and 27 clock nets. The global router cannot see a detour by the
channel mouths that leaves the bounding box of such a net. The channels are now
closed to the global placer and, after it, hold only the cells that connect to
the pins of the SRAMs facing them (458 to 618 cells a channel) behind exclusive
fences; scan chains enter each channel once from its mouth. Region placement
with the fences from the start diverged on the 60 and 80 um channels
(GPL-0305), which is why the fences are set after global placement.

.. table:: Global route before and after the channel fences

   =========================  ==============  ==============
   CUGR, clock-tree database  Before fences   With fences
   =========================  ==============  ==============
   wire overflow              4,742           3,480
   nets with overflow         9,132           8,962
   wire length                9,601,012 um    9,765,936 um
   =========================  ==============  ==============

FastRoute took over 25 minutes for five passes on this floorplan, so the flow
routes with CUGR (under 20 seconds) and makes the map by channel with FastRoute
in its own stage (flow/congestion.tcl, ten passes, 93 minutes on one thread).
With the fences the total fell to 10,732, and the west column is nearly clear.
The east column, where the soft-bit store and the burst table stand, is now
the worst: the 60 um channel between the two burst-table macros and the stores
above and below it.

.. code-block:: text

   Total          2788534        983475           35.27%            15 / 12 / 10732

   region                               H overflow V overflow  markers
   over u_crossbar.g_bank\[3\].u_bank          126        358      446
   over u_crossbar.g_bank\[4\].u_bank           81        456      526
   over u_tracker.g_store\[3\].u_store         157        597      681
   over u_tracker.g_store\[1\].u_store         727        565     1101
   over u_tracker.u_table_a                    680        462      632
   east channel 7                             1033        113      399
   over u_tracker.u_table_b                    636        621      660
   central and edge strips                     131        807      661

4 Clock trees
=============

The register trees are built at fanout 8 with the SRAM clock pins detached.
The SRAM branch leaves the clock port through its own root buffer, a buffer at
the inner edge of each column, one at each channel mouth and one beside each
SRAM clock pin, sized and delayed to the target at the slow corner:

.. code-block:: text

   SRAM clock offset, slow corner          1.099 ns
   SRAM clock arrival spread               0.063 ns

Every SRAM lies between 1.058 and 1.121 ns with placement parasitics. Two
registers at the stream ports (u_output.ev_message_sent, u_input.ev_malformed)
were 344 and 338 ps early against the 300 ps limit; the repair stage now puts
a small buffer ahead of the clock pin of any port register over 260 ps early,
and scripts/check_clocks.tcl then passes in both modes at both corners (port
registers from -0.238 to +0.233 ns). A first
branch without the mouth buffers met the target at placement but, once
globally routed, its column nets carried about 1 pF and 1.8 ns of wire delay
to the far SRAMs at the fast corner. Building the branch with the tree builder
failed: a second call stops with CTS-0065, and with both roots in one call the
SRAM arrivals spread by 2.5 ns once the branch root was delayed, which the
trims could not close.

5 Timing
========

.. table:: Worst slack by stage

   ======================  ==========  ==========  ==========  ==========
   Stage                   slow setup  slow TNS    fast hold   fast TNS
   ======================  ==========  ==========  ==========  ==========
   placement, ideal        -0.169      -2.946      -           -
   after tree and repair   -0.179      -0.705      +0.049      0.000
   global-route estimate   -6.231      -158.010    -1.342      -483.586
   ======================  ==========  ==========  ==========  ==========

After the tree, the worst path is the recovery of the core reset tree. On
global-route parasitics two groups fail. The byte mask of the burst table
(u_table_b A_BM) is driven through a chain of sg13g2_buf_1 that repair sized
for a straight wire, while the routed net goes round the east column (0.3 pF,
3 ns slews). Register clock nets that reach into the channels and the region
north of bank 5 detour round the macros (0.55 pF on one net), and their late
arrival gives 1,492 hold misses at the fast corner. Timing repair on
global-route parasitics stopped with GRT-0232, since its incremental reroute
allows no congestion.

6 Detailed route
================

Detailed routing (14 threads) was stopped after three iterations, as it was
not converging: 47,526 violations after the first, 34,734 after the second
and 32,155 after the third, about 17 minutes each. Shorts on the vertical
Metal4 make up half of them.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 32155.
   Viol/Layer      Metal2 Metal3 Metal4   Via4 Metal5
   Cut Spacing          0      0      0     11      0
   Metal Spacing     2645    158    733      0     40
   Short             4531   6482  15520      0   2035

The guides came from a global route that still overflowed (3,480), and the
router met the same crowding. No routed database, GDS or sign-off run exists
from this pass, and the layout checks that read them (IR and current density,
TopMetal2, clocks after extraction, scan shift of the final netlist) have not
run on a final layout.

7 Next fixes
============

* Clock trees that see the macros: build the tree after the fences with
  obstruction-aware clustering, or one tree per channel fed from its mouth,
  so that the wire delay of the placement estimate holds after routing.
* Repair the long nets on global-route parasitics with an incremental reroute
  that allows congestion, or resize the drivers of nets whose routed length is
  far above their Steiner length before routing.
* Place each channel's cells beside their SRAM pins instead of at the mouths.
* Widen the burst-table channel (60 um) and the store channels (80 um), or
  move the burst table to the open floor south of the east column, where the
  map by channel shows the remaining overflow.
* Find where the Metal4 shorts lie (the router's marker file, written with
  -drc_report_iter_step) and reach global route with no overflow before the
  next detailed route.
