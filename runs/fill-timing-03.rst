========================================================
fill-timing-03 - the released base with its drawn fill
========================================================

1. Run
======

The whole-design estimate of run fill-timing-base-01 ran in the release
clone of release 1.3 (commit ``6113829``, the build of run release-1.3), on
the base's released GDS and final database, after ``make signoff``::

   make spare-fill-timing

It took the drawn fill's capacitance on every signal net once from the
filled GDS, added it as ground capacitance to copies of the sign-off's
parasitics, and timed every endpoint in func, shift, mbist and capture at
the slow and the fast corner, each in a run of its own, without and with
the fill. It ran from 17:59 to 18:06, 7 minutes. Its damaged-input test
(``tests/fill_timing_bad.sh``) passed its five cases in the same run. The
report equals that of run fill-timing-base-01 on the working tree's build
of the same final layout, line for line but the run times.

2. Result
=========

The drawn fill adds 169.5 pF over 51,081 nets. The worst slack of each
check, without the fill and with it, is given in the following table, in
ns. The mbist and capture modes gave the figures of func and shift. The
rank is the place of the worst endpoint with fill among all endpoints by
their slack without fill.

=======  ======  =====  =========  ================  ==========  ====  ===============================================
Mode     Corner  Check  Endpoints  Without / with    Below zero  Rank  Worst endpoint with the fill
=======  ======  =====  =========  ================  ==========  ====  ===============================================
func     slow    setup  22,435     +0.318 / +0.202   0           279   ``u_core.u_token_hash.pf_mask[4]/D``
func     slow    hold   22,160     +0.203 / +0.308   0           1     ``u_core.u_lattice0.u_macro/A_DIN[23]``
func     fast    setup  22,435     +4.814 / +4.640   0           3     ``u_core.u_token_hash.pf_mask[4]/D``
func     fast    hold   22,160     +0.084 / +0.097   0           5     ``u_core.u_reg_ring.cycles_q[4]/SCD``
shift    slow    setup  22,430     +3.102 / +2.799   0           1     ``u_core.u_token_hash.pf_group[3]/D``
shift    slow    hold   18,641     +0.203 / +0.308   0           1     ``u_core.u_lattice0.u_macro/A_DIN[23]``
shift    fast    setup  22,430     +6.656 / +6.535   0           1     ``u_core.u_token_hash.pf_group[3]/D``
shift    fast    hold   18,641     +0.084 / +0.097   0           5     ``u_core.u_reg_ring.cycles_q[4]/SCD``
=======  ======  =====  =========  ================  ==========  ====  ===============================================

Every endpoint stays at or above zero with the drawn fill, in every mode at
both corners. The worst setup with the fill, +0.202 ns, is the token hash's
loop into ``pf_mask[4]``, which ranked 279th without the fill, so that the
worst endpoint with the fill is one that a timing of the worst paths alone
would have left out.

The endpoints that the fill moves most are, at the slow corner, the write
data of ``u_hash0_lo`` from ``u_token_hash.next_sel`` (``B_DIN[2]``, 1.085
ns lost, +1.716 ns left, 150 fF of fill on the data path and 94 fF on its
clock path), the BIST address of ``u_score1`` from ``u_mbist.op_address_q``
(1.013 ns lost, +3.622 ns left) and ``ring_dout`` (0.977 ns lost, +48.056
ns left in func). At the fast corner the same endpoints lose 0.39 to
0.42 ns. Hold moves by 0.021 ns at most, and gains where the launch clock
carries fill too.

3. Not checked
==============

* The fill is taken as grounded, and coupling through fill pieces is not
  counted. This is an estimate, not an extraction of the filled layout.
* The check that the GDS matches the database samples every 59th wire
  segment in this mode.
