..
   ----------------------------------------------------------------------------
   design_review.rst : review findings and the tests that cover them
   ----------------------------------------------------------------------------

======================
burst_rx design review
======================

1 Scope
=======

The plan of burst_rx was reviewed twice against the requirements before the
RTL was written, and the changes of release 1.1 once before their RTL. Each finding below gives the failing case that the review
showed, its severity, the fix now in the specification, and the bench run or
layout run that covers it. Bench runs are named by their plusargs, and cases by
their file names in tests/cases.

2 First review
==============

The findings of the first review are listed below.

.. table:: First review

   ====  ===========================================  ========  ===============================================  ==============================================
   No.   Failing case                                 Severity  Fix                                              Covered by
   ====  ===========================================  ========  ===============================================  ==============================================
   R1    The detector crosses its threshold 3 to 21   high      The queue holds a candidate until its crossing   c06_levels: bursts at the weakest and strongest
         frames into a burst depending on SNR, but a            frame plus DUE_DELAY and then searches           detector level, crossing in each of the first
         search correlates one 32-frame window, so              SEARCH_COUNT consecutive windows. The            three frames; searches per copy checked
         the sync word is missed.                               specification gives the level range that
                                                                crosses within three frames (section 4).
   R2    Searches stall the input, so 64 frames and   high      A start cache holds window frames 0 and 1, so    c13_workload: frames back to back, under
         12 searches take over 50,000 cycles at four            the writer runs two frames ahead of a search.    50,000 cycles, lanes, tracker and combiner
         lanes and the tracker never overlaps them.                                                              busy; FIGURE search_cycles
   R3    31 aligned full-scale products overflow the  medium    Products are cut to 15 bits after derotation;    c07_full_scale, bit-exact against the model
         20-bit accumulator.                                    window frame 0 forms no product.
   R4    A strap joining a north VDD tap and a south  high      VDD and VSS straps in pairs, per-net TopMetal1   grid and lvs of the full sign-off run; IR per
         VSS tap shorts the supplies.                           bars along both edges.                           rail
   R5    Tap currents and logic power were            medium    Peak power re-estimated at 110 mW; every strap   floorplan grid estimate, run 007
         underestimated.                                        fed from both ends; widths set by analysis.      (runs/grid_estimate_007.rst); IR and
                                                                                                                 current-density report at 1.25 x peak on
                                                                                                                 the final layout, run 012 (doc/ir_em.rst)
   R6    SRAM input hold fails at the slow corner     medium    SRAM clock pins fed 1.1 ns (1.0 to 1.2) ahead    SRAM clock offset script after clock tree
         with derates at a 1.0 ns clock offset.                 of the mean register arrival; hold cells         synthesis and on the final layout; hold
                                                                budgeted at SRAM inputs.                         slack at SRAM pins, run 012 (runs/012)
   R7    Crossbar words cannot climb over the banks,  medium    Channels sized from wire counts (100 um for      global route congestion map and overflow per
         so a 64 um channel is 76% full at its                  spectrogram pairs), no straps inside them.       channel, run 012 (runs/012; runs/008)
         mouth.
   R8    Frame 0 reads a never-written frame, so      medium    Written mask; unwritten frames read as zero;     four-state reset simulation; every bench run
         four-state simulation turns sums and                   searches never read a frame older than reset.    starts from reset with unwritten memories
         s_axis_tready to X.
   R9    rst_n falling just before a pclk edge is     medium    The immediate flag only drops the request        +test=resets: rst_n in every pclk phase of a
         sampled on two paths by the bridge.                    level; the bridge decides on a sync_2ff copy.    read and a write; crossings check
   R10   presetn during a write clears held fields    medium    presetn resets only the request level and the    +test=resets: presetn in each cycle of a
         that the core is sampling.                             bridge state, never the held fields.             write and a read; no register changes except
                                                                                                                 by a completed write
   ====  ===========================================  ========  ===============================================  ==============================================

3 Second review
===============

The second review worked concrete bursts through the plan. Its cases are below.

.. table:: Second review

   ====  ===========================================  ========  ===============================================  ==============================================
   No.   Failing case                                 Severity  Fix                                              Covered by
   ====  ===========================================  ========  ===============================================  ==============================================
   S1    A burst 40 Hz from its bin centre turns      high      The winner carries its complex correlation; the  c02_single_offset: a burst 40 Hz and one 25 Hz
         every differential product by 144 degrees,             tracker derotates every payload product by the   off centre, hard decisions equal to the
         so its soft bits come out inverted.                    angle of that sum as well as by the drift.       payload
   S2    A search series that ends on a falling       high      The winner carries the last frame N of its       c12_late_peak: best window first, bit-exact
         correlation learns its winner one frame                window; the tracker reads every frame from       soft bits
         late, so payload symbol 0 is lost.                     N + 1, catching up on stored frames.
   S3    Stopping at the first fall misses the        high      Every candidate runs all SEARCH_COUNT searches,  c06_levels: crossings in frames 1, 2 and 3
         preamble when the first windows give only              and the largest result over all of them wins.
         sidelobes.
   S4    Copies are matched by exact hard decisions,  medium    A match allows up to MATCH_DISTANCE differing    c11_noisy_copies: three copies with differing
         so copies with symbol errors are rarely                bits; the nearest pending message wins, the      match fields, one combined message
         combined.                                              oldest among equals.
   S5    With frames back to back, a second search    high      Each search has a fixed last frame; the writer   c10_same_due: two candidates due on one frame;
         due on the same frame reads a newer window,            waits before overwriting a frame that a queued   c13_workload
         and a running search finds its oldest                  or running search still needs and has not
         frame overwritten.                                     cached; the cache holds exponents too.
   S6    TopMetal1 straps cannot reach their outer    high      Each strap passes under the other net's inner    grid check at the floorplan; grid and lvs of the
         bar without crossing the other net's inner             bar on a Metal5 link with via arrays at both      full sign-off run; IR per rail
         bar.                                                   ends, sized for current density.
   ====  ===========================================  ========  ===============================================  ==============================================

4 Review of release 1.1
=======================

The changes of sections 5, 7.3 and 8.3 for release 1.1 were reviewed before
the RTL, at the limits and mode changes of the block and against the bank
schedule. Its findings are below.

.. table:: Review of release 1.1

   ====  =============================================  ========  ===============================================  ==============================================
   No.   Failing case                                   Severity  Fix                                              Covered by
   ====  =============================================  ========  ===============================================  ==============================================
   T1    The vote of section 7.3 as first written       high      A step towards a neighbour needs that neighbour  model tests of the vote by hand;
         moved the path towards a neighbour above half            to exceed the centre; otherwise the path is      tests/cases/path_sweep.rst; c19_path_offset
         the centre's magnitude, so a burst 0.4 bin               held within a quarter bin of the centre on the   and every case bit-exact
         from a centre dithered between two bins and              larger neighbour's side (section 7.3).
         lost 2.2 dB.
   T2    A burst 8 dB stronger 2.5 bins away fed the    high      Same rule as T1, so a step needs the neighbour   c20_strong_neighbour: both bursts decoded, the
         neighbouring bin, and the first vote drew the            above the centre in successive frames. A         weaker one's correction within 1/8 bin
         weaker burst's path onto it, 61 of 128                   stronger burst within two bins, which the queue
         decisions lost.                                          drops as a duplicate, still draws the path
                                                                  (section 16).
   T3    The completed-burst rule compared t - F <= 0,  medium    A burst counts for the candidates of the frame   c18_edge_race, back to back and with stalls,
         which wraps after 32,768 frames, and claimed             in which it completed, and for no other          every counter checked; model test of the rule
         a decision independent of timing although the            (section 5). The current bin's dependence on
         current bin follows the tracker.                         the tracker's progress is listed (section 16).
   T4    The header's bin was given both as the bin at  medium    One formula, b + floor((32 m + 8 g + 32) / 64)   model test of the header bin; header checks of
         payload symbol 0 and by a formula without the            with g after the last frame's vote (section      c02_single_offset and c04_drift_bin511
         fraction of g, which differ by one bin.                  8.3).
   T5    With the neighbouring word read after the      low       The second word is read right after the first    c13_workload: cycles against 50,000;
         first returns, 64 bursts need up to 1,024                from the same bank; a lagging tracker holds the  c16_many_bursts: 44 bursts active
         cycles a frame while the lanes search.                   writer, which changes no result (sections 7.3,
                                                                  9).
   T6    Section 16 still listed the two faults, with   low       Section 16 rewritten once the cases pass.        section 16 and the README
         0.75 bin where the drift error gives 0.5 bin
         over 64 frames.
   ====  =============================================  ========  ===============================================  ==============================================
