==========================================================
revb-01 - revision B's first layout and its clock power
==========================================================

1. Change
=========

Revision B was laid out for the first time from the synthesis of its
sources (rev2's RTL with the revision at 0x10), in the working tree at
commits ``70e862d`` to ``e1b7c78`` (``make revb-place``, then ``make
revb-gds``). Synthesis gave 35,778 cells, 27,700 without buffers and
inverters, and 8,518 registers. Each stage took under two minutes, the GDS
about five.

2. Placement
============

The first placement, with a ``nor2`` in each group and a lattice of 93 um,
gave 211 groups. The scheme's review then dropped the ``nor2``, and the
placement gave 208 groups (124 on the lattice), 52 gates of four groups each
and 32,928 um2 of spares, 3.75% of the placed logic. Utilization at global
placement was 52.05% (the base 52.09%). The chains held 1,090 or 1,091
flops, every spare flop among them, and the core reset tree took 3,783 pins
(the base 3,571). The revision pairs stood 0.2 um to 3.3 um from their
readers at placement.

``make revb-spare-clocks`` found a ``core_clk`` arrival on all 208 spare
flops in all four modes, and none in func without the spare gates'
constraint file. The flow checks passed (47 checks) and caught every
damaged copy, the spare gates' constraint removed among them (346
unconstrained endpoints).

The early sign-off failed on the first try:

.. code-block:: text

   FAIL  constrained  29 of 33 items passed
         fail endpoints/func: 52 endpoints are unconstrained: spare_gate_0/GATE, spare_gate_1/GATE, ...

``set_logic_dc`` on the enables passes the clock, but leaves each enable
pin an endpoint without an arrival. The enables are now held at 1 by
``set_case_analysis``, which passes the clock as well (the gate's output
reads X, its clock propagates) and leaves no such endpoint. The early
sign-off then passed (SIGNOFF PARTIAL, 4 passed).

3. Sign-off
===========

``signoff run signoff/cachalot_125mhz_revb.toml -j 6`` (30 minutes) passed
every check but ``record``, which needs the rows of a ``--record`` run.

.. code-block:: text

   PASS  slack        78 of 78 items passed
   PASS  power        5 of 5 items passed
   PASS  faults       6 of 6 items passed
   SIGNOFF FAIL cachalot_125mhz_revb (not signed off): 30 passed; failed: record

Setup was +0.396 ns (func, mbist, slow), +3.258 ns (shift, capture, slow),
hold +0.085 ns (fast); insertion 3.05 ns and skew 0.29 ns; IR 0.801% on
VDD. The clock power was 15.49 mW, over the target of 12.75 mW and over the
base's 14.34 mW. The spare part of it was small: 0.097 mW in the 52 gates,
0.031 mW in the 208 spare flops and nothing in the trees behind the gates,
which the simulation holds still. The rest was the tree itself, whose
buffers the sign-off's instance powers give as follows.

============  =====================  =====================
Buffer        Base (release 1.4)     Revision B, revb-01
============  =====================  =====================
buf_16        239, 3.97 mW           350, 5.41 mW
buf_8         681, 4.67 mW           1,350, 8.99 mW
buf_4         669, 3.81 mW           171, 0.43 mW
buf_2         457, 1.49 mW           128, 0.15 mW
============  =====================  =====================

The tree builder drove most of revision B's leaf clusters with drive 8
buffers. Built again with the spare gates' clock pins taken off the tree,
it chose the same (1,253 drive 8 buffers), so the choice does not come from
the gated branches. It swings with small changes of placement: after the
corridor fix below, the same settings gave 3.08 ns and 13.1 mW at the clock
tree stage. Trees built at the clock tree stage with each leaf driver,
judged by the estimate without activity (typical corner), gave:

=============================  ===========  =============  ==============
Placement, leaf driver         Latency, ns  Spread, ns     Clock, mW
=============================  ===========  =============  ==============
first, builder's choice        3.55         0.31           17.4
first, buf_4                   3.33         0.38           12.9
first, buf_2                   3.42         0.35           12.3
second, builder's choice       3.08         0.37           13.1
second, buf_4                  4.05         0.42           15.2
second, buf_2                  3.45         0.34           11.7
=============================  ===========  =============  ==============

The estimate read 17.4 mW where the sign-off read 15.49 mW, and 14.4 mW on
the base where it read 14.34 mW. Drive 2 buffers gave the lowest clock
power and a latency within the budget on both placements, and the layout
now names them for the leaves (``cts_leaf_buffer`` in
``flow/settings_125mhz_revb.tcl``).

4. Corridor
===========

The spare check found a group 14.6 um from the routed trunk, under the
15 um corridor. The placement had tested only the corners and the centre
of each box against the route, and the clock stage's legalization had
moved trunk buffers by up to a row. The test now takes the whole box, with
a row height added, for groups, spare gates and revision pairs.

5. Left open
============

The run's layout was replaced by that of run revb-02. The spare check's
rule of a second spare of each kind within 200 um was added after this
run.
