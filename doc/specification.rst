..
   ----------------------------------------------------------------------------
   specification.rst : burst_rx block specification
   ----------------------------------------------------------------------------

====================================
burst_rx differential burst receiver
====================================

1 Design
========

burst_rx is one slice of the uplink demodulator of an ultra-narrowband IoT base
station. It receives 512 complex FFT bins of 100 Hz every 10 ms frame, finds
DBPSK bursts (one symbol per frame) by their 32-symbol preamble and sync word,
follows each burst through its payload, combines the three copies of each
message and sends the combined soft bits to the host. The chip places four
slices, each covering a 51.2 kHz quarter of the band.

The block is one flat level in IHP SG13G2 with 15 single-port SRAM macros. The
core clock ``clk`` runs at 117.5 MHz (8.51 ns) and the APB clock ``pclk`` at
50 MHz, asynchronous to it. Ports, register map and stream formats are given in
the interface specification (burst_rx interface, all sections).

The units, in data-flow order:

.. table:: Units

   =====================  =========================================================
   Unit                   Function
   =====================  =========================================================
   stream_input           AXI4-Stream slave, frame check, exponent capture
   spectrogram_writer     writes frames into the eight banks, exponent file, mask
   burst_detector         differential energy along four drift lines, candidates
   candidate_queue        16 candidates, due frames, duplicate drop
   lane_scheduler         search order, start cache, winner selection
   bank_crossbar          bank port arbitration and read pipelines
   hypothesis_lane        one hypothesis-frame per cycle, correlation
   burst_tracker          64 bursts, soft bits, burst table and soft-bit store
   copy_combiner          copy matching, SNR weighting, message formatting
   stream_output          AXI4-Stream master
   apb_bridge             APB3 slave on pclk, handshake to the core
   control_registers      configuration, status, counters, interrupt
   =====================  =========================================================

2 Numbers and conventions
=========================

All arithmetic is two's complement. ``x >>> n`` is an arithmetic shift right
(floor division by 2^n). ``floor(a / b)`` rounds towards minus infinity.
``sat(x, n)`` limits x to the range -n to +n. ``msb(x)`` is the index of the
highest set bit of a positive x. Frame numbers are 16 bits and wrap. Two frame
numbers are compared through their 16-bit difference taken as signed.

A sample ``z = (I, Q, e)`` is an 8-bit signed I and Q with the 5-bit block
exponent e of its frame. Its value is (I + jQ) x 2^e.

The preamble and sync word is the 32-bit constant ``P = 0xB2D5AAAA``. Bit w of P
is the phase of symbol w (1 means a phase of pi), symbol 0 in bit 0. Symbols 0
to 15 are the alternating preamble and symbols 16 to 31 the sync word. The
differential sign of frame w (1 to 31) is ``g(w) = P[w] xor P[w-1]``.

3 Frames
========

3.1 Stream input
----------------

A frame is 128 beats. Beat j carries bins 4j to 4j+3, bin 4j+i in bits
16i+15:16i, I in the low byte and Q in the high byte. ``s_axis_tuser`` of beat 0
is the frame's block exponent; ``s_axis_tuser`` of the other beats is ignored.
``s_axis_tlast`` must be set on beat 127 and on no other beat.

The phase of every bin is referred to the centre of the frame, as an FFT
gives it when its input is rotated by half a frame (equivalently, bin k of a
plain FFT multiplied by (-1)^k). A tone then has the same phase in its two
nearest bins, so a path that steps from one bin to the next keeps the sign of
its differential products. With the phase referred to the frame start, every
such step would invert one product.

A frame is malformed when ``s_axis_tlast`` is set on beat j < 127, or is clear
on beat 127. A malformed frame is discarded: it is not counted, it does not
change the detector sums, and the candidates that its bins posted are removed
from the queue. The bins of up to its last four beats before the frame is
found malformed may or may not post candidates, depending on the input's
timing. After tlast on an early beat the next beat is beat 0 of a new
frame. After beat 127 without tlast, beats are discarded up to and including
the next beat with tlast, and the beat after it is beat 0. Each malformed frame
raises ``ev_malformed``.

stream_input accepts at most one beat in four cycles, because the detector
handles one bin per cycle. ``s_axis_tready`` is driven by a register. It is low
during reset, while CTRL.ENABLE is clear, and while the writer or the detector
cannot take a beat.

3.2 Frame numbers and storage
-----------------------------

The first complete frame after reset is frame 0. ``frame_current`` is the
number of the frame being received, ``frame_newest`` the number of the newest
complete frame. Frame f is stored in bank f mod 8, word
((f div 8) mod 4) x 128 + j for beat j. Its slot is s = f mod 32. The
writer keeps a 32-entry exponent file and a 32-bit written mask, both indexed by
slot. The mask bit of a slot is cleared when beat 0 of a frame is written into
it and set when the frame completes. A sample of a frame whose mask bit is clear
reads as zero, with exponent 0. No logic reads a frame that it has not written
since reset.

3.3 Writer hold
---------------

Frame f overwrites frame f - 32. The writer starts frame f only while
f - 32 is older than every frame still needed:

* by the running search: its window start S, or S + 2 once its start cache is
  loaded (section 6.6);
* by each queued candidate: the window start of its next search;
* by each active burst: the next frame that the tracker reads for it.

The hold is tested before beat 0 is accepted, so a frame is never partly
written over a needed one. With the hold, every search result and every soft
bit is a function of the frame data alone, independent of timing.

4 Burst detector
================

4.1 Energy
----------

The detector works on mantissas and ignores the block exponent. The magnitude
of a sample is

``a(z) = max(|I|, |Q|) + (min(|I|, |Q|) >> 2) + (min(|I|, |Q|) >> 3)``

(at most 176). For bin k of frame t and drift line c (0 to 3), the energy is

``E = a(z_t(k)) x a(z_(t-1)(k - s_c(t)))``,

``e = min(255, E >> ENERGY_SHIFT)``,

with z of a bin outside 0 to 511, or of an unwritten frame, taken as zero.

4.2 Drift lines
---------------

Line c has the slope q_c / 8 bins per frame, q = (-3, -1, +1, +3). Its shift at
frame t, with u = t mod 8, is

``s_c(t) = floor(q_c x u / 8) - floor(q_c x (u - 1) / 8)``,

which is -1, 0 or +1 and sums to q_c over eight frames.

4.3 Leaky sum
-------------

Each bin and line keeps an 8-bit sum A. The previous sum is
``p = A_(t-1)(k - s_c(t), c)``, or 0 for a bin outside 0 to 511 and for the
first frame after reset. The new sum is

* ``A = min(255, p + e)`` when e > p (fast attack),
* ``A = min(255, p - (p >> LEAK) + e)`` otherwise.

The sums live in the accumulator memory, in two pages of 256 words. Frame t
writes page t mod 2 and reads page (t - 1) mod 2. Word n of a page holds bins
2n and 2n+1, bin 2n+b, line c in bits 32b + 8c + 7 : 32b + 8c.

4.4 Candidates
--------------

A line crosses at bin k when ``p < THRESHOLD <= A``. When one or more lines cross
at bin k, the detector posts one candidate (bin k, line c, frame t) for the
crossing line with the largest A. Among equal sums the line with the slope
nearest zero wins, in the order 1, 2, 0, 3, because a burst that crosses in its
first frame gives every line the same sum and most bursts drift slowly. Bins are
posted in increasing order.

4.5 Operating range
-------------------

The defaults (LEAK 3, ENERGY_SHIFT 6, THRESHOLD 96) are chosen so that a burst
crosses in one of the first three frames of its preamble over the whole level
range that the block serves. The table below gives the crossing frame against
the level \|z\| of a burst without noise, as the reference model computes it.
\|z\| is the burst's amplitude, the magnitude of its sample at its bin centre.
The row 40 Hz from the centre is for a starting phase of 0, where the sample in
the nearest bin is about 0.76 \|z\|.

.. table:: Crossing frame against level

   ==========================  ===========  ===========  ===========  ===========
   Burst                       Frame 1      Frame 2      Frame 3      Frames 4-9
   ==========================  ===========  ===========  ===========  ===========
   bin centre, phase 0         79 to 127    58 to 78     48 to 57     38 to 47
   bin centre, phase 45 deg    82 to 127    61 to 81     51 to 60     39 to 50
   40 Hz above centre          103 to 127   72 to 102    62 to 71     50 to 61
   ==========================  ===========  ===========  ===========  ===========

Over every carrier phase, in steps of 1 degree, the model gives a crossing in
frame 3 or earlier from \|z\| = 51 at a bin centre (worst at 45 degrees) and
from 64 at 40 Hz from it. The specified level range, at any carrier phase, is
therefore \|z\| = 51 to 127 at a bin centre (-7.9 dB to full scale) and 64 to
127 at 40 Hz from it. A burst whose preamble starts in frame P0 crosses in frame
P0 + 1 to P0 + 3. With DUE_DELAY = 28 the three searches end at P0 + 28 + c to
P0 + 30 + c for a crossing in frame P0 + c, so one of them ends exactly on the
last preamble frame P0 + 31 for every crossing in the range. The winner
magnitude at a bin centre is 39,866 at \|z\| = 51 and 45 degrees (39,990 on an
axis) and 248,031 at \|z\| = 127 on an axis, above the default CORR_THRESHOLD
of 12,000.

5 Candidate queue
=================

The queue holds 16 candidates. A candidate (bin k, frame t) posted while a
queued candidate (bin k_q, line c_q, frame t_q) follows the same burst is a
duplicate. It is dropped (``ev_cand_duplicate``) when

``|k - (k_q + floor((q_cq x d + 4) / 8))| <= 2 + floor(d / 2)``

for some queued candidate, with d = t - t_q limited to 0 to 127, or when k lies
within 2 bins of the current bin (section 7.5) of a burst that is active or that
completed in frame t itself. A candidate counts as queued until its winner is
rejected, or, once the tracker takes its winner, for one more cycle, after
which its burst is active (section 7.5). The queued candidate's bin is projected along its
line, and the allowance grows by 1/2 bin a frame, because a burst that crosses
in its first frame can carry any line while it drifts by up to 3/8 bin a frame.

A burst completes when the tracker has read its last payload frame F, which can
happen before or after the detector has posted the candidates of frame F. A
completed burst therefore still counts for the candidates of its own last
frame, and whether such a candidate is a duplicate no longer depends on which
unit is first. This matters most at bin 0 and bin 511, where the lines that read
a bin outside the band restart their sums (section 4.3) and cross again every
few frames, up to the burst's last frame. The current bin itself follows the
tracker's progress (section 16).

A candidate that is not
a duplicate is dropped (``ev_cand_dropped``) when the queue is full. Otherwise it enters the queue (``ev_cand_posted``) with its due
frame ``D = t + DUE_DELAY``. Candidates of a malformed frame are removed when the
frame is discarded. They were counted as posted, and duplicates that they
caused stay counted.

Each candidate is searched SEARCH_COUNT times, on the windows whose last frame
is N_k = D + k, k = 0 to SEARCH_COUNT - 1, and leaves the queue after its last
search. SEARCH_COUNT 0 counts as 1.

6 Search
========

6.1 Order
---------

A search k of a candidate is ready when frame N_k is complete. A search whose
window would start before frame 0 (S < 0, judged at posting time, while fewer
than 32 frames have completed since reset) is skipped, so that no search reads a
frame older than reset. A candidate all of whose searches are skipped is not
queued and raises no event. The scheduler runs one search at a time, and
takes the ready search with the oldest N_k, then the lowest bin. Searches of
several candidates therefore interleave, and every candidate is searched on all
its windows, whatever the correlation of the earlier ones.

6.2 Window and hypotheses
-------------------------

The window of search k is frames S + w, w = 0 to 31, with S = N_k - 31. The
crossing frame lies at window frame ``w_c = t - S`` (signed). The estimated bin
at window frame 0 is

``est = k_c - floor((q_c x w_c + 4) / 8)``

for the candidate's bin k_c and line c. A search tests 192 hypotheses
h = 4j + i (j = 0 to 47, i = 0 to 3) with

* start bin ``b = est - 1 + i``,
* drift ``m = j - 24``, in 1/64 bin per frame (-24 to +23),
* bin at window frame w: ``k_h(w) = b + floor((m x w + 32) / 64)``.

A sample at a bin outside 0 to 511 reads as zero, with exponent 0, in the lanes
and in the tracker as in the detector.

6.3 Lane arithmetic
-------------------

For each hypothesis and w = 1 to 31 a lane forms, from z_(w-1) and z_w at their
bins:

1. Alignment. ``E = max(e_w, e_(w-1))``. Each sample's I and Q are shifted
   ``>>> min(E - e, 8)`` with its own e, giving a and b.
2. Differential product ``p = a x conj(b)``:
   ``pI = aI bI + aQ bQ``, ``pQ = aQ bI - aI bQ`` (17 bits).
3. Derotation by the drift. ``r = (m x (2w - 1)) mod 128``, with C and S from the
   phase table (section 6.4):
   ``dI = sat((pI C[r] + pQ S[r] + 128) >>> 8, 16383)``,
   ``dQ = sat((pQ C[r] - pI S[r] + 128) >>> 8, 16383)`` (15 bits).
4. Preamble sign. When g(w) = 1, d is negated.
5. Accumulation. ``acc = sum of d over w = 1 to 31``, 20 bits per part, from zero
   at w = 0. It cannot overflow, since 31 x 16,383 < 2^19.

The magnitude of a hypothesis is
``mag = max(|accI|, |accQ|) + (min >> 2) + (min >> 3)`` (20 bits unsigned).

6.4 Phase table
---------------

Entry r (0 to 127) is ``C[r] = floor(127 cos(2 pi r / 128) + 0.5)`` and
``S[r] = floor(127 sin(2 pi r / 128) + 0.5)``. The table is generated by
scripts/phase_table.py, which writes rtl/phase_table.svh.

6.5 Winner
----------

The winner of a candidate is its hypothesis of largest magnitude over all its
searches; among equals the earlier search, then the lower h, wins. It is passed
to the tracker with N (the last frame of its window), b, m, mag and
``accI >>> 4``, ``accQ >>> 4``, when mag >= CORR_THRESHOLD. Otherwise it is
rejected (``ev_winner_rejected``).

6.6 Lanes and start cache
-------------------------

Lane l takes hypotheses l, l + LANES, l + 2 LANES and so on, and starts l cycles
after lane 0, so that at search cycle n it reads window frame (n - l) mod 32.
Frames of one window lie in consecutive banks, so the lanes always read distinct
banks, and 8 - LANES banks are free in every cycle. At eight lanes no bank is
free, so the writer takes no beat while a search runs.

At its start a search copies into the start cache the words of window frames 0
and 1 that any hypothesis can read (bins est - 1 to est + 2 of frames S and
S + 1, at most two words each, four in all) with their exponents and mask
bits. The lanes read those two frames from the cache, so below eight lanes the
writer may run two frames ahead of a running search.

A search takes 6144 / LANES + LANES - 1 cycles plus the pipeline depth. The
register SEARCH_CYCLES holds the cycles of the most recent search from its first
bank read (the first cache load) to its result.

6.7 Sustained workload
----------------------

The peak workload is a run of frames fed back to back in which every lane
sweeps while the tracker and the combiner are busy. Frames take 512 cycles, and
a search at four lanes 6144 / 4 + 21 = 1,557 cycles. While a candidate has
searches still to come, its next window starts at S + 1, so the writer may run
one frame ahead of the running search; during its last search it may run two.
The schedule of the case c13_workload (three drifting copies overlapping in
time and one rejected tone, 69 frames, 10 searches) is given below, estimated
by the reference model with 6144 / LANES + 40 cycles a search and measured by
the bench. At eight lanes the estimate adds every search to the frames, since
the writer waits for each. The measured six- and eight-lane figures are of
the RTL with LANES set in the package, which is not laid out.

.. table:: Sustained workload

   ======  ======  ========  ===================  ==================
   LANES   Frames  Searches  Estimated cycles     Measured cycles
   ======  ======  ========  ===================  ==================
   4       69      10        45,471               45,710
   6       69      10        40,351               40,590
   8       69      10        43,408               43,318
   ======  ======  ========  ===================  ==================

Without the start cache the searches would stall the input for their whole
length, and the same run would take 51,088 cycles at four lanes.

7 Burst tracker
===============

7.1 Allocation
--------------

A winner takes the lowest free entry of the 64-entry burst table. With no free
entry it is dropped (``ev_burst_dropped``). The entry keeps N, b, m, the phase
offset, the scale shift, the phase reference, the symbol count and the SNR sums.

The phase offset ``a0`` is the entry r of the phase table that maximises
``(accI >>> 4) C[r] + (accQ >>> 4) S[r]``, the lowest r among equals. It is the
quantised angle of the winning correlation, which holds the burst's constant
offset from its bin centre.

The scale shift is ``ks = max(0, msb(mag) - 11)``, or 0 for mag = 0.

7.2 Symbols
-----------

The tracker follows the winner's path with a correction g in 1/8 bin, which is 0
at allocation and moves as section 7.3 gives. Its bin at window frame w is

``k(w) = b + floor((m x w + 8 g + 32) / 64)``,

equal to k_h(w) while g is 0. The tracker first reads the sample at frame N,
bin k(31), as the phase reference. Payload symbol n (0 to L - 1) is frame
f = N + 1 + n, w = 32 + n, at bin k(w). The tracker keeps a 10-bit phase
``phi`` in 1/1024 turn, which starts at 8 x a0. For each symbol it aligns the
new sample with the reference, forms the product and derotates it as in section
6.3 with ``r = (m x (2w - 1) + ((phi + 4) >> 3)) mod 128``, giving dI and dQ.
Then

* soft bit ``s = sat(dI >>> ks, 127)``,
* quadrature value ``v = sat(dQ >>> ks, 127)``,
* phase error ``u = v`` when s >= 0, else ``u = -v``,
* ``phi = (phi + (u >>> 1)) mod 1024``,
* the new sample (unaligned) becomes the reference.

The phase update is a first-order loop with a gain of about 0.2 per symbol. A
drift that differs from the hypothesis by half a step (1/128 bin a frame) turns
the product by 2.8 degrees more every frame. Without the loop, the error is
already 45 degrees at symbol 0 and reaches 90 degrees near symbol 16; with it,
the lag stays between 8 and 17 degrees.

A positive soft bit stands for a data bit 0. The hard decision is 1 when s < 0.
For n < 32 the tracker sets bit n of the match field to the hard decision and
adds \|s\| to the signal sum and \|v\| to the noise sum.

Each active burst processes its frames in order. Bursts are processed in any
order, but no frame is skipped, including frames that arrived while the burst
was being searched.

7.3 Path correction
-------------------

The winner's start bin is a whole bin and its drift a whole step of 1/64 bin a
frame, so the path can lie up to half a bin from the burst at the reference
frame, and a drift error of half a step moves it by a further 1/128 bin a
frame, 0.5 bin over 64 payload frames. Where the path's bin is then the second
nearest to the burst, its sample falls towards the null of the bin's response
and decisions are lost even at high SNR. The tracker therefore re-centres the
path on the energy of the neighbouring bins.

In every frame f that it reads for a burst (the reference frame N and each
payload frame) with the path's bin k in 0 to 511, the tracker forms the
detector magnitudes (section 4.1) of the three bins around the path,

``l = a(z_f(k - 1))``, ``c = a(z_f(k))``, ``r = a(z_f(k + 1))``,

with a bin outside 0 to 511, or a frame not written, taken as zero. The three
samples belong to one frame and share its exponent, so the mantissas compare
directly. The path's place within bin k is

``e = (m x w + 8 g + 32) mod 64``,

from 0 at the bin's lower edge through 32 at its centre to 63. The vote v is

* +1 when r > c and r > l, and -1 when l > c and l > r, since the burst then lies
  nearer the neighbour;
* otherwise +1 when e < e_low and -1 when e >= e_high, with e_low = 32 when
  r > l and 16 otherwise, and e_high = 32 when l > r and 48 otherwise;
* 0 in every other case, and always when k lies outside 0 to 511,

and ``g = g + v`` applies from the next frame on.

The first rule moves the path onto the bin nearest the burst. The second keeps
the path within a quarter bin of that bin's centre, on the side of the larger
neighbour, so that the path's rounding does not step to the wrong bin as the
drift carries it along. The path moves by 1/8 bin a frame, well above the
1/128 bin a frame of a drift error of half a step. At a bin centre a noise vote
moves the path by 1/8 bin and the next votes return it, since a step to the
neighbour needs that neighbour to exceed the centre in two frames in a row.

A second burst within two bins, which the queue drops as a duplicate (section
5), can exceed the tracked burst's own bin when it is stronger, and the path
then follows it (section 16). A burst 2.5 bins away and 8 dB stronger leaves
the path in place when it starts after the weaker burst's search window.

The reads stay within the bank schedule of section 9. The tracker reads the
word that holds bin k and, when bin k - 1 or k + 1 lies in a neighbouring word
(k mod 4 is 0 with k > 0, or 3 with k < 511), that word as well, from the same
bank right after the first, through its own port at its priority, with no
second port on any bank. The lanes' reads are not changed, so a bank read still
reaches its lane accumulator in at most nine cycles (section 12). With many
active bursts and the lanes searching, the tracker can take more than a frame's
512 cycles, and the writer hold (section 3.3) then slows the input, which
changes no result.

7.4 Completion
--------------

After symbol L - 1 the burst is complete and passed to the combiner with its
SNR weight

``q = min(15, max(1, L2(signal) - L2(noise)))``,

where ``L2(x) = 2 msb(x) + x[msb(x) - 1]`` for x >= 2, 1 for x = 1 and 0 for x = 0
(twice log2, in half-octave steps).

7.5 Active bursts
-----------------

A burst is active from allocation, two cycles after the tracker takes its
winner, to completion. Its current bin is the bin of
the last frame that it read, limited to 0 to 511, and k_h(31) from allocation
until its reference is read.

8 Copy combiner
===============

8.1 Matching
------------

A completed burst with completion frame F = N + L joins the pending message
whose head's match field is nearest in Hamming distance, when that distance is
at most MATCH_DISTANCE and F - F_head <= MATCH_WINDOW; among equals the oldest
head wins. Otherwise it becomes the head of a new message. A message that
holds three copies takes no further copy, so a fourth matching burst starts a
new message. A message is ready
when it holds three copies, or when the frame up to which every active burst is
processed (the newest complete frame when no burst is active) lies more than
MATCH_WINDOW frames after F_head.

8.2 Combining
-------------

For soft bit n, ``sum = sum over copies of q x s``, and the combined soft bit is
``sat((sum + 4) >>> 3, 127)``.

8.3 Message
-----------

A message is one header beat and L / 8 soft-bit beats, with tlast on the last.

.. table:: Header beat

   ========  =================================================================
   Bits      Field
   ========  =================================================================
   31:0      match field of the head
   40:32     head's bin at payload symbol 0 on its final path, mod 512
   47:41     head's drift m
   49:48     copy count, 1 to 3
   55:50     sum of the copies' q
   61:56     L / 8
   63:62     0
   ========  =================================================================

The header's bin is ``b + floor((32 m + 8 g + 32) / 64)`` mod 512, the bin of
payload symbol 0 on the head's final path, where g is the head's path correction
after the vote of its last payload frame (section 7.3). While g is 0 it equals
k_h(32).

Beat j of the payload holds soft bits 8j to 8j + 7, soft bit 8j + i in bits
8i + 7 : 8i. Messages are sent in the order in which they become ready. The
order of messages that become ready by time-out at the same step of the frame
of section 8.1, which can advance by several frames at once, is free.
After a message is sent its bursts are freed.

9 Bank ports
============

Each bank serves one access per cycle. Priority is lanes and start cache loads,
then the writer, the detector (previous frame), and the tracker (newest frames).
A read granted in cycle t returns its word in cycle t + 3: SRAM access into the
capture register, capture to transport register, rotation multiplexer into the
requester's input register. A lane's datapath takes six more stages, so a bank
read reaches its accumulator in nine cycles. The tracker reads one word of a
frame for each burst, or two where its path correction needs a bin of the
neighbouring word (section 7.3), one at a time through its own port.

10 Datapath widths
==================

The widths below follow from the 8-bit samples and the 31 products of a
window. Every sum is sized so that it cannot overflow, and every cut is a
saturation to the stated range.

.. table:: Main widths

   ==========================  ======  ================================================
   Quantity                    Bits    Reason
   ==========================  ======  ================================================
   sample I, Q                 8       FFT output
   block exponent              5       FFT output
   detector magnitude a(z)     8       at most 128 + 32 + 16 = 176
   detector energy E           15      at most 176 x 176 = 30,976
   detector sum A              8       saturated at 255
   differential product p      17      at most 2 x 128 x 128 = 32,768
   derotated product d         15      saturated at 16,383
   accumulator                 20      31 x 16,383 = 507,873 < 2^19
   magnitude mag               20      at most 1.375 x 507,873 = 698,326 < 2^20
   drift m                     6       -24 to +23
   tracker phase phi           10      1/1024 turn
   start bin b                 11      est - 1 can lie below 0 or above 511
   path correction g mod 8     3       1/8 bin, 0 to 7; floor(g / 8) joins the start bin
   soft bit, quadrature value  8       saturated at 127
   signal and noise sums       12      32 x 127 = 4,064
   SNR weight q                4       1 to 15
   combined sum                14      3 x 15 x 127 = 5,715, signed
   frame number                16      wraps after 655 s
   ==========================  ======  ================================================

The drift range is m / 64 bins per frame for m = -24 to +23, that is up to
0.375 bins (37.5 Hz) per frame, or 3.75 kHz per second, the same range that the
detector's four lines span. A drift error of half a step turns the last
product of a window by 2 pi x 30.5 / 128 = 1.5 rad against the first, so the
correlation loses at most 0.8 dB. Over window frames 0 and 1 a hypothesis
stays on its start bin, since floor((m + 32) / 64) = 0 for every m, so the start
cache needs bins est - 1 to est + 2 of both frames, at most two words each.

11 Clocks, resets and modes
===========================

11.1 Clocks and modes
---------------------

.. table:: Modes

   ======  ==========================  ===================  ===================
   Mode    Case analysis               clk                  pclk
   ======  ==========================  ===================  ===================
   func    scan_en = 0, test_mode = 0  8.51 ns (117.5 MHz)  20 ns, asynchronous
   shift   scan_en = 1, test_mode = 1  40 ns                40 ns
   ======  ==========================  ===================  ===================

Setup uncertainty is 0.26 ns and hold uncertainty 0.05 ns in every mode, with
5% derates early and late on cells and nets. Setup is signed off at
slow_1p08V_125C, hold at slow_1p08V_125C and fast_1p32V_m40C. The block is one
flat level, so the sign-off timing is already flat timing.

11.2 Crossings
--------------

The only crossings between clk and pclk are listed below. Every synchroniser is
a sync_2ff, and test_mode bypasses every reset synchroniser.

.. table:: Clock-domain crossings

   =======================================  ============  =====================================================
   Signal                                   Direction     Scheme
   =======================================  ============  =====================================================
   request level                            pclk to clk   sync_2ff, reset value 1
   address, write data, write flag          pclk to clk   held while the request is high, qualified by it
   acknowledge level                        clk to pclk   sync_2ff
   read data, error                         clk to pclk   held while the acknowledge is high, qualified by it
   core in reset (rst_n)                    to pclk       reset_sync clears the request level at once
   core synchronised reset                  clk to pclk   sync_2ff copy for the bridge's decisions
   interrupt level                          clk to pclk   sync_2ff
   =======================================  ============  =====================================================

11.3 Resets
-----------

Each domain has its own reset, asserted asynchronously and released through a
reset_sync. No port accepts a transfer while the logic behind it is in reset.

While rst_n is low, s_axis_tready and m_axis_tvalid are low and every core
register returns to its reset value, so frames, candidates, bursts and pending
messages are lost and the configuration returns to its defaults. The request
level of the bridge is cleared at once, and the bridge, acting on its
synchronised copy of the core reset, completes the pending access and every new
access with apb_slverr = 1. After rst_n is released the core accepts only a
request that rises after its reset ended. An access that starts within five
pclk cycles after rst_n is released may still complete with apb_slverr set and
read data 0, because the bridge sees the release through two synchronisers in
series.

While presetn is low the core keeps running. presetn resets only the request
level and the bridge's state, never the held address, data and write flag, so a
request that the core has already seen cannot change under it. After presetn
is released the bridge waits for the acknowledge to fall before it starts an
access.

The core's acknowledge must be seen low by the bridge, and the core's
synchronised reset must be seen by the bridge's sync_2ff, which takes two pclk
edges. rst_n must therefore stay low for at least 4 pclk cycles (80 ns), which
also exceeds the two clk cycles that the core's reset_sync needs. presetn must
stay low for at least 2 pclk cycles (40 ns), enough for the bridge's
reset_sync to assert and for a clean release.

12 Pipeline and timing budgets
==============================

A bank read reaches its lane accumulator in at most nine cycles, counted from
the SRAM clock edge that takes the address, because the bank rotation assumes
it.

.. table:: Lane pipeline

   =====  ================================================  =================================
   Cycle  Stage                                             Place
   =====  ================================================  =================================
   1      SRAM access, DOUT to capture register             channel, within 50 um of the pin
   2      capture to transport register                     channel mouth, up to 800 um
   3      rotation multiplexer and bin select to the lane   central region
          input register (16 bits a lane)
   4      exponent alignment and operand sums               lane
   5      differential product, 8 x 8 bits                  lane
   6, 7   derotation, 17 x 8 bits, cut to 15 bits           lane
   8      preamble sign                                     lane
   9      20-bit complex accumulate, one-cycle loop         lane
   =====  ================================================  =================================

The SRAM sets the clock. At the slow corner its clock-to-output is 6.56 ns at
full load and 6.89 ns with the late derate, and DIN and BM need 1.05 ns of hold.
The SRAM clock pins are therefore fed from an early branch of the clock tree
that reaches them 1.1 ns (1.0 to 1.2 ns) before the mean register arrival at the
slow corner with derates. The read path then has about 2.2 ns of slack and the
address and write paths about 5.8 ns. Where the offset falls short at one SRAM,
its DIN, BM and ADDR inputs get hold delay cells.

Port budgets are met by registers at the pins. The input stream has 3.4 ns of
outside delay, the output stream 4.3 ns (m_axis_tready goes straight into a skid
register) and APB 9 ns of its 20 ns. Port registers sit within 300 ps of the
mean clock arrival.

13 Floorplan
============

Utilization is the area of the scan-inserted standard cells plus the macros
over the core area, as the placement counts it, and starts at 56%. The macros
cover 2.052 mm2 (13 x 784.48 x 191.34 um plus 2 x 784.48 x 64.36 um). The die
is a 3:2 rectangle with the core inset 20 um on every side. The outline was
computed from the synthesized area at RTL freeze and is held fixed by the
floorplan script since, so a later netlist changes only the utilization.

The outline at RTL freeze follows from the synthesized netlist as below. Buffers
that synthesis inserts are removed before placement and not counted, and every
flip-flop grows by the area of its scan flip-flop.

.. table:: Outline at RTL freeze

   ==========================================  ==============
   Quantity                                    Value
   ==========================================  ==============
   cell area after buffer removal              1,146,576 um2
   scan growth (9,882 x sg13g2_sdfrbp_1)       197,229 um2
   cell area with scan                         1,343,805 um2
   macro area                                  2,052,310 um2
   core area needed at 56%                     6,064,491 um2
   die width x height (3:2)                    3070.72 x 2047.18 um
   core width x height (20 um inset)           3030.72 x 2007.18 um
   core area                                   6,083,201 um2
   starting utilization                        55.83%
   ==========================================  ==============

The die sides are rounded up to the placement grid, which makes the starting
utilization slightly lower than 56%.

The strip macros block Metal1 to Metal4, so a wire in a channel travels east or
west on Metal3 and Metal5 within the channel's own height. Macros stand in a
west and an east column with east-west channels between them, placed R0 (pins
on the bottom edge) or MX (pins on the top edge), never rotated.

A spectrogram channel carries at its busiest section 128 DOUT bits of the two
banks that face it, one 64-bit DIN bus shared by both, and two sets of address
and enables, about 220 wires. Metal3 and Metal5 give 2 / 0.42 = 4.8 horizontal
tracks per um, so at half of them usable the channel needs 92 um. The write
masks of the spectrogram banks are constant and tied at the macro.

The first global route (run 004) overflowed at the mouths of 100 um
spectrogram channels and of the 80 um soft-bit and 60 um burst-table channels,
because the channel cells, repair buffers and Metal3 pin escapes take more of
the tracks than the estimate allows. Every channel between two macros is
therefore 140 um high, and the burst-table channel 150 um, with no grid strap
inside it. The west column then stacks to 1,576 um and the east column to
1,859 um, which still leaves open floor south of the east column and between
bank 5 and the accumulator.

The macros block every vertical routing layer, so a net with pins in two
channels of one column can only run round the macros through the central
region. Such nets get a buffer at the mouth of each channel that holds their
loads after the clock tree and after each repair, and none is left at global
route.

14 Power grid
=============

Supply enters through ten TopMetal1 tap pins, five on each of the north and
south edges at x = W/10, 3W/10, 5W/10, 7W/10 and 9W/10, alternating VDD, VSS,
VDD, VSS, VDD on the north edge and VSS, VDD, VSS, VDD, VSS on the south edge.
Along each edge two TopMetal1 bars, one per net, run across the core. Vertical
TopMetal1 straps in VDD and VSS pairs meet their own net's bar at both ends.
Where a strap must pass the other net's inner bar it drops to a Metal5 link
under that bar, with via arrays at both ends, so every strap is fed from both
edges and no strap joins taps of different nets. Metal5 straps run horizontally
over logic and macros and join every SRAM Metal4 supply stripe; Metal1 carries
the followpins. Nothing is drawn on TopMetal2.

Peak power is estimated at 110 mW: SRAM accesses about 64 mW (six banks reading
at 68.9 pJ each, 48.6 mW, plus the writer, the detector and the tracker), flip-
flop clock pins about 18 mW and the clock tree and logic about 28 mW. At 1.25
times that each rail carries about 115 mA. The static drop limit is 2% (24 mV) at
1.25 times peak power, which is 1.6% at the workload's own power. It is
budgeted as 8 mV in the edge bars, 6 mV in the straps, 5 mV in Metal5, vias and
Metal1, and 5 mV of margin. Current density is held to 70% of the technology
LEF's DC limits at 1.25 times peak power: 10.5 mA/um on TopMetal1, 1.4 mA/um on
Metal2 to Metal5, 0.7 mA/um on Metal1, 0.28 mA a Via1 to Via4 cut and 0.98 mA a
TopVia1 cut.

From release 1.2 the block draws at most 80.0 mW on the sustained workload at
the typical corner (the sign-off goal on power_mw). The budget by group is
given in the table below. The SRAM share is the accesses that the function
needs, about 78 pJ each. The registers and the clock network hold because
the register groups that load only under a condition sit behind clock gates,
and because the clock tree is built of buf_4 sink and buf_8 tree buffers
under a buf_16 root.

=============  ==========
Group          Budget, mW
=============  ==========
SRAM           22
registers      18
clock network  20
logic          12
margin         8
total          80
=============  ==========

15 Test
=======

Every flip-flop is a scan flip-flop with reset. There are 16 chains, scan_in[14:0]
to scan_out[14:0] on clk, balanced to within one flip-flop, and chain 15 on pclk.
Chains never mix clocks, are ordered by placement and never end on a
synchroniser's first stage. Clock gates are sg13g2_slgcp_1 behind the
clock_gate wrapper, with scan_en on the test enable. The SRAM memory enable is
forced low while scan_en is high.

16 Known limitations
====================

The reference model shows the limitations below. They are open and listed in
the README.

* The current bin of a burst (section 7.5) follows the tracker's progress. For
  a drifting burst, a candidate at the edge of the 2-bin allowance can be a
  duplicate or not depending on how far the tracker has read, and a tracker
  that lags by more than a frame keeps a burst active for candidates of frames
  after its last one.
* A second burst within two bins of a tracked one, which the queue drops as a
  duplicate, can exceed the tracked burst's own bin when it is stronger, and
  the path correction then follows it. A burst 2.5 bins away and 8 dB stronger
  leaves the path in place when it starts after the weaker burst's search
  window (c20_strong_neighbour).
* A stronger burst near a search's start bins whose preamble lies in the
  window can win that search, and the weaker burst is then tracked on the
  stronger one's bin. The reference algorithm gives the same result.
* The path is held up to a quarter bin behind the burst within its bin, so
  when a fast-drifting burst crosses into the next bin the path can follow one
  or two frames late. In the model's sweep (tests/cases/path_sweep.rst) this
  loses one decision in 27 bursts one bin off their centre at noise 8, against
  none in 170 centred bursts, so the sweep's comparison of the two misses by
  that one decision.
* A burst whose winner's drift is a whole step off its own can settle the
  tracker's phase loop half a turn off, which inverts every decision. The
  sweep has 11 such bursts in 800, which the path correction does not remedy.
* With noise in the frame before a burst, the crossing line is often not the
  one nearest zero slope. The line then moves only the estimated start bin, by at
  most one bin for a crossing within three frames.
