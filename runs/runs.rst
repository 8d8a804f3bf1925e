..
   ----------------------------------------------------------------------------
   runs.rst : table of implementation runs
   ----------------------------------------------------------------------------

====
Runs
====

Each run below is recorded in its own file in this folder. Slacks are at the
slow corner with 5% derates and 0.26 ns setup uncertainty; placement runs use
placement parasitics and ideal clocks. A dash means the stage was not reached.

.. table:: Runs

   ===  =======  ===================  ======  ========  =======  ===========  ======  ===========================
   Run  Commit   Stage reached        WNS ns  TNS ns    Hold ns  Overflow     DRC     Area
   ===  =======  ===================  ======  ========  =======  ===========  ======  ===========================
   001  [2]_     synthesis            -       -         -        -            -       90,590 cells, LANES = 6
   002  1e5aa75  detailed placement   -0.692  -14.983   -        41,587 [1]_  -       3053.92 x 2035.84 um, 55.9%
   003  1a679c3  detailed placement   +0.045  0.000     -        -            -       3070.72 x 2047.18 um, 55.8%
   004  05c2497  detailed route [3]_  -0.179  -0.705    +0.049   3,480 [4]_   [5]_    3070.72 x 2047.18 um, 55.8%
   005  e62d9c9  detailed route [6]_  -1.608  -53.575   -1.036   1,494 [7]_   [8]_    3070.72 x 2047.18 um, 55.8%
   006  fb98401  GDS [9]_             -4.764  -821.389  -0.302   613 [10]_    0       3070.72 x 2047.18 um, 55.8%
   007  304d7da  sign-off [11]_       -1.349  -12.439   -0.085   595 [12]_    [13]_   3070.72 x 2047.18 um, 55.8%
   008  5f90ff0  sign-off [14]_       -1.635  -255.295  +0.040   0 [15]_      -       3070.72 x 2047.18 um, 55.8%
   009  1bde50c  ECO round 1 [16]_    +0.092  0.000     -0.019   0            -       3070.72 x 2047.18 um, 55.8%
   010  7545666  sign-off [17]_       +0.139  0.000     +0.046   0            0       3070.72 x 2047.18 um, 55.8%
   011  e7211f4  views [18]_          +0.015  0.000     +0.046   0            -       3070.72 x 2047.18 um, 55.8%
   012  486ecd4  sign-off [19]_       +0.139  0.000     +0.046   0            0       3070.72 x 2047.18 um, 55.8%
   013  9781f66  bench [20]_          -       -         -        -            -       -
   014  e052362  ECO round 1 [21]_    -0.060  -0.340    -0.052   0            0       3070.72 x 2047.18 um, 56.1%
   015  209ab4c  sign-off [22]_       +0.051  0.000     +0.049   0            0       3070.72 x 2047.18 um, 56.1%
   016  9afb64d  sign-off [23]_       +0.051  0.000     +0.049   0            0       3070.72 x 2047.18 um, 56.1%
   017  [24]_    clock tree [25]_     -       -         -        -            -       3070.72 x 2047.18 um, 56.1%
   018  7662e44  ECO round 1 [26]_    -1.311  -         -0.136   0            3       3070.72 x 2047.18 um, 56.2%
   019  b75be38  sign-off [27]_       +0.015  0.000     +0.050   0            0       3070.72 x 2047.18 um, 56.2%
   020  9a7f9bf  sign-off [28]_       +0.022  0.000     +0.049   0            0       3070.72 x 2047.18 um, 56.2%
   ===  =======  ===================  ======  ========  =======  ===========  ======  ===========================

.. [1] Global route estimate of an earlier netlist of the same session, not of
   run 002's database.

.. [2] Synthesized from the work tree before the search units were committed;
   the units of that netlist were committed with later edits in 929964a to
   7950608.

.. [3] Detailed routing was stopped after three iterations. Slacks are after the
   clock tree and repair, with placement parasitics and propagated clocks; on
   global-route parasitics they read -6.231 ns setup and -1.342 ns hold.

.. [4] CUGR wire overflow after the channel fences; the first route before
   them left 23,917 in five FastRoute passes.

.. [5] 47,526 router violations after the first iteration, 34,734 after the
   second and 32,155 after the third, when the route was stopped.

.. [6] Detailed routing was stopped after two iterations. Slacks are on the
   global-route estimate of the repaired netlist, setup at the slow corner and
   hold at the fast corner; after the tree, with placement parasitics, they
   read +0.072 ns and +0.050 ns.

.. [7] CUGR wire overflow; FastRoute's map by channel reads 1,853.

.. [8] 52,160 router violations after the first iteration and 32,508 after the
   second, when the route was stopped.

.. [9] Slacks after extraction of the routed layout, setup at the slow corner
   and hold at the fast corner. 423 antenna violations are left.

.. [10] CUGR wire overflow; FastRoute's map by channel reads 3.

.. [11] make signoff from a clean checkout (runs/007). Slacks after extraction
   of the layout that the ECO stage left, setup at the slow corner and hold
   at the fast corner, from the flow's own timing; the sign-off run reads
   setup -2.278 ns and hold -0.074 ns. No router or antenna violation.

.. [12] CUGR wire overflow; FastRoute's map by channel reads 6.

.. [13] The sign-off DRC deck reports no violation in any part (density is
   not checked by the command).

.. [14] Incremental from run 007's clock tree database, judged by a subset of
   the sign-off checks (runs/008). The worst slack is recovery of the core
   reset tree; the worst setup is -0.099 ns, and shift recovery -2.075 ns.
   Slacks agree with the sign-off run's within 1 ps. DRC was not run on this
   layout; one antenna net is left.

.. [15] FastRoute, which the detailed router follows here; CUGR is no longer
   used.

.. [16] Clean build from a fresh clone at 12 threads (runs/009); synthesis to
   the clock tree are byte-identical with run 007's. Slacks are sign-off's on
   the first ECO round's layout (slack, electrical, clocks and antenna
   checks), setup at the slow corner and hold at the fast corner; the second
   round was still running when the session ended.

.. [17] `make signoff` from a fresh clone with an empty build folder, in one
   run at 12 threads (runs/010). Slacks are sign-off's on the final layout
   (setup at the slow corner, hold at the fast corner, both modes); DRC is
   sign-off's. Its verdict: 27 checks pass; electrical open on one net
   (300.4 fF against 300 fF); clocks failed only on its stale pending row,
   rebuilt on the committed views of run 009, and faults on three planted
   faults whose copies lacked the run's own supply files.

.. [18] Release build: `make signoff` with RELEASE=1 from a fresh clone with
   an empty build folder at 12 threads (runs/011). The flow, the views and
   the own checks that read no sign-off output passed; the sign-off step was
   refused (a release run may not write the record), so DRC and sign-off's
   slacks are not of record. Slacks are the final stage's own report (setup
   at the slow corner, hold at the fast corner); its setup figure counts
   input budgets from an arrival without wire parasitics (runs/011, section
   3.3). The final database is byte-identical to the predicted one that
   passed `signoff run --release` outside the build.

.. [19] Release build of release 1.0: `RELEASE=1 RUN=012 make signoff` from a
   fresh clone with an empty build folder at 12 threads (runs/012). Its
   `signoff run --release` ends in SIGNOFF PASS (32 passed; frozen and
   levels not applicable), and every own layout check passes. Slacks are
   sign-off's (setup at the slow corner, hold at the fast corner, both
   modes); DRC is sign-off's main deck (590 rules). Every database is
   byte-identical to run 011's.

.. [20] The model and RTL of release 1.0 on the cases of release 1.1, before
   any RTL change; no layout (runs/013).

.. [21] Release 1.1 to the first ECO round, stopped in the second; slacks on
   that round's extracted parasitics with scan_en held, setup at the slow
   corner and hold at the fast one; DRC is the router's count, and one
   antenna net is left (runs/014).

.. [22] Record build of release 1.1: run 014's build folder continued with
   `RECORD=1 make signoff` at 12 threads (flow files of e052362) from the
   second ECO round; `signoff run --record` ends in SIGNOFF PASS (30
   passed; lock, frozen, levels and record not applicable; the lock check
   passes in a run of its own) and writes runs/signoff.csv, and every own
   layout check passes (runs/015). Slacks are sign-off's; DRC is sign-off's
   main deck and the kit's extra rules (862 rules).

.. [23] Release build of release 1.1: `RELEASE=1 RUN=016 make signoff` from a
   fresh clone of 9afb64d with an empty build folder at 12 threads
   (runs/016). Its `signoff run --release` ends in SIGNOFF PASS (32 passed;
   frozen and levels not applicable), its record check passes 21 of 21
   figures of run 015's record, and every own layout check passes. Every
   database is byte-identical to run 015's. Slacks are sign-off's; DRC is
   sign-off's main deck (590 rules).

.. [24] Power analysis of run 016's layout, at the commit that adds it; no
   build of its own (runs/017).

.. [25] The clock tree stage alone, with three sets of clock buffers, on run
   016's placed database; power estimated at the workload, no timing
   recorded (runs/017, section 6).

.. [26] Release 1.2 from synthesis, stopped in the second ECO round when its
   machine was replaced; slacks on the first round's extraction as that
   round's report gives them, with scan_en free, paths not read; DRC is the
   number of antenna nets left (runs/018).

.. [27] Release 1.2 with the fix of the taken winner, from synthesis in an
   empty folder at 12 threads, and its record run: SIGNOFF FAIL on clock
   slew at the typical corner (11 pins) and two planted IR faults, the own
   clock check on port registers at the slow corner; power 62.20 mW.
   Slacks are sign-off's; DRC is the main deck's (runs/019).

.. [28] Release 1.2 with the fix of the taken winner and the clock ECO
   stage, from synthesis in an empty folder at 12 threads, and its record
   run: `signoff run --record` ends in SIGNOFF PASS (31 passed; frozen,
   levels and record not applicable) and writes runs/signoff.csv, and every
   own layout check passes; power 62.31 mW. Slacks are sign-off's; DRC is
   the main deck's (runs/020).
