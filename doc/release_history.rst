.. ============================================================================
.. release_history.rst - releases 1.0 to 1.6 of Cachalot-WFST
.. ============================================================================

=============================
Cachalot-WFST Release History
=============================

.. sectnum::
   :suffix: .

Releases 1.0 to 1.6
===================

Releases 1.0 and 1.1 run the core at 115 MHz. Release 1.2 adds a speed grade
at 125 MHz, release 1.3 a spare-cell base of that grade, release 1.4 the
base's revision 0x02, release 1.5 revision B and release 1.6 revision C,
with about 33,700 to 34,200 logic cells and eleven SRAM macros inside an
83-pad ring. The errata of releases 1.0 to 1.6 and their host workarounds
are in the Cachalot-WFST Integration Notes, section Errata.

Release 1.6
-----------

Release 1.6 is commit ``9d7498b``, which adds the records of its release run
to the build commit ``d9d61ac``, with the record of its ``--record`` run,
``6715ae7``, and the update of ``tb/pending``, ``fb121e6``, in between.
Revision C is the second all-layer revision of the 125 MHz part, laid out
afresh from revision B's RTL with two fixes (the event counters clear when
the core takes START; a port soft reset reaches the core-side FIFO logic at
a ``core_clk`` edge) and scan-mode constraints that time ``rst_n``'s
removal, with ``ID`` 0xCA0C0020. From a clean checkout, ``make revc-signoff
SIGNOFF_FLAGS=--record`` rebuilt revision C and its sign-off ended
**SIGNOFF PASS**, with every own check passing, in 67 minutes (run
release-1.6, ``runs/release-1.6.rst``); ``--release`` passed at
``fb121e6`` (31 checks, faults 9 of 9). ``make signoff`` of all seven
layouts and ``make handoff`` were not run for it.

Its figures in run release-1.6: worst setup +0.463 ns (func, mbist) and
+2.602 ns (shift, capture), worst hold +0.060 ns; ``rst_n`` removal
+1.250 ns at sign-off; core_clk insertion and skew 3.35 ns and 0.45 ns slow,
1.48 ns and 0.19 ns fast over 7,993 pins; virus power 90.4 mW; IR drop VDD
0.80%, VSS 0.65%; 34,014 logic cells and 2,236 spare cells (3.39% of the
final logic); nearest spare of each kind within 96.3 um and a second within
198.1 um; 98.4% of lines and 97.4% of branches, 30 of 30 and 18 of 20
mutants. The kit's extra DRC rules gave 0 markers (run extra-drc-16), and
every endpoint stayed at or above zero with the drawn fill (run
fill-timing-06). Its clock power, 14.08 mW over the virus window, missed the
Specification's target of 12.75 mW: the tree builder built the SRAM clock
pins' 0.20 ns advance as skew by delaying the rest of the tree, with 3,540
core_clk buffers in up to 24 levels (run revc-03). Release 1.7, revision
C's second layout, mends that.

Release 1.5
-----------

Release 1.5 is commit ``e6a60e1``, which adds the records of its release run
to the build commit ``96966d5``, with the record of its ``--record`` run,
``a41ba12``, in between. Revision B is an all-layer revision of the 125 MHz
part, laid out afresh from revision 0x02's RTL, with ``ID`` 0xCA0C0010 and
208 spare groups whose flops are on the scan chains behind 52 clock gates
that are off (Cachalot-WFST Specification, section Spare cells of revision
B). From a clean checkout, ``make signoff SIGNOFF_FLAGS=--record`` rebuilt
the six layouts of releases 1.0 to 1.5 and all six configurations ended
**SIGNOFF PASS**, with every own check passing, in 179 minutes and at most
42.2 GB of memory (run release-1.5, ``runs/release-1.5.rst``).

Its figures in run release-1.5: worst setup +0.578 ns (func, mbist) and
+3.528 ns (shift, capture), worst hold +0.051 ns; core_clk insertion and skew
3.03 ns and 0.51 ns slow, 1.33 ns and 0.20 ns fast over 7,989 pins;
virus power 87.4 mW, clock power 11.06 mW; IR drop VDD 0.772%, VSS 0.623%;
33,793 logic cells and 2,236 spare cells (3.49% of the final logic); nearest
spare of each kind within 98.5 um and a second within 198.3 um; 98.4% of
lines and 97.4% of branches, 30 of 30 and 18 of 20 mutants. The kit's extra
DRC rules gave 0 markers (run extra-drc-15), and every endpoint stayed at or
above zero with the drawn fill (run fill-timing-05). Releases 1.0 to 1.5
carry the two defects that revision C fixes (Cachalot-WFST Integration
Notes, section Errata), and their scan-mode constraints leave ``rst_n``'s
removal untimed.

Release 1.4
-----------

Release 1.4 is commit ``1378a4a``, which adds ``runs/release-1.4.rst`` and
the other records of the release to the build commit ``eac75b6``, which the
release run built (with the record of its ``--record`` run, ``9df3fc1``, in
between). It is revision 0x02 of the spare-cell base, made by metal alone on
the base's final layout. Five register-interface defects that releases 1.0
to 1.3 carry (Cachalot-WFST Design Review, section Review of the register
interface after release 1.3) are fixed with 16 spare cells and two revision
bits, and ``ID`` reads 0xCA0C0002 (``eco/rev2_rtl.patch``, ``eco/rev2.tcl``,
records ``runs/rev2-cases-01.rst`` and ``runs/rev2-eco-01.rst``). That review
is closed, since rev2 fixes its five cases. No cell of the base is added,
removed, moved or resized, 55 nets are routed again, and every GDS layer
below Metal1 equals the base's.

From a clean checkout with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--record`` rebuilt release 1.0, the release 1.1 ECO, the grade,
the base and rev2, and all five configurations, ``signoff/cachalot.toml``
(1.0), ``signoff/cachalot_eco1.toml`` (1.1), ``signoff/cachalot_125mhz.toml``
(1.2), ``signoff/cachalot_125mhz_spare.toml`` (1.3) and
``signoff/cachalot_125mhz_rev2.toml`` (1.4), ended **SIGNOFF PASS**, with the
project's own checks passing on all five layouts, in 148 minutes and at most
40.6 GB of memory in use on the machine, 31.0 GB once a working-tree run that
shared it was stopped (run release-1.4, ``runs/release-1.4.rst``). ``make
handoff`` wrote rev2's views with its spare-cell map, ``signoff run
signoff/cachalot_125mhz_rev2.toml --release`` passed at the commit of the
run's record, the kit's extra DRC rules ran on rev2's GDS (run extra-drc-14),
and the drawn-fill estimate timed every endpoint of rev2 (run
fill-timing-04).

Release 1.3
-----------

Release 1.3 is commit ``55caee4``, which adds ``runs/release-1.3.rst`` and
the other records of the release to the build commit ``c68c941``, which the
release run built (with the record of its ``--record`` run, ``6113829``, in
between). It adds a base for the 125 MHz part on which later fixes and the
revision number are metal-only: the grade's function, pins, pads, outline
and targets, 205 groups of spare cells spread over the standard-cell area,
and the revision byte of ``ID`` driven by pairs of tie cells
(``eco/revision.patch``, ``flow/settings_125mhz_spare.tcl``,
``flow/spare_cells.tcl``, records ``runs/spare-01.rst`` to
``runs/spare-03.rst``).

From a clean checkout with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--record`` rebuilt release 1.0, the release 1.1 ECO, the grade
and the base, and all four configurations, ``signoff/cachalot.toml`` (1.0),
``signoff/cachalot_eco1.toml`` (1.1), ``signoff/cachalot_125mhz.toml`` (1.2)
and ``signoff/cachalot_125mhz_spare.toml`` (1.3), ended **SIGNOFF PASS**, with
the project's own checks passing on all four layouts, in 96 minutes and at
most 33.4 GB of memory (run release-1.3, ``runs/release-1.3.rst``). ``make
handoff`` wrote the views of 1.1, the grade and the base with its spare-cell
map, and ``signoff run signoff/cachalot_125mhz_spare.toml --release`` passed
at the commit of the run's record. The kit's extra DRC rules ran on the GDS
of 1.2 (run extra-drc-12) and of 1.3 (run extra-drc-13), each in a run of its
own, and the drawn-fill estimate timed every endpoint of the released base
(run fill-timing-03).

Release 1.2
-----------

Release 1.2 is commit ``2bff50b``. It adds a 125 MHz speed grade of release
1.1: the same RTL, bench, pads, pinout and outline, with core_clk at 8.0 ns
and a layout of its own from synthesis on (``flow/settings_125mhz.tcl``,
records ``runs/grade-01.rst`` to ``runs/grade-05.rst``, run release-1.2,
``runs/release-1.2.rst``). Its make rule that keeps the grade's two inner
makes apart under ``make -j`` came after its release commit, so that commit
can race under ``make -j``. The build commit of 1.3 holds the rule.

Releases 1.1 and 1.0
--------------------

Release 1.1 is commit ``0ca182f`` (``runs/release-1.1.rst``). It corrects the
BIST-start race of release 1.0 by a functional ECO on the release 1.0 routed
layout (``runs/eco-01.rst``). Release 1.0 is commit ``ebeeffa``
(``runs/release-1.0.rst``). Both keep building and passing as before, and
their final DEFs and sign-off figures in run release-1.2 are those of run
release-1.1. The 1.1 RTL and bench changes are patches under ``eco/``,
applied to copies of the sources in the build folder, for the ECO and for the
grade.

Targets and results
===================

Cells are counted throughout as the sign-off's logic cells: the cells of the
synthesized netlist, buffers and tie cells aside. Release 1.0 has 33,794,
release 1.1 33,713, the grade 34,201 and the base 33,911, its spare cells
aside (run release-1.3).

The targets are compared with the measured results of release 1.1, of the
grade, of the base and of its revision 0x02 in the table below. The first
three columns come from run release-1.3, whose figures for 1.1 and the grade
equal those of run release-1.2, and the fourth from run release-1.4, whose
figures for the others equal those of run release-1.3, unless another run is
named.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.1 (115 MHz)
     - Release 1.2, 125 MHz grade
     - Release 1.3, 125 MHz spare-cell base
     - Release 1.4, revision 0x02 of the base
   * - Core clock, setup and hold
     - 115 MHz (8.695 ns), and 125 MHz (8.0 ns) for the grade and the base, in
       func and mbist; 20 MHz in shift and capture; slow and fast corners, 5%
       OCV
     - met; worst setup +0.661 ns (func, mbist) and +0.301 ns (shift, capture);
       worst hold +0.078 ns and +0.084 ns
     - met; worst setup +0.490 ns (func, mbist) and +2.912 ns (shift, capture);
       worst hold +0.065 ns in every mode
     - met; worst setup +0.384 ns (func, mbist) and +3.061 ns (shift, capture);
       worst hold +0.070 ns in every mode
     - met; worst setup +0.384 ns (func, mbist) and +3.061 ns (shift, capture);
       worst hold +0.070 ns in every mode
   * - The same with the metal fill's capacitance (drawn-fill estimate)
     - at or above zero
     - setup about +0.50 ns (func) and +0.03 ns (shift), hold +0.05 ns and
       +0.07 ns, worst paths (run fill-timing-01)
     - setup +0.439 ns (func) and +2.788 ns (shift), hold +0.082 ns, worst
       paths (run fill-timing-02)
     - every endpoint: setup +0.202 ns (func) and +2.799 ns (shift), hold
       +0.097 ns (run fill-timing-03)
     - every endpoint: setup +0.202 ns (func) and +2.799 ns (shift), hold
       +0.097 ns (run fill-timing-04)
   * - Port budgets, crossings, electrical limits
     - locked limits
     - met
     - met
     - met
     - met
   * - core_clk insertion delay and skew
     - at most 3.5 ns and 0.6 ns over every register and SRAM clock pin
     - 2.69 ns and 0.23 ns (slow), 1.24 ns and 0.15 ns (fast)
     - 2.98 ns and 0.40 ns (slow), 1.31 ns and 0.18 ns (fast), with the SRAM
       clock pins scheduled 0.2 ns early
     - 3.10 ns and 0.47 ns (slow), 1.36 ns and 0.20 ns (fast), over 7,985 pins
       with the spare flops
     - 3.10 ns and 0.47 ns (slow), 1.36 ns and 0.20 ns (fast), as the base
   * - Core reset distribution
     - planned tree (grade and base)
     - repair-buffered chain of up to 22 buffers
     - tree of 511 buffers, depth 4, worst slew 0.141 ns, 1.16 ns from the
       multiplexer (slow)
     - tree of 511 buffers, depth 4, worst slew 0.152 ns, 1.25 ns from the
       multiplexer (slow)
     - the base's tree, worst slew 0.152 ns, 1.25 ns from the multiplexer (slow)
   * - Power-virus power
     - plan's estimate about 100 mW
     - 79.5 mW over one emitting pass of 496 core cycles
     - 88.3 mW over the same pass at 8.0 ns
     - 92.0 mW (clock 14.3 mW, of it 1.36 mW in the spare flops)
     - 92.0 mW (clock 14.3 mW)
   * - Static IR drop at the virus power
     - 1.6% per rail (2% at 1.25 times the power)
     - VDD 0.713%, VSS 0.580%
     - VDD 0.787%, VSS 0.630%
     - VDD 0.800%, VSS 0.661%
     - VDD 0.800%, VSS 0.661%
   * - Throughput, workload run
     - 1.0 arc per cycle
     - 1.00
     - 1.00
     - 1.00
     - 1.00
   * - Size
     - about 31,000 cells (plan's estimate)
     - 33,713 logic cells
     - 34,201 logic cells
     - 33,911 logic cells and 2,870 spare cells
     - 33,896 logic cells and the base's 2,870 spare cells, 16 of them used
   * - Spare cells (base)
     - groups of the planned kinds over the standard-cell area; every standard
       cell within 100 um of a complete group; 2% to 4% of the logic's area
     - -
     - -
     - 205 groups, 34,592 um2 (3.67%), farthest standard cell 98.9 um from a
       complete group
     - 16 spares used; every standard cell within 152.5 um of a free spare of
       each kind (fixed-layout rule: 200 um)
   * - Revision ID (base)
     - 0xCA0C0001, low byte from metal-programmable tie pairs
     - -
     - -
     - reads 0xCA0C0001; eight tie pairs at (1645.92, 2082.78) to (1661.28,
       2090.34) um
     - reads 0xCA0C0002; bits 0 and 1 on their other tie cells
   * - ECO size (release 1.1, revision 0x02)
     - bounded by the ECO configuration's goals
     - 253 cells added, 62 removed, none moved, 503 nets rerouted
     - -
     - -
     - no cell added, removed, moved or resized; 55 nets rerouted (goal at most
       55), wire +3.7 mm
   * - Utilization at global placement, core
     - 52%, square core
     - 51.3%, core 2,147.04 um square, die 2,993.76 um square (8.96 mm2)
     - 51.35%, the same core and die
     - 52.09%, the same core and die, spares included
     - the base's, 52.09%
   * - Bench, coverage, mutants
     - every run passes; 90% of lines and branches; 85% and 70% of mutants
     - 12 runs pass on RTL and netlists; 98.4% of lines, 97.4% of branches; 30
       of 30 and 19 of 20 mutants caught
     - the same runs at 8.0 ns pass; 98.4%, 97.4%; 30 of 30 and 19 of 20
     - the same runs at 8.0 ns pass; 98.4%, 97.4%; 30 of 30 and 19 of 20
     - the same runs with the new cases pass at 8.0 ns; 98.4%, 97.4%; 30 of 30
       and 18 of 20, one fewer than the base (open)
   * - Scan shift and memory BIST on the final netlist
     - pass
     - eight chains of 1,064 or 1,065 flops shift clean; BIST passes in the
       sign-off's gate simulation
     - the same, on the grade's own chains
     - the same, on the base's own chains; the 205 spare flops on none
     - the base's chains; the 205 spare flops, the used one among them, on none
   * - Fill density
     - the kit's global and 800 um window rules
     - lowest window 26.1% (Metal3)
     - lowest window 25.8% (Metal3), with the fill kept off the clock trees,
       the reset and the setup paths under 1.0 ns
     - lowest window 26.1% (Metal3), with the grade's fill keep-outs
     - lowest window 26.1% (Metal3), with the base's fill keep-outs
   * - DRC and LVS of the final GDS
     - clean
     - DRC clean on the main and density rules, LVS clean (26 items); the extra
       rules, run once on this GDS: 0 markers (run release-1.1)
     - DRC clean on the main and density rules, LVS clean (26 items); the extra
       rules: 0 markers (run extra-drc-12)
     - DRC clean on the main and density rules, LVS clean (26 items); the extra
       rules: 0 markers (run extra-drc-13)
     - DRC clean on the main and density rules, LVS clean (26 items); the extra
       rules: 0 markers (run extra-drc-14)

The whole sign-off leaves the kit's extra DRC rules out, as for a release of
a block over 10,000 cells. They ran on their own on the GDS of release 1.1
(``signoff/cachalot_eco1_extra.toml``), of the grade
(``signoff/cachalot_125mhz_extra.toml``, run extra-drc-12), of the base
(``signoff/cachalot_125mhz_spare_extra.toml``, run extra-drc-13) and of rev2
(``signoff/cachalot_125mhz_rev2_extra.toml``, run extra-drc-14).

Layouts
=======

The pictures below are the final GDS of release 1.1 (first) and of the
125 MHz grade (second), from run release-1.2, and of the spare-cell base of
release 1.3 (third), from run spare-03, whose final layout release-1.3
rebuilt to the same DEF, drawn by ``flow/gds_image.py``. They show the pad
ring and seal ring, the core ring and the TopMetal1 mesh, the Metal5 wiring
over the macros and the metal fill in a lighter tone, and on the base each
spare group as a yellow box. The fourth picture is revision 0x02 of the base
from run release-1.4, with its 16 used spare cells as yellow boxes
(``doc/images/layout_rev2_detail.png`` shows them around the register ring).
The fifth picture is revision C's first layout, from run release-1.6, with
its spare groups as yellow boxes. The top metals' fill is left out of the
pictures.

.. image:: images/layout.png
   :width: 300
   :alt: routed and filled layout of release 1.1

.. image:: images/layout_125mhz.png
   :width: 300
   :alt: routed and filled layout of the 125 MHz grade

.. image:: images/layout_spare.png
   :width: 300
   :alt: routed and filled layout of the 125 MHz spare-cell base with its spare groups marked

.. image:: images/layout_rev2.png
   :width: 300
   :alt: routed and filled layout of revision 0x02 with its used spare cells marked

.. image:: images/layout_revc_16.png
   :width: 300
   :alt: routed and filled layout of revision C's first layout with its spare groups marked

Known weaknesses of releases 1.0 to 1.4
=======================================

The following weaknesses are known.

* Releases 1.0 to 1.3 carry five register-interface errata, which rev2
  fixes: a lattice release written in the cycle in which the writer fills a
  bank that is not ready frees it unread, ``ARCS`` keeps the last
  utterance's figure after START until the first emitting pass ends,
  ``FRAME_COUNT`` wraps after 65,535 frames, ``BIST_CTRL[0]`` reads 1
  during BIST, and ``STATUS.BUSY`` reads 1 during BIST while
  ``STATUS.BIST_BUSY`` reads 0 for one cycle after March C-. The host's
  workarounds are in the Cachalot-WFST Integration Notes, section Errata.
* rev2 catches 18 of 20 control mutants, one fewer than the base. The new
  survivor is the saturation of ``FRAME_COUNT``, which shows only after
  65,535 frames. The frame sequencer's own test catches it, but the
  sign-off's mutant check runs the bench alone. The saturated arm is
  excluded from coverage for the same reason.
* rev2's ARCS-clear flop is a spare flop off the scan chains, so scan
  patterns do not test it or the logic in front of it.
* The design is 33,713 logic cells (34,201 in the grade, 33,911 in the
  base), 8.7% over the plan's estimate of 31,000, even with the smallest
  accepted histogram.
* The grade's cells are sized by repairs timed on signal wires of 1.6 times
  the platform's capacitance, a margin for the fill chosen from two trial
  factors (``runs/grade-05.rst``). It costs 4% of cell area and 11% of
  virus power over release 1.1, part of which is the faster clock.
* The fill timing of the grade in its release covered the 20 worst paths of
  each check and the token hash loop's ends (+0.439 ns). Timed later over
  every endpoint it gives +0.426 ns (run fill-timing-base-01). The base's
  release timed every endpoint (run fill-timing-03, +0.202 ns).
* The base loses 0.106 ns of setup against the grade. Its worst path is an
  SRAM read into its BIST capture register, with the SRAM's clock pin
  0.225 ns behind the register's against 0.145 ns on the grade. The base's
  tree is 0.12 ns deeper and has 205 more sinks in the spare flops
  (``runs/release-1.3.rst``).
* The spare flops load the core clock tree (1.36 mW of the virus power), a
  fix that uses one adds a register off the scan chains, and reach is
  measured to a group's centre, so 15 cells lie over 100 um from a spare
  multiplexer. These and the other open cases of the review of the spare
  cells and revision ties (Cachalot-WFST Design Review, section Review of
  the spare cells and revision ties) are rows of ``tb/pending``
  (``base13:*``).
* The specification's 100 um reach to a complete group holds for the base
  only. After the trial fix of run spare-trial-01, 137 cells lie over
  100 um from one, since the base keeps 1.1 um of margin. A fixed layout is
  held to its own rule instead (every standard cell within 200 um of a free
  spare of each kind), which the trial (135.2 um) and rev2 (152.5 um) meet.
* The fill timing is an estimate, not an extraction of the filled layout: a
  two-dimensional field solution weighted by the fill drawn beside each
  wire, with the fill taken as grounded (``runs/fill-timing-01.rst``). Its
  strict bound, which assumes fill along every wire, is far below zero, and
  is not met.
* The race run finds the hit from the pins. On release 1.0 the fault shows
  at the pins only with some graphs, so a change of the graph or of the SRAM
  model could hide it (``runs/eco-01.rst``).
* The ECO copies the changed cones whole (179 cells), where a hand-found
  one-cell patch was also proved equivalent. The flow cannot find such a
  patch by itself.
* The virus window is one emitting pass. Over a whole frame the score buffer
  is read in about 30% of cycles, because the copy and epsilon passes read
  no score, so the virus power is the peak of a frame, not its mean.
* The worst IR drop is set by the mesh, ring and pads (94% of it), below
  ``u_state_cache`` near the core clock's root buffer (``runs/ir-02.rst``).
* One mutant survives: the arc fetcher's lookup during the state-cache
  clear. The Cachalot-WFST Specification, section Lookups during the clear
  pass, gives the argument why no pin shows it. With the race closed no
  input reaches it.
* The scan chains cross clock domains without lockup latches. Shift mode
  meets hold at both corners without them.
* The scan shift check is a zero-delay simulation. It proves the chains'
  connections and order, not their timing, which the sign-off's shift mode
  covers.
