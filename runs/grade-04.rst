=================================================
grade-04 - read registers at the SRAM data pins
=================================================

1. Change
=========

With the reset trees the routed skew had reached 0.55 ns (grade-03), so the
SRAM clock advance could not grow, and the SRAM reads still set the worst
paths. Part of each read path is wire: the read-data registers sat 60 to
240 um from their data pins in release 1.0, with a buffer on many of the
nets, and a macro output slows with its load (6.43 ns at 5 fF against
6.50 ns at 34 fF in the slow Liberty, before derating).

The grade's floorplan (setting ``read_registers_at_pins``) now puts every
register whose D input is an SRAM data output into the four rows just
outside the macro's 20 um keep-out, on the pin side, each at the nearest
free site to its pin, and fixes it there through global placement. The
detailed placement step releases them. 1,056 registers are placed so,
functional capture registers and BIST capture registers.

2. Runs
=======

Each run started from the same synthesis (commit ``3d82bff`` content) and
went through the whole flow. Setup is the flow's slow-corner figure with
extracted wires, and skew the spread of the core clock's arrivals over
every register and SRAM clock pin at the slow corner.

============  ==========  ==========  =========  =========  ==============================
Registers     Advance     Setup,      Setup,     Skew,      Worst group, routed
at pins                   tree        routed     routed
============  ==========  ==========  =========  =========  ==============================
no            0.30 ns     +0.398      +0.492     0.55       (grade-03)
no            0.25 ns     +0.398      +0.423     0.49       not listed
yes           0.30 ns     +0.434      +0.394     0.46       not listed
yes           0.20 ns     +0.405      +0.468     0.41       ``group_pending`` to ``pf_mask``
============  ==========  ==========  =========  =========  ==============================

With the registers at the pins and 0.30 ns of advance, no SRAM read was
among the worst after the tree (the first at +0.577 ns), and the worst
groups were logic in the token hash and the max-plus unit (+0.434 ns). The
advance was then worth less than its skew, and 0.20 ns was kept. In that
layout the worst groups after routing are listed below.

======================================================  =========  =====
Start, end                                              Worst, ns  Ends
======================================================  =========  =====
``u_token_hash.group_pending`` to ``pf_mask``           +0.468     8
``u_hash0_lo`` to ``u_token_hash.cap0_key``             +0.504     16
``u_overflow.next_score`` to ``u_overflow.upd_beat``    +0.509     15
``u_token_hash.issue_ptr`` to ``u_max_plus.read_sum``   +0.530     2
``u_hash0_hi`` to ``u_mbist.hash0_hi_capture_q``        +0.537     32
======================================================  =========  =====

The token hash's loop now binds. Its gates take 4.6 ns between the
``group_pending`` register and ``pf_mask``. On the eight worst of these
paths the data path's cells lie within boxes of about 310 to 470 um a side,
placed by the timing-driven placer without a region of their own.

3. Sign-off timing
==================

The settings were committed as ``3d82bff``, and ``make`` rebuilt the same
final layout (identical DEF to the trial). The sign-off's slack, clock and
electrical checks on it (run g3-slack) passed.

.. code-block:: text

   PASS  electrical   37 of 37 items passed, 106 s
   PASS  slack        78 of 78 items passed, 106 s
   PASS  clocks       26 of 26 items passed

=============================  ==========  ==========
Figure                         slow        fast
=============================  ==========  ==========
func and mbist setup, ns       +0.459      +4.850
func and mbist hold, ns        +0.286      +0.079
shift and capture setup, ns    +2.749      +6.597
shift and capture hold, ns     +0.286      +0.079
=============================  ==========  ==========

The project's reset report on this layout gives the core tree 3,563 pins,
511 buffers, depth 4, a worst slew of 0.152 ns and 1.19 ns from the
multiplexer to the last pin at the slow corner (0.076 and 0.56 ns fast).
