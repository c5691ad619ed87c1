==================================================================
rev2-cases-01 - register-interface cases on the 1.3 sources
==================================================================

1. Change
=========

Five places where the RTL of release 1.3 may not do what the Cachalot-WFST
Interface states were found by reading (Cachalot-WFST Design Review, section
Review of the register interface after release 1.3). Before any fix was
written, each got a test written from the interface. Four are bench cases in
existing runs (``eco/rev2_cases.patch``, applied after ``eco/bench.patch``),
which drive the pins only. The fifth, the saturation of ``FRAME_COUNT``, is
out of the bench's reach, since 65,535 frames of 1,024 score words take over
a second of simulated time. It is an own test of the frame sequencer alone
(``tests/frame_count_tb.sv``), which forces the count near its end and then
runs real START and FRAME handshakes. The cases' patch carries no change of
the expected ``ID``, so it runs on the 1.3 copy unchanged.

Both ran in the working tree at commit ``ea2efbf`` on the base's sources
(release 1.3 with the cases)::

   make rev2-base-cases SIGNOFF_JOBS=6
   make rev2-frame-count

2. Result
=========

Four of the twelve bench runs fail on the 1.3 sources, and the own test
fails on the 1.3 frame sequencer. Each run stops at its first error. The
first errors are the following.

.. code-block:: text

   run/test=lattice   ERROR lattice release race: LAT_READY0 is 0 after frame 0, with
                      bank 0 released 680 core cycles after the take edge, the last
                      cycle in which STATUS reads LAT_READY0 at 0
   run/test=pruning   ERROR START clears ARCS: ARCS reads 9 after START and before any
                      frame, 9 before START
   run/test=bist      ERROR BIST_CTRL while BIST runs: read 0000000000000001, expected
                      0000000000000000
   run/test=bistrace  ERROR STATUS during March C-: STATUS.BUSY is 1 with no START,
                      frame or END pending (STATUS 00000300)
   FAIL  bench        13 of 17 items passed, 67 s

   FRAME COUNT FAIL: frame 1 past all ones: frame_count is 0x0000, expected 0xffff
   FRAME COUNT FAIL: frame 2 past all ones: frame_count is 0x0001, expected 0xffff
   FRAME COUNT FAIL: frame 3 past all ones: frame_count is 0x0002, expected 0xffff

Runs with every error shown (``+max_errors=50``) add the following. A
release at 679 core cycles fails the same way as one at 680, and after two
more frames record 0 is overwritten (``LAT_INDEX`` 0xB1, no drop counted).
``BIST_CTRL`` also reads 1 in the middle of the invalidation. A ``STATUS``
read 5,127 core cycles after the BIST start, in the cycle between the end of
March C- and the invalidation, returns 0x100: ``BIST_BUSY`` is 0 there.

The sanity parts of the cases pass on 1.3: releases of banks that are not
ready away from the race leave the ready bits, ``LAT_INDEX`` and the records
as they were, START clears the other counters, and ``FRAME_COUNT`` counts
0xFFFD, 0xFFFE, 0xFFFF and returns to 0 at START.

3. Notes
========

The BIST start written in the gap cycle does not fail on 1.3, since
``BUSY`` is still 1 there and refuses it. The case is kept in the bistrace
run, where it catches a fix of ``BUSY`` that leaves the gap open.

The cases placed the release against record 511 by replaying the lattice
case from a core soft reset with the last score word taken at a fixed
core-clock phase, and found the cycle by binary search on ``STATUS`` reads.
A ``FRAME_DONE`` clear written in the last cycle that reads the bit as 0
leaves it at 1 and one written a cycle later clears it, so reads and writes
act in the same core cycle. A release written in the last cycle that reads
``LAT_READY0`` as 0 must therefore be ignored. A first fix that judged the
ready bit in the frame sequencer, one cycle after the write, still failed the
lattice case at 680 cycles, and the fix was moved to the write's cycle
(commit ``ea2efbf``).

With the cases, all runs together took 21.6 s of simulation on rev2's
sources, against the bench's limit of 40 s.
