..
   ----------------------------------------------------------------------------
   014_release_1_1_placement.rst : release 1.1 from synthesis to its first ECO
   ----------------------------------------------------------------------------

==========================================================
Run 014: release 1.1 from synthesis to the first ECO round
==========================================================

1 Run
=====

The RTL of release 1.1 was taken through the flow of release 1.0 on a fresh
clone, ``make -j2 global-route congestion`` at the pinned 12 threads, to judge
it at placement and global route before any detailed routing. The floorplan
script holds the outline at its RTL freeze values (302c648), so the die, core,
pins, macro placement, grid and taps are release 1.0's. The run went three
times:

* commit 302c648, stopped after placement: a path in the new vote missed by
  0.954 ns, fixed in the RTL (601ac38, 949b4ab);
* commit 949b4ab, stopped in the clock tree repair by ODB-0370, fixed in the
  flow (e052362);
* commit e052362, to global route, and after judging it there, on with
  ``make -j2 gds congestion`` in the same folder (section 4).

Release 1.0's figures below are from run 012's build folder, whose
databases are byte-identical to run 011's.

2 Synthesis and placement
=========================

.. table:: Synthesis and floorplan, release 1.0 and 1.1

   ======================================  ==============  ==============
   Quantity                                1.0 (run 012)   1.1 (949b4ab)
   ======================================  ==============  ==============
   cells without buffers and ties          78,512          80,130
   flip-flops                              9,882           10,111
   cell area without buffers and ties      1,126,632 um2   1,137,046 um2
   cell area with scan                     1,343,805 um2   1,358,746 um2
   die                                     3070.72 x       3070.72 x
                                           2047.18 um      2047.18 um
   planned utilization                     55.83%          56.07%
   clk scan chains                         652 to 653      668 to 669
   ======================================  ==============  ==============

The change adds 1,618 cells (2.1%) and 229 flip-flops: the linger mask and
its frame, the fine field and quarter of the request stage, the held
samples, magnitudes and write registers of the vote, and the combiner's
fine field. check_floorplan.tcl and check_utilization.tcl pass on the placed
database (starting utilization 56.08% against 56% +- 1%), and so does
``signoff run --early`` on it.

The first placement (302c648) read a worst slack of -0.954 ns at the slow
corner with placement parasitics and ideal clocks:

::

   Startpoint: u_tracker.held_centre[1]$_DFFE_PN0P_
   Endpoint: u_tracker.path_start[9]$_DFFE_PN0P_
   ...
                                    -0.954   slack (VIOLATED)

The vote formed the three magnitudes, compared them, voted and stepped the
10-bit start bin in one cycle, about 50 gates. The RTL now registers the
magnitudes a cycle ahead of the vote (601ac38). Placement of 949b4ab reads:

.. table:: Placement, slow corner, placement parasitics, ideal clocks

   ===================================  ==============  ==============  ==============
   Figure                               1.0 (run 012)   1.1 (302c648)   1.1 (949b4ab)
   ===================================  ==============  ==============  ==============
   worst slack                          -0.606 ns       -0.954 ns       -0.014 ns
   total negative slack                 -16.744 ns      -12.427 ns      -0.026 ns
   worst path                           input port      tracker vote    table A row to
                                        s_axis_tvalid                   request_bin
   ===================================  ==============  ==============  ==============

The remaining -0.014 ns runs from the table A capture register through the
path decode to the request stage's bin, the path that release 1.0 also
closed in its repair stages. The placement of e052362 is pictured in
runs/placement_014.png: the macros stand where release 1.0 has them.

3 Clock tree repair stop
========================

The clock tree repair of 949b4ab stopped:

::

   [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance colbuf_129
   Error: cts_repair.tcl, 92 ODB-0370

The placement repair had put a buffer on bank 5's read-data bit 24
(u_crossbar.g_bank[5].rdata[24]) at y = 1402.5 um, across the upper edge of
west channel 4 (1264.7 to 1404.7 um) next to the pin. The fence adoption took
only cells wholly inside a channel, so the buffer stayed outside the fence,
and legalization moved it 200 um up into west channel 5, round bank 5. The
net then had pins in two compartments, the column-net split gave it mouth
buffers, and buffer_sram_outputs stopped when it tried to move the dont-touch
mouth buffer behind the SRAM output buffer. Release 1.0's placement had no
such buffer. A new cell now joins the fence that holds its centre (e052362);
with it detailed placement adopts 488 cells into the fences where release
1.0 adopted 487.

4 Clock tree and global route
=============================

With the fence fix, commit e052362 went through the clock tree and its repair
and on to global route. Slacks are with placement parasitics scaled by corner
and propagated clocks, as the stage reports give them.

.. table:: After the clock tree and its repair

   ==================================  ==============  ==============
   Figure                              1.0 (run 012)   1.1 (e052362)
   ==================================  ==============  ==============
   func setup, slow                    +0.061 ns       +0.014 ns
   func hold, fast                     +0.050 ns       +0.048 ns
   shift setup, slow                   +0.062 ns       +0.059 ns
   shift hold, fast                    +0.050 ns       +0.050 ns
   SRAM clock offsets, slow            1.078 to        1.100 to
                                       1.159 ns        1.143 ns
   congestion map before route repair  5 edges         0 edges
   ==================================  ==============  ==============

The global route after route repair has no wire overflow, as in release
1.0. Its stage report times scan_en free, as the flow does for repair, and
its worst setup paths all start at scan_en (-2.792 ns, in 1.0 -1.565 ns).
Timed as sign-off times them, with scan_en and test_mode held by the
functional SDC, on global-route parasitics of the same database:

.. table:: Global route, scan_en held

   ==================================  ==============  ==============
   Figure                              1.0             1.1 (e052362)
   ==================================  ==============  ==============
   wire overflow                       0               0
   func setup, slow                    -0.297 ns       -0.103 ns
                                       (run 008)       (TNS -0.215 ns)
   func hold, slow and fast            -0.467 ns on    +0.114 ns and
                                       scan paths      +0.048 ns
   shift setup, slow                   -               +0.527 ns
   shift hold, fast                    -               +0.048 ns
   nets across a column                1               1
   ==================================  ==============  ==============

The worst path, u_tracker.product_i[16] at -0.103 ns, is the tracker's
multiplier of release 1.0, which the ECO rounds repaired there. With no
overflow and timing within 0.11 ns, the build went on to detailed routing
from this database.

The detailed route ran next on the same build folder, in 2,657 s
(release 1.0: 2,802 s). It started from 17,807 violations (1.0: 17,571) and
ended with none after nine iterations; 502 nets carry antenna violations,
which the first ECO round repairs (1.0: 409).

The first ECO round took 4,403 s (release 1.0: 3,993 s). It repaired 498
antenna nets in three passes to one, with no router violation, and resized,
moved or added 208 cells. Timed as sign-off times it, with scan_en held, on
the round's extracted parasitics (5_3_eco):

.. table:: After the first ECO round, scan_en held

   ==================================  ==============  ==============
   Figure                              1.0 (run 009)   1.1 (e052362)
   ==================================  ==============  ==============
   func setup, slow                    +0.092 ns       -0.060 ns
                                                       (TNS -0.340 ns)
   func hold, fast                     -0.019 ns       -0.052 ns
   shift setup, slow                   -               +0.470 ns
   antenna nets left                   0               1
   ==================================  ==============  ==============

The setup misses end at the output stream's data registers and the hold
misses at scan inputs of crossbar transport registers, the kinds that the
second ECO round of release 1.0 repaired. The second round had started when
the run was stopped; 5_3_eco.odb is the last database of this run.

6 Result
========

Release 1.1 places and routes globally on the 1.0 floorplan with 2.1% more
cells, no congestion before or after route repair and setup within 0.11 ns
before the ECO rounds, its detailed route ends with no router violation,
and after the first ECO round it misses setup by 0.060 ns and hold by
0.052 ns with one antenna net left. The second ECO round, the final stage and
sign-off of this build follow.
