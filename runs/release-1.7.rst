======================================================================
release-1.7 - revision C's second layout signed off within clock power
======================================================================

1. Run
======

The build commit is ``19d7121``. It was cloned into a fresh folder with an
empty build folder and the locked limits' originals beside it, and ``make
revc-signoff SIGNOFF_FLAGS=--record`` ran there: revision C's synthesis
with the revision ties at 0x30, its layout with the SRAM clock taps and GDS,
its sign-off, and every own check of revision C, the new clock power check
among them. Commit ``43083b3`` then changed the tree trials' target alone;
the run's rows of ``runs/signoff.csv`` were committed alone as
``5f18326``, the ``tb/pending`` row ``revc:clock_power`` was removed and the
power check's excerpt added in ``d2ba44a``, and the clone was moved to that
commit for the release run, so that it read the committed record, and
later to ``37844d5``, whose release run passed (section 4). The fill
timing, the layout picture and the kit's extra DRC rules ran in the same
clone on the release build.

A first start of the same command at ``03c5dcf``, whose taps hung the SRAM
pins straight on the leaves' input nets, was stopped after its sign-off
failed the electrical check (four nets with ten loads, over the fanout
limit of 8; run revc-03). ``make signoff`` of all seven layouts was not
run for this release. The final DEFs of releases 1.0 to 1.5, rebuilt with
the changed tree stage in a copy of the tree, are the same byte for byte
(run revc-03).

The commands of the release are listed in the following table.

=========================================================================  ==============================  =======
Command                                                                    Result                          Time
=========================================================================  ==============================  =======
``make revc-signoff SIGNOFF_FLAGS=--record``, empty build folder           PASS, every own check passes    63 min
``make revc-fill-timing``                                                  every endpoint at or above      7 min
                                                                           zero (run fill-timing-07)
``make revc-map``                                                          map and picture                 1 min
``signoff run signoff/cachalot_125mhz_revc.toml --release -j 6``           PASS at ``37844d5``, 31          51 min
                                                                           checks, faults 10 of 10
                                                                           (section 4)
``make revc-extra-drc``                                                    0 markers, 863 rules (run       64 min
                                                                           extra-drc-17)
=========================================================================  ==============================  =======

``make revc-signoff`` started at 06:40:18 and built revision C to the GDS
by about 06:51; the sign-off ran to 07:34 and the own checks to 07:43. The
memory in use peaked at 26.21 GB (07:16:53), while the fill timing and the
extra DRC rules shared the machine.

2. Verdicts
===========

The configuration ended SIGNOFF PASS, and every own check passed, as the
following lines of the run's log give.

.. code-block:: text

   cachalot_125mhz_revc: SIGNOFF PASS cachalot_125mhz_revc: 30 passed; not applicable: frozen, rebuilt, levels, record
   PASS  electrical   37 of 37 items passed
   PASS  faults       9 of 9 items passed
   scan chains: PASS, SCAN SHIFT PASS, RESET XPROP PASS, clock check: PASS,
   ir hotspots: PASS, reset report: PASS, spare check: PASS (final layout),
   floorplan check passed, spare clocks pass in func, shift, mbist and capture,
   FRAME COUNT PASS
   START OVERRUNS PASS with HIST_BINS 32 and 128, and the +port_reset run
   ok: revision B fails the test: start_overruns: 192 trials, 12 failed
   PORT RESET CHECK PASS (fifo_rst_n and fill_flush: 19 assertions and 82 releases at core_clk edges, 0 violations)
   ok: revision B fails the check: PORT RESET CHECK FAIL: fifo_rst_n asserted 6.400 ns after the core_clk edge
   reset removal pass  shift slow: 4000 of 4000 reset pins timed, worst 1.74 ns
   reset removal pass  shift fast: 4000 of 4000 reset pins timed, worst 1.818 ns
   (capture as shift)
   ok: with revision B's constraints: reset removal FAIL  shift slow: 0 of 4000 reset pins timed
   clock_power: PASS: clock power over the virus window 10.42 mW, 12.0% of 86.50 mW, target at most 12.75 mW
   (and each of the seven damaged reports caught)

The sign-off run's nine faults are those of release 1.6 (the revision value
now 0x31 in place of 0x30); the tenth, ``revc_release_16_layout``, is
planted in release runs only (section 4). ``runs/signoff.csv`` had its
revision C rows replaced and kept every other row. Revision C's second
layout has the final DEF SHA-256 ``64627665d25479be``.

3. Figures
==========

The second layout's figures are given beside release 1.6's (run
release-1.6) in the following table (slack in ns).

==========================================  ===============  ===============
Figure                                      Release 1.6      Release 1.7
==========================================  ===============  ===============
ID                                          0xCA0C0020       0xCA0C0030
setup, func and mbist, slow / fast          +0.463 / +4.933  +0.384 / +4.995
setup, shift and capture, slow / fast       +2.602 / +6.578  +2.669 / +6.553
hold, func and mbist, slow / fast           +0.291 / +0.060  +0.326 / +0.060
hold, shift and capture, slow / fast        +0.291 / +0.070  +0.326 / +0.060
rst_n removal, shift and capture, slow      +1.375 (own),    +1.74 (own),
                                            +1.250 (sign-    +1.655 (sign-
                                            off)             off)
insertion and skew, slow (own check)        3.35, 0.45       2.97, 0.49
insertion and skew, fast (own check)        1.48, 0.19       1.31, 0.22
virus power, mW                             90.36            86.50
clock power, mW (target 12.75)              14.08            10.42
IR drop, VDD / VSS                          0.80% / 0.65%    0.79% / 0.63%
logic cells (sign-off)                      34,014           34,158
registers                                   8,522            8,522
cell area, um2                              1,004,700        970,158
spare area share of the final logic         3.39%            3.51%
nearest / second spare, worst um            96.3 / 198.1     95.4 / 198.3
revision pair to reader, worst um           4.8              5.4
chain lengths                               1,091 / 1,092    1,091 / 1,092
core reset tree, pins / buffers / slew      3,772 / 542 /    3,772 / 542 /
                                            0.152 ns         0.287 ns
utilization at global placement             52.08%           52.09%
wire length, mm                             4,131            4,029
core_clk tree buffers (tree builder)        3,540            2,861, then 11
                                                             taps and 13
                                                             removed
lowest fill window (Metal1 to Metal5)       25.4% (Metal3)   25.6% (Metal3)
==========================================  ===============  ===============

The clock power is within the Specification's target, 2.3 mW inside it.
The worst setup paths are SRAM reads, as in release 1.6; they lost 0.08 ns
with the taps, whose advance is set by the tree's nets near each macro
(the tree stage's report: 30 pins on 11 taps, worst 0.21 ns from the aim).
The core reset tree's worst slew rose from 0.152 to 0.287 ns on the new
placement, within the electrical limits that the sign-off checks. The
second spare within 198.3 um is 1.7 um inside the 200 um rule, as on
revision B.

.. image:: ../doc/images/layout_revc.png
   :width: 400
   :alt: revision C's second layout with its spare groups and gates marked

The picture (``make revc-map``) is the second layout's final GDS with each
spare group as a yellow box.

4. Release run and the check's fault
====================================

``signoff run signoff/cachalot_125mhz_revc.toml --release -j 6`` ran in
the release clone three times.

* At ``d2ba44a`` it failed its faults check, 9 of 10 (``error
  revc_release_16_layout: the command prints 'clock_power: FAIL' without
  the fault too``): the clean copy of the project, which leaves out built
  files over 1 MB, had no final database, so ``make revc-clock-power``
  failed there as well. ``29ed5fa`` names the synthesized netlist, the
  final database and the GDS under the fault's ``needs``.
* A copy made as the sign-off makes it (the project, built files up to
  1 MB and those three) then showed a second cause: the clean copy's check
  passed, but its damaged-input test printed ``clock_power: FAIL`` inside
  each of its ``ok:`` lines, which is what the fault says. The run at
  ``29ed5fa`` was stopped, and ``37844d5`` takes the verdict out of those
  lines; at that commit ``make revc-clock-power`` in the release clone
  passes without printing it. In the same copy, with the fault's patch,
  ``make build/revc/flow/6_final_db.odb`` rebuilt release 1.6's layout
  (final DEF SHA-256 ``d721d8141cc94844``, release 1.6's) in about eight
  minutes, and the check failed on it::

     clock_power: FAIL: clock power over the virus window 14.08 mW, 15.6% of 90.36 mW, target at most 12.75 mW

* At ``37844d5``: SIGNOFF PASS, 31 checks, in 51 minutes (08:44 to 09:35)::

     PASS  faults       10 of 10 items passed, 611 s
     PASS  record       19 of 19 items passed, 0 s
     SIGNOFF PASS cachalot_125mhz_revc: 31 passed; not applicable: frozen, rebuilt, levels

5. Open
=======

* ``revc:control_mutants``: 18 of 20 control mutants, as release 1.6.
* ``revc:reach_straight``: reach is a straight line.
* ``make handoff`` was not run: it needs every layout built.
* ``make signoff`` of all seven layouts was not run (section 1).
