======================================================================
revc-02 - revision C's core reset tree and revision tie readers mended
======================================================================

1. Change
=========

Run revc-01 left two faults, the reset report and the spare check open. The
frame sequencer keeps its ports (START's take is decoded in the core), and
the fault of the reset removal check names the files it needs (``10373f1``).
``flow/reset_inverter_pairs.py`` takes the inverter pair between the core
reset synchronizer's multiplexer and 3,569 reset pins out of revision C's
netlist after synthesis:

.. code-block:: text

   reset_inverter_pairs: \u_core.u_core_rst_sync.u_bypass: 3569 loads of _31095_ moved to _03686_
   reset tree: core   3784 pins,  542 buffers, depth 4, root at (1472, 1522) um, 5 cells moved

With that placement the spare check failed on the revision ties:

.. code-block:: text

   revision ties    FAIL  1 pairs farther than 30 um from the cell that reads their bit, or without one; bit 0 30.8 um from _43966_

The pairs are fixed at their readers before an incremental global placement,
which pulled bit 0's reader away. The setting ``revision_readers_held`` of
``flow/settings_125mhz_revc.tcl`` holds the readers FIRM until the detailed
placement (``8a1e76b``). Both layouts were built in the working tree
(``make revc-gds``, about nine minutes) and judged by ``make
revc-own-checks``.

2. Result
=========

Every own check passed on the mended layout:

.. code-block:: text

   scan chains: PASS, SCAN SHIFT PASS, RESET XPROP PASS, clock check: PASS
   ir hotspots: PASS, reset report: PASS, spare check: PASS
   pair to reader by bit: 0 3.9 um, 1 4.3 um, 2 4.3 um, 3 4.3 um, 4 4.2 um, 5 4.8 um, 6 4.3 um, 7 3.9 um

The flow's own final timing read setup +0.446 ns and hold +0.216 ns slow,
hold +0.078 ns fast. Revision B was rebuilt with the changed spare script,
which it runs without the new setting: its final DEF has the same MD5 sum as
before (``b75ef928``). The layout of this run is the one that run
release-1.6 rebuilt from a clean clone, with the same final DEF.

3. Left open
============

The sign-off was not run on this layout in the working tree; run
release-1.6 ran it. The own checks' IR hot-spot check read the IR maps of
run revc-01's sign-off.
