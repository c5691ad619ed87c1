========================================================
fill-timing-base-01 - every endpoint with the drawn fill
========================================================

1. Run
======

The drawn-fill estimate now covers the whole design (``FILL_TIMING_SCOPE =
design``, ``make spare-fill-timing``). The drawn fill's capacitance on every
signal net is taken once from the filled GDS, by the drawn-fill method of
``runs/fill-timing-01.rst``, and added as ground capacitance, spread over
each net's nodes, to a copy of the corner's SPEF. Every endpoint is then
timed in each of the modes func, shift, mbist and capture at the slow and
the fast corner, in a run of its own, without and with the fill.
``set_load`` was not used, because on a net with parasitics it replaces the
extracted capacitance instead of adding to it.

It ran in the working tree, on the 125 MHz grade's layout of release 1.2
and on the spare-cell base of run spare-03, in about 6 minutes each with 8
threads. This is a trial of the method: the estimate that release 1.3 needs
runs in the release clone on the released layout.

2. Result
=========

The worst slack of each check, without the fill and with the drawn fill, is
given in the following table, in ns. The mbist and capture modes gave the
figures of func and shift. The timer's own extraction reads slightly
differently from the sign-off's.

=======  ======  =====  ==================  ==================
Mode     Corner  Check  1.2 grade           1.3 base
=======  ======  =====  ==================  ==================
func     slow    setup  +0.492 / +0.426     +0.318 / +0.202
func     slow    hold   +0.244 / +0.331     +0.203 / +0.308
func     fast    setup  +4.766 / +4.658     +4.814 / +4.640
func     fast    hold   +0.083 / +0.103     +0.084 / +0.097
shift    slow    setup  +3.115 / +2.788     +3.102 / +2.799
shift    slow    hold   +0.244 / +0.331     +0.203 / +0.308
shift    fast    setup  +6.591 / +6.441     +6.656 / +6.535
shift    fast    hold   +0.083 / +0.103     +0.084 / +0.097
=======  ======  =====  ==================  ==================

Every endpoint of both layouts stays at or above zero with the drawn fill.
The fill adds 168.6 pF over 50,626 nets on the grade and 169.5 pF over
51,081 nets on the base. On both, the worst setup with the fill is the token
hash's loop into ``pf_mask``. On the grade the whole-design run also found
``u_token_hash.u_overflow.upd_beat[18]`` at +0.438 ns with the fill, an
endpoint that the 20 worst paths of fill-timing-02 had left out. The
endpoints that the fill moves most are the hash tables' write data from
``next_sel`` and the BIST address and data inputs of the SRAMs, which lose
up to 1.085 ns but keep more than 1.7 ns. Hold gains with the fill, since
the launch clock is loaded too.

3. Not checked
==============

* The fill is taken as grounded, and coupling through fill pieces is not
  counted. This is an estimate, not an extraction of the filled layout.
* The check that the GDS matches the database samples every 59th wire
  segment in this mode.
* The 1.3 estimate must still run in the release clone (fill-timing-03).
