==================================================
spare-03 - the spare-cell base routed and judged
==================================================

1. Change
=========

The fixes of spare-02 were taken in: row points every 8 um along every row,
candidates on every third row by height, a reach of 95 um, and a group of
13 cells and 3 ties (two each of inverter and NAND2, one each of NOR2,
``a21oi``, ``o21ai``, multiplexer, XOR, ``buf_4`` and ``dfrbpq_1``, two
tie-low and one tie-high cells, 168.7 um2). The metal fill drops pieces at
faults without area. The base was built in the working tree at commit
``7f1c37c`` (``make spare-gds``, 3 minutes to the final database and 5 for
the GDS) and judged by a whole sign-off run, ``signoff run
signoff/cachalot_125mhz_spare.toml -j 6`` (32 minutes), and by the own
checks (``make spare-own-checks``, ``make spare-check-floorplan``).

2. Result
=========

Every check of the sign-off passed but ``record``, which found no row for
the new configuration in ``runs/signoff.csv``, since that row comes from a
``--record`` run. The own checks all passed.

.. code-block:: text

   PASS  slack        78 of 78 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          26 of 26 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  faults       2 of 2 items passed
   ERROR record       runs/signoff.csv has no row for cachalot_125mhz_spare
   SIGNOFF FAIL cachalot_125mhz_spare (not signed off): 30 passed; failed: record
   spare check: PASS (205 groups, reach 98.9 um, 3.67% of the logic's area)
   scan chains: PASS (205 spare flops, on no chain), SCAN SHIFT PASS
   RESET XPROP PASS, clock check: PASS, ir hotspots: PASS, reset report: PASS

A second whole run on the same layout with ``--record``, which skips the
record check and writes the configuration's rows, ended ``SIGNOFF PASS
cachalot_125mhz_spare: 30 passed; not applicable: frozen, rebuilt, levels,
record``. Its change to ``runs/signoff.csv`` added 17 rows for the base and
left every row of 1.0, 1.1 and 1.2 as it was. The rows were not committed,
since the release run of 1.3 must write them.

The base's sign-off figures are given in the table below beside those of
the 125 MHz grade in run release-1.2. Slack is in ns, and mbist and capture
gave the figures of func and shift.

===========================================  ================  ================
Figure                                       1.2 grade         1.3 base
===========================================  ================  ================
Setup, func and mbist, slow / fast           +0.490 / +4.907   +0.384 / +5.005
Hold, func and mbist, slow / fast            +0.270 / +0.065   +0.301 / +0.070
Setup, shift and capture, slow / fast        +2.912 / +6.591   +3.061 / +6.747
Hold, shift and capture, slow / fast         +0.270 / +0.065   +0.301 / +0.070
Clock insertion / skew, slow (own check)     2.98 / 0.40 ns    3.10 / 0.47 ns
Clock insertion / skew, fast (own check)     1.31 / 0.18 ns    1.36 / 0.20 ns
Logic cells (synthesis)                      34,201            33,911
Cell area (sign-off, spares included)        0.938 mm2         0.978 mm2
Spare cells, area                            none              2,870, 34,592 um2
Utilization at global placement              51.35%            52.09%
Wire length                                  3,861 mm          4,048 mm
Virus power                                  88.27 mW          92.03 mW
Clock power                                  12.22 mW          14.34 mW
Static IR drop, VDD / VSS                    0.787% / 0.630%   0.800% / 0.661%
===========================================  ================  ================

The spares' leakage is 0.42 uW, and their internal power 1.36 mW, all of it
in the spare flops' clock pins. The worst IR drop is 9.60 mV on VDD at
(1497, 1578) um beside the state cache, and 7.93 mV on VSS at (1712, 1792)
um, the region of release 1.2's. The eight revision tie pairs stand at
(1645.92, 2082.78) to (1661.28, 2090.34) um in channel A.

The base loses 0.106 ns of setup at the slow corner against the grade. Its
layout differs in the spare groups, which take 34,592 um2 of the rows and
205 clock sinks (267 more clock buffers, 27 mm more clock wire), and in its
own synthesis (290 fewer logic cells). No path was traced to the spares,
and this run does not separate the causes.

The picture below is the base's filled GDS with each spare group marked by
a yellow box, drawn by ``make spare-map`` (``flow/gds_image.py`` with the
groups' outlines from ``flow/spare_map.py``).

.. image:: ../doc/images/layout_spare.png
   :width: 450
   :alt: filled layout of the spare-cell base with the spare groups marked

3. Not checked
==============

* The drawn-fill timing estimate was not run on this layout.
* The kit's extra DRC rules were started on this GDS apart, with one job,
  and had not finished when this record was written. They have to run on
  the released GDS of 1.3 (``make spare-extra-drc``).
* No metal-only fix was tried on the base.
