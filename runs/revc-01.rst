=========================================================================
revc-01 - revision C's first layout: two faults and the reset report open
=========================================================================

1. Change
=========

Revision C takes revision B's RTL with two fixes (``eco/revc_counters.patch``,
``eco/revc_port_reset.patch``), the revision ties at 0x20 and scan-mode
constraints that time ``rst_n``'s removal (``constraints/revc``). It was
built in the working tree at commit ``9d73c4f`` (``make revc-gds``, about
seven minutes to the GDS) and judged by a whole sign-off run, ``make
revc-signoff`` (``signoff run signoff/cachalot_125mhz_revc.toml -j 6``,
31 minutes, then the own checks).

A first version of the port reset fix released the FIFO resets from the
synchronized copy of the grant as well. It delayed ``in_ready``'s rise by
two core cycles, and the bench's resets run failed on it before any layout:

.. code-block:: text

   fail run/test=resets: BENCH FAIL, after: 2689964 ns ERROR port soft reset released
   with core_clk stopped, resumed 0.6 ns after a port edge: in_ready not high by port edge 4

The FIFO resets now assert from the AND of the grant and its copy and
release with the grant, as in revision B, and the bench passed 17 of 17.

2. Result
=========

Every check passed but ``faults`` and ``record``, which needs the rows of a
``--record`` run.

.. code-block:: text

   PASS  crossings    12 of 12 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        84 of 84 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          26 of 26 items passed
   ERROR faults       7 of 9 items passed
           error rev2_without_count_fix: the command fails without the fault:
           tests/frame_count_tb.sv:113: error: nothing named start_take is declared for this implicit connection
           error revc_reset_hold_cut: the command fails without the fault: make[1]: *** [flow/revc.mk:236: revc-reset-removal] Error 1
   SIGNOFF FAIL cachalot_125mhz_revc (not signed off): 29 passed; failed: faults, record

The frame sequencer's own test connects the sequencer by name, and the
sequencer's new output ``start_take`` broke it; ``make revc-frame-count``
failed in the own checks for the same reason. The sign-off's copies of the
project leave out built files over 1 MB, so the reset removal check found no
final database there. Commit ``10373f1`` decodes START's take in the core
instead, leaving the sequencer's ports as they were, and names the database
and parasitics under the fault's ``needs``.

The reset report failed too, which this run's first reading missed:

.. code-block:: text

   error: func: 3564 reset pins on no tree, first u_core.score0_capture_q$_DFF_PN0_/RESET_B
   error: func: core slow: no timed path to its reset pins
   reset report: FAIL

Synthesis had driven the core reset from its synchronizer's multiplexer
through two inverters in series, and the reset tree, which takes out
buffers only, was built over the 215 pins ahead of the pair; the other 3,564
hung on the repaired net behind it. Run revc-02 takes the pair out. The
failed reset report stopped ``make revc-own-checks`` before its spare check,
which did not run. The other own checks passed: floorplan, scan shift, reset
X, clock check, IR hot spots, spare clocks in the four modes, the OVERRUNS test
(HIST_BINS 32 and 128, and the +port_reset run), the port reset check and
the reset removal check, each of the last three also failing on revision
B.

The worst slack of each check type is given in the following table (ns,
from the sign-off's timing tables).

=================  ===============  ===============  ===============  ===============
Mode               setup slow/fast  hold slow/fast   removal slow     removal fast
=================  ===============  ===============  ===============  ===============
func, mbist        +0.426 / +5.006  +0.250 / +0.078  +0.793           +0.283
shift, capture     +3.099 / +6.718  +0.250 / +0.078  +1.287           +1.555
=================  ===============  ===============  ===============  ===============

Virus power was 88.09 mW. The reset removal check timed 4,000 of 4,000
reset pins from ``rst_n`` in shift and capture, worst +1.385 ns slow and
+1.641 ns fast; with revision B's shift constraints none was timed.

3. Left open
============

The layout of this run is not the released one: the RTL changed after it.
The drawn-fill timing and the kit's extra DRC rules were not run.
