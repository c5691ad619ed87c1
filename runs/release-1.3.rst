=================================================================
release-1.3 - the 125 MHz spare-cell base signed off
=================================================================

1. Run
======

The build commit is ``c68c941``. It was cloned into a fresh folder with an
empty build folder, and ``make signoff SIGNOFF_FLAGS=--record`` ran there.
Its new rows of ``runs/signoff.csv`` were committed alone as ``6113829``,
and the clone was moved to that commit for the hand-off, the release run,
the fill timing and the extra DRC rules, so that the release run read the
committed record. The release commit adds this record and the other
records of the release on top (``runs/``, ``README.rst`` and ``doc/``
only): ``git diff --stat c68c941`` at the release commit lists no other
folder. The build commit holds every build fix, among them the make rule
that keeps the inner makes apart under ``make -j``.

==================================================================  ===========================  ===========
Command                                                             Result                       Time
==================================================================  ===========================  ===========
``make signoff SIGNOFF_FLAGS=--record``, empty build folder         four PASS, own checks pass   96 min
``make handoff``                                                    views of 1.1, 1.2 and 1.3    3 min
``signoff run signoff/cachalot_125mhz_spare.toml --release -j 6``   PASS, 31 checks              32 min
``make spare-fill-timing``                                          every endpoint at or above   7 min
                                                                    zero (run fill-timing-03)
``make spare-extra-drc SIGNOFF_JOBS=4``                             0 markers, 863 rules         57 min
==================================================================  ===========================  ===========

``make signoff`` started at 16:14. It rebuilt the four layouts one after
another (to 16:38), signed off release 1.0 and the release 1.1 ECO side by
side (16:38 to 17:09), started the grade when 1.0 ended and the base when
1.1 ended (17:07 to 17:42), and ran the own checks of all four layouts (to
17:50). Memory in use on the machine, sampled every 5 s into
``build/signoff/memory.log``, peaked at 33.36 GB of 48 GB at 17:23, with the
grade's and the base's runs side by side. No run was lost.

The clone had no copy of the locked limits' originals beside it, so the
sign-off's ``lock`` check had nothing to compare in these four runs and
reported itself not applicable. ``signoff lock`` was run in the clone once
the originals were placed beside it (``LOCK PASS``: 0 of 4 locked files
missing or changed), and the release run compares them (section 4).

2. Verdicts
===========

.. code-block:: text

   cachalot: SIGNOFF PASS cachalot: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   cachalot_eco1: SIGNOFF PASS cachalot_eco1: 30 passed; not applicable: lock, rebuilt, levels, record
   cachalot_125mhz: SIGNOFF PASS cachalot_125mhz: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   cachalot_125mhz_spare: SIGNOFF PASS cachalot_125mhz_spare: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   memory: peak 33.36 GB in use at 17:23:45

The own checks passed on all four layouts: scan shift through all eight
chains, no unknown control output after reset, core clock insertion and
skew at both corners, the IR hot spots, the floorplan and pinout check, the
reset report of the grade and the base, and the spare check of the base on
its placed and its final layout, each with its damaged-input test.

Release 1.0, 1.1 and 1.2 are as they were. The final DEFs of the four
layouts have these SHA-256 sums, and the first three equal those of the
build of release 1.2 in a clone of its own (``runs/release-1.2-defs.rst``):

====================  ===========================
Layout                Final DEF, SHA-256 (start)
====================  ===========================
1.0                   ``84cbeed7dcb84584``
1.1 ECO               ``60d25042651cbc69``
1.2 grade             ``8aad24f1deffdfec``
1.3 base              ``6e46f37097ff2f5a``
====================  ===========================

Their sign-off figures are those of run release-1.2 to the last digit, and
the ``--record`` run's change to ``runs/signoff.csv`` adds the 17 rows of
``cachalot_125mhz_spare`` and leaves every other row as it was
(``git show --stat 6113829``: 17 insertions, no deletion). The base's own
figures equal those of the working-tree build of run spare-03, whose final
DEF has the same sum.

3. Figures of the base
======================

The base's figures are given in the table below beside those of the
125 MHz grade from the same run. Slack is in ns; mbist gave the figures of
func, and capture those of shift.

===========================================  ==================  ==================
Figure                                       1.2 grade           1.3 base
===========================================  ==================  ==================
Setup, func and mbist, slow / fast           +0.490 / +4.907     +0.384 / +5.005
Hold, func and mbist, slow / fast            +0.270 / +0.065     +0.301 / +0.070
Setup, shift and capture, slow / fast        +2.912 / +6.591     +3.061 / +6.747
Hold, shift and capture, slow / fast         +0.270 / +0.065     +0.301 / +0.070
Clock insertion / skew, slow (own check)     2.98 / 0.40 ns      3.10 / 0.47 ns
Clock insertion / skew, fast (own check)     1.31 / 0.18 ns      1.36 / 0.20 ns
Logic cells (synthesis)                      34,201              33,911
Cell area (sign-off, spares included)        0.938 mm2           0.978 mm2
Spare cells, area                            none                2,870, 34,592 um2
Spare area over the logic's                  -                   3.67%
Utilization at global placement              51.35%              52.09%
Wire length                                  3,861 mm            4,048 mm
Virus power                                  88.27 mW            92.03 mW
Clock power                                  12.22 mW            14.34 mW
Leakage                                      16.2 uW             16.8 uW
Static IR drop, VDD / VSS                    0.787% / 0.630%     0.800% / 0.661%
Coverage, lines / branches                   98.443% / 97.381%   98.444% / 97.390%
Mutants, all / control                       30 of 30, 19/20     30 of 30, 19/20
===========================================  ==================  ==================

The base has 205 spare groups: 410 inverters, 410 NAND2, 205 each of NOR2,
``a21oi``, ``o21ai``, 2:1 multiplexer, XOR2, ``buf_4`` and ``dfrbpq_1``,
410 tie-low and 205 tie-high cells, 2,870 cells in all. Every standard cell
of the final layout lies within 98.9 um of the centre of a complete group.
The spares' leakage is 0.42 uW, and their internal power 1.36 mW, all of it
in the spare flops' clock pins (run spare-03, same layout). The eight
revision tie pairs stand at (1645.92, 2082.78) to (1661.28, 2090.34) um, and
``ID`` reads 0xCA0C0001 in every bench run.

The worst IR drop is 9.60 mV (0.800%) on VDD at (1497, 1578) um beside the
state cache, and 7.93 mV (0.661%) on VSS at (1712, 1792) um. The core reset
tree report of the base passed, as the grade's.

The base's worst setup path, at the slow corner in func and mbist, is the
read of ``u_hash0_lo`` into its BIST capture register
``u_mbist.hash0_lo_capture_q[16]``: 6.93 ns of SRAM access, with the SRAM's
clock pin reached 0.225 ns after the capture register's clock pin. On the
grade the worst path is the same kind of read of ``u_hash1_hi``, with the
SRAM clocked 0.145 ns after its capture register, and +0.490 ns. The base's
tree is 0.12 ns deeper at the slow corner (3.10 against 2.98 ns of
insertion), with 205 more sinks in the spare flops; the 0.106 ns lost is of
the order of the 0.08 ns by which the SRAM's clock pin falls further behind
its capture register. This names the path, not a proof that the spare
flops alone cause it.

With the drawn fill (run fill-timing-03, in this clone on the released
layout) every endpoint stays at or above zero: worst setup +0.202 ns (func
and mbist, slow), +2.799 ns (shift and capture, slow), worst hold +0.097 ns
(fast) and +0.308 ns (slow).

4. Release run
==============

``signoff run signoff/cachalot_125mhz_spare.toml --release -j 6`` ran in the
clone at commit ``6113829``, with the committed ``runs/signoff.csv``, its
own ``--out`` and the locked limits' originals beside the clone, from 17:59
to 18:31, beside the fill timing and the extra DRC rules.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        78 of 78 items passed, 630 s
   PASS  gatesim      24 of 24 items passed, 1161 s
   PASS  mutants      2 of 2 items passed, 1348 s
   PASS  drc          3 of 3 items passed, 1810 s
   PASS  lvs          26 of 26 items passed, 1818 s
   PASS  faults       2 of 2 items passed, 70 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cachalot_125mhz_spare: 31 passed; not applicable: frozen, rebuilt, levels

5. Hand-off
===========

``make handoff`` wrote the views of the release 1.1 layout into
``build/handoff``, of the grade into ``build/handoff/125mhz`` and of the
base into ``build/handoff/125mhz_spare``: the GDS, the LEF abstract, the
netlist with and without physical cells, Liberty timing views at the slow,
typical and fast corners, each written in a session of its own, SPEF at
each corner, the constraints with the core clock at 8.0 ns and 0.24 ns of
uncertainty, and ``spare_map.txt``, 2,870 spare cells with group, kind,
instance, cell, lower-left corner and orientation.

6. Extra DRC rules
==================

The kit's extra DRC rules ran on the base's GDS in the same clone, apart
from ``make signoff``, with ``signoff run
signoff/cachalot_125mhz_spare_extra.toml --only drc -j 4`` (``make
spare-extra-drc``), from 18:01 to 18:58: 0 markers over 863 rules, as on
the GDS of release 1.2 (run extra-drc-12). A first start, together with
the fill timing, stopped before the sign-off ran, when both makes wrote
the same content stamp at once (run extra-drc-13).

7. Not checked
==============

* The sign-off's ``lock`` check was not applicable in the four runs of
  ``make signoff``, which ran without the locked originals beside the clone
  (section 1).
* The hand-off views were written but not read back by another tool.
* The fill timing is an estimate with the fill taken as grounded, not an
  extraction of the filled layout.
