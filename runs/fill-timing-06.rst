=====================================================
fill-timing-06 - revision C with its drawn fill
=====================================================

1. Run
======

The whole-design estimate of run fill-timing-05 ran in the release clone of
release 1.6 (commit ``fb121e6``, the build of run release-1.6), on revision
C's GDS and final database, beside the release run of its sign-off::

   make revc-fill-timing

It timed every endpoint in func, shift, mbist and capture at the slow and
the fast corner, each in a run of its own, without and with the fill's
capacitance, with revision C's own constraints (``constraints/revc/``). Its
damaged-input test (``tests/fill_timing_bad.sh``) passed its five cases in
the same run.

2. Result
=========

The drawn fill adds 170.7 pF over 54,999 nets, most on a core reset tree
net (124.7 fF). The worst slack of each check is given in the following
table, in ns; mbist and capture gave the figures of func and shift.

=======  ======  =====  =========  =========  ======  ===================================================
Mode     Corner  Check  Without    With fill  Rank    Endpoint with fill
=======  ======  =====  =========  =========  ======  ===================================================
func     slow    setup  +0.447     +0.416     1060    ``u_core.u_token_hash.pf_mask[2]$_DFFE_PP_/D``
func     slow    hold   +0.216     +0.299     2       ``u_core.u_score0.u_macro/A_DIN[47]``
func     fast    setup  +4.835     +4.720     2       ``u_core.u_token_hash.fifo_count[1]$_DFF_PN0_/D``
func     fast    hold   +0.078     +0.103     5       ``u_core.u_arc_fetch.g_queue[2].key_r[5]$_DFFE_PP_/D``
shift    slow    setup  +2.693     +2.228     1       ``u_core.u_token_hash.pf_group[6]$_DFFE_PP_/D``
shift    slow    hold   +0.216     +0.299     2       ``u_core.u_score0.u_macro/A_DIN[47]``
shift    fast    setup  +6.503     +6.323     1       ``u_core.u_token_hash.pf_group[6]$_DFFE_PP_/D``
shift    fast    hold   +0.078     +0.103     4       ``u_core.u_arc_fetch.g_queue[2].key_r[5]$_DFFE_PP_/D``
=======  ======  =====  =========  =========  ======  ===================================================

Every endpoint stays at or above zero in every mode at both corners. The
slack without fill is the estimate's own timing of the routed layout, not
the sign-off's (+0.463 ns setup and +0.060 ns hold in run release-1.6).
