========================================================
fill-timing-04 - rev2 with its drawn fill
========================================================

1. Run
======

The whole-design estimate of run fill-timing-03 ran in the release clone of
release 1.4 (commit ``9df3fc1``, the build of run release-1.4), on rev2's
GDS and final database, after ``make signoff`` and ``make handoff``::

   make rev2-fill-timing

It took the drawn fill's capacitance on every signal net once from rev2's
filled GDS, added it as ground capacitance to copies of the sign-off's
parasitics, and timed every endpoint in func, shift, mbist and capture at
the slow and the fast corner, each in a run of its own, without and with
the fill. It ran from 03:39 to 03:45, 6 minutes, beside rev2's release run
and extra DRC rules. Its damaged-input test (``tests/fill_timing_bad.sh``)
passed its five cases in the same run.

2. Result
=========

The drawn fill adds 169.5 pF over 51,096 nets. The worst slack of each
check, without the fill and with it, is given in the following table, in
ns. The mbist and capture modes gave the figures of func and shift. The
rank is the place of the worst endpoint with fill among all endpoints by
their slack without fill.

=======  ======  =====  =========  ================  ==========  ====  ===============================================
Mode     Corner  Check  Endpoints  Without / with    Below zero  Rank  Worst endpoint with the fill
=======  ======  =====  =========  ================  ==========  ====  ===============================================
func     slow    setup  22,437     +0.318 / +0.202   0           287   ``u_core.u_token_hash.pf_mask[4]/D``
func     slow    hold   22,162     +0.202 / +0.308   0           1     ``u_core.u_lattice0.u_macro/A_DIN[23]``
func     fast    setup  22,437     +4.814 / +4.640   0           3     ``u_core.u_token_hash.pf_mask[4]/D``
func     fast    hold   22,162     +0.084 / +0.097   0           5     ``u_core.u_reg_ring.cycles_q[4]/SCD``
shift    slow    setup  22,432     +3.102 / +2.799   0           1     ``u_core.u_token_hash.pf_group[3]/D``
shift    slow    hold   18,642     +0.202 / +0.308   0           1     ``u_core.u_lattice0.u_macro/A_DIN[23]``
shift    fast    setup  22,432     +6.656 / +6.535   0           1     ``u_core.u_token_hash.pf_group[3]/D``
shift    fast    hold   18,642     +0.084 / +0.097   0           5     ``u_core.u_reg_ring.cycles_q[4]/SCD``
=======  ======  =====  =========  ================  ==========  ====  ===============================================

Every endpoint stays at or above zero with the drawn fill, in every mode at
both corners. The figures equal the base's of run fill-timing-03 but for
two more endpoints (the ARCS-clear flop and its clear input) and 15 more
filled nets, and the worst setup endpoint with the fill ranks 287th without
it (279th on the base). The endpoints that the fill moves most are those of
the base: the write data of ``u_hash0_lo`` from ``u_token_hash.next_sel``
(1.085 ns lost at the slow corner, +1.714 ns left), the BIST address of
``u_score1`` and ``ring_dout``.

3. Not checked
==============

* The fill is taken as grounded, and coupling through fill pieces is not
  counted. This is an estimate, not an extraction of the filled layout.
* The check that the GDS matches the database samples every 59th wire
  segment in this mode.
