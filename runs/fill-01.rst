=====================================================
fill-01 - density misses of the first fill, by window
=====================================================

1. Run
======

The GDS of run ``route-02`` (commit 8f9db89), with the first tiled fill, was
read by ``flow/fill_density.py``, which gives each density layer's coverage
over the whole chip and in each 800 um window stepped by 400 um, with the
last row and column moved back onto the chip's edges (49 windows). The chip
area is the seal ring's boundary, 2,993.76 um square (8.96 mm2). The same
report was made on the GDS before fill to separate the design's own shapes
from the fill. The sign-off's drc report of ``signoff-01`` had failed
GFil.g, M1.j, M2.j and M2Fil.h to M5Fil.h.

2. What the windows hold
========================

The failing windows lie in the core's middle. Each window's area is split
below into pad ring, SRAM macros, placed rows (standard and filler cells) and
the band between the core and the pads, as the report gives it.

===================  =======  =======  =======  =======
Window (x, y) um     Pads     Macros   Rows     Band
===================  =======  =======  =======  =======
(1200, 800)          0.0%     8.2%     87.7%    4.1%
(800, 800)           0.0%     15.5%    79.0%    5.5%
(1200, 1200)         0.0%     22.4%    69.6%    8.1%
(1200, 1600)         0.0%     19.7%    73.0%    7.3%
(1600, 400)          0.0%     40.5%    49.7%    9.9%
===================  =======  =======  =======  =======

In the worst window, (1200, 800), the layers were covered as follows, split
by what lies under them.

==========  =============  ============  ============  ============
Layer       Macros, own    Rows, own     Rows, fill    Band, fill
==========  =============  ============  ============  ============
GatPoly     19.1%          24.1%         0             0
Metal1      39.1%          28.1%         0             35.8%
Metal2      38.1%          9.6%          1.1%          5.2%
Metal3      42.4%          12.5%         1.0%          8.5%
Metal4      46.9%          12.7%         0.9%          7.0%
Metal5      12.2%          9.7%          3.2%          7.7%
==========  =============  ============  ============  ============

3. Cause
========

The first fill placed squares of 3.5 to 4 um, and 1 um squares after them,
on one fixed pitch, 1 um or more from the layer's own shapes. In the placed
rows the signal wires of Metal2 to Metal5 cover only 10 to 13%, but their via
landings stand a few microns apart, so the free space is a net of strips 1 to
3 um wide. A square on a fixed pitch fits few of them, and the fill added 1 to
3% there. A second fault of the script dropped every open polygon in which
the first shape size placed nothing, so the smaller shapes were tried only in
partly filled polygons. The rows make up 50 to 88% of the middle windows, so
those windows stayed at 13 to 25% on Metal2 to Metal5.

The front-end fill drew Activ only. GatPoly came from the cells and macros
alone, 12.4% of the chip against the 15% global minimum. Metal1 reached
34.97% because the fill keeps out of the cells, whose Metal1 covers 28% of
the rows.

4. Figures
==========

The report's lines for the GDS of ``route-02``:

.. code-block:: text

   GatPoly    global 12.40% (below 15%, fill  0.00%)
   Metal1     global 34.97% (below 35%, fill  8.47%)  lowest window 25.85% at (400.0, 400.0)
   Metal2     global 28.76% (below 35%, fill 12.63%)  lowest window 13.05% at (1200.0, 800.0)  below 25%: 13
   Metal3     global 42.61% (meets 35%, fill 10.62%)  lowest window 16.04% at (1200.0, 800.0)  below 25%: 9
   Metal4     global 43.09% (meets 35%, fill 10.89%)  lowest window 16.51% at (1200.0, 800.0)  below 25%: 8
   Metal5     global 40.65% (meets 35%, fill 14.08%)  lowest window 14.43% at (1200.0, 800.0)  below 25%: 13

The counts of windows below 25% equal those of the sign-off's drc report in
``signoff-01``. Activ (38.5%), TopMetal1 and TopMetal2 met their rules.
The fix is recorded in ``fill-02``.
