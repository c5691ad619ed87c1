=============================================
spare-01 - spare groups on a square grid
=============================================

1. Change
=========

The first placement of spare-cell groups on the 125 MHz base put one group
of 16 cells (two each of inverter, NAND2 and NOR2, an AND-OR and an OR-AND
inverter, a multiplexer, an XOR, a buffer of drive 4, a flop, three tie-low
and one tie-high cells, 183 um2) at the free place nearest each point of a
square grid of 125 um pitch, within half a pitch, and added groups where a
row point was left farther than 90 um from every group. It ran in the
working tree on the base's own synthesis (35,892 cells) through the
floorplan only.

2. Result
=========

======================  ============
Figure                  spare-01
======================  ============
Groups                  265
Spare cells             4,240
Spare area              48,562 um2
Share of placed logic   5.5%
======================  ============

Every grid point that had a free place within 62 um got a group, also where
a neighbour already covered the rows, so the grid gave far more groups than
the reach needs, and the area was above the 4% that the base allows. The
run was stopped at the floorplan and the grid replaced (spare-02).
