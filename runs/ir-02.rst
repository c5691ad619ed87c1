===================================================
ir-02 - rail ends beside macros fed from both sides
===================================================

1. Run
======

The layout was rebuilt with ``make gds`` twice from the same synthesis, once
as the flow stood at commit a683d29 with the stripe cut of ``tm2-01`` added
("before"), and once with the straps of section 3 added to the power grid
("after", as committed in b3b4327), and the sign-off's ``power``, ``ir`` and
``slack`` checks ran on each. The activity is the gate-level power-virus run
on the final netlist, now over its window of 262.5 to 266.8 us, so the power
is 79.4 mW in both runs against the 30.6 mW of ``ir-01``. The whole sign-off
``signoff-02`` (clean checkout at 7aba6ab, with the new fill) read the same
worst drops as the "after" run, 8.54 mV on VDD and 6.92 mV on VSS. The maps
of each rail, ``doc/images/ir_vdd_before.png`` and ``ir_vss_before.png``
(before) and ``doc/images/ir_vdd.png`` and ``ir_vss.png`` (``signoff-02``),
are drawn by ``flow/ir_map.py`` from the sign-off's voltage files on a
common scale of 0 to 10 mV.

2. Cause
========

The hot spots of ``ir-01`` lie on the rails of macro row 3 between
``u_hash0_lo`` and ``u_state_cache``. The keep-outs of the two macros cut
these rails to 139 um (x = 1,129 to 1,268 um), and the 104 um mesh put one
TopMetal1 strap of each net on them. The VDD strap at x = 1,125 um stops
3.6 um short of the rail ends, and the VSS strap at x = 1,281 um lies 13 um
beyond them. Each of the 31 VDD and 30 VSS rails there was therefore fed by a
single stack, and its far end lay 100 um (VDD) or 91 um (VSS) from it. The
core mesh runs over the macros, so the mesh itself was not interrupted.

The same channel holds the subtree of the arc fetch output clock gate and 175
of its registers: 27 tree cells with 0.41 mW and 1.62 mW in all over
30,600 um2, or 53 mW/mm2 against 13 mW/mm2 for the standard cells of the
whole core. Two sg13g2_buf_16 tree cells shared the worst VDD rail
(y = 1,651.86 um), whose single stack carried 108 uA. At the worst VDD point
the drop divides as follows.

==========================================  =========  =========
Part                                        VDD (mV)   VSS (mV)
==========================================  =========  =========
mesh, ring and pads, to the top of stack    8.15       6.49
the stack (9 ohm)                           0.97       0.81
the rail from the stack to the point        0.51       0.45
total at the worst point                    9.63       7.75
==========================================  =========  =========

3. Fix
======

The power grid script finds every rail end inside the core that lies more
than a quarter pitch (26 um) from a stack of its net, and adds a TopMetal1
strap of that net just inside the end, 5 um clear of other TopMetal1, with
a copy of the mesh's own stack on each of those rails and a via to every
TopMetal2 strap of the net that it crosses. Fourteen straps with 444 stacks
were added beside the macros of all five rows, four of them in the channel
of section 2. Each rail there now has three stacks, which carry at most
40 uA.

4. Result
=========

The drop at the locations of ``ir-01`` is given below, in percent of 1.2 V.

======  ====================  ========  ========
Rail    Location (um)         Before    After
======  ====================  ========  ========
VDD     (1130.9, 1651.9)      0.802     0.669
VDD     (1151.0, 1651.9)      0.802     0.673
VDD     (1172.8, 1651.7)      0.801     0.673
VDD     (1252.6, 1651.9)      0.774     0.680
VDD     (1193.8, 1651.9)      0.785     0.674
VSS     (1258.6, 1648.1)      0.646     0.559
VSS     (1237.2, 1648.1)      0.646     0.559
VSS     (1214.9, 1648.1)      0.634     0.554
VSS     (1194.2, 1648.4)      0.629     0.553
VSS     (1130.9, 1648.1)      0.611     0.539
======  ====================  ========  ========

The worst drop is now 8.54 mV (0.711%) on VDD and 6.92 mV (0.577%) on VSS,
on the rails at the top of channel B under ``u_state_cache`` (x = 1,510 to
1,610 um, y = 1,516 to 1,520 um), around the root cell of the core clock's
tree. These points read 8.55 and 6.99 mV before the change, and 94% of their
drop is in the mesh, ring and pads.

======  ====================  ===========  ========
Rank    Location (um)         Drop (mV)    Drop (%)
======  ====================  ===========  ========
VDD 1   (1608.5, 1515.8)      8.536        0.711
VDD 2   (1587.8, 1515.3)      8.532        0.711
VDD 3   (1565.9, 1516.1)      8.442        0.704
VDD 4   (1496.6, 1577.7)      8.414        0.701
VDD 5   (1544.4, 1515.8)      8.387        0.699
VSS 1   (1600.6, 1519.2)      6.920        0.577
VSS 2   (1576.3, 1519.6)      6.919        0.577
VSS 3   (1552.7, 1519.3)      6.917        0.576
VSS 4   (1532.6, 1519.3)      6.915        0.576
VSS 5   (1511.9, 1519.9)      6.903        0.575
======  ====================  ===========  ========

Timing still meets in every mode and corner. The worst setup slack moved from
+0.372 to +0.301 ns (shift and capture, slow corner) and the worst hold slack
from +0.068 to +0.078 ns (func and mbist, fast corner). The router's checker
found no violation after detailed routing and after the ECO stage.

Two free sites beside every cell that drives a clock net, set before the last
legalization of the tree stage, were also tried. They left the 27 tree cells
in the channel and changed no drop by more than 0.01 mV, so they were not
kept.

5. Not checked here
===================

The sign-off's routing, grid and antenna checks passed on the "after" layout,
and its DRC found nothing on the new straps and stacks. On that layout the
old fill still left some windows below 25%, which ``fill-02`` closed. LVS
passed in ``signoff-02``. At 1.25 times the
measured power the worst drop would be 10.7 mV (0.89%), inside the
specification's 2%. The mesh, ring and pads now set the worst drop: scaled to
the 104 mA that the grid was sized for, their 8.15 mV becomes 12.8 mV against
the 9 mV that the sizing table gives them. A change there would widen
TopMetal2, whose 3 um straps take a single row of two TopVia2 cuts at each
crossing.
