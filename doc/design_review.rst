.. ============================================================================
.. design_review.rst - findings of the plan reviews and their fixes
.. ============================================================================

============================
Cachalot-WFST Design Review
============================

.. sectnum::
   :suffix: .

Review of the plan
==================

The plan was reviewed against the requirements before design work began. Each
finding was shown with a concrete failing case, and the plan was fixed where a
fix is given. The last column of each table below names the covering test or
check. Testbench runs are named by their plusarg, and the other checks are the
sign-off's checks and the project's own scripts. What has been run, and with
what result, is recorded in runs/. The findings, the fixes and the covering
tests are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A slot written in frame 0 and left alone in frame 2 still looked live
       under a one-bit frame stamp, and after power-up or BIST all slots
       looked occupied.
     - critical
     - A 512-bit valid vector in registers for each table, cleared by reset
       and at the swap. The state cache is cleared by a write pass after each
       core reset and BIST, with ``in_ready`` low until it ends.
     - ``+test=pruning`` (a slot reused two frames later), ``+test=bist``
       (decoding right after BIST), and all runs from three random start
       states and from all ones on the netlists
   * - R2
     - With scan, lookup and write on one table, a token with one epsilon arc
       cost two port-A cycles, and a scan read could meet a write to the same
       slot, which the macro does not resolve.
     - critical
     - The epsilon pass scans a copy of the next table's tokens in the spent
       current table. Lookups and writes use the next table as in the emitting
       pass.
     - ``+test=epsilon``
   * - R3
     - Score words of frame t+2, held in the shared FIFO, blocked the fills
       that frame t needed to finish, so frames sent back to back hung.
     - critical
     - ``in_ready`` falls only for a full FIFO, a reset, the state-cache clear
       or BIST. Requests are issued only when the reply has room. Frame t+2 is
       not sent before frame t is done, and a score word without a buffer is
       discarded, counted and latched as an overrun.
     - ``+test=pacing``, ``+test=virus``
   * - R4
     - A soft reset in the middle of a line fill left the remaining words to be
       written into the next request's line, and a port reset that lost a sent
       request left the core waiting.
     - major
     - Owed fill words are counted in the port domain by a counter that only
       ``rst_n`` clears, and are discarded after a soft reset. The core drops
       its misses and requests them again. Score words are discarded until the
       next FRAME.
     - ``+test=resets``
   * - R5
     - Measured over all busy cycles, pipeline fill, drain, epsilon passes and
       swap held a correct design at 0.99 or less.
     - major
     - The figure is the arcs of an emitting pass over the cycles from its
       first arc to its last, in a workload whose arcs hit and do not collide.
       The goal stays at 1.0.
     - ``+test=workload``
   * - R6
     - The hash index waited for the score read and the add, which made six
       cycles from key to write against the five allowed.
     - major
     - The hash index and the next-table read start in the same cycle as the
       score-buffer read, so key to write takes four cycles.
     - The assertion in ``token_hash`` that each update writes within five
       cycles of its key, active in every run
   * - R7
     - The cell ceiling of 62,000 was read as loosening the size of 31,000
       cells.
     - not adopted
     - The count is an estimate, and synthesis settings alone move a count by
       half, so the ceiling is twice the planned size. ``HIST_BINS`` is set
       after the first synthesis, and the count is reported against 31,000.
     - Run syn-01 in runs/
   * - R8
     - Insertion delay, skew, utilization and the square core had no locked
       goal.
     - not adopted now
     - The sign-off command's latency and skew figures leave out the SRAM
       clock pins, and its utilization counts the bounding box, so the
       project's scripts measure these. The core outline joins the limits at RTL freeze,
       and the IR workload is locked to the virus run.
     - The project's clock and floorplan scripts, ``flow/reports.tcl`` and
       ``flow/check_floorplan.py``, and the sign-off's IR check on
       ``+test=virus``
   * - R9
     - The 10 pF board load exceeds the 2.1 pF limit of the output pad at the
       slow corner on all 24 outputs.
     - minor
     - The pads' board-side pins are listed as macro pins with that reason and
       are held to the delay tables, which reach 15 pF.
     - The sign-off's electrical check, with the output pads listed under
       ``[[timing.macro_pin]]``
   * - R10
     - About 5,200 flops grow from 52.6 to 68.9 um2 as scan flops, so a core
       sized at synthesis reaches 54% at placement.
     - minor
     - The 52% is judged at global placement with the scan flops in, and the
       core side (2,147.04 um in run route-02) is set from it.
     - The floorplan check script ``flow/check_floorplan.py``
   * - R11
     - A fill word for a bank that is read in each cycle waited forever.
     - minor
     - A fill row that has waited 16 cycles takes the bank for one cycle and
       stalls the arc stream.
     - ``+test=virus``, ``+test=misses``

Second review
=============

A second review of the plan raised five cases, and each held for the plan. The
cases, their fixes in the Cachalot-WFST Specification and the covering tests are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Case
     - Failing case
     - Severity
     - Fix in the specification
     - Covered by
   * - 1
     - Token scores only accumulated. With a best path that loses 4,096 a
       frame, a 22-bit score ran out after about 1,024 frames (10 s), all
       tokens then held the limit value, and the decoded words became arbitrary.
     - critical
     - Scores of 22 bits and backpointers of 10 bits. The emitting scan
       subtracts the best score of the scanned table from each token, and
       ``OFFSET`` accumulates the subtracted values for absolute lattice
       scores (section 5).
     - ``+test=long``
   * - 2
     - A token placed in the single overflow buffer was neither copied for the
       epsilon pass nor scanned in the next frame, and the buffer belonged to
       no frame, so a later lookup could match a stale entry.
     - major
     - Each table has eight overflow entries, which are copied,
       scanned, swapped and cleared with it in both passes (sections 2.4 and
       6).
     - ``+test=collide``
   * - 3
     - A path through two epsilon arcs in a row was lost, because a token made
       by the epsilon pass was not expanded in that frame and had no emitting
       arc in the next.
     - critical
     - The copy and the epsilon pass repeat over tokens created or improved
       until a pass changes none, at most ``EPS_LIMIT`` times, with an error
       if tokens remain (section 6.4).
     - ``+test=epsilon``
   * - 4
     - BIST run between frames without a reset left the arc-cache tags and the
       hash valid vectors pointing at the BIST background, which was then
       decoded as arcs and tokens without any error.
     - major
     - After BIST the state cache, arc-cache tags, valid vectors, dirty marks,
       overflow entries, score buffers and lattice are invalidated.
       ``in_ready`` stays low from the BIST start until this ends, and a START
       is needed (section 10).
     - ``+test=bist``
   * - 5
     - Scan capture was timed in no mode. In capture all three trees run from
       ``core_clk``, so a Gray pointer bit could reach its synchronizer before
       the later clock edge and good dies would fail their patterns.
     - major
     - A capture check with ``test_mode`` at 1, ``scan_en`` at 0 and all
       registers on ``core_clk`` at 50 ns, timed for setup and hold at both
       corners with the paths between domains included (section 11).
     - The capture constraints ``constraints/capture.sdc``, timed at the slow
       and fast corners

Review of the spare cells and revision ties
===========================================

The plan for the spare-cell groups and the revision ties of the 125 MHz base
(Cachalot-WFST Specification, sections Spare cells and Revision ties) had one
review. It was made on the first routed base (run spare-03), so it came after
the layout work had begun and not before it. Its cases were measured on that
layout. The cases, the fixes and the covering checks are listed in the
following table. A case without a fix stays open in ``tb/pending``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The spare check expected revision 0x01 and whole groups with open
       outputs, so the first metal-only fix or revision change would fail it
       and with it ``make signoff``.
     - major
     - The check reads the revision from the base's RTL and takes a list of
       the spare cells used by a fix, which it exempts. Reach counts only
       groups with no used cell, so after the trial fix of run
       spare-trial-01 the check failed on reach (137 cells over 100 um).
       The specification now states a rule for a fixed layout (every
       standard cell within 200 um of a free spare of each kind), which the
       check judges when given the used spares: the trial passes it
       (135.2 um) and so does revision 0x02 (run rev2-eco-01).
     - ``make spare-check`` (revision case in ``tests/spare_check_bad.sh``),
       ``make spare-trial-check``
   * - 2
     - The 205 spare flops are core clock sinks: 267 more clock buffers,
       27 mm more clock wire, 1.36 mW of the virus power, 72 flops on leaf
       nets of their own; the latest fast-corner sink at the tree stage was a
       spare flop.
     - major
     - None yet. A flop in every second group, or the clock joined by the
       fix itself, would trade reach or hold margin for it. Open.
     - ``tb/pending``; skew and insertion by the clock check
   * - 3
     - Four parts of the spare check were never seen to fail, the layout
       without spares was skipped when missing, and no check bounded a tie
       cell's load (every tie-low cell carries 8).
     - major
     - Damaged copies now break area, clock, chain, scan pins and a ninth
       load on a tie; the test fails without the layout without spares.
     - ``tests/spare_check_bad.sh``
   * - 4
     - A fix that uses the spare flop adds a register off the scan chains,
       whose logic the scan patterns cannot test.
     - minor
     - Kept so that a fix leaves the chains and their lengths as the tester
       knows them; a scan spare flop would allow a chain change by metal.
       Open.
     - ``tb/pending``
   * - 5
     - Reach is a straight line from cell centre to group centre. To each
       kind, 15 cells are over 100 um from a multiplexer (108.0 um at worst),
       and routes around the SRAMs are longer.
     - minor
     - The limit is stated from cell centre to group centre, as the
       specification gives it. Open.
     - ``flow/spare_check.py`` (reach)
   * - 6
     - The revision ties are placed near their readers before the later
       placement moves them: in the final layout the bit 0 reader is
       188.6 um away, and a change reroutes Metal1, Via1 and Metal2.
     - minor
     - None yet. Open.
     - ``tb/pending``
   * - 7
     - A group holds no antenna diode, and a metal-only fix can add none.
     - minor
     - None yet; a long fix route needs a layer jumper. Open.
     - ``tb/pending``
   * - 8
     - No metal-only fix has been tried on the base: access to the open
       output pins and the split of a shared tie net are untested.
     - major
     - A trial fix by metal alone (revision 0x02, a spare inverter and NAND2
       off a shared tie net, a spare buffer) routed clean and passed the
       sign-off's frozen check with the base layers kept, equivalence with
       the new RTL, DRC, LVS and timing; every GDS layer below Metal1 is
       unchanged. Revision 0x02 (run rev2-eco-01) is the first fix that
       changes the function and uses a spare flop, and the spare check's
       rule for a fixed layout passes on both.
     - Run spare-trial-01 (``make spare-trial``), ``tb/pending``
   * - 9
     - The spare placement copies the clock trunk's route from the clock
       tree stage, so a change of one moves the corridor silently.
     - minor
     - None yet. Open.
     - ``tb/pending``

Review of the register interface after release 1.3
==================================================

The RTL of release 1.3 (with ``eco/rtl.patch`` and ``eco/revision.patch``)
was read against the Cachalot-WFST Interface, sections Counters and status,
STATUS, Lattice readout and BIST_CTRL and BIST_STATUS. The reading found five
places where the chip does not do what the interface states. Every release
from 1.0 to 1.3 carries them, and no bench case covered any of them. Each
case was then written as a bench case from the interface alone (or, for
``FRAME_COUNT``, as an own test of the frame sequencer) and run on the 1.3
sources, where each failed before a fix was written (run rev2-cases-01).
Revision 0x02 of the base fixes all five by metal alone (run rev2-eco-01).
The cases, the fixes and the covering tests are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - I1
     - ``LAT_RELEASE`` of bank 0 written in the last cycle in which
       ``LAT_READY0`` reads 0, as the writer stores record 511, frees the
       bank unread. ``LAT_READY0`` stays 0, and the next frames overwrite
       record 0 with no ``LAT_DROP``.
     - critical
     - The release register takes a write only while the written bank's
       ``LAT_READY`` bit is set in the write's cycle (a spare mux2, NAND2 and
       inverter).
     - ``+test=lattice`` (releases 679 and 680 core cycles after the last
       score word is taken, one at 681 that must free the bank, and releases
       of banks that are not ready)
   * - I2
     - ``ARCS`` read after START and before the first emitting pass ends
       returns the last utterance's figure (9 in the case).
     - minor
     - A spare flop set by START and cleared at the end of an emitting pass
       holds the ``ARCS`` read select off, so the read returns 0. The
       register itself keeps its figure, which is never read while the flop
       is set.
     - ``+test=pruning`` (counters read after a second START)
   * - I3
     - ``FRAME_COUNT`` wraps to 0 after 65,535 frames instead of holding
       all ones.
     - minor
     - The counter's step enable is held off at all ones, and its hold
       select gets a copy of its own, since the base shares it with
       ``OFFSET``.
     - ``tests/frame_count_tb.sv`` (``make rev2-frame-count``), since the
       chip bench cannot reach 65,535 frames
   * - I4
     - ``BIST_CTRL[0]`` reads 1 during BIST and the invalidation after it.
     - minor
     - The read term's input is tied low from a spare group's tie-low cell.
     - ``+test=bist`` (reads during March C-, during the invalidation and
       after it)
   * - I5
     - ``STATUS.BUSY`` reads 1 during BIST and the invalidation (``STATUS``
       0x300 during March C-), and ``STATUS.BIST_BUSY`` reads 0 in the core
       cycle between the end of March C- and the invalidation (0x100, 5,127
       cycles after the start). In release 1.3 only ``BUSY`` refuses a BIST
       start in that cycle.
     - major
     - ``BIST_BUSY`` also covers that cycle (``bist_done``), and ``BUSY``
       leaves out all of ``BIST_BUSY`` (a spare mux2 and AND-OR inverter).
       The start condition is unchanged, so a start in that cycle is still
       refused.
     - ``+test=bistrace`` (``STATUS`` during March C- and the invalidation,
       and a ``STATUS`` read and a BIST start each swept over core cycles
       5,124 to 5,130 after the start)

The BIST start written in the gap cycle does not fail on release 1.3,
because ``BUSY`` is 1 there. The case is kept, since it catches a fix of
``BUSY`` that leaves the gap open. A first fix of I1 gated the release at the
frame sequencer with the ready bit of the cycle in which the release arrives,
one cycle after the write. The lattice case still failed with it for a write
in the last cycle that reads ``LAT_READY0`` as 0, and the fix was moved to the
write's cycle.

Review of revision B's spare scheme
===================================

Revision B's spare scheme (Cachalot-WFST Specification, section Spare cells
of revision B) was reviewed before its first routed layout by a reviewer
who had no part in it and was given the specification and the interface
only. The review worked the cases on paper, with the cells' areas from the
kit. It ran while the first placement was made, and its changes went into
the specification and the flow before the first routed layout (run
revb-01). The cases found while planning the scheme are in the same table
(items P1 to P5). The cases, the changes and the covering tests or runs
are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Item
     - Case
     - Verdict
     - Change, or reason for none
     - Covered by
   * - R1
     - A fix takes a spare flop, in each mode. In func and mbist its gate,
       enabled by the tie-high cell, clocks it in every cycle and it resets
       with the core; in shift ``scan_en`` passes the clock whatever the
       enable, and the chain order is unchanged; in capture it captures the
       fix's logic. The other three flops of the gate then load their tied
       data input.
     - holds
     - None. The specification states that a spare flop is on ``core_clk``
       and resets to 0 only.
     - Run revb-trial-01 (``make revb-trial``): a flop taken, its gate
       enabled, timed in all four modes, equivalence, DRC and LVS
   * - R2
     - Scan shift and capture with the gates off. Shift moves data through
       every spare flop (test enable on ``scan_en``); in capture an off gate
       holds its flops, which unload what they loaded. The tied data inputs
       are untestable, under 0.1% of the faults.
     - holds
     - The specification gives revision B's chain lengths and states that a
       test-pattern tool reads the tie from the netlist.
     - The scan shift check through the eight chains of the final netlist;
       the spare check (chains)
   * - R3
     - Area share with the larger cells: the group's sum was stated as
       153.2 um2 for 154.22 um2, and the gate's as 45.4 um2 for 45.32 um2;
       the divisor was the base's 0.943 mm2 on one page and 0.88 mm2 on
       another.
     - defect
     - Sums corrected. The ``nor2`` was then dropped (an ``o21ai`` with one
       input held high is a NOR2), so a group takes 146.96 um2. The divisor
       is the logic area of the layout judged, which the spare check
       measures.
     - Spare check (area): 3.73% of the placed logic, 3.49% of the final
       logic (run revb-02)
   * - R4
     - A fix beside a macro or in a strip between macro rows: one row of
       groups may stand about 186 um apart, so after a fix takes a kind the
       cells beside that group may have the next one beyond 200 um; the
       reach bound's sum was above the bound itself.
     - weakness
     - The spare check also requires a second spare of each kind within
       200 um of every cell (worst 198.3 um, a multiplexer, run revb-02). The bound's
       derivation was restated (95 + 8 + 11.2 = 114.2 um, bound 115 um).
       Routes around macros are not measured: reach is a straight line.
     - Spare check (reach, reach one out), shown failing by
       ``tests/spare_check_revb_bad.sh``; straight-line reach listed in
       ``tb/pending`` (revb:reach_straight)
   * - R5
     - ``set_logic_dc`` on the enables times the flops alike whether the
       gate is off, on or wrongly tied, and must not reach power analysis
       or a test-pattern tool.
     - weakness
     - The spare check holds every gate's enable to its own tie cell, its
       test enable to ``scan_en`` and its clock to the core tree. The
       early sign-off then showed that ``set_logic_dc`` leaves each enable
       pin an endpoint without arrival, so the enables are held at 1 by
       ``set_case_analysis`` (run revb-01). Power reads the simulated
       activity.
     - Spare check (gate ties, gate test enable, gate clock), shown failing
       by ``tests/spare_check_revb_bad.sh``; early sign-off of run revb-02
   * - R6
     - The clock-power target: the argument from the gates' clock pins
       alone passes at two groups a gate as well, and four groups a gate
       leave about 0.10 mW of margin once the tree to each gate is counted.
     - weakness
     - The specification counts the tree's share. The sign-off measures the
       whole clock power.
     - Sign-off power (clock power), runs revb-01 and revb-02
   * - R7
     - Revision ties and the interface: the interface still gave ``ID`` as
       0xCA0C0001, and the specification did not say which cell of each
       pair carries the net at 0x10.
     - defect
     - The interface gives the revision rule and a table of revisions, and
       the specification names bit 4 on its tie-high cell.
     - Bench (every run reads ``ID`` 0xCA0C0010); the fault
       ``revb_revision_value`` fails it
   * - R8
     - The antenna derivation counted both legs of a fix route.
     - weakness
     - Restated for one leg of up to about 280 um.
     - None beyond the sign-off's antenna check of a fix (run
       revb-trial-01)
   * - R9
     - Only the groups kept the trunk corridor; spare gates, their ties
       and the revision pairs did not.
     - weakness
     - All of them keep it. The first layout still had a group 14.6 um
       from the placed trunk, since the placement tested only a few points
       of each box; the test now takes the whole box, with a row height for
       the trunk's legalization.
     - Spare check (corridor) on the final layout, shown failing by
       ``tests/spare_check_revb_bad.sh``
   * - R10
     - Spare gates and their tie cells were not said to be kept from
       repair, and the tie-high cell has no load.
     - weakness
     - The tie cells and their nets are kept from repair, and every gate is
       fixed.
     - Spare check (fixed, gate ties)
   * - P1
     - A spare gate whose enable is tied off stops its clock in every mode
       for the timer (the specification's clock gates).
     - planned
     - The enables are held at 1 for timing in one constraint file that the
       flow and all four modes read.
     - ``make revb-spare-clocks``: an arrival on all 208 spare flops in all
       four modes, none without the file; ``tests/flow_checks_bad.sh``
       (spare_gates_off)
   * - P2
     - A spare flop taken as state has no reset unless one is planned.
     - planned
     - Every spare flop is on the core reset tree from the floorplan on.
     - Spare check (flop reset), the reset-tree report
   * - P3
     - The area share and the reach margin per kind pull against each
       other.
     - planned
     - One cell of each kind, no ``xor2`` or ``nor2``, a 93 um lattice:
       3.73% of the placed logic, worst reach 98.5 um against 109.25 um
       (run revb-02).
     - Spare check (area, reach)
   * - P4
     - Fewer than four groups per gate miss the clock-power target.
     - planned
     - Four groups a gate, 52 gates.
     - Spare check (gate groups), sign-off power
   * - P5
     - A fourth layout leg pushes CI past 20 minutes.
     - planned
     - The CI legs run side by side in four makes.
     - The CI record in runs/release-1.5.rst
