===============================
release-1.0 - the first release
===============================

1. Run
======

Release 1.0 is commit ``ebeeffa``. It was built in a fresh
clone whose build folder had been empty for run ``signoff-02`` at the same
sources but the fill's grid snap, so the release rebuilt only the GDS stage.
The commands and their times were as follows.

======================================================  ==========  =============
Command                                                 Result      Time
======================================================  ==========  =============
``make signoff SIGNOFF_FLAGS=--record`` at 7aba6ab      signoff-02  about 65 min
``make gds build/flow/6_final_db.odb`` at ebeeffa       pass        9 min
``signoff run signoff/cachalot.toml --release``         PASS        about 60 min
``make own-checks check-floorplan``                     pass        7 min
``make handoff``                                        pass        3 min
======================================================  ==========  =============

The first command ran from an empty build folder. The sign-off runs used
12 cores (``-j 12``).

2. Result
=========

The release run ended as follows, with the release bars applied
(``report.json``: verdict PASS, release true, nothing left out):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2653 s
   PASS  lvs          26 of 26 items passed, 2978 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cachalot: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release's figures are given below. Slack is in ns and is the worst over
the slow, typical and fast corners, at the corner named.

==================================  ======================================
Figure                              Release 1.0
==================================  ======================================
Setup slack, func and mbist         +0.662 (slow)
Setup slack, shift and capture      +0.301 (slow)
Hold slack, func and mbist          +0.078 (fast)
Hold slack, shift and capture       +0.084 (fast)
core_clk arrival, skew              2.59 ns mean at slow, 0.239 ns skew
Virus power                         79.43 mW (macros 44.2, clock 9.4)
IR drop                             VDD 0.711% (8.54 mV), VSS 0.577%
DRC                                 0 markers, 591 rules and density
LVS                                 clean, 26 items
Mutants                             30 of 30, control 19 of 20
Coverage                            98.4% of lines, 97.4% of branches
Cells                               33,794 logic cells, 8,517 registers
Die and core                        2,993.76 um and 2,147.04 um square
==================================  ======================================

The project's own checks passed: scan shift through all eight chains, reset
without unknown control outputs, core clock insertion and skew at both
corners, the IR hot-spot list, and the floorplan and pinout checks. The
hand-off views were written to ``build/handoff`` (GDS, LEF, Liberty and SPEF
at three corners, netlists with and without physical cells, SDC of each
mode).

3. Not checked here
===================

The kit's extra DRC rules were not run, as the sign-off does at a release of
a block over 10,000 cells. The 936 Pad.fR markers where each bond pad meets
its I/O cell lie inside the kit's cells and were not counted. The fill is not
in the database, so no timing figure includes its capacitance. The release
reused the clean checkout's synthesis and layout database of ``signoff-02``,
whose final DEF a separate build from the same sources reproduced byte for
byte; only the GDS stage was rerun for the fill's grid snap.
