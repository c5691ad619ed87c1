==================================================
tm2-01 - TopMetal2 spacing beside a pad-ring joint
==================================================

1. Run
======

The drc check of run ``signoff-01`` (layout of ``route-02``, commit 8f9db89)
reported one TM2.bR marker at (2622, 498) um: TopMetal2 lines closer than
5.0 um where one is wider than 5 um and the two run side by side for more
than 50 um. The shapes around the marker were listed from the GDS and from
the power grid's special wires in the DEF.

2. Shapes
=========

Three TopMetal2 shapes meet near the south-east corner of the core ring. The
ring is drawn with its vertical sides on TopMetal1, the inner ring (VSS) at
x = 2,589.58 to 2,619.58 um and the outer ring (VDD) at x = 2,624.58 to
2,654.58 um.

=====================================  ========================  =====  =========
Shape                                  Box (um)                  Net    Width
=====================================  ========================  =====  =========
mesh stripe, extended to its ring      499.36 - 2,654.58,        VDD    3.00
                                       y 499.86 - 502.86
joint of the inner ring to the pad     2,589.58 - 2,693.00,      VSS    13.33
ring's supply bus                      y 481.99 - 495.32
TopVia2 row of the stripe on the       2,624.91 - 2,654.25       VDD    -
outer ring                             y 499.86 - 502.86
=====================================  ========================  =====  =========

The power grid generator extends each mesh stripe to the outer edge of its
own ring, so a stripe of the outer ring's net crosses the inner ring. It also
joins each ring to every supply-bus pin of the pad ring, and the core bus
pins of the pad cells are 13.33 um wide. Here the VDD stripe ran 65 um
(x = 2,589.58 to 2,654.58 um) beside the VSS joint, 4.54 um from it. The
joints repeat with the pads at about 101 um along the east side and 143 um
along the west side, while the mesh pitch is 104 um, so only this stripe came
closer than 5 um. A joint of the outer ring ends where its ring ends and runs
beside a stripe for 30 um at most, which the rule does not count.

3. Fix
======

After the grid is generated, the grid script lists every TopMetal1 and
TopMetal2 shape of both nets. A narrow stripe that runs more than 50 um
beside a shape of the other net wider than 5 um, closer than 5 um, is cut
back to end 2 um before that shape, and its vias on the cut part are
removed. The stripe is still fed at its other end and by each TopMetal1 strap
that it crosses. The query finds every such place on all four sides. On this
floorplan it cut one stripe:

.. code-block:: text

   pdn: VDD TopMetal2 stripe cut from 499.36-2654.58 to 499.36-2587.58 um beside a wide joint
   pdn: 1 stripes cut back from wide pad joints

4. Result
=========

The drc check of the first whole sign-off after the fix gives the result;
it is recorded in ``signoff-02``.
