===========================================================
grade-05 - the token hash's loop under the metal fill
===========================================================

1. Finding
==========

The drawn-fill estimate (``make grade-fill-timing``, method of
``runs/fill-timing-01.rst``) on the grade-04 layout, with the fill of
release 1.1 (kept 2 um from the clock trees and the reset distribution),
left every check at or above zero but one. Setup in func and mbist at the
slow corner fell to -0.347 ns on the loop ``group_pending`` to ``pf_mask``
(+0.471 ns without fill), which took 161.6 fF of fill on its worst path.

.. code-block:: text

   func     slow   setup  drawn fill      20 paths  lowest  -0.347 ns at u_core.u_token_hash.pf_mask[4]$_DFFE_PP_/D (without fill 0.471 ns)
   func     fast   hold   drawn fill      20 paths  lowest   0.067 ns at u_core.u_arc_bank0.u_macro/A_DIN[51] (without fill 0.101 ns)
   shift    slow   setup  drawn fill      20 paths  lowest   2.438 ns at u_core.u_token_hash.pf_group[2]$_DFFE_PP_/D (without fill 2.904 ns)

Of the 146 fF that the worst path took by the estimate's per-net figures,
96 fF lay on the launch clock path (upper tree nets of 0.5 to 1.2 mm on
Metal4 and Metal5, whose 2 um keep-out leaves the outer band of the
estimate and the TopMetal1 tiles over Metal5) and 50 fF on the 45 data nets.
Of the data nets' share most is the figure that the method gives every
standard-cell pin, which no keep-out changes. The loop's gates are mostly of
the smallest sizes, so each femtofarad costs it more than elsewhere.

2. Attempts
===========

Each attempt below started from the same synthesis and settings as grade-04
and changed one thing. Fill variants were drawn on the grade-04 layout and
timed in func at both corners. Layout variants went through the whole flow
and are judged by the flow's extracted timing.

=====================================================  ==============  =================================
Attempt                                                Loop with fill  Other result
=====================================================  ==============  =================================
Fill off the setup paths under 1.5 ns (2 um)           -0.151          Metal3 and Metal4 windows 24.8%
TopMetal1 tiles off held Metal5 wires                  -0.273
Both, paths under 1.0 ns                               -0.098          lowest window 25.2% (Metal3)
And clock wires on Metal4/5 kept 3 um off              -0.083          Metal4 window 24.0%, fails
Repair aimed at +0.4 or +0.7 ns                        not timed       worst +0.490, +0.440 routed
Repair effort high or top                              not timed       worst +0.462, +0.467
``pf_mask``/``pf_group`` clocked 0.25 to 0.30 ns late  not timed       loop +0.28 to +0.41
``group_pending`` clocked 0.25 ns early                not timed       loop +0.48
No sizing down in repair                               not timed       loop +0.44, +0.47
Repairs on wires of 1.3 or 1.6 times the capacitance   see below       loop +0.833, +1.035 routed
=====================================================  ==============  =================================

The skew trials moved the edges as asked (the launch 0.1 to 0.25 ns earlier
or the capture 0.2 ns later than before), but the loop's data path came out
0.35 ns slower each time, so its slack stayed where it was. The capture
registers also take short paths from ``valid_cur`` and the launch registers
feed themselves, so the new skew asks for hold delay at both ends of the
loop. The runs did not trace which cells took the time.

The last attempt (setting ``repair_wire_cap_scale``) times placement and
every repair on signal wires of more capacitance per length than the
platform's, so that the cells are sized for wires that the fill will load.
The extraction that the stages report and the sign-off reads is unchanged.
Two factors were run through the whole flow and drawn with the fill kept
off the setup paths under 1.0 ns and the TopMetal1 tiles off the held
Metal5 wires.

==============================  ============  ============
Figure                          1.3 times     1.6 times
==============================  ============  ============
Loop, routed, ns                +0.833        +1.035
Worst func setup, routed, ns    +0.444        +0.492
Worst func setup, fill, ns      +0.417        +0.459
Worst func hold, fast, fill     +0.064        +0.082
Lowest Metal3 window            25.44%        25.76%
Utilization after repair        53.29%        53.46%
==============================  ============  ============

With either factor the worst paths are SRAM reads into the BIST capture
registers, not the loop. The factor 1.6 was taken.

3. Result
=========

The settings of the last attempt are the grade's (``flow/settings_125mhz.tcl``),
and its whole-flow figures are those of the release run (run release-1.2,
``runs/fill-timing-02.rst``). Because the loop's ends no longer lie among
the 20 worst paths, ``make grade-fill-timing`` names them
(``FILL_TIMING_SETUP_ENDS``) so that the estimate times them too.
