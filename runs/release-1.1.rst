====================================================
release-1.1 - the BIST-start race fixed by an ECO
====================================================

1. Run
======

Release 1.1 is commit ``0ca182f``. It was checked out into a fresh clone
with an empty build folder, and the commands below ran there.

==================================================================  ==============================  ========
Command                                                             Result                          Time
==================================================================  ==============================  ========
``make signoff SIGNOFF_FLAGS=--record``, first, empty build folder  1.0 PASS, 1.1 run lost (below)  41 min
``signoff run signoff/cachalot_eco1.toml --release``                PASS, 32 checks                 39 min
``signoff run signoff/cachalot_eco1_extra.toml --only drc``         PASS, 0 markers                  106 min   
``make signoff SIGNOFF_FLAGS=--record``, second, same checkout      both PASS, own checks pass      36 min     
``make handoff``                                                    pass, views of the ECO layout    1 min       
==================================================================  ==============================  ========

The first ``make signoff`` built both layouts in 11 minutes (release 1.0
from its RTL, then the ECO on its routed database) and started the two whole
sign-offs side by side with ``-j 6`` each. Once they had started, the release
run of the ECO configuration (``-j 4``) and the run of the kit's extra DRC
rules on the ECO's GDS (``-j 2``) started beside them. Thirteen minutes
later the machine ran out of memory and the kernel killed the ECO
configuration's whole sign-off (about 10 GB). Release 1.0's run ended SIGNOFF
PASS (29 checks, record written), and the project's own checks passed on both
layouts but the IR hot-spot list of the ECO, which found no voltage files and
failed, so the command failed. The release run, which had the same inputs,
was not touched. The second ``make signoff`` in the same checkout rebuilt
nothing, since no input had changed, and ran both whole sign-offs and all own
checks again with nothing else on the machine.

2. Result
=========

The second ``make signoff`` ended with both configurations passing and every
own check passing on both layouts (exit status 0):

.. code-block:: text

   cachalot: SIGNOFF PASS cachalot: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   cachalot_eco1: SIGNOFF PASS cachalot_eco1: 31 passed; not applicable: rebuilt, levels, record

The ECO configuration's run, with the items that only it has:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 153 s
   PASS  frozen       7 of 7 items passed, 260 s
   PASS  drc          3 of 3 items passed, 1488 s
   PASS  lvs          26 of 26 items passed, 2008 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 32 s

The release run of the ECO configuration, with the release bars applied
(``report.json``: verdict PASS, release true):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1503 s
   PASS  lvs          26 of 26 items passed, 2301 s
   PASS  faults       1 of 1 items passed, 32 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cachalot_eco1: 32 passed; not applicable: rebuilt, levels

Both ``--record`` runs wrote ``runs/signoff.csv``, which came out equal to
the committed file (the ECO's rows from run eco-record, 1.0's from
signoff-02), so the release commit's file is that of this run. The own checks
of each layout: the eight scan chains of 1,064 or 1,065 flops found and
shifted clean in the final netlist (and two damaged netlists caught), no
unknown control output after reset from an all-X start, core clock insertion
2.70 ns and skew 0.23 ns at slow, 1.25 ns and 0.16 ns at fast (release 1.0:
2.69, 0.23, 1.24, 0.15), the IR hot-spot list (worst VDD 8.55 mV at the core
clock's root buffer), and the floorplan and pinout checks.

3. Figures
==========

The release's figures are given below. Slack is in ns and is the worst over
the slow, typical and fast corners, at the corner named. ``runs/eco-01.rst``
compares them with release 1.0.

==================================  ======================================
Figure                              Release 1.1
==================================  ======================================
Setup slack, func and mbist         +0.661 (slow)
Setup slack, shift and capture      +0.301 (slow)
Hold slack, func and mbist          +0.078 (fast)
Hold slack, shift and capture       +0.084 (fast)
Same with the fill, drawn-fill      +0.50, +0.03, +0.05, +0.07
estimate (fill-timing-01)
Virus power                         79.51 mW (macros 44.2, clock 9.5)
IR drop                             VDD 0.713% (8.55 mV), VSS 0.580%
DRC                                 0 markers, 591 rules and density
LVS                                 clean, 26 items
ECO size                            253 cells added, 62 removed, 0 moved,
                                    503 nets rerouted
Mutants                             30 of 30, control 19 of 20
Coverage                            98.4% of lines, 97.4% of branches
Cells                               33,713 logic cells, 8,517 registers
Die and core                        2,993.76 um and 2,147.04 um square
==================================  ======================================

4. Not checked here
===================

* The first ``make signoff`` did not complete: its ECO run was killed for
  memory and its IR hot-spot list failed for want of that run's files. The
  second run in the same checkout reused the first run's layouts, so the
  layouts were built once from the empty build folder.
* The fill timing is an estimate from the drawn fill, not an extraction of
  the filled layout (``runs/fill-timing-01.rst``).
* The kit's extra rules (292, ``signoff/cachalot_eco1_extra.toml``) ran
  once on the release 1.1 GDS and gave no marker. By rule, the markers in
  the kit's own cells were Pad.fR_M2 497, Pad.fR_M3 83, Pad.fR_M4 83,
  Pad.fR_M5 83, Pad.fR_TM1 83 and Pad.fR_TM2 107, all where a bond pad
  (bondpad_70x70) meets its I/O pad cell (sg13g2_IOPad*).
* The 936 Pad.fR markers where each bond pad meets its I/O cell lie inside
  the kit's cells and were not counted, in every DRC run.
