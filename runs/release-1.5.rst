=================================================================
release-1.5 - revision B of the 125 MHz part signed off
=================================================================

1. Run
======

The build commit is ``96966d5``. It was cloned into a fresh folder with an
empty build folder and the locked limits' originals beside it, and ``make
signoff SIGNOFF_FLAGS=--record`` ran there. Its new rows of
``runs/signoff.csv`` were committed alone as ``a41ba12``, and the clone was
moved to that commit for the hand-off and the release run, so that the
release run read the committed record. The fill timing and the kit's extra
DRC rules ran in the same clone on the release build's GDS, apart from
``make signoff``. The release commit adds this record and the other records
of the release on top (``runs/``, ``README.rst`` and ``doc/`` only).

A first start of the same command at ``2c22158`` was stopped in its layout
stage when the spare-cell map was found to leave out the spare gates, which
a fix of revision B must move; its build was deleted, and the run below
started from an empty folder.

The commands of the release are listed in the following table.

=========================================================================  ==============================  =======
Command                                                                    Result                          Time
=========================================================================  ==============================  =======
``make signoff SIGNOFF_FLAGS=--record``, empty build folder                six PASS, own checks pass       179 min
``make revb-fill-timing``                                                  every endpoint at or above      6 min
                                                                           zero (run fill-timing-05)
``make revb-extra-drc SIGNOFF_JOBS=4``                                     0 markers, 863 rules            71 min
                                                                           (run extra-drc-15)
``make handoff``                                                           views of 1.1 to 1.5, spare      6 min
                                                                           maps of the base, rev2 and
                                                                           revision B
``make revb-map``                                                          map and picture                 1 min
``signoff run signoff/cachalot_125mhz_revb.toml --release -j 6``           PASS, 31 checks                 37 min
=========================================================================  ==============================  =======

``make signoff`` started at 09:32:27. It rebuilt the six layouts one after
another and their syntheses (to 10:11), signed off release 1.0 and the
release 1.1 ECO side by side (10:11 to 10:48), started the grade when the
ECO ended (10:44), the base when 1.0 ended (10:48), rev2 when the grade
ended (11:18) and revision B when the base ended (11:22 to 12:07), and ran
the own checks of all six layouts to 12:31. The memory in use peaked at
42.20 GB at 10:29:03, while the first start of the extra DRC rules and the
fill timing shared the machine with the sign-off runs of 1.0 and the ECO;
that start was stopped then, and after it the peak was 38.94 GB (11:42:42,
the second start of the extra rules beside the runs of rev2 and revision
B). No run was lost.

2. Verdicts
===========

All six configurations ended SIGNOFF PASS, and every own check passed on
all six layouts, as the following lines of the run's log give.

.. code-block:: text

   cachalot: SIGNOFF PASS cachalot: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   cachalot_eco1: SIGNOFF PASS cachalot_eco1: 31 passed; not applicable: rebuilt, levels, record
   cachalot_125mhz: SIGNOFF PASS cachalot_125mhz: 30 passed; not applicable: frozen, rebuilt, levels, record
   cachalot_125mhz_spare: SIGNOFF PASS cachalot_125mhz_spare: 30 passed; not applicable: frozen, rebuilt, levels, record
   cachalot_125mhz_rev2: SIGNOFF PASS cachalot_125mhz_rev2: 31 passed; not applicable: rebuilt, levels, record
   cachalot_125mhz_revb: SIGNOFF PASS cachalot_125mhz_revb: 30 passed; not applicable: frozen, rebuilt, levels, record
   revision B: scan chains: PASS, SCAN SHIFT PASS, RESET XPROP PASS, clock check: PASS,
   ir hotspots: PASS, reset report: PASS, spare check: PASS (placed and final),
   floorplan check passed, spare clocks pass in func, shift, mbist and capture,
   FRAME COUNT PASS
   memory: peak 42.20 GB in use at 10:29:03

``runs/signoff.csv`` gained 17 rows for ``cachalot_125mhz_revb`` and kept
every other row. Revision B reads ``ID`` 0xCA0C0010 in every bench run, and
the fault that sets the revision to 0x11 fails the ID read.

The final DEFs of releases 1.0 to 1.4 keep the sums of run release-1.4,
and revision B's is new, as the following table gives (first 16 hex digits
of SHA-256).

====================  ===========================
Layout                Final DEF
====================  ===========================
1.0                   ``84cbeed7dcb84584``
1.1 ECO               ``60d25042651cbc69``
1.2 grade             ``8aad24f1deffdfec``
1.3 base              ``6e46f37097ff2f5a``
1.4 rev2              ``e577259b7e7efca8``
1.5 revision B        ``7e368b7925fb5e17``
====================  ===========================

3. Figures of revision B
========================

Revision B's figures are given beside those of the grade and the base in
the following table (slack in ns; the grade's and the base's from run
release-1.4). Clock buffers and clock wire are counted on each final
database as the cells named by the tree builder and the routed length of
the nets marked as clock.

==========================================  ===============  ===============  ===============
Figure                                      Grade (1.2)      Base (1.3)       Revision B
==========================================  ===============  ===============  ===============
setup, func and mbist, slow / fast          +0.490 / +4.907  +0.384 / +5.005  +0.578 / +4.983
setup, shift and capture, slow / fast       +2.912 / +6.591  +3.061 / +6.747  +3.528 / +6.958
hold, every mode, slow / fast               +0.270 / +0.065  +0.301 / +0.070  +0.215 / +0.051
insertion and skew, slow (own check)        2.98, 0.40       3.10, 0.47       3.03, 0.51
insertion and skew, fast (own check)        1.31, 0.18       1.36, 0.20       1.33, 0.20
virus power, mW                             88.27            92.03            87.39
clock power, mW                             12.22            14.34            11.06
IR drop, VDD / VSS                          0.787% / 0.630%  0.800% / 0.661%  0.772% / 0.623%
logic cells (sign-off)                      34,201           33,911           33,793
spare cells                                 -                2,870            2,236
spare area share of the final logic         -                3.67%            3.49%
chain lengths                               1,064 / 1,065    1,064 / 1,065    1,090 / 1,091
utilization at global placement             51.35%           52.09%           52.01%
wire length, mm                             3,861            4,048            4,099
clock buffers (final layout)                1,780            2,046            3,028
clock wire, mm (final layout)               287.9            321.5            339.4
==========================================  ===============  ===============  ===============

Of revision B's 3,028 clock buffers, 362 lie behind the 52 spare gates and
draw nothing while the gates are off. The spare gates draw 0.097 mW and the
spare flops 0.023 mW. The clock power meets the target of 12.75 mW with
1.69 mW to spare.

The spare figures of the final layout are: 208 groups and 52 gates of four
groups each, 32,928 um2 of spares, 3.49% of the final logic's 0.945 mm2
(3.73% of the placed logic's 0.884 mm2). The nearest spare of each kind
lies at most 98.5 um from any standard cell (a diode; inv 96.6, nand2 95.1,
a21oi 94.7, o21ai 94.9, mux2 94.9, buf4 94.6, dff 94.8, tielo 95.5, tiehi
97.2), against 109.25 um (5% inside the 115 um bound), and a second one at
most 198.3 um (a multiplexer), against 200 um. The revision pairs stand
4.8, 11.4, 16.2, 20.2, 6.5, 9.2, 9.2 and 5.7 um from the readers of bits 0
to 7. Every spare flop is on one of the eight chains (1,090 or 1,091 flops,
8,726 in all, 54.6 us a load), on the core reset tree (3,772 pins, 542
buffers) and behind a spare gate, and the spare flops have a ``core_clk``
arrival in all four modes (``make revb-spare-clocks``). The nearest spare
cell to the clock trunk stands 18.9 um from it.

.. image:: ../doc/images/layout_revb.png
   :width: 400
   :alt: revision B with its spare groups and gates marked

The picture (``make revb-map``) is revision B's final GDS with each spare
group and gate as a yellow box.

4. Cases of the scheme
======================

Each case of the work order's section 2 is closed on revision B as the
following table gives. The rows ``base13:*`` of ``tb/pending`` stay for
releases 1.3 and 1.4.

=====  ==========================================  ===============================================
Item   Case                                        Revision B
=====  ==========================================  ===============================================
2.1    spare flops on the chains, on the core      closed: 208 on the chains, balanced within one
       reset tree                                  flop; every one on a reset_tree_core buffer
2.2    spare flops behind gates, clock power       closed: 52 gates of four groups, enables held
                                                   at 1 for timing; 11.06 mW against 12.75 mW; a
                                                   trial turned a gate on (run revb-trial-01)
2.3    antenna diodes                              closed: one in every group
2.4    revision pairs within 30 um of readers      closed: at most 20.2 um
2.5    reach per kind, 5% inside the bound         closed: at most 98.5 um against 109.25 um
2.6    area share 2% to 4%                         closed: 3.49% (final), 3.73% (placed)
2.7    one corridor definition                     closed: flow/clock_trunk.tcl, 18.9 um clearance
2.8    the spare check on placed and final         closed: make revb-check, revb-own-checks,
                                                   each new rule shown failing once
=====  ==========================================  ===============================================

5. Fill timing and extra DRC
============================

``make revb-fill-timing`` (6 minutes, run fill-timing-05) timed every
endpoint of the release build with the drawn fill's capacitance, with
revision B's own constraints. Every endpoint stays at or above zero in
every mode at both corners:

.. code-block:: text

   mode     corner check endpoints  slack_ns   fill_ns below_0 fill_below_0
   func     slow   setup     22854     0.538     0.338       0            0
   func     fast   hold      22591     0.034     0.079       0            0
   shift    slow   setup     22849     3.662     3.356       0            0
   shift    fast   setup     22849     6.894     6.770       0            0
   (mbist as func, capture as shift)

The fill adds 168.9 pF on 52,293 nets. The slack without fill is the
estimate's own timing of the routed layout, not the sign-off's.

``make revb-extra-drc`` ran the kit's extra rules on revision B's GDS of
the same clone: 0 markers over 863 rules, 71 minutes (run extra-drc-15).

6. Open
=======

* ``revb:control_mutants``: 18 of 20 control mutants, as rev2; the
  ``FRAME_COUNT`` survivor is caught by ``make revb-frame-count``.
* ``revb:reach_straight``: reach is a straight line; routes around the
  macros are not measured.
* The spare flops widen the core reset tree's leaves (worst slew 0.307 ns,
  the base's 0.152 ns).

7. Continuous integration
=========================

``.ci/run`` ran in a fresh clone of ``fa74c91`` (the build commit with
run records only on top) with an empty ``HOME`` and an empty build folder,
and passed in 949 s (15.8 min). It ran while the release's ``make signoff``
ran its own checks, so not on the machine alone. Its ``make test`` made the
shared sources and netlists and then ran four legs side by side, whose
times were as follows.

=========  ======  =====================================================================
Leg        Time    Targets
=========  ======  =====================================================================
function   488 s   model tests, function checks with mutants and coverage of 1.0 and 1.1
release    213 s   1.0 placed, flow checks, equivalence, early sign-off, floorplan check
base       499 s   the grade and the base placed with the same checks, the base's bench
                   at 8.0 ns and spare check
revb       899 s   revision B's bench with mutants, frame-count test, placement, flow
                   checks, spare clocks, equivalence, early sign-off, floorplan and spare
                   checks; rev2's mutants and frame-count test
=========  ======  =====================================================================

An earlier run at ``7ba21d0``, beside a whole sign-off and a trial
sign-off in the working tree, passed in 985 s with the legs at 525, 247,
555 and 945 s. The revision B leg sets the time, and within it the two
mutant runs take about ten minutes.
