==================================================================
rev2-eco-01 - revision 0x02 of the spare-cell base by metal alone
==================================================================

1. Change
=========

Revision 0x02 fixes the five register-interface defects of run
rev2-cases-01 on the final layout of the 125 MHz spare-cell base, by metal
alone. The RTL fix is ``eco/rev2_rtl.patch``, applied after
``eco/revision.patch``. The layout edits are ``eco/rev2.tcl``, which
``flow/spare_eco.tcl`` applies to the base's final database, and each one
is the gate-level form of a change of the patch, written the same way. The
netlist was read from the base's final netlist to find the nets that each
fix must act on (for example the read select of ``ARCS`` and the frame
counter's step enable), and the sign-off's equivalence check proves the
result equal to the synthesis of the patched RTL and to the RTL. The stage
then routes the nets whose pins changed, checks antennas (jumpers only) and
writes the final views, and ``make rev2-gds`` makes the GDS with the base's
seal ring and fill steps. Placement, the clock tree and repair are not run
again.

The spares were taken near the centre of each fix's logic, as listed in the
following table (the distance is from that centre).

======================================  =====  =====  ===============================
Spare cell                              Kind   um     Fix
======================================  =====  =====  ===============================
``spare_x1651_y1916_mux2_0``            mux2   60.2   lattice release
``spare_x1530_y1950_nand2_1``           nand2  51.2   lattice release
``spare_x1530_y1950_inv_1``             inv    45.8   lattice release
``spare_x1724_y2347_dff_0``             dff    80.2   ``ARCS`` cleared by START
``spare_x1633_y2200_a21oi_0``           a21oi  86.6   ``ARCS`` cleared by START
``spare_x1633_y2200_inv_0``             inv    83.6   ``ARCS`` cleared by START
``spare_x1724_y2347_mux2_0``            mux2   81.1   ``ARCS`` cleared by START
``spare_x1784_y2223_inv_1``             inv    71.2   ``FRAME_COUNT`` saturation
``spare_x1784_y2223_o21ai_0``           o21ai  64.0   ``FRAME_COUNT`` saturation
``spare_x1784_y2223_inv_0``             inv    72.1   ``FRAME_COUNT`` saturation
``spare_x1814_y2200_o21ai_0``           o21ai  90.1   ``FRAME_COUNT`` saturation
``spare_x1633_y2200_inv_1``             inv    83.7   ``FRAME_COUNT`` saturation
``spare_x1814_y2200_inv_0``             inv    97.3   ``FRAME_COUNT`` saturation
``spare_x1530_y1950_mux2_0``            mux2   60.3   ``BUSY`` and ``BIST_BUSY``
``spare_x1530_y1950_a21oi_0``           a21oi  51.1   ``BUSY`` and ``BIST_BUSY``
``spare_x1530_y1950_tielo_1``           tielo  126.6  ``BIST_CTRL[0]`` reads 0
======================================  =====  =====  ===============================

The nets routed again are given by fix in the following table. Each fix's
spares also leave their group's tie nets, which are routed again too.

==========================  ===========================================================
Fix                         Nets routed again
==========================  ===========================================================
Revision 0x02               ``_16774_``, ``_16823_``, ``_27997_``, ``_28001_``
Lattice release             ``lat_ready[0]``, ``lat_ready[1]``, ``cmd_data_q[0]``,
                            ``net106370``, ``rev2_release_ready``, ``rev2_release_n``,
                            ``rev2_release``
``ARCS`` cleared by START   ``_16643_``, ``_05136_``, ``net104055``,
                            ``reset_tree_core_0_424_net``, ``rev2_arcs_cleared``,
                            ``rev2_arcs_cleared_d``, ``rev2_arcs_cleared_dn``,
                            ``rev2_arcs_select_n``
``FRAME_COUNT`` saturation  ``frame_count[15]``, ``_18814_``, ``_05206_``, ``net104128``,
                            ``net101962``, ``_18766_``, ``net106817``, ``net106819``,
                            ``rev2_count_top_n``, ``rev2_count_step_n``,
                            ``rev2_count_step``, ``rev2_count_hold``,
                            ``rev2_count_hold_n``, ``rev2_count_hold_copy``
``BUSY``, ``BIST_BUSY``,    ``_16668_``, ``done_q``, ``_10356_``, ``_10357_``,
``BIST_CTRL[0]``            ``_10358_``, ``rev2_bist_busy``, ``rev2_busy``
Tie nets of six groups      15 nets, ``spare_x1530_y1950_tielo_1_net`` among them
==========================  ===========================================================

The flop's reset is the nearest core reset net with room for one more load
(``reset_tree_core_0_424_net``), and its clock pin stays on its leaf of the
core clock tree. Revision bits 0 and 1 move to their other tie cells. The
stage routed 55 nets again, 4 of them revision nets and 15 the groups' tie
nets, with 0 routing and 0 antenna violations and no jumper. The nets routed
again grew from 4,164 um to 7,862 um of wire, and the design's wire from
4,065,891 um to 4,069,591 um (+3,700 um, 0.09%). Every one of the base's
196,892 cells keeps its master, place, orientation and status.

2. Runs
=======

The stage was run three times in the working tree, and each result was
judged by a whole or partial sign-off before the release.

* The first stage (commit ``f335686``, the release fix in the frame
  sequencer) routed 53 nets. The synthesis of its RTL passed equivalence,
  the RTL comparison and the frozen base, but the lattice case failed on its
  sources (run rev2-cases-01), and the fix moved to the write's cycle.
* The second stage (commit ``ea2efbf``) routed 53 nets (+2,472 um). Its
  whole sign-off failed three checks. Electrical: two pins over the kit's
  fanout limit of 8, the reset buffer that took the flop
  (``reset_tree_core_0_410``, 9) and the frame counter's new hold select
  (``spare_x1814_y2200_o21ai_0``, 9). Faults: the frame counter's fault was
  unproven, since the clean test also prints the base's expected failure.
  Record: rev2 had no row yet. Every other check passed: setup +0.384 ns
  and hold +0.070 ns, equivalence, RTL, frozen base, DRC, LVS, IR, gate
  simulation and the other five faults. It also gave 97.254% of branches
  (1.3: 97.390%) and 18 of 20 control mutants (1.3: 19 of 20), both from
  the saturation of ``FRAME_COUNT``, which the bench cannot reach.
* The third stage (commit ``e84965a``) takes the flop's reset from a net
  with room and splits the hold select's eight loads over two drivers (one
  more spare inverter), and routes 55 nets (+3,700 um). A partial sign-off
  gave electrical 37 of 37, frozen, equivalence and faults 6 of 6, with the
  fault keyed on the test's own failure line (commit ``8bc1406``). The
  saturated arm of ``FRAME_COUNT`` is excluded from coverage with the own
  test that covers it (commit ``eac75b6``), which gives 97.407% of branches.

3. Result
=========

The release run (run release-1.4, in a clean clone of ``eac75b6``) built
this stage to a final DEF equal to that of the third working-tree stage
(SHA-256 ``e577259b7e7efca8...``), and its whole sign-off of rev2 ended
``SIGNOFF PASS`` with 31 checks passed. The table below gives rev2 beside
the base from the same run. Slack is in ns; mbist gave the figures of func,
and capture those of shift.

===========================================  ==================  ==================
Figure                                       1.3 base            rev2
===========================================  ==================  ==================
Setup, func and mbist, slow / fast           +0.384 / +5.005     +0.384 / +5.005
Hold, func and mbist, slow / fast            +0.301 / +0.070     +0.301 / +0.070
Setup, shift and capture, slow / fast        +3.061 / +6.747     +3.061 / +6.747
Hold, shift and capture, slow / fast         +0.301 / +0.070     +0.301 / +0.070
Clock insertion / skew, slow (own check)     3.10 / 0.47 ns      3.10 / 0.47 ns
Clock insertion / skew, fast (own check)     1.36 / 0.20 ns      1.36 / 0.20 ns
Virus power                                  92.028 mW           92.031 mW
Clock power                                  14.344 mW           14.346 mW
Static IR drop, VDD / VSS                    0.800% / 0.661%     0.800% / 0.661%
Wire length (sign-off)                       4,048.0 mm          4,051.7 mm
Cells added, removed, moved, resized         -                   0, 0, 0, 0
Nets rerouted (frozen check)                 -                   55 (goal at most 55)
Coverage, lines / branches                   98.444% / 97.390%   98.449% / 97.407%
Mutants, all / control                       30 of 30, 19/20     30 of 30, 18/20
Bench simulation                             15.9 s              17.8 s
===========================================  ==================  ==================

The worst slacks differ by under 1 ps: the new gates sit on paths from the
register ring and the frame sequencer with several ns to spare, and none of
the rerouted nets is on a worst path. The flop adds one clock-pin load that
the tree already carried, since the spare flops are clocked in the base.
The worst IR drop stays at the state cache (9.60 mV on VDD) and 7.93 mV on
VSS.

The own checks passed on rev2's final layout: scan shift through the eight
chains of 1,064 or 1,065 flops (the 205 spare flops, the used one
included, on none), no unknown control output after reset, the clock
check, the IR hot spots, the floorplan and pinout check, the reset-tree
report and the frame-count test. The spare check passed with the 16 used
spares exempt and the revision read as 0x02. Its fixed-layout rule gives
the following largest distances from a standard cell to a free spare of
each kind (um), on the base and on rev2. The rule is 200 um.

======  ======  ======
Kind    base    rev2
======  ======  ======
inv     103.7   152.4
nand2    99.4    99.4
nor2    103.0   103.0
a21oi    99.9   146.6
o21ai    97.8   142.8
mux2    108.0   152.5
xor2    103.8   103.8
buf4    100.0   100.0
dff     103.3   150.8
tielo   100.9   100.9
tiehi   102.4   102.4
======  ======  ======

The GDS comparison found the 21 layers below Metal1 of rev2's GDS equal to
the base's (0 differ), and its test caught a damaged copy and the unfilled
GDS.

.. image:: ../doc/images/layout_rev2_detail.png
   :width: 450
   :alt: detail of rev2's layout around the register ring with the used spares marked

The picture shows rev2's final GDS from (1350, 1750) to (2000, 2400) um,
around the register ring and the frame sequencer, with the 16 used spare
cells marked in yellow (``make rev2-map`` in the release clone;
``doc/images/layout_rev2.png`` shows the whole die).

4. Notes
========

The control mutant that survives on rev2 and not on the base is the
saturation condition of ``FRAME_COUNT`` (``'&frame_count'`` stuck at 0). It
shows only after 65,535 frames, beyond the bench. The frame sequencer's own
test catches the same change (the fault ``rev2_without_count_fix``), but
the sign-off's mutant check runs the bench alone, so rev2 stays at 18 of 20
and the item is open in ``tb/pending`` (``rev2:control_mutants``). An extra
bench of the chip counts for the mutants only outside a release, and a
chip-level run to 65,535 frames would take over a second of simulated
time, so neither was tried.

The stage's inner make for rev2's own checks prints warnings that
``flow/rev2.mk`` overrides the flow's recipes for rev2's final views. The
``-o`` options keep make from running either recipe, so they change
nothing, but the warnings stay in the build commit.
