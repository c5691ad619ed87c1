==========================================================
revb-02 - revision B routed with drive 2 leaves and judged
==========================================================

1. Change
=========

The changes of run revb-01 were taken in: the spare gates' enables held at
1 for timing, the whole-box corridor test with a row height added, drive 2
buffers at the clock tree's leaves, and fill keep-outs from revision B's
own capture constraints. Revision B was built in the working tree at
commit ``e1b7c78`` with the later make and check changes of ``2c22158``
(``make revb-gds``, about six minutes to the GDS) and judged by a whole
sign-off run, ``signoff run signoff/cachalot_125mhz_revb.toml -j 6``
(44 minutes, beside other runs), by ``make revb-own-checks``, ``make
revb-check-floorplan``, ``make revb-spare-clocks`` and ``make revb-check``.

2. Result
=========

Every check of the sign-off passed but ``record``, which needs the rows of
a ``--record`` run. The own checks all passed.

.. code-block:: text

   PASS  slack        78 of 78 items passed
   PASS  power        5 of 5 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          26 of 26 items passed
   PASS  drc          3 of 3 items passed
   PASS  faults       6 of 6 items passed
   SIGNOFF FAIL cachalot_125mhz_revb (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels
   scan chains: PASS (8,726 flops, 1,090 to 1,091 a chain), SCAN SHIFT PASS, RESET XPROP PASS
   clock check: PASS (3.030 ns, 0.510 ns slow; 1.330 ns, 0.200 ns fast)
   ir hotspots: PASS, reset report: PASS, spare check: PASS
   spare clocks pass: 208 of 208 spare flops have a core_clk arrival in func, shift, mbist and capture

The figures are given in the table below beside those of the grade and the
base in run release-1.4 (slack in ns).

==========================================  ===============  ===============  ===============
Figure                                      Grade (1.2)      Base (1.3)       Revision B
==========================================  ===============  ===============  ===============
setup, func and mbist, slow / fast          +0.490 / +4.907  +0.384 / +5.005  +0.578 / +4.983
setup, shift and capture, slow / fast       +2.912 / +6.591  +3.061 / +6.747  +3.528 / +6.958
hold, every mode, slow / fast               +0.270 / +0.065  +0.301 / +0.070  +0.215 / +0.051
insertion and skew, slow (own check)        2.98, 0.40       3.10, 0.47       3.03, 0.51
insertion and skew, fast (own check)        1.31, 0.18       1.36, 0.20       1.33, 0.20
virus power, mW                             88.27            92.03            87.39
clock power, mW                             12.22            14.34            11.06
IR drop, VDD / VSS                          0.787% / 0.630%  0.800% / 0.661%  0.772% / 0.623%
logic cells (sign-off)                      34,201           33,911           33,793
spare cells                                 -                2,870            2,236
spare area share of the final logic         -                3.67%            3.49%
chain lengths                               1,064 / 1,065    1,064 / 1,065    1,090 / 1,091
utilization at global placement             51.35%           52.09%           52.01%
wire length, mm                             3,861            4,048            4,099
clock buffers (final layout)                1,780            2,046            3,028
clock wire, mm (final layout)               287.9            321.5            339.4
==========================================  ===============  ===============  ===============

Clock buffers and clock wire were counted on each final database as the
cells named by the tree builder and the routed length of the nets marked as
clock. Of revision B's 3,028 clock buffers, 362 lie behind the 52 spare
gates and draw nothing while the gates are off; the 2,445 drive 2 buffers
draw 5.30 mW. The spare gates draw 0.097 mW and the spare flops 0.023 mW,
so the clock power meets the target of 12.75 mW with 1.69 mW to spare, and
falls 1.16 mW under the grade's.

3. Spare figures
================

The final layout holds 208 groups and 52 spare gates of four groups each,
32,928 um2 of spares (3.73% of the placed logic's 0.884 mm2, 3.49% of the
final logic's 0.945 mm2). Reach from every standard cell to the nearest
spare of each kind, and to the second nearest, is given in the following
table, against the bound of 115 um (at most 109.25 um) and 200 um.

=====  ==========  ============
Kind   Nearest um  Second um
=====  ==========  ============
inv    96.6        192.4
nand2  95.1        194.6
a21oi  94.7        197.5
o21ai  94.9        196.1
mux2   94.9        198.3
buf4   94.6        197.8
dff    94.8        193.9
diode  98.5        194.0
tielo  95.5        193.3
tiehi  97.2        192.3
=====  ==========  ============

The revision pairs stand 4.8, 11.4, 16.2, 20.2, 6.5, 9.2, 9.2 and 5.7 um
from the readers of bits 0 to 7. The nearest spare cell to the clock trunk
is 18.9 um from it (spare gate 3). Every spare flop is on a chain, on the
core reset tree (3,772 pins and 542 buffers in that tree, against 3,563 and
511 on the base) and behind a spare gate.

4. Left open
============

The drawn-fill estimate and the kit's extra DRC rules were not run on this
layout; they run on the release build. Reach is a straight line
(``tb/pending``, revb:reach_straight).
