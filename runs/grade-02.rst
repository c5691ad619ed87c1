================================================
grade-02 - SRAM clock pins scheduled ahead
================================================

1. Change
=========

The tree stage sets a negative latency on every SRAM clock pin (``A_CLK``,
``B_CLK`` and the BIST clocks) before the tree is built, by the grade's
setting ``sram_clock_advance_ns`` in ``flow/settings_125mhz.tcl``, and the
tree builder builds that latency as skew (the tool option is in
``tools/tools.mk``). The macros are then clocked earlier than the registers,
and their read paths gain what their input paths give up. The runs below
started from the placement of grade-01 and stopped after the tree unless a
route is named, on commit ``5a88463``.

2. Runs
=======

The first try set the latency without the tree builder's option. The tree
then ignored it, the SRAM pins stayed at the registers' arrival and were
timed as ideal, and the stage reported +0.559 ns that no clock edge gave
(the tree builder's own warning named 15 such pins). That result was thrown
away and the option was added.

The tries with the option are listed in the table below. Skew is the spread
of the core clock's arrivals over every register and SRAM clock pin at the
slow corner, whose limit is 0.6 ns in the project's clock check.

=========  ==============  ============  ===========  ==================
Advance    Stage           Setup, ns     Skew, ns     Worst group
=========  ==============  ============  ===========  ==================
none       tree            +0.122        0.09         lattice read
0.35 ns    tree            +0.447        0.50         state cache read
0.45 ns    tree            +0.601        0.64         (skew over limit)
0.30 ns    tree            +0.448        0.40         not listed
0.30 ns    routed, final   +0.534        0.53         not listed
=========  ==============  ============  ===========  ==================

With 0.35 ns the worst group was ``u_state_cache`` to ``u_arc_fetch.sc_q``
(+0.447 ns), followed by the token hash's overflow update and the loop
``group_pending`` to ``pf_mask`` (+0.468 ns), so logic paths had started to
bind beside the reads.

3. Sign-off timing of the routed 0.30 ns layout
===============================================

The routed layout was timed by the sign-off's slack and clock checks alone
(run g1-slack, with the grade's limits and constraints).

.. code-block:: text

   PASS  slack        78 of 78 items passed, 107 s
   PASS  clocks       26 of 26 items passed, 220 s
   figures: period_ns=8 setup_slack_ns=0.54998 hold_slack_ns=0.092506

Setup at the slow corner was +0.550 ns in func and mbist and +1.409 ns in
shift and capture. The project's clock check read 2.77 ns of insertion and
0.53 ns of skew at the slow corner, 1.28 and 0.28 ns at the fast one, and
passed. Skew after routing grew by 0.13 ns over the tree stage's estimate,
as it did on release 1.0 (0.10 to 0.23 ns), which leaves 0.07 ns of the
0.6 ns target. The next runs (grade-03) add the reset trees and then take
part of the read paths' time from placement instead, to lower the advance.
