==================================================
release-1.2 - the 125 MHz speed grade signed off
==================================================

1. Run
======

Release 1.2 is commit ``2bff50b``. It was checked out into a fresh clone
with an empty build folder, and the commands below ran there. Continuous
integration (``.ci/run`` with an empty ``HOME``) ran in a second fresh clone
of commit ``80d4855``, which differs from the release commit in a make rule
for ``make -j`` and in ``tools/README.rst`` only.

==================================================================  ===========================  ========
Command                                                             Result                       Time
==================================================================  ===========================  ========
``make signoff SIGNOFF_FLAGS=--record``, empty build folder         three PASS, own checks pass  83 min
``make handoff``                                                    views of 1.1 and the grade   2 min
``signoff run signoff/cachalot_125mhz.toml --release``              PASS, 31 checks              22 min
``.ci/run`` (``make test``), second clone                           pass                         11 min
``make grade-fill-timing`` (working tree, same final DEF)           every check at or above 0    41 min
==================================================================  ===========================  ========

``make signoff`` rebuilt the three layouts one after another (06:24 to
06:44), signed off release 1.0 and the release 1.1 ECO side by side (06:44
to 07:14), then the grade alone (07:14 to 07:44), and ran the own checks of
all three (to 07:47). The machine's memory in use, sampled every 5 s into
``build/signoff/memory.log``, peaked at 33.8 GB of 48 GB, with the first two
runs side by side, and at 20.7 GB with the grade's run alone. No run was
lost.

2. Verdicts
===========

.. code-block:: text

   cachalot: SIGNOFF PASS cachalot: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   cachalot_eco1: SIGNOFF PASS cachalot_eco1: 31 passed; not applicable: rebuilt, levels, record
   cachalot_125mhz: SIGNOFF PASS cachalot_125mhz: 30 passed; not applicable: frozen, rebuilt, levels, record
   memory: peak 33.78 GB in use at 06:59:13

Releases 1.0 and 1.1 gave the figures of run release-1.1 to the last digit,
and their final DEFs are byte for byte those of that release, so the grade's
settings left them as they were. The own checks passed on all three
layouts: scan shift through all eight chains, no unknown control output
after reset, core clock insertion and skew, the IR hot spots, and the
floorplan and pinout check. The grade's reset report passed too.
``runs/signoff.csv`` is this run's record, with the grade's rows added.

3. Figures of the grade
=======================

The grade's sign-off figures are given in the table below beside those of
release 1.1 from the same run. Slack is in ns.

===========================================  ================  ================
Figure                                       Release 1.1       125 MHz grade
===========================================  ================  ================
core_clk period in func and mbist            8.695 ns          8.0 ns
Setup, func and mbist, slow / fast           +0.661 / +5.480   +0.490 / +4.907
Hold, func and mbist, slow / fast            +0.268 / +0.078   +0.270 / +0.065
Setup, shift and capture, slow / fast        +0.301 / +5.736   +2.912 / +6.591
Hold, shift and capture, slow / fast         +0.224 / +0.084   +0.270 / +0.065
Clock insertion / skew, slow (own check)     2.69 / 0.23 ns    2.98 / 0.40 ns
Clock insertion / skew, fast (own check)     1.24 / 0.15 ns    1.31 / 0.18 ns
Virus power                                  79.51 mW          88.27 mW
Static IR drop, VDD / VSS                    0.713% / 0.580%   0.787% / 0.630%
Logic cells (synthesis)                      33,713            34,201
Cell area                                    0.901 mm2         0.938 mm2
Wire length                                  3,825 mm          3,861 mm
Bench cycles, workload run                   42,026            43,339
Mutants, all / control                       30 of 30, 19/20   30 of 30, 19/20
Coverage, lines / branches                   98.44% / 97.38%   98.44% / 97.38%
===========================================  ================  ================

The worst IR drop of the grade is 9.45 mV on VDD at (1276, 1508) um, between
``u_hash0_lo`` and ``u_state_cache``, and 7.56 mV on VSS at (1615, 1504) um,
the same region as release 1.1's. The virus runs at 8.0 ns, so its power
grows with the clock. The grade's core reset tree has 3,563 pins, 511
buffers and a depth of 4, a worst slew of 0.141 ns and 1.16 ns from the
multiplexer to the last pin at the slow corner (0.071 and 0.55 ns fast); in
the test modes ``rst_n`` reaches the last reset pin 13.85 ns after the clock
edge, 10 ns of it the tester's input delay, with 5.9 ns of slack.

With the drawn fill (run fill-timing-02) the grade's worst setup is
+0.439 ns in func and mbist and +2.788 ns in shift and capture, and its
worst hold +0.082 ns, all at or above zero.

4. Release run
==============

``signoff run signoff/cachalot_125mhz.toml --release -j 6`` ran in the same
clone after ``make signoff``, with the release bars, its own ``--out`` and
the record that ``make signoff`` had just written.

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cachalot_125mhz: 31 passed; not applicable: frozen, rebuilt, levels

5. Not checked
==============

The kit's extra DRC rules were not run on the grade's GDS, as at a release
of a block over 10,000 cells; they ran once on release 1.1's GDS. The fill
timing is an estimate, run on the working tree's build of the same final
layout rather than in the release clone. The hand-off views were written
but not read back by another tool.
