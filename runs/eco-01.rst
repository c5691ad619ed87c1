=====================================================
eco-01 - BIST-start race, fixed by a functional ECO
=====================================================

1. Failing test
===============

The bench run ``+test=bistrace`` drives only the pins. It loads a frame,
holds back its 1,024th score word, and writes ``BIST_CTRL`` over the ring
with the last word sent at an offset from the write that grows by 3.5 ns a
step, from -32 ns, every edge aligned to the bench's own clocks so that each
step repeats exactly against ``core_clk``. After each write it reads
``STATUS`` and ``BIST_STATUS``. While the last word reaches the core at least
one cycle before the start executes, ``BUSY`` is 1 and the start is refused.
The steps are shorter than a core period, so the first accepted step after a
refused one is the step whose word arrives in the start cycle. The run fails
if the first step is already accepted, if no step is accepted, or if the step
is not shorter than the period. From that start until the next START it
checks that no request, no ``irq``, no lattice record and no change of
``FRAME_COUNT`` appear, that ``BIST_STATUS`` reads done and pass, and then
decodes the workload utterance against the model.

On the 1.0 RTL, with the new bench, the run failed at the hit step (sign-off
bench run on ``rtl/`` as of commit ``08958cd``, bench from ``eco/bench.patch``):

.. code-block:: text

   220115 ns race step 0: last score word -31.742 ns from the BIST_CTRL write, BIST refused
   304393 ns race step 1: last score word -28.878 ns from the BIST_CTRL write, BIST refused
   369289 ns race step 2: last score word -24.858 ns from the BIST_CTRL write, BIST refused
   434045 ns race step 3: last score word -21.718 ns from the BIST_CTRL write, BIST started
   434045 ns race: hit at step 3, last score word -21.718 ns from the BIST_CTRL write
   466404 ns ERROR race: req_strobe for 8003f after the BIST start at 417245.4 ns, before any START
   BENCH FAIL

The first wrong pin event is a state request (``req_addr`` 0x8003F, state
0x3F) 49 us after the BIST start, when the invalidation has ended and before
any START. The same check stands as the ECO configuration's ``[[fault]]``,
which takes the sequencer's change out of ``eco/rtl.patch``; the sign-off's
faults check saw the run fail with the same line.

2. Cause
========

The register ring decides a BIST start in core cycle T from ``BUSY`` in that
cycle, and the start reaches the BIST controller in T+1, which raises
``bist_running`` in T+2. A frame whose last score word is taken in T is
queued in T+1, after ``BUSY`` was read. In T+1 ``frame_pop`` saw the queued
frame with ``bist_running`` still low, so the sequencer left idle and began
the emitting pass in T+2, in the same cycle in which it was forced into BIST.
The scan that had started read macros owned by March C-. The SRAM model
holds its output at the last read, so the scan saw stale keys and state
words, and where such a word missed, the arc fetcher kept a state request
pending through the invalidation and sent it afterwards. The frame itself
never ended, so ``FRAME_DONE``, ``FRAME_COUNT`` and the lattice did not move.

At the pins the fault depends on the graph and the frame count: with the
workload graph every count from 1 to 7 frames since START showed it, the
epsilon graph 2 to 4, the long graph 1 to 3, the misses graph 1, the short
graph none. The run therefore sweeps on the workload graph.

3. Fix
======

The frame sequencer takes the start pulse of the register ring
(``bist_start``) as a new input. ``frame_pop`` is gated by it, and in
``S_IDLE`` the sequencer stays idle in the pulse's cycle, so a frame, START
or END taken in the start cycle or the one after it waits in the queue and
is dropped by the invalidation, as the specification's list of what BIST
invalidates says of the score buffers. No register was added. The
specification (Memory BIST) and the interface (table of orders and
collisions) say so, and the specification's argument for the surviving
mutant of the arc fetcher (Lookups during the clear pass) now rests on the
sequencer staying idle, not on the race being rare. The mutant still
survives, as the only way into it is closed.

The bench's frame-done wait now counts frames by ``FRAME_COUNT``, so it can
no longer miss a frame whose ``FRAME_DONE`` clear lands after the next frame
has ended. The race run starts with exactly that pattern: frame 1's last
word is released when the wait's ``FRAME_COUNT`` read executes, and one clear
must cover both frames. With the old wait put back, that run fails with
``ERROR frame 1 not done 250000 core cycles into its wait``.

4. ECO on the 1.0 layout
========================

``make eco-layout`` starts from the 1.0 routed database ``build/flow/
6_final.odb``. ``flow/eco_cones.py`` compares the patched synthesis with the
release synthesis. Every change of the RTL is gated by ``bist_start``, so an
endpoint whose fan-in cone reads ``u_core.u_reg_ring.bist_start_q`` in the
patched synthesis and not in the release one is changed, and no other one
is. It found eleven, all in the frame sequencer (``state[4:0]``,
``in_frame``, ``sb_decode_sel``, ``queue_count[1:0]``, ``queue_first``,
``queue_second``). Their cones (179 cells, 76 register outputs read) are
copied whole. ``flow/eco_patch.tcl`` then moves each endpoint to its new
cone, sweeps the gates that drive nothing (62), places the new cells on
freed filler sites near their pins with every release cell locked, buffers
the new cells where a path through them misses (67 buffers, release cells
locked), reroutes the touched nets incrementally, repairs antennas, fills
the gaps and writes the final views. GDS, seal ring and metal fill follow the
1.0 recipes (``make eco-gds``).

Run eco-record (commit ``7a26858``) ran every check of the ECO configuration
but drc and lvs on this layout with ``--record``, and all passed. It first
failed the electrical check on seven release nets that the copied cones
pushed over the library's fanout of 8; the stage now puts the new pins, and
release pins where needed, behind buffers of their own (7 buffers).

A hand-found patch of one ``sg13g2_nor2b_1``, gating the idle decode with
``bist_start_q`` on three of its four loads, was also proved equivalent to
the patched synthesis by the equivalence tool, register by register, in a
scratch run that the project does not keep, with three nets rerouted. It is
not used, because the flow cannot yet find such a patch by itself, and a
patch found by hand cannot be rebuilt from the repository. Two earlier
hand-made attempts that random simulation had passed were wrong (one on
``start_key``, one on ``queue_second``), which is why the changed endpoints
are found by the rule above and the whole cones copied.

5. Release 1.0 against release 1.1
==================================

Both layouts were built and signed off in run release-1.1 (commit
``0ca182f``, clean checkout): release 1.0 by ``signoff/cachalot.toml`` and
release 1.1 by ``signoff/cachalot_eco1.toml``, both SIGNOFF PASS. The figures
below come from those two runs, the clock figures from the own clock check
of each layout, and the ECO figures from the frozen check against the 1.0
database. Slack is in ns.

===================================  =================  =================
Figure                               Release 1.0        Release 1.1
===================================  =================  =================
Logic cells (synthesis, buffers      33,794             33,713
and ties aside)
Synthesized cells, registers         35,755, 8,517      35,820, 8,517
Cells added, removed, moved          -                  253, 62, 0
Nets rerouted                        -                  503
Setup, func and mbist, slow          +0.662             +0.661
Setup, func and mbist, fast          +5.480             +5.480
Hold, func and mbist, slow           +0.268             +0.268
Hold, func and mbist, fast           +0.078             +0.078
Setup, shift and capture, slow       +0.302             +0.301
Setup, shift and capture, fast       +5.737             +5.736
Hold, shift and capture, slow        +0.224             +0.224
Hold, shift and capture, fast        +0.084             +0.084
core_clk insertion, slow             2.46 to 2.69       2.47 to 2.70
core_clk skew, slow and fast         0.23, 0.15         0.23, 0.16
Virus power (mW)                     79.43              79.51
IR drop VDD, VSS                     0.711%, 0.577%     0.713%, 0.580%
Wire length (mm)                     3,806.6            3,825.4
DRC (main rules and density)         0 markers          0 markers
LVS                                  clean, 26 items    clean, 26 items
===================================  =================  =================

The slack of every mode moved by less than 2 ps, because the new cells lie
in the frame sequencer's own paths, which had several nanoseconds of slack,
and repair buffered them where a path through them missed before routing.
The wire length grew by 18.8 mm (0.5%): the copied cones read 76 register
outputs spread over the core, and their cells sit at the mean of their pins.

6. Not checked
==============

* The race run finds the hit from the pins. On 1.0 the fault shows at the
  pins only for some graphs, so a change of the graph or of the SRAM model
  could hide it while the run still passes on 1.1.
* One ring clock low phase per step is stretched by up to 200 ns to place
  the write.
* The ECO copies the cones whole, where a one-cell patch exists.
