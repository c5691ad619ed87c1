============================================
fill-02 - fill of the free metal and GatPoly
============================================

1. Run
======

The layout was rebuilt with ``make gds`` at commit 7aba6ab (the power grid
of ``tm2-01`` and ``ir-02``, the fill of ``flow/metal_fill.py``), and
``flow/fill_density.py`` read the filled GDS as in ``fill-01``. The layout
is the one that run ``signoff-02`` judged; a clean checkout gave the same
final DEF byte for byte.

2. Fix
======

The causes are given in ``fill-01``. The new fill works as follows.

* Front end. One 5 um tile holds a 3 um Activ square and, 0.4 um above it, a
  1.2 um GatPoly strip that never crosses the square, so no gate is drawn.
  The tiles fill the band between core and pads, the strip between pads and
  seal ring and the core's channels, 1.2 um clear of every cell outline.
* Metal1 to Metal5. The fill is the free space itself: the layer's own shapes
  are grown by 0.45 um (the fill's 0.42 um spacing rule), the rest is opened
  to the 1 um minimum width and cut by a grid of 1.2 um lanes into pieces of
  at most 3 um (4 um on Metal2, which carries the least routing). Diagonal
  necks and corner contacts left by the opening are cut out and the rest
  opened again, and a piece still at fault after three rounds is dropped.
  The script stops if any piece is narrower than 1 um, closer than 0.6 um to
  another or closer than 0.45 um to the design. Metal1 to Metal4 keep out of
  the macros and pads, Metal5 covers them.
* TopMetal1 and TopMetal2 keep their 5 x 10 um tiles.

The first version took the extents of slanted shapes as keep-outs, which on
Metal5 blocked the whole core behind the pad ring's octagonal supply buses
(0.38 mm2 of fill). Each round is now clipped to the open area instead.

3. Result
=========

The report's lines for the filled GDS, against the kit's rules (global
minimum 35% for Activ and Metal1 to Metal5, 15% for GatPoly and 25% for the
top metals, at most 60% globally and 25 to 75% in every window for Metal1 to
Metal5):

.. code-block:: text

   Activ      global 36.69% (meets 35%, fill  6.95%)  lowest window 32.54% at (400.0, 1600.0), highest 41.43%
   GatPoly    global 17.03% (meets 15%, fill  4.63%)  lowest window 12.33% at (2193.8, 0.0), highest 26.17%
   Metal1     global 42.47% (meets 35%, fill 15.97%)  lowest window 39.69% at (400.0, 1200.0), highest 47.73%
   Metal2     global 39.44% (meets 35%, fill 23.30%)  lowest window 33.38% at (1200.0, 800.0), highest 46.67%
   Metal3     global 50.80% (meets 35%, fill 18.83%)  lowest window 30.21% at (1200.0, 800.0), highest 58.82%
   Metal4     global 52.39% (meets 35%, fill 20.20%)  lowest window 31.89% at (1200.0, 800.0), highest 59.39%
   Metal5     global 54.88% (meets 35%, fill 28.30%)  lowest window 34.59% at (1200.0, 800.0), highest 62.23%
   TopMetal1  global 47.18% (meets 25%, fill 18.09%)
   TopMetal2  global 40.21% (meets 25%, fill 16.47%)

The figures before and after are compared below.

=========  ==================  ==================  ==================  ==================
Layer      Global, fill-01     Global, fill-02     Lowest window,      Lowest window,
                                                   fill-01             fill-02
=========  ==================  ==================  ==================  ==================
Activ      38.50%              36.69%              33.48%              32.54%
GatPoly    12.40%              17.03%              -                   -
Metal1     34.97%              42.47%              25.85%              39.69%
Metal2     28.76%              39.44%              13.05%              33.38%
Metal3     42.61%              50.80%              16.04%              30.21%
Metal4     43.09%              52.39%              16.51%              31.89%
Metal5     40.65%              54.88%              14.43%              34.59%
=========  ==================  ==================  ==================  ==================

``doc/images/fill_metal2.png`` (made by ``flow/fill_image.py``) shows
Metal2 and its fill over 40 um at (1,500, 1,100) um, inside window
(1200, 800), the worst of ``fill-01``. The fill stage now takes about six
minutes and the report three.

4. Not checked here
===================

The fill lies only in the GDS. The layout database and its extraction do not
see it, so the signal wires' capacitance to the fill, at 0.45 um on Metal1 to
Metal5, is in no timing figure. The timing of ``signoff-02`` is that of the
unfilled wires. The drc and lvs checks of ``signoff-02`` judge the fill.
