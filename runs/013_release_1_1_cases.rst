..
   ----------------------------------------------------------------------------
   013_release_1_1_cases.rst : release 1.0 against the release 1.1 cases
   ----------------------------------------------------------------------------

=============================================
Run 013: release 1.0 on the release 1.1 cases
=============================================

1 Run
=====

Release 1.1 changes two rules of the specification (section 5, duplicates of a
burst that completed in the candidate's frame, and section 7.3, the tracker's
path correction). Before any RTL change, the model and the RTL of release 1.0
were run on the cases that show the two faults:

* the model with the 1.0 behaviour, commit 3d8823d, with
  ``python3 scripts/gen_cases.py --dry-run``, which runs every case under the
  timing variants and the path sweep;
* the RTL of release 1.0 (unchanged since 1a679c3) with the cases of commit
  9781f66, written by the corrected model, and the twelve bench runs of the
  release 1.1 bench list, ``signoff run signoff/burst_rx.toml --only
  design,bench``.

2 Model
=======

The 1.0 model fails both cases and the sweep. The generator prints:

::

   c18_edge_race: counters depend on timing: cand_duplicate, cand_posted
   c18_edge_race: no duplicate near bin 511 in frame 66
   c19_path_offset: burst at 240.0: hard decisions wrong at [18, 19, 44, 45, 52, 54]
   c19_path_offset: drifting: decoded bits differ from the payload
   path_sweep: noise 4: 1.375 decisions lost per burst one bin off, 1.057 centred
   path_sweep: noise 6: 5.182 decisions lost per burst one bin off, 1.989 centred

In c18_edge_race the burst at bin 511 crosses again at bin 511 in its last
payload frame 66. With the model's default latencies (tracker 6 cycles, detector
8 cycles) the tracker completes the burst first and the candidate is posted
(cand_posted 4), and with a slower tracker it is a duplicate (cand_posted 3),
so two counters differ between the timing variants. In c19_path_offset the
winner's m of 7 is half a step below the burst's drift and its bin is one bin
off at the reference frame, and the path ends 0.5 bin further off, so six
decisions are lost.

The path sweep (800 bursts at \|z\| = 64) gives the decisions lost per burst
that is not inverted below, for the 1.0 model and for the corrected one of
commit 9781f66 (tests/cases/path_sweep.rst).

.. table:: Path sweep, decisions lost per burst

   =====  ====================  ====================  ====================  ====================
   Noise  1.0 centred           1.0 one bin off       1.1 centred           1.1 one bin off
   =====  ====================  ====================  ====================  ====================
   2      2.076                 0.414                 0.000                 0.000
   4      1.057                 1.375                 0.000                 0.000
   6      1.989                 5.182                 0.011                 0.000
   8      2.971                 0.704                 0.000                 0.037
   =====  ====================  ====================  ====================  ====================

The 1.0 losses are far larger than the specification's Known limitations gave
(1 burst in 30 at noise 8), because the sweep places bursts at random
positions within a bin: a burst near a bin's edge loses decisions even at noise
2, centred or not, since the path is rounded from a whole start bin. The
corrected model loses one decision at noise 8 one bin off (27 bursts) and none
centred (170 bursts), so its comparison of the two classes fails at noise 8
by that decision. It comes from a lag of two frames when a fast-drifting burst
crosses into the next bin while the path is held a quarter bin behind it, which
can happen to a centred burst as well (three decisions in 517 centred bursts
at noise 8 in a sweep of 120 bursts a point). Eleven of the 800 bursts have
their phase loop settled half a turn off and every decision inverted, with the
1.0 model as with the corrected one (where the 1.0 model loses 30 to 59 of
their 64 decisions); their winners' drift is a whole step off, which the path
correction does not address.

3 RTL
=====

With the cases of the corrected model, bench fails on the 1.0 RTL, 6 of 16
items passed. Ten of the twelve runs fail, each on a case whose expected output
the corrected model changed (c03, c04, c05, c08, c10, c11, c12, c13) or on a new
case:

::

   case c19_path_offset: 9 beats differ from the model
   case c20_strong_neighbour: 9 beats differ from the model
   case c04_drift_bin511 beat 0: expected 00421d1f074d3e919, got 0041dd1f074d3e919

The beats that the 1.0 RTL sends for c19 and c20 equal the 1.0 model's, which
loses the six decisions of c19 given above; in c20 the weaker burst's soft
bits differ where the corrected path moved, and no decision changes.

c18_edge_race passes on the 1.0 RTL under both schedules, back to back
(+test=cases, no stall) and with 45% stalls (+stall=45 +seed=6). A probe in a
scratch copy of the RTL printed, for the candidate at bin 511 of frame 66 and the
burst's completion:

.. table:: Bin 511 candidate against completion, 1.0 RTL

   =================  =====================  ====================  ===========
   Schedule           Duplicate check        Completion            Duplicate
   =================  =====================  ====================  ===========
   back to back       6 cycles after frame   19 cycles after       yes
   45% stalls         7 cycles after frame   22 cycles after       yes
   =================  =====================  ====================  ===========

So the 1.0 RTL resolves the race the way the corrected specification does,
by the latencies of its detector and tracker: the detector checks the last
bin of a frame within seven cycles of the frame's end, and the tracker needs
at least nineteen to complete a burst in it. The race that the model shows
does not occur in the 1.0 RTL at these latencies; release 1.1 makes the rule
explicit, so that it no longer rests on them.

4 Result
========

Both faults are shown by the 1.0 model, and the path fault by the 1.0 RTL;
the race is not shown by the 1.0 RTL. The RTL of release 1.1 starts from these
cases.
