=================================================================
spare-trial-01 - a metal-only fix tried on the spare-cell base
=================================================================

1. Change
=========

A trial fix was made on the base's final layout to see whether the base
serves the metal-only fix it was built for. It is no release. The fix
(``eco/spare_trial.tcl``, applied by ``flow/spare_eco.tcl``) has three
edits:

* the revision goes from 0x01 to 0x02: bit 0's net moves to its tie-low
  cell and bit 1's to its tie-high cell;
* a spare inverter and a spare NAND2, whose other input stays on its
  group's tie-high cell, go in front of the data input of
  ``u_reg_ring.irq_enable_q[0]``, so that both inputs leave a shared tie
  net for the logic;
* a spare ``buf_4`` takes over the six functional loads of
  ``u_reg_ring.ring_state_q[0]``, its scan-chain load aside.

The two logic edits keep the function, so the fixed netlist must equal the
base's RTL with ``eco/spare_trial_revision.patch`` (revision 0x02). The
trial ran in the working tree on the base's final layout, whose final DEF
equals that of run release-1.3 (SHA-256 ``6e46f37097ff2f5a...``), with the
commands::

   make spare-trial-layout PNR_THREADS=3
   make spare-trial-synth spare-trial-gds spare-trial-check
   make spare-trial-signoff SIGNOFF_JOBS=4

2. Result
=========

The layout stage took the nearest free spares by their names and changed
connections only. It found no cell added, removed, moved or resized among
the 196,892 cells of the base, routed 11 nets again (two of them the
revision cells' open nets) in 2 s of detailed routing with 0 violations
and 0 antenna violations, and needed no jumper.

.. code-block:: text

   spare_x1572_y2064_inv_0          75.6 um from the logic it serves
   spare_x1572_y2064_nand2_0        80.1 um from the logic it serves
   spare_x1240_y2347_buf4_0         89.6 um from the logic it serves

The sign-off's checks of a fix, on ``signoff/cachalot_125mhz_spare_trial.toml``
with the base's final database as the frozen start, all passed:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  structure, placement, routing, antenna, parasitics, electrical
   PASS  slack        78 of 78 items passed
   PASS  clocks       26 of 26 items passed
   PASS  drc          3 of 3 items passed, 1450 s
   PASS  lvs          26 of 26 items passed, 2035 s
   SIGNOFF PARTIAL cachalot_125mhz_spare_trial (not signed off): 13 passed

The frozen check kept the ports, pins, pin order, outline, clock tree,
placement and base layers (cells_added, cells_removed, cells_moved and
cells_resized 0, nets_rerouted 9). Setup and hold slack are those of the
base to the picosecond (+0.384 ns and +0.070 ns), and the wire length grew
from 4,048,029 to 4,048,437 um.

The own checks gave:

.. code-block:: text

   revision         pass  reads 0x02 (0x02 expected)
   groups           pass  205 groups, 203 complete, 2 with cells used by a fix
   ties, tie fanout, fanout, fixed, clocked, scan, chains, area: pass
   reach            FAIL  49684 standard cells, 137 farther than 100 um from a
                          complete group; farthest 135.6 um
   gds_compare: PASS, 21 layers below Metal1 compared, 0 differ;
                37 metal and via layers not compared
   ok: extra_gatpoly caught on layer 5/0
   ok: unfilled caught on layer 1/22

Every GDS layer below Metal1 (Activ, GatPoly, Cont, the wells and implants,
the fill of Activ and GatPoly, the seal ring and the marker layers) is the
same in the trial's GDS as in the base's, by an exclusive-or over the whole
chip.

3. Findings
===========

* The base serves a fix of this kind: pin access of the spares' open
  outputs, the split of a shared tie net, the revision change and the
  route all worked by metal alone, and the sign-off judged the result
  clean and equal to the new RTL.
* The spare check fails after the fix on reach. It counts only complete
  groups, and the fix took cells from two groups, so 137 standard cells now
  lie over 100 um from a complete group (135.6 um at worst). The base's
  margin is 1.1 um (98.9 um at worst), so any fix leaves some cells outside
  the reach of a complete group. The miss stays listed in ``tb/pending``.
* The nearest ``buf_4`` was 89.6 um from the centre of its loads: a group
  has one buffer, and the reach by kind is longer than the reach to a
  group for the kinds a group holds once.

4. Not checked
==============

* The trial's logic edits keep the function; no function-changing logic
  fix and no spare flop were tried.
* The fill timing, power, IR drop and the bench on the trial's netlist were
  not run.
