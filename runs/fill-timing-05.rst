========================================================
fill-timing-05 - revision B with its drawn fill
========================================================

1. Run
======

The whole-design estimate of run fill-timing-03 ran in the release clone of
release 1.5 (commit ``96966d5``, the build of run release-1.5), on revision
B's GDS and final database, once ``make signoff`` had built the layouts and
while it signed off the first two::

   make revb-fill-timing

It took the drawn fill's capacitance on every signal net once from revision
B's filled GDS, added it as ground capacitance to copies of the sign-off's
parasitics, and timed every endpoint in func, shift, mbist and capture at
the slow and the fast corner, each in a run of its own, without and with
the fill, with revision B's own constraints (``constraints/revb/``, so the
spare flops are timed). It took 6 minutes. Its damaged-input test
(``tests/fill_timing_bad.sh``) passed its five cases in the same run.

2. Result
=========

The drawn fill adds 168.9 pF over 52,293 nets, most on the core reset
tree's root net (135.9 fF). The worst slack of each check, without the fill
and with it, is given in the following table, in ns. The mbist and capture
modes gave the figures of func and shift. The rank is the place of the
worst endpoint with fill among all endpoints by their slack without fill.

=======  ======  =====  =========  =========  ======  ===================================================
Mode     Corner  Check  Without    With fill  Rank    Endpoint with fill
=======  ======  =====  =========  =========  ======  ===================================================
func     slow    setup  +0.538     +0.338     616     ``u_core.u_token_hash.pf_mask[6]$_DFFE_PP_/D``
func     slow    hold   +0.098     +0.206     1       ``u_core.u_lattice1.u_macro/A_DIN[14]``
func     fast    setup  +4.801     +4.667     1       ``u_core.u_token_hash.fifo_count[1]$_DFF_PN0_/D``
func     fast    hold   +0.034     +0.079     1       ``u_core.u_lattice1.u_macro/A_DIN[14]``
shift    slow    setup  +3.662     +3.356     1       ``u_core.u_token_hash.pf_group[3]$_DFFE_PP_/D``
shift    slow    hold   +0.098     +0.206     1       ``u_core.u_lattice1.u_macro/A_DIN[14]``
shift    fast    setup  +6.894     +6.770     1       ``u_core.u_token_hash.pf_group[3]$_DFFE_PP_/D``
shift    fast    hold   +0.034     +0.079     1       ``u_core.u_lattice1.u_macro/A_DIN[14]``
=======  ======  =====  =========  =========  ======  ===================================================

Every endpoint stays at or above zero in every mode at both corners. The
fill slows setup by up to 1.035 ns (``in_ready_q`` from ``in_valid``, which
keeps 4.226 ns) and speeds hold, since hold at these endpoints is limited
by the launching side. The slack without fill is the estimate's own timing
of the routed layout, not the sign-off's (+0.578 ns setup and +0.051 ns
hold in run release-1.5).

3. Not checked
==============

The estimate does not extract the filled layout; it weights a
two-dimensional field solution by the fill drawn beside each wire, with the
fill taken as grounded (``runs/fill-timing-01.rst``).
