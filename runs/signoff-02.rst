=================================================
signoff-02 - whole sign-off from a clean checkout
=================================================

1. Run
======

``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` ran in a fresh clone
at commit 7aba6ab with an empty build folder: synthesis, the layout to a GDS
with seal ring and fill (power grid of ``tm2-01`` and ``ir-02``, fill of
``fill-02`` before its grid snap), the whole sign-off with ``--record``, then
the project's own checks and the floorplan check. The final DEF was the same,
byte for byte, as the one built in the working tree from the same sources.
The sign-off took 47 minutes at 12 cores, most of it in lvs (2,845 s) and
drc (2,444 s), which ran side by side.

2. Result
=========

The run ended SIGNOFF FAIL with 28 checks passed and only drc failed:

.. code-block:: text

   FAIL  drc          3 of 13 items passed, 2444 s
         fail rule/metal2_filler_Offgrid: 343 of '3.1 metal2_filler_Offgrid: metal2_filler layer is Offgrid ...
         fail rule/metal5_filler_Offgrid: 614 of '3.1 metal5_filler_Offgrid: metal5_filler layer is Offgrid ...
         fail pending/rule/GFil.g: nothing fails under the pending row cachalot:drc:rule/GFil.g: remove the row
         (the same for M1.j, M2.j, M2Fil.h, M3Fil.h, M4Fil.h, M5Fil.h and TM2.bR)
   PASS  lvs          26 of 26 items passed, 2845 s
   SIGNOFF FAIL cachalot (not signed off): 28 passed; failed: drc

Every density rule and TM2.bR passed, so the eight rows of
``signoff/pending`` were removed. The new misses were fill pieces with
vertices off the 5 nm drawing grid: on Metal2 where the fill was cut along
diagonal necks, and on Metal5 where it was clipped at the pad ring's and the
seal ring's slanted edges. The fill script now cuts by rectilinear extents,
snaps the fill to the grid, drops any piece that the snap spoils and stops
on a piece off the grid (commit ebeeffa). The release run judges that
fill.

The figures of the other checks are compared below with ``signoff-01``.

======================================  ====================  ====================
Figure                                  signoff-01            signoff-02
======================================  ====================  ====================
Worst setup slack, func and mbist       +0.372 (any mode)     +0.662 ns (slow)
Worst setup slack, shift and capture    +0.372 (any mode)     +0.302 ns (slow)
Worst hold slack, func and mbist        +0.068 ns             +0.078 ns (fast)
Worst hold slack, shift and capture     +0.068 ns             +0.084 ns (fast)
Virus power                             30.6 mW               79.4 mW
IR drop, VDD                            0.346%                0.711% (8.54 mV)
IR drop, VSS                            0.297%                0.577% (6.92 mV)
Mutants, all and control                29/30, 19/20          30/30, 19/20
Line and branch coverage                98.4%, 97.4%          98.4%, 97.4%
LVS                                     clean                 clean
DRC                                     8 rules               2 rules (off grid)
======================================  ====================  ====================

The shift and capture setup paths start at ``rst_n``, whose test-mode input
delay the tester's port budget sets; the func setup path is the arc bank's
read data into the arc fetcher. The hold paths are ``ring_din`` into the ring
shift register (func, mbist) and a score-buffer address (shift, capture).
The higher power and drop come from the new virus, whose window is one
emitting pass with both token tables and the score read busy in 98 to 100%
of its cycles.

The own checks passed: eight chains of 1,064 or 1,065 flops shift clean,
no control output is unknown after reset, the core clock's insertion is
2.69 ns (slow) and 1.24 ns (fast) with a spread of 0.23 and 0.15 ns over
7,780 pins, the IR hot-spot list was written, and the floorplan and pinout
checks passed. ``runs/signoff.csv`` holds the 17 figures that ``--record``
wrote.

3. Not checked here
===================

The kit's extra rules were not run, as at a release of a block over 10,000
cells. The 936 Pad.fR markers where each bond pad meets its I/O cell are
inside the kit's cells and were not counted. The fill is not in the database,
so no timing figure includes its capacitance.
