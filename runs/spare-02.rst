===============================================
spare-02 - lattice and greedy cover, routed
===============================================

1. Change
=========

Groups now take the free places nearest a triangular lattice whose spacing
covers the plane within a reach of 92 um (159 um apart), and then, one at a
time, the candidate place that brings the most uncovered row points within
reach. Candidates step 30 um along every third row pair; row points were
taken every 10 um along every second row segment. The group was that of
spare-01. The run went through the whole flow in the working tree (scripts
as in commit ``d85fea0`` but for the sampling and the group) and stopped in
the GDS step.

2. Result
=========

======================================  ===================
Figure                                  spare-02
======================================  ===================
Groups (on the lattice)                 207 (125)
Spare area, share of placed logic       37,934 um2, 4.30%
Cells farther than 100 um from a group  74, farthest 121.1 um
Setup, slow (flow, extracted)           +0.444
Hold, slow / fast (flow)                +0.226 / +0.095
core_clk skew, slow (flow)              0.53 ns over 7,987 pins
GDS                                     stopped: 2 narrow Metal2 fill parts
======================================  ===================

The spare check (``flow/spare_check.py``) failed on area and on reach. The
far cells lay in row segments that the sampling never visited: with rows cut
by the macros into two or three segments at each height, taking every
second segment in list order skipped whole regions. The metal fill found two
Metal2 pieces that met at a corner, whose fault markers have no area and so
touched no piece, and stopped.

3. Fixes taken into spare-03
============================

* Row points every 8 um along every row, and candidates on every third row
  by height, not by list order.
* A leaner group: one NOR2 (the design has half as many NOR2 as NAND2) and
  two tie-low cells, with the spare inputs spread over all three ties, so
  168.7 um2 a group.
* A reach of 95 um, since with every row sampled a cell's centre lies within
  4 um of a row point.
* The fill drops the pieces at faults without area by a marker grown one
  grid step (commit ``2ef55a9``).
