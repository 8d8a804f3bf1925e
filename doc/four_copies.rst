..
   ----------------------------------------------------------------------------
   four_copies.rst : chip TopMetal2 grid over four copies
   ----------------------------------------------------------------------------

===============================
Four copies under the chip grid
===============================

1 Chip grid over the taps
=========================

Supply enters the block only through its ten TopMetal1 tap pins, each 12 um
wide and 16 um high, five on the north edge and five on the south edge. The
block draws nothing on TopMetal2, so the chip's TopMetal2 grid runs
horizontally over it. Every row of taps lies under one pair of TopMetal2
lines centred on the row, VSS below and VDD above. Each line overlaps 5 um of
the tap height. A tap is joined by a TopVia2 array to the line of its own net
and passes under the other net's line with no via.

TM2.bR of the kit asks for 5 um between TopMetal2 lines where one is wider
than 5 um and they run side by side for more than 50 um. The lines of a pair
are therefore 6 um apart. Each pair reaches 14 um beyond the die edge, so two
rows of copies need at least 33 um between their facing edges. Side by side,
the lines continue across the gap and set no bound on it. Every copy is placed
unmirrored.

The grid of the four-copies test has the values below (doc/chip_grid.toml).

.. table:: TopMetal2 grid and placement

   ==========================================  ===========================
   Quantity                                    Value
   ==========================================  ===========================
   TopMetal2 line width                        20.0 um
   line pitch in a pair, centre to centre      26.0 um
   space in a pair                             6.0 um
   pair centres above the copy's origin        9.000 um and 2038.180 um
   pair pitch within a copy                    2029.180 um
   lines past the outermost copies             20.0 um
   gap between copies, x and y                 40.0 um
   copy pitch, x and y                         3110.720 um and 2087.180 um
   space between the pairs of two rows         12.0 um
   TopVia2 array in each tap                   6 x 2 cuts of 0.90 um
   TopVia2 pitch                               1.96 um
   ==========================================  ===========================

At 70% of the technology LEF's DC limits, a 20 um line carries 224 mA
(16 mA/um) and the 12 cuts of a tap carry 84 mA (10 mA a cut). At 1.25 times
the 110 mW peak a slice draws about 115 mA a rail, 23 mA a tap on average.

2 Test
======

`make four-copies` reads the block's LEF abstract, places four copies two by
two, draws the pairs over every row of taps and a TopVia2 array wherever a
line lies over a tap of its own net, and then checks the layout by layer.
Every tap of every copy must be joined to a line of the net that the abstract
gives it, with at least 12 cuts, no TopMetal2 shape may carry or join two
nets, and every cut must join exactly one tap to one line. The taps must
agree in net, layer and centre with the tap centres of the sign-off
configuration. The copies are the abstract as read, and the chip draws only
on TopMetal2 and TopVia2. The test measures TM2.a, TM2.b, TM2.bR and Slt.c
on the drawn TopMetal2, and TV2.a to TV2.d on the cuts, with the rule values
read from the kit.

On the abstract of run 007's final database the test gives the results
below.

.. table:: Four copies, run 007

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
is run on the bad inputs below on every `make four-copies`, and must fail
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
