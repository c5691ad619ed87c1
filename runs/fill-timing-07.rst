=================================================================
 fill-timing-07 - revision C's second layout with its drawn fill
=================================================================

1. Run
======

The whole-design estimate of run fill-timing-06 ran in the release clone of
release 1.7 (commit ``19d7121``, the build of run release-1.7), on the
second layout's GDS and final database, beside the release run's sign-off::

   make revc-fill-timing

It timed every endpoint in func, shift, mbist and capture at the slow and
the fast corner, each in a run of its own, without and with the fill's
capacitance, with revision C's own constraints (``constraints/revc/``). Its
damaged-input test (``tests/fill_timing_bad.sh``) passed its five cases in
the same run (7 minutes in all).

2. Result
=========

The drawn fill adds 171.2 pF over 51,735 nets, most on a core reset tree
net (161.2 fF). The worst slack of each check is given in the following
table, in ns; mbist and capture gave the figures of func and shift.

=======  ======  =====  =========  =========  ======  ============================================================
Mode     Corner  Check  Without    With fill  Rank    Endpoint with fill
=======  ======  =====  =========  =========  ======  ============================================================
func     slow    setup  +0.385     +0.343     742     ``u_core.u_token_hash.pf_mask[5]$_DFFE_PP_/D``
func     slow    hold   +0.245     +0.294     3       ``u_core.u_mbist.arc_bank1_capture_q[8]$_DFF_P_/SCD``
func     fast    setup  +4.840     +4.699     16      ``u_core.u_token_hash.pf_mask[5]$_DFFE_PP_/D``
func     fast    hold   +0.072     +0.100     6       ``u_core.u_inport.u_score_fifo.g_entry[1].entry_q[15]$_DFF_P_/SCD``
shift    slow    setup  +2.707     +2.279     1       ``u_core.u_token_hash.pf_mask[3]$_DFFE_PP_/D``
shift    slow    hold   +0.245     +0.294     3       ``u_core.u_mbist.arc_bank1_capture_q[8]$_DFF_P_/SCD``
shift    fast    setup  +6.471     +6.297     1       ``u_core.u_token_hash.pf_mask[3]$_DFFE_PP_/D``
shift    fast    hold   +0.072     +0.100     5       ``u_core.u_inport.u_score_fifo.g_entry[1].entry_q[15]$_DFF_P_/SCD``
=======  ======  =====  =========  =========  ======  ============================================================

Every endpoint stays at or above zero in every mode at both corners. The
slack without fill is the estimate's own timing of the routed layout, not
the sign-off's (+0.384 ns setup and +0.060 ns hold in run release-1.7).
