=====================================================================
revc-03 - why revision C's clock tree grew, and the SRAM clock taps
=====================================================================

1. Question
===========

Release 1.6 drew 14.08 mW of clock power over the virus window, over the
Specification's target of 12.75 mW (section Spare clock gates), where
revision B drew 11.06 mW and revision C's first layout 11.89 mW. Its core
clock tree had 3,540 buffers in up to 24 levels, against revision B's
3,025 in 19, with about as many leaf buffers (2,214 against 2,164).

2. Reading the tree
===================

Release 1.6's tree stage, rerun on its own placed database as a trial
(section 3), built the same tree (3,540 core_clk buffers, latency 3,295 to
3,635 ps in the builder's report), so the tree follows from the placement
and the stage's inputs alone. Walked from the trunk's tap
(``flow/clock_tree_report.py``), its top eight levels held 3, 4, 6, 8, 10,
11, 16 and 32 cells, most of them drive 8 and 16 buffers with one load
each, and chains of such buffers stood within a few um of each other; the
sinks lay at depths 12 to 16. Revision B's tree fanned out to 11 cells at
its third level, and its sinks lay at depths 9 to 11. Buffers with one load
were 746 of the walk's 3,099 in release 1.6, against 413 of 2,636 in
revision B: the extra levels are delay, not distribution.

The stage schedules the 30 SRAM clock pins 0.20 ns early by a latency on
the pins, which the tree builder builds as skew when asked
(``-latency_as_skew`` of the grade's tree arguments). On release 1.6's
placement the same stage with the advance set to 0 built 2,440 core_clk
buffers in 19 levels, and with 0.10 ns 3,134 in 22 (trials of
``flow/tree_trial.py`` with ``--set sram_clock_advance_ns=0.0`` and
``0.10``; clock group 14.90 and 16.40 mW in the estimate of section 3). The builder realizes the advance
by delaying every other sink: each register must come at least the advance
later than the soonest that the builder can reach the latest SRAM pin, and
it adds chains of buffers on the branches to get there. How many depends on
where the SRAM pins' leaves fall against the rest of the tree, which the
two changes between run revc-01 and the release (the reset inverter pair
taken out, the revision tie readers held) moved.

3. Trials
=========

``make revc-tree-trials`` runs the tree stage's own commands up to the
built tree on a placed database, with the advance built as skew (``skew``)
and with the SRAM clock taps of section 4 (``taps``), and reports the clock
tree buffers of all clocks and the clock group's power in the stage's
placement estimate (``report_power`` at the slow corner, default activity).
It ran in the working tree at ``43083b3``, at the pinned six threads, on
revision B's placement, on release 1.6's placement of revision C (built at
``9d7498b``) and on the placement of revision C's second layout from run
release-1.7 (named in ``TREE_TRIAL_PLACEMENTS``):

.. code-block:: text

   trial                         buffers  clock_mw  internal_mw  earliest_ns  latest_ns
   revb_skew                        3028     16.80         6.69        3.110      3.450
   revb_taps                        2316     14.90         5.18        2.780      3.270
   rel16_skew                       3545     18.80         8.42        3.430      3.790
   rel16_taps                       2426     14.90         5.52        3.150      3.450
   layout2_skew                     2723     15.90         6.37        2.930      3.330
   layout2_taps                     2863     14.60         5.38        2.990      3.410

With the advance built as skew, the clock group's internal power spreads
from 6.37 to 8.42 mW over the three placements; with the taps it stays
between 5.18 and 5.52 mW, and the whole group between 14.60 and 14.90 mW.
The count of buffers still swings with placement either way (2,316 to 2,863
with the taps), but what it adds are drive 2 leaf buffers, not the drive 8
and 16 chains of the skew. The figures are estimates of the tree stage,
before repair and routing, and serve to compare trials; the sign-off's
figure over the virus window is lower (release 1.6: 18.80 here, 14.08 mW at
sign-off). At four threads the taps chose other nets than at six, so the
trials run at the flow's pinned count.

4. Mend
=======

``flow/sram_clock_taps.tcl``, selected by the setting ``sram_clock_taps``.
The tree is built with the SRAM pins as plain sinks. Each macro's clock
pins then get a drive 4 buffer of their own (``clkbuf_sram_tap_N``, eleven
in all), whose input joins a buffer-input net of the ungated tree within
300 um that holds fewer than eight loads, beside that net's buffer. The net
is chosen for the pins' arrival at the slow corner, with the tap's delay
estimated from its wire, nearest the registers' median less 0.20 ns; each
tap is then measured and moved, for up to four rounds, and keeps the net
where it came nearest. Leaf buffers left without load are removed.

A first version (``bccb652``) moved the pins themselves onto the leaves'
input nets within 150 um. Its layout met the clock power target (10.34 mW
in a scratch copy) but put ten loads on four nets, over the kit's fanout
limit of 8, which the first start of run release-1.7 failed in its
electrical check; with the limit kept, no net within 150 um had room on
any of the three placements. Its extra loads also slowed the leaves whose
inputs they joined (the latest register 3.45 to 3.54 ns on release 1.6's
placement), where the taps leave the latest register where the tree
without an advance puts it (3.45 ns there). The tap buffers replaced it
(``6c63d85``).

Dropping the advance altogether was tried too, on the second layout's
netlist in a scratch copy (``sram_clock_advance_ns`` 0, ``make revc-gds``,
then ``signoff run --only power,slack,clocks,electrical``): clock power
10.30 mW, but setup fell to +0.135 ns, on the reads of ``u_hash0_hi``
(``A_DOUT[30]`` to ``u_token_hash.cap0_word[30]``), so the advance stays.

On the second layout's placement the tree stage reported (run release-1.7):

.. code-block:: text

   registers: 7963, median arrival 3.300 ns (slow); aim for the SRAM clock pins 3.100 ns, 0.20 ns ahead
   SRAM clock pins: 30 on 11 tap buffers, 11 tap moves after measuring, 2 taps back on their best net, 13 tree buffers left without load removed, worst distance from the aim 0.210 ns

Revision C's settings set ``sram_clock_taps``, and its revision ties move to
0x30 (``03c5dcf``): a new layout is the third all-layer revision by the
Interface's rule. Without the setting the stage runs as before. In a copy
of the tree at ``03c5dcf`` (built files of the working tree copied in), the
final DEFs of releases 1.0, 1.1, the grade, the base, rev2 and revision B,
rebuilt with the changed tree stage, have the sums of their releases
(SHA-256 ``84cbeed7``, ``60d25042``, ``8aad24f1``, ``6e46f370``,
``e577259b``, ``7e368b79``); the taps' later change touches only code that
the setting selects.

5. The check's fault
====================

The fault of the clock power check was tried in a copy of the tree at
``03c5dcf`` with an empty build folder: with
``eco/faults/revc_release_16_layout.patch`` applied, ``make
build/revc/flow/6_final_db.odb`` rebuilt release 1.6's layout (final DEF
SHA-256 ``d721d8141cc94844``, release 1.6's), and ``make revc-clock-power``
failed on it:

.. code-block:: text

   clock_power: FAIL: clock power over the virus window 14.08 mW, 15.6% of 90.36 mW, target at most 12.75 mW (activity is counted from 243774 to 247723 ns of the run's 346712)

A fault that set only ``sram_clock_taps`` to 0 on the second layout's
placement was not kept: the trial above estimates that tree at 15.90 mW
against release 1.6's 18.80 mW, which by the ratio of release 1.6's two
figures puts it at about 12 mW at sign-off or less, under the target, so
the check could not be shown to fail on it.

6. Left open
============

The whole sign-off of the second layout is run release-1.7, from a clean
clone. The taps reach the aim within 50 ps for most pins but one macro's
pins came 0.21 ns from it on the second layout's placement; no trial
widened the reach or the rounds.
