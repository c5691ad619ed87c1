=================================================================
release-1.4 - revision 0x02 of the spare-cell base signed off
=================================================================

1. Run
======

The build commit is ``eac75b6``. It was cloned into a fresh folder with an
empty build folder and the locked limits' originals beside it, and ``make
signoff SIGNOFF_FLAGS=--record`` ran there. Its new rows of
``runs/signoff.csv`` were committed alone as ``9df3fc1``, and the clone was
moved to that commit for the hand-off, the release run, the map, the fill
timing and the extra DRC rules, so that the release run read the committed
record. The release commit adds this record and the other records of the
release on top (``runs/``, ``README.rst`` and ``doc/`` only).

Two earlier starts of the same command were stopped in their layout stage,
one at ``5d7eda5`` and one at ``8bc1406``, when the working tree's whole
sign-off of rev2 found a fault keyed on a line that the clean test prints
too and a coverage figure below the base's (run rev2-eco-01). Their builds
were deleted, and the run below started from an empty folder.

=======================================================================  ===========================  =======
Command                                                                  Result                       Time
=======================================================================  ===========================  =======
``make signoff SIGNOFF_FLAGS=--record``, empty build folder              five PASS, own checks pass   148 min
``make handoff``                                                         views of 1.1 to 1.4, rev2's  5 min
                                                                         spare-cell map
``signoff run signoff/cachalot_125mhz_rev2.toml --release -j 6``         PASS, 32 checks              35 min
``make rev2-map``                                                        map and pictures             1 min
``make rev2-fill-timing``                                                every endpoint at or above   6 min
                                                                         zero (run fill-timing-04)
``signoff run signoff/cachalot_125mhz_rev2_extra.toml --only drc -j 4``  0 markers, 863 rules         64 min
=======================================================================  ===========================  =======

``make signoff`` started at 01:04:57. It rebuilt the five layouts one after
another, rev2 last by metal alone on the base's final layout, and rev2's
synthesis (to 01:40), signed off release 1.0 and the release 1.1 ECO side by
side (01:40 to 02:14), started the grade when 1.0 ended, the base when 1.1
ended and rev2 when the grade ended (02:11 to 03:17), and ran the own checks
of all five layouts (to 03:33). Memory in use on the machine, sampled every
5 s into ``build/signoff/memory.log``, peaked at 40.58 GB of 48 GB at
01:56:33. At that time a run of the kit's extra DRC rules on the working
tree's copy of rev2 (about 6 GB, started at 01:21) shared the machine. It
was stopped at 01:58 to keep the release's runs within the memory, and
from then to the end the peak was 30.98 GB (02:32:31, the grade's and the base's runs side by side).
No run was lost.

2. Verdicts
===========

.. code-block:: text

   cachalot: SIGNOFF PASS cachalot: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   cachalot_eco1: SIGNOFF PASS cachalot_eco1: 31 passed; not applicable: rebuilt, levels, record
   cachalot_125mhz: SIGNOFF PASS cachalot_125mhz: 30 passed; not applicable: frozen, rebuilt, levels, record
   cachalot_125mhz_spare: SIGNOFF PASS cachalot_125mhz_spare: 30 passed; not applicable: frozen, rebuilt, levels, record
   cachalot_125mhz_rev2: SIGNOFF PASS cachalot_125mhz_rev2: 31 passed; not applicable: rebuilt, levels, record
   memory: peak 40.58 GB in use at 01:56:33

The own checks passed on all five layouts: scan shift through all eight
chains, no unknown control output after reset, core clock insertion and
skew at both corners, the IR hot spots, the floorplan and pinout check, the
reset report of the grade, the base and rev2, the spare check of the base
on its placed and its final layout and of rev2 with its used spares, each
with its damaged-input test, rev2's GDS comparison below Metal1 with the
base, and rev2's frame-count test with the base's counter failing it.

Releases 1.0 to 1.3 are as they were. The final DEFs have these SHA-256
sums, the first four equal to those of run release-1.3:

====================  ===========================
Layout                Final DEF, SHA-256 (start)
====================  ===========================
1.0                   ``84cbeed7dcb84584``
1.1 ECO               ``60d25042651cbc69``
1.2 grade             ``8aad24f1deffdfec``
1.3 base              ``6e46f37097ff2f5a``
1.4 rev2              ``e577259b7e7efca8``
====================  ===========================

Their sign-off figures are those of run release-1.3, and the ``--record``
run's change to ``runs/signoff.csv`` adds the 17 rows of
``cachalot_125mhz_rev2`` and leaves every other row as it was
(``git show --stat 9df3fc1``: 17 insertions, no deletion).

3. Figures of rev2
==================

Run rev2-eco-01 gives rev2's figures beside the base's from this run, with
the spares used, the nets routed again and the wire added. In short, every
slack, the clock tree, the power (92.031 mW against 92.028 mW) and the IR
drop (0.800% on VDD, 0.661% on VSS) equal the base's within 1 ps, 0.01 mW
and 0.001%. No cell is added, removed, moved or resized, 55 nets are routed
again, and the design's wire grows by 3.7 mm (0.09%). ``ID`` reads
0xCA0C0002 in every bench run. The bench passes all twelve runs on rev2's
RTL and on its netlists, lines and branches reach 98.449% and 97.407% (the
base 98.444% and 97.390%), with the saturated arm of ``FRAME_COUNT``
excluded and covered by its own test, and the mutants give 30 of 30 and 18
of 20 (the base 19 of 20; see section 5).

Each fault of rev2's configuration failed as it must: with one fix taken
out, the bench failed for the release, ``ARCS``, ``BIST_CTRL`` and
``BUSY`` fixes and the frame-count test for the saturation, and a revision
of 0x03 failed the ID read.

With the drawn fill (run fill-timing-04, in this clone on the released
layout) every endpoint stays at or above zero: worst setup +0.202 ns (func
and mbist, slow), +2.799 ns (shift and capture, slow), worst hold
+0.097 ns (fast) and +0.308 ns (slow), as on the base.

4. Release run
==============

``signoff run signoff/cachalot_125mhz_rev2.toml --release -j 6`` ran in the
clone at commit ``9df3fc1``, with the committed ``runs/signoff.csv``, its own
``--out`` and the locked limits' originals beside the clone, from 03:34 to
04:08, beside the hand-off, the map, the fill timing and the extra DRC
rules.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  faults       6 of 6 items passed, 192 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cachalot_125mhz_rev2: 32 passed; not applicable: rebuilt, levels

Every check but ``rebuilt`` (no committed view is listed) and ``levels`` (no
hardened block) passed, among them ``lock`` against the locked originals
and ``record`` against the committed rows, with nothing open.

5. Open
=======

* Control mutants are 18 of 20 against the base's 19 of 20. The new
  survivor, the saturation condition of ``FRAME_COUNT``, shows only after
  65,535 frames, beyond the bench, and the sign-off's mutant check runs the
  bench alone (``tb/pending``, ``rev2:control_mutants``).
* The ARCS-clear flop is off the scan chains (``base13:spare_flop_scan``).
* The other open items of the base stay open (``tb/pending``, rows
  ``base13:*``).
* The inner make of rev2's own checks prints recipe-override warnings (run
  rev2-eco-01, section Notes).

6. Continuous integration
=========================

``.ci/run`` ran in a fresh clone of the release commit ``1378a4a`` with an
empty ``HOME`` and an empty build folder, and passed in 1,206 s (20.1 min),
on the machine alone. Its ``make test`` ran these legs: the model's tests,
the function checks with mutants and the coverage of release 1.0 and of the
1.1 sources, the layout through detailed placement of 1.0, the grade and
the base with the flow checks, equivalence, the early sign-off and the
floorplan checks of each, the base's function checks at 8.0 ns and its
spare check, and rev2's lock, design and bench checks at 8.0 ns with
mutants (``make rev2-mutants``) and its frame-count test. The grade's bench
was left out, since its sources are the base's but for the revision ties.
An earlier run at ``5d7eda5``, beside other work on the machine, passed in
1,322 s.

