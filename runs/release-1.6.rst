==========================================================
release-1.6 - revision C of the 125 MHz part signed off
==========================================================

1. Run
======

The build commit is ``d9d61ac`` (its last change to anything but run
records is ``8a1e76b``). It was cloned into a fresh folder with an empty
build folder and the locked limits' originals beside it, and ``make
revc-signoff SIGNOFF_FLAGS=--record`` ran there: revision C's synthesis,
layout and GDS, its sign-off, and every own check of revision C. Its new
rows of ``runs/signoff.csv`` were committed alone as ``6715ae7``, the three
``tb/pending`` rows of the fixed defects were removed in ``fb121e6``, and
the clone was moved to that commit for the release run, so that the
release run read the committed record. The fill timing, the layout picture
and the kit's extra DRC rules ran in the same clone on the release build.
The release commit adds this record and the other records of the release on
top (``runs/``, ``README.rst``, ``doc/`` and ``tools/README.rst`` only).

A first start of the same command at ``10373f1`` was stopped in its
synthesis by a stop meant for a working-tree build, and restarted from an
empty folder; its second start signed off but failed the reset report,
which led to run revc-02, and was set aside. ``make signoff`` of all seven
layouts was not run for this release; no input of the layouts of releases
1.0 to 1.4 changed, and revision B's final DEF was rebuilt unchanged (run
revc-02).

The commands of the release are listed in the following table.

=========================================================================  ==============================  =======
Command                                                                    Result                          Time
=========================================================================  ==============================  =======
``make revc-signoff SIGNOFF_FLAGS=--record``, empty build folder           PASS, every own check passes    67 min
``make revc-fill-timing``                                                  every endpoint at or above      7 min
                                                                           zero (run fill-timing-06)
``make revc-map``                                                          map and picture                 1 min
``signoff run signoff/cachalot_125mhz_revc.toml --release -j 6``           PASS, 31 checks                 49 min
``make revc-extra-drc SIGNOFF_JOBS=4``                                     0 markers, 863 rules, after     79 min
                                                                           the release commit (run
                                                                           extra-drc-16)
=========================================================================  ==============================  =======

``make revc-signoff`` started at 01:23:00 and built revision C to the GDS
by 01:33, the sign-off ran to 02:20 and the own checks to 02:30. The memory
in use peaked at 15.41 GB (01:56:34), while the continuous-integration run
of the same commit shared the machine.

2. Verdicts
===========

The configuration ended SIGNOFF PASS, and every own check passed, as the
following lines of the run's log give.

.. code-block:: text

   cachalot_125mhz_revc: SIGNOFF PASS cachalot_125mhz_revc: 30 passed; not applicable: frozen, rebuilt, levels, record
   --release at fb121e6: SIGNOFF PASS cachalot_125mhz_revc: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  record       19 of 19 items passed
   PASS  faults       9 of 9 items passed
   scan chains: PASS, SCAN SHIFT PASS, RESET XPROP PASS, clock check: PASS,
   ir hotspots: PASS, reset report: PASS, spare check: PASS (placed and final),
   floorplan check passed, spare clocks pass in func, shift, mbist and capture,
   FRAME COUNT PASS
   start_overruns: pass with HIST_BINS 32, 128 and the +port_reset run
   ok: revision B fails the test: start_overruns: 192 trials, 12 failed
   PORT RESET CHECK PASS
   ok: revision B fails the check: PORT RESET CHECK FAIL: fifo_rst_n asserted 6.400 ns after the core_clk edge
   reset removal pass  shift slow: 4000 of 4000 reset pins timed, worst 1.375 ns
   reset removal pass  shift fast: 4000 of 4000 reset pins timed, worst 1.638 ns
   (capture as shift)
   ok: with revision B's constraints: reset removal FAIL  shift slow: 0 of 4000 reset pins timed

The nine faults are rev2's five, the revision value 0x21, and revision C's
three: the counters clearing in the START-clear state again (caught by
``make revc-start-overruns``), the FIFO resets following the port-domain
grant again (caught by ``make revc-port-reset-check``) and the hold cut on
``rst_n`` back in the scan modes (caught by ``make revc-reset-removal``).
``runs/signoff.csv`` gained 17 rows for ``cachalot_125mhz_revc`` and kept
every other row. Revision C's final DEF begins ``d721d8141cc94844``
(SHA-256); the working-tree build of run revc-02 gave the same file.

3. Figures of revision C
========================

Revision C's figures are given beside revision B's of run release-1.5 in
the following table (slack in ns).

==========================================  ===============  ===============
Figure                                      Revision B       Revision C
==========================================  ===============  ===============
setup, func and mbist, slow / fast          +0.578 / +4.983  +0.463 / +4.933
setup, shift and capture, slow / fast       +3.528 / +6.958  +2.602 / +6.578
hold, func and mbist, slow / fast           +0.215 / +0.051  +0.291 / +0.060
hold, shift and capture, slow / fast        +0.215 / +0.051  +0.291 / +0.070
rst_n removal, shift and capture, slow      not timed        +1.375 (own), +1.250 (sign-off)
insertion and skew, slow (own check)        3.03, 0.51       3.35, 0.45
insertion and skew, fast (own check)        1.33, 0.20       1.48, 0.19
virus power, mW                             87.39            90.36
clock power, mW (target 12.75)              11.06            14.08
IR drop, VDD / VSS                          0.772% / 0.623%  0.80% / 0.65%
logic cells (sign-off)                      33,793           34,014
registers                                   8,518            8,522
spare area share of the final logic         3.49%            3.39%
nearest / second spare, worst um            98.5 / 198.3     96.3 / 198.1
revision pair to reader, worst um           20.2             4.8
chain lengths                               1,090 / 1,091    1,091 / 1,092
core reset tree, pins / buffers / slew      3,772 / 542 /    3,772 / 542 /
                                            0.307 ns         0.152 ns
utilization at global placement             52.01%           52.08%
wire length, mm                             4,099            4,131
core_clk tree buffers (tree builder)        3,025            3,540
==========================================  ===============  ===============

The clock power misses the specification's target of 12.75 mW. Revision
C's first layout (run revc-01) drew 11.89 mW with 2.83 ns of insertion; on
the released placement the tree builder made 3,540 buffers in up to 24
levels, against 3,025 in 19 for revision B, with about as many leaf buffers
(2,214 against 2,164), so the added buffers lie above the leaves. Their
cause inside the tree builder was not found, and no layout was tried to
mend it. The sign-off holds no limit on clock power, and the insertion
delay stays within the 3.5 ns budget.

.. image:: ../doc/images/layout_revc_16.png
   :width: 400
   :alt: revision C with its spare groups and gates marked

The picture (``make revc-map``) is revision C's final GDS with each spare
group as a yellow box.

4. Open
=======

* ``revc:control_mutants``: 18 of 20 control mutants; the ``FRAME_COUNT``
  survivor is caught by ``make revc-frame-count``, and ``init_busy`` in
  ``arc_fetch``'s lookup survives the bench as on revision B.
* ``revc:reach_straight``: reach is a straight line.
* Clock power over the target (section 3).
* ``make handoff`` was not run: it needs every layout built.
