.. ============================================================================
.. specification.rst - Cachalot-WFST decoder specification
.. ============================================================================

===========================
Cachalot-WFST Specification
===========================

.. sectnum::
   :suffix: .

Design overview
===============

Cachalot-WFST is a Viterbi decoder for weighted finite-state transducers,
built as a standalone chip in IHP SG13G2 for voice-controlled appliances. A
companion acoustic-model chip sends one score for each of 2,048 senones in
each 10 ms frame. The decoder walks the word graph, which is held in an external arc
memory and fetched on demand, keeps the active hypotheses (tokens) of the
current and the next frame in two hash tables, and writes a record for each
word end into an on-chip lattice that the host drains through the register
ring.

The core runs at 115 MHz, or at 125 MHz in the speed grade of release 1.2,
holds about 34,000 logic cells (section 2.1) and
eleven SRAM macros, and sits in a ring of 83 pads. The chip is one physical level named
``cachalot``. The top module ``cachalot_chip`` contains the pads and the core
instance ``u_core`` of ``cachalot_core``. A flat layout is used because a
design of this size routes in minutes, and a partition would only add abstract
views, budgets and a flat timing step.

The ports, the register map and the bus protocols are specified in the
Cachalot-WFST Interface. The pinout and the rules for the board are given in the
Cachalot-WFST Integration Notes.

Units and pipeline
==================

Units
-----

The core is divided into the units below. Each unit is one module in a file of
its own, and each SRAM, clock gate, test clock multiplexer and synchronizer is
placed through a wrapper. The planned counts add up to 33,000 cells against the
estimate of about 31,000. The histogram size ``HIST_BINS`` moves the count most.
It was planned at 64, with 32 to 128 accepted, and was to be set after the first
synthesis to bring the count nearest 31,000.

``HIST_BINS`` is 32. The first synthesis (run syn-01 in runs/) gave 35,634
logic cells with 64 bins and 33,968 with 32, against the planned 31,000. With
32 bins the design therefore stands 9.6% over the estimate. Most of the excess
lies in the token hash, whose valid vectors, dirty marks and overflow entries
outgrew its planned 8,000 cells.

The planned cell counts of the units are listed in the following table.

=================  ============  ===============================================  ======
Instance           Module        Function                                         Cells
=================  ============  ===============================================  ======
``u_inport``       inport        bus capture, score and fill FIFOs, request FIFO  3,000
``u_arc_fetch``    arc_fetch     state cache, 32-line arc cache, misses, fills,   5,000
                                 arc expansion
``u_max_plus``     max_plus      score add, saturation, beam and cutoff tests     2,000
``u_token_hash``   token_hash    hash update, probing, bypass, overflow entries,  8,000
                                 valid vectors, scan, copy and swap
``u_hist_prune``   hist_prune    score histogram and cutoff                       4,000
``u_frame_seq``    frame_seq     commands, score buffers, passes, lattice writes  2,500
``u_reg_ring``     reg_ring      register ring, counters, lattice readout, irq    3,000
``u_mbist``        mbist         March C- on all eleven macros                    3,000
several            wrappers      SRAM, clock gate, synchronizer, reset, test mux  2,500
=================  ============  ===============================================  ======

Arc pipeline
------------

Tokens of the table being scanned are turned into arcs, and each arc into an
update of the other table. One arc enters stage S3 in each core cycle while
arcs hit the arc cache and tokens do not collide. The work of each stage is
listed in the following table.

=====  ===========================================================================
Stage  Work
=====  ===========================================================================
S1     Token scan. The next occupied slot is found from the valid vector (the
       overflow entries follow the slots), read on port A of the current table,
       and its state is looked up in the state cache. The score is normalized
       and the pruning cutoff applied. A token that the cutoff prunes is not
       looked up and sends no request. Tokens wait in a short queue.
S2     Arc iterator. The token's arcs are stepped through in address order, one
       a cycle. The line tag is compared, the arc bank is read and the arc word
       is expanded into destination, label, epsilon flag and weight.
S3     Issue. The score buffer is read at the arc's input label and, in the same
       cycle, the hash index of the destination is computed and that slot of the
       next table is read on port A.
S4     Compare. Key compare, bypass, score add, saturation, score max and beam
       test are done in one cycle. The result is written on port B in the cycle
       after.
=====  ===========================================================================

Every SRAM read takes a whole cycle, because read data arrive up to 6.7 ns
after the clock at the slow corner. The read data of each macro, the score
buffers included, are captured in a register of its own next to the macro with
no logic in front of it. The score buffer being decoded is selected after the
two capture registers.

An update takes four cycles from the destination key to the score write, within
the five that are allowed. The steps are shown in the following table.

=======  =========  =============================================================
Cycle    Step       Action
=======  =========  =============================================================
n        index      hash index of the destination, address to port A (S3)
n+1      read       macro access, data captured beside the macro
n+2      compare    key compare, bypass, add, max, beam test (S4)
n+3      write      key, score and backpointer on port B
=======  =========  =============================================================

The token hash asserts that each update without a collision writes within
five cycles of its key.

The hash index of state ``s`` is ``s[8:0] ^ {2'b00, s[15:9]}``.

Bypass
------

The two-port macros give undefined read data when one address is read and
written at the same clock edge. An update also reads its slot before the
updates ahead of it have written theirs. The compare stage therefore takes the
slot's key, score, backpointer and valid bit from the youngest write in flight
to the same index, in place of the read data. Three writes can be in flight
against a read: the one in the write register, and the two before it, whose
macro writes fall after the read edge or on it.

Two arcs to one state in consecutive cycles therefore see each other. The
second is compared against the result of the first. A stored token is replaced
only by a strictly greater score, so of two equal scores the first is kept. A
write cancelled by the beam test or by a lower score is not in flight and is
not bypassed.

Collisions and overflow
-----------------------

A slot that holds another key is a collision. The arc is issued again at S3
with the next index (index + 1, modulo 512), and the younger arcs already past
S2 are replayed after it. Updates are thus applied in the order of the
arcs, which the beam test and the tie rule depend on. Probing ends at the first
empty slot or at the slot holding the same key. Slots are not freed during a
frame, so a probe sequence cannot pass over a token of the same key.

After eight slots the arc goes to the eight overflow entries of that table.
These are registers and are searched in one cycle. A matching key is updated
by the max rule and a free entry takes the token. When all eight are full, the
new token replaces the lowest-scoring entry (the first one by entry index among
equals) if its score is greater, and is dropped otherwise. Each update that
meets full overflow entries increments ``TOKEN_DROPS`` once and latches the
error ``TOKEN_DROP``, whether the new token or the replaced entry is lost.
An update that finds its key among the entries is not counted, even when all
eight are full. Tokens dropped by the beam are not counted. Cycles lost to
probes and overflow are counted in ``COLL_STALLS``.

Arc cache and fills
-------------------

The arc cache holds 32 lines of 64 arc words, mapped directly on the line
number ``line = addr[15:6]``. The index is ``line[4:0]``, and the tag
``line[9:5]`` and a valid bit are kept in registers. The bank is ``line[0]``
and the row ``{line[4:1], word[5:1]}``. A row holds words 2k (bits 31:0) and
2k+1 (bits 63:32). The state cache has 512 entries indexed by ``state[8:0]``
with the tag ``state[15:9]``.

A miss in either cache sends one request to the arc memory. At most one request
is outstanding, and a request is issued only when the line or entry that its
reply fills has been reserved, so each fill word has room when it arrives. A
line that is being filled can be read for the rows already written. A fill row
is written in a cycle in which its bank is not read. A row that has waited 16
cycles takes the bank for one cycle and stalls the arc stream for that cycle,
so hits cannot starve a fill. Cycles in which the arc stream waits on a miss are
counted in ``MISS_STALLS``. A fill word that reaches the arc fetcher while no
request is outstanding is taken and dropped, so that it cannot block the fill
FIFO.

Throughput
----------

The throughput figure is ``ARCS / CYCLES`` of an emitting pass, the arcs
expanded over the core cycles from the first arc to the last, both included.
Pipeline fill, the drain before the epsilon passes, the epsilon passes and the
swap lie outside this span. The workload run of the testbench decodes frames
whose arcs hit and whose tokens do not collide, and its figure
``arcs_per_cycle`` must reach 1.0. Epsilon arcs met in an emitting pass are not
expanded but still take a cycle in S2.

Memories
========

All eleven macros are the kit's, with BIST ports. ``A_DLY`` and ``B_DLY`` are
tied high, and the BIST clock is the core clock. The instances are listed in the
following table.

=====================================  ================================  =====================================================
Instances                              Macro                             Contents and port use
=====================================  ================================  =====================================================
``u_score0``, ``u_score1``             RM_IHPSG13_1P_512x64_c2_bm_bist   2,048 scores of one frame each, one loading while
                                                                         the other is decoded
``u_hash0_lo``, ``u_hash1_lo``         RM_IHPSG13_2P_512x32_c2_bm_bist   token keys of tables 0 and 1, port A read, port B
                                                                         write
``u_hash0_hi``, ``u_hash1_hi``         RM_IHPSG13_2P_512x32_c2_bm_bist   token score and backpointer, ports as ``_lo``
``u_arc_bank0``, ``u_arc_bank1``       RM_IHPSG13_1P_512x64_c2_bm_bist   16 cache lines each (even and odd lines)
``u_lattice0``, ``u_lattice1``         RM_IHPSG13_1P_512x64_c2_bm_bist   lattice records 0 to 511 and 512 to 1,023
``u_state_cache``                      RM_IHPSG13_1P_512x32_c2_bm_bist   valid, tag, arc count and first arc of 512 states
=====================================  ================================  =====================================================

In both passes the table being scanned is read on its port A, and the next
table is read on port A and written on port B. The copy at the start of an
epsilon pass reads the next table on port A and writes the current table on
port B. A scan read therefore does not meet a write to the same macro.

The macro contents are not trusted after power-up, reset or BIST. Each table
has a valid vector and the caches have valid bits, all in registers or cleared
by a write pass, as section 9 and section 10 describe.

Data formats
============

Arc word
--------

The arc memory holds compressed 32-bit arc words, which are fetched in lines of
64 and stored in the arc banks unchanged. The fields are given in the following
table.

=======  ===========  =============================================================
Bits     Field        Meaning
=======  ===========  =============================================================
31       eps          1 for an epsilon arc
30:27    weight code  index into the 16-entry weight table (``WEIGHT0`` to ``WEIGHT7``)
26:16    label        input label (senone 0 to 2,047) of an emitting arc, or output
                      label (word 1 to 2,047, 0 for none) of an epsilon arc
15:0     dest         destination state
=======  ===========  =============================================================

A state key has 16 bits and an arc word address 16 bits. The arcs of a state
are contiguous in the arc memory and may cross line boundaries. An arc range
that passes 0xFFFF continues at address 0.

State entry
-----------

The arc memory returns a state entry as one fill word, which is stored in the
state cache with a valid bit and its tag. The fields of both forms are given in
the following table.

======================  =========  ===========
Field                   Fill word  Cache entry
======================  =========  ===========
valid                   none       31
tag, ``state[15:9]``    none       30:24
arc count, 0 for none   31:24      23:16
zero                    23:16      none
first arc word address  15:0       15:0
======================  =========  ===========

Token words
-----------

A token occupies one row of a table's ``_lo`` macro and the same row of its
``_hi`` macro. Occupancy is kept in the table's valid vector, not in the
macros. The layout is given in the following table.

==========  =======  ==================================================
Macro       Bits     Field
==========  =======  ==================================================
``_lo``     31:16    0
``_lo``     15:0     state key
``_hi``     31:10    score, signed, 22 bits
``_hi``     9:0      backpointer (lattice record index)
==========  =======  ==================================================

Lattice record
--------------

A lattice record has 64 bits, laid out as in the following table.

=======  ==========  ===========================================================
Bits     Field       Meaning
=======  ==========  ===========================================================
63:62    kind        0 start, 1 word end, 2 final, 3 final with no path
61:46    frame       ``FRAME_COUNT`` when the record is written
45:35    word        output label of the word end, 0 for other kinds
34:25    bp          index of the preceding record
24:22    reserved    0
21:0     score       stored (normalized) score, signed
=======  ==========  ===========================================================

Score buffer
------------

A score buffer row ``r`` holds the scores of senones 4r to 4r+3 in bits 15:0,
31:16, 47:32 and 63:48. Score word ``w`` of a frame is written into row
``w >> 1``, in bits 31:0 when ``w`` is even and bits 63:32 when it is odd, by
the bit mask. An arc with input label ``l`` reads row ``l >> 2`` and takes the
16-bit lane ``l[1:0]``.

Scores and normalization
========================

Scores are signed, and larger is better. The widths are listed in the
following table.

==========================  =======  ======================================================
Quantity                    Bits     Range and rule
==========================  =======  ======================================================
acoustic score              16       signed, sign-extended for the add
arc weight                  16       signed, looked up by the 4-bit weight code
token score                 22       -2,097,152 to 2,097,151, saturated
backpointer                 10       lattice record 0 to 1,023
running best ``B``          22       with the backpointer of its token
``OFFSET``                  32       two's complement, wraps modulo 2^32
==========================  =======  ======================================================

A new score is the exact sum of the token score, the arc weight and, for an
emitting arc, the acoustic score of the input label. The sum is saturated once
to 22 bits, not after each addition.

Each table keeps the best score written into it by updates (the running best
``B``) together with that token's backpointer. Clearing a table sets its ``B``
to -2^21 and the backpointer to 0. A write replaces ``B`` only when its score
is strictly greater, so the first token to reach a score keeps ``B`` on a tie,
and a token at -2^21 never takes over the backpointer of ``B``. Copies into the
current table do not change ``B``.

In the emitting pass, stage S1 subtracts ``B`` of the table being scanned from
the score of each token it reads, and saturates the difference to 22 bits. The best token of each
frame therefore starts from 0, and the top of the score range cannot be reached
however long the utterance lasts. Scores far below the best may saturate at
-2^21, which is far outside any usable beam. Epsilon passes scan scores that
are already normalized and subtract nothing.

The subtracted values add up in the register ``OFFSET``. ``B`` is added at
every frame, also when the scanned table is empty and ``B`` is -2^21. When a
frame is reported done, ``OFFSET`` includes the ``B`` subtracted in that frame's
emitting pass. Lattice records keep the stored score, and the absolute score of
a record written in a frame is its score plus ``OFFSET`` read after that frame.
START sets ``OFFSET`` to 0.

Decoding passes
===============

Utterance and frames
--------------------

START is accepted only while no loaded frame waits or is being decoded. It
clears both token tables and the lattice, writes the start record (kind 0,
frame 0, word 0, bp 0, score 0) at index 0, inserts the start state into the
next table with score 0 and bp 0, which sets ``B`` of that table to 0, runs the
epsilon passes and swaps. It sets
``FRAME_COUNT`` and ``OFFSET`` to 0 and the cutoff to ``HIST_BINS - 1``. START
leaves the arc cache and the state cache as they are, because only a reset and
BIST invalidate them. A score buffer that is loading when START arrives goes on
loading and becomes the first frame of the utterance.

A FRAME command opens the next free score buffer, and the following 1,024 score
words fill it. A loaded buffer is decoded as soon as the sequencer is idle. The
configuration registers are sampled at START and at the start of each frame, as
the Cachalot-WFST Interface, section 6.7, gives. A frame runs the emitting pass,
the epsilon passes and the swap, then sets ``FRAME_DONE``, increments
``FRAME_COUNT`` and frees its buffer.

The END command waits until every frame loaded before it has been decoded. A
buffer that is still loading is not waited for. That frame goes on loading and
is decoded after the final record. END then writes the final record (kind 2,
frame ``FRAME_COUNT``, word 0, and the bp and stored score of the current
table's ``B``), or kind 3 with bp 0 and score 0 when no token is left, and sets
``UTT_DONE``. The final record is dropped under the same rule as a word-end
record (section 6.6).

Emitting pass
-------------

The emitting pass scans the current table in ascending slot order, then its
overflow entries in entry order. A token whose normalized score falls below the
cutoff of section 7 is skipped and expands no arc. The cutoff applies only to
the tokens of the emitting pass. For the other tokens the arcs are walked in
address order, and only emitting arcs are expanded into the next table. When the
last token has been handed on, the sequencer waits until the update block is
idle.

Update rule
-----------

Updates are applied in processing order, as follows:

1. A new score strictly below ``B - BEAM`` of the next table is dropped without
   a write. The threshold is computed in 23 bits without saturation, so an
   empty table accepts any score. The beam applies in every pass, the epsilon
   passes of START included. Update n uses ``B`` after update n-1, because
   ``B`` changes in the same cycle as the write register.
2. The destination is looked up by probing. An empty slot takes the token, with
   the key, the new score and the source token's backpointer.
3. A slot with the same key is written only if the new score is strictly
   greater than the stored one.
4. After eight probes the overflow entries are used as in section 2.4.

Every written token is marked dirty. Dirty marks are kept in registers, one for
each slot and overflow entry of the next table.

Epsilon passes
--------------

A path can run through any number of epsilon arcs in one frame. The epsilon
passes therefore repeat while the next table holds dirty tokens, as follows:

1. The current table's valid vector and overflow entries are cleared.
2. The dirty tokens of the next table, slots and overflow entries alike, are
   copied into the same places of the current table, and the dirty marks are
   cleared.
3. The passes end when the copy found no dirty token. They also end when
   ``EPS_LIMIT`` scans have been made (a register value of 0 means 16), and
   the error ``EPS_LIMIT`` is then latched if this last copy found any dirty
   token.
4. Otherwise the copy is scanned, and only epsilon arcs are expanded into the
   next table. Tokens that this pass creates or improves become dirty and are
   expanded in the following pass, not in this one. The passes go on at
   step 1.

The first copy of a frame always runs, even when no token is dirty. It fills
the histogram and recomputes the cutoff of section 7. The copies of START
compute no histogram. Tokens still dirty when the passes end stay in the next
table, and their epsilon arcs are not followed in that frame.

The first pass of a frame copies all tokens, since the next table was empty
before the emitting pass. In a graph whose epsilon arcs form no cycle, tokens
change only in the first k passes, where k is the longest chain of epsilon arcs,
and pass k+1 finds no change. ``EPS_LIMIT`` must therefore exceed the longest
chain, and the reset value of 8 serves chains of up to seven epsilon arcs.

Swap
----

At the swap the next table becomes the current table and its ``B`` becomes the
current ``B``. The old current table, with its valid vector and overflow
entries cleared and ``B`` set to -2^21, becomes the next table. ``ACTIVE``
then gives the tokens of the new current table, slots and overflow entries
together.

Word ends and the lattice
-------------------------

An epsilon arc with a nonzero output label is a word end whenever its update
writes, by an insert, an improvement or an overflow replacement. It writes a
lattice record (kind 1, frame ``FRAME_COUNT``, word = label, bp of the source
token, score = new score) at the next record index, and the written token takes
that index as its backpointer. Other updates pass on the source token's
backpointer. ``FRAME_COUNT`` is taken before the increment at the end of the
frame, so START's records and those of the first frame both carry frame 0.

Records 0 to 511 lie in bank 0 and 512 to 1,023 in bank 1. The write index
wraps after 1,023. When the last record of a bank is written, ``LAT_READY``
of that bank is set. A record is dropped while ``LAT_READY`` of the bank at
the write index is set, which happens when the writer reaches a bank that the
host has not released. ``LAT_DROPS`` is then incremented, the error
``LAT_DROP`` is latched and the token keeps the source backpointer. The index
does not advance while records are dropped. START and BIST clear both
``LAT_READY`` bits.

Histogram pruning
=================

The pruner limits the tokens expanded in the next frame to about
``MAX_ACTIVE``. During the first copy of a frame's epsilon passes each token of
the next table is seen once, and ``B`` is the running best at the end of the
emitting pass. Each token is counted in bin
``min((B - score) >> HIST_SHIFT, HIST_BINS - 1)``, where ``B - score`` is
exact (at most 22 bits, unsigned) and not saturated.

The cutoff bin ``c`` is then the smallest ``b`` for which the bins 0 to ``b``
hold at least ``MAX_ACTIVE`` tokens, or ``HIST_BINS - 1`` when no bin reaches
that count. An empty histogram therefore gives ``HIST_BINS - 1``, or 0 when
``MAX_ACTIVE`` is 0. In the next frame's emitting pass a token is skipped when
``min((-normalized score) >> HIST_SHIFT, HIST_BINS - 1)`` exceeds ``c``. A
cutoff of ``HIST_BINS - 1`` prunes nothing, and START sets it.

Note that the bins are taken against ``B`` at the end of the emitting pass and
the test against the ``B`` after the epsilon passes. An epsilon pass that raises
``B`` makes the test slightly stricter than the count.

Clocking
========

Clocks
------

The chip has three clocks, which are mutually asynchronous. Their pads and
loads are given in the following table.

============  ============================  ==================  ================================================
Clock         Pad                           Period              Registers
============  ============================  ==================  ================================================
``core_clk``  south edge, first pad         8.695 ns (115 MHz)  decoder units, SRAMs, BIST, core side of FIFOs
``port_clk``  south edge, second pad        20 ns (50 MHz)      bus capture, request outputs, port side of FIFOs
``ring_clk``  west edge                     100 ns (10 MHz)     register ring shift register, ``CONTROL``, irq
============  ============================  ==================  ================================================

The 125 MHz speed grade has the same function, pins and cycle counts, with
``core_clk`` at 8.0 ns in func and mbist. Its register-to-register budget is
7.76 ns (8.0 ns less 0.24 ns), and the SRAM read paths gain from the macros'
clock pins being clocked 0.2 ns ahead of the registers. Times that follow from
core cycles are 8% shorter, and every other budget holds for both.

Clock gates are ``sg13g2_slgcp_1`` cells with the test enable on ``scan_en``,
one for each group of registers with a common enable.

Crossings
---------

Every signal that passes between clocks goes through a two-flop synchronizer or
an asynchronous FIFO with Gray-coded pointers. The crossings are listed in the
following table.

=====================  ==================  =====================================================
From                   To                  Signals and method
=====================  ==================  =====================================================
port                   core                score and fill FIFO write pointers, Gray, synchronizer
core                   port                score and fill FIFO read pointers, Gray, synchronizer
core                   port                request FIFO write pointer, Gray, synchronizer
port                   core                request FIFO read pointer, Gray, synchronizer
core                   port                core ready (reset, clear, BIST done), synchronizer
ring                   core                register request of a four-phase handshake, address
                                           and write data held stable while it is high
core                   ring                acknowledge and read data of that handshake
core                   ring                pending interrupt sources, core in reset, synchronizer
port                   core                unexpected fill word event, toggle and synchronizer
ring                   port                soft reset bits, synchronizer
port                   core, port          core reset grant, through the reset synchronizers
port                   core                port reset grant, synchronizer, then with the grant
                                           through the FIFO reset synchronizers
=====================  ==================  =====================================================

Each crossing is bounded by a maximum delay of one period of the faster clock
of the pair, with clock latency ignored. This keeps the skew between Gray pointer bits
within one destination cycle and makes held data settle before its request is
seen. No crossing is given a blanket false path.

Test clock multiplexers
-----------------------

In ``test_mode`` a test clock multiplexer in front of the ``port_clk`` and
``ring_clk`` trees selects ``core_clk``, so that all registers are clocked from
the ``core_clk`` pad. Each domain's reset is then taken from ``rst_n``
directly, without its synchronizer, and ``req_addr[7:0]`` carry the scan chain
outputs.

Resets
======

Chip reset
----------

The chip reset ``rst_n`` is active low. It asserts asynchronously in all
domains and is released in each domain through a two-stage reset synchronizer,
so a domain leaves reset on the second rising edge of its clock after ``rst_n``
rises. Every register that holds control state has an asynchronous reset, so
assertion itself takes effect within the delay of the reset tree.

The minimum length is set by what clock edges must clear while the reset is
held. The budget counts each synchronizer as cleared only by its destination
clock, as if it had no reset, which is the slower case. Both stages settle
within three edges, since the first edge after the source changes may come at
any time. The items are listed in the following table.

============  =====  ======  ===============================================================
Clock         Edges  Time    Cleared by clock edges
============  =====  ======  ===============================================================
``ring_clk``  3      300 ns  synchronizers into the ring domain (core in reset, handshake
                             acknowledge, interrupt sources)
``port_clk``  3      60 ns   synchronizers into the port domain (core ready, FIFO read
                             pointers, request FIFO write pointer, soft reset bits)
``core_clk``  3      26 ns   synchronizers into the core domain (FIFO write pointers,
                             request FIFO read pointer, handshake request)
each clock    1      100 ns  clock gate latches
============  =====  ======  ===============================================================

The FIFO pointer handshake is covered by the same rows. Both pointers of each
FIFO return to zero at assertion, and their synchronized copies show zero
within three edges of each clock, even when the reset falls in the middle of a
transfer. The longest item is 300 ns. ``rst_n`` must therefore stay low for at
least 1.0 us with all three clocks running, which is ten ``ring_clk`` periods
and more than three times the need.

Soft resets
-----------

Bit 0 of ``CONTROL`` resets the core domain, and bit 1 the port domain. A soft
reset lasts while its bit is 1. Because the bit is set by one ring frame and
cleared only by a later one, a soft reset lasts at least one ring frame (48
``ring_clk`` periods, 4.8 us), which exceeds the 300 ns of the table above.

The soft reset bits are brought into the port domain by a two-flop
synchronizer. At the ``port_clk`` edge after a set bit leaves the
synchronizer, ``in_ready`` and ``req_strobe`` are driven low, and a
port-domain register grants the resets. Either bit grants the port-domain
reset and the FIFO resets, and bit 0 also grants the core reset. The core
reset grant asserts through the core reset synchronizer like ``rst_n``. The
port reset grant is brought into ``core_clk`` by a two-flop synchronizer.
While its copy is set, the inbound port shows the core no FIFO word and no
unexpected fill, stops the FIFO reads and shows the flush, and the
port-domain and FIFO resets assert only once both the grant and its copy are
set. Every core register therefore sees the port soft reset at one
``core_clk`` edge. The grants release through the reset synchronizers when
the bit is cleared. A port therefore never takes a transfer while the logic
behind it is in reset.

``in_ready`` falls at the third ``port_clk`` edge after the ``ring_clk`` edge
that executes the ``CONTROL`` write. The core reset asserts just after that
edge, and the port-domain and FIFO resets at the second or third ``core_clk``
edge after it. A soft reset discards every inbound word that the core has not
taken by then, and fill words among them count against the owed fill words. The registers that
face the bus (``in_ready``, the capture register, the request outputs and the
owed count) are reset by ``rst_n`` alone. A soft reset needs ``port_clk``
running, and ``core_clk`` running for at least three of its cycles after
``in_ready`` falls, because the port-domain and FIFO resets assert at
``core_clk`` edges.

The ring domain has no soft reset and is reset only by ``rst_n``.

Reset of one domain
-------------------

A reset of the core or the port domain also resets both sides of the score and
fill FIFOs and of the request FIFO. The arc fetcher sees the FIFO reset as a
flush, held during the reset and for one core cycle after it. The port domain
keeps a count of fill words owed for requests already sent, which only
``rst_n`` clears. The effect of each reset is given in the following table.

=================  ===================================================================
Reset              Effect
=================  ===================================================================
``rst_n``          Every domain returns to its power-up state. The owed count is
                   cleared, so fill words that arrive afterwards for earlier
                   requests are unexpected.
core soft reset    All core-domain state returns to its power-up value, the
                   configuration registers and counters included. The port domain
                   restarts, except the owed count. The owed fill words are taken
                   from the bus and discarded. Score words are discarded and counted
                   as overruns until the next FRAME. A new START is needed.
port soft reset    The port domain and the FIFOs restart, except the owed count. The
                   owed fill words are taken and discarded, and requests not yet
                   sent are dropped. The core drops its outstanding request and
                   requests the line or state entry again when it is next
                   needed. The open score buffer is freed. Score words are
                   discarded and counted as overruns until the next FRAME.
                   Decoding goes on.
=================  ===================================================================

While the core domain is in reset, ring reads of core registers return 0 and
ring writes to them are dropped. ``CONTROL`` is always accessible.

Release
-------

``in_ready`` and ``req_strobe`` stay low until both the core and the port
domain are out of reset and the core has cleared the state cache. The clear is a
write pass over all 512 entries (4.45 us), run after each core reset. After
``rst_n`` rises, ``in_ready`` therefore rises after about 4.6 us and not later
than 5 us. After a port soft reset alone no clear is needed, and ``in_ready``
rises within four ``port_clk`` cycles of the port domain's release. Counted
from the ``ring_clk`` edge that executes the write, ``in_ready`` rises within
nine ``port_clk`` edges of the write that clears ``PORT_RESET``, and after
the 512-cycle clear but within 5 us of the write that clears
``CORE_RESET``. The ring
domain acts on a frame only if ``ring_sel`` was low on a rising edge after its
release, so a frame already being shifted when the reset ends is ignored.

Memory BIST
===========

Writing 1 to ``BIST_CTRL[0]`` while ``BUSY`` and ``BIST_BUSY`` are 0 starts
March C- on all eleven macros in parallel at the core clock, through their BIST
ports. The sequence is w0, up (r0, w1), up (r1, w0), down (r0, w1), down (r1,
w0), r0, which takes 10 x 512 operations (about 45 us). The two-port macros are
written on port A and read on port B. A failing compare sets the macro's fail
bit in ``BIST_STATUS``.

``in_ready`` is low from the start of BIST until the invalidation that follows
it ends. March C- overwrites all macros, so after it the core invalidates
everything that points into them:

* the state cache, by its 512-cycle write pass,
* the arc-cache tags,
* both valid vectors, the dirty marks, the overflow entries and ``B`` of both
  tables,
* the score buffers (both free, no frame loading),
* the lattice (write index 0, both banks free).

``BIST_STATUS`` then shows done, and pass if no macro failed, and ``in_ready``
rises. A START is
needed before decoding resumes. A frame loaded after a core reset or BIST and
before START is decoded over the empty tables. It expands no arc and writes no
record, but sets ``FRAME_DONE``, counts in ``FRAME_COUNT`` and adds -2^21 to
``OFFSET``. Score words that arrive before the next FRAME
are discarded as overruns.

The core takes bus words until the cycle after the one in which the start is
accepted, because ``in_ready`` falls only with BIST itself. A frame whose last
score word is taken in that window is dropped with the invalidation, and so is
a START or END taken in it. The sequencer stays idle from the accepted start
until March C- begins, so no frame is popped and no scan starts while BIST
owns the macros. In release 1.0 a frame completed in the cycle of the start
was popped in the next one and decoded after the invalidation without a
START. Release 1.1 corrects this.

Test modes
==========

The chip is timed in three modes, each with its constraints over shared
files per clock and interface. A capture check is timed beside them. The modes
are listed in the following table.

=========  ===========  =========  ===========================================================
Mode       test_mode    scan_en    Timing
=========  ===========  =========  ===========================================================
func       0            0          all three clocks at their periods
shift      1            1          all registers on ``core_clk`` at 50 ns (20 MHz)
mbist      0            0          as func, with the BIST enable of all SRAMs held at 1, so
                                   the BIST ports are timed at 115 MHz
capture    1            0          all registers on ``core_clk`` at 50 ns, setup and hold
                                   at both corners, paths between domains included
=========  ===========  =========  ===========================================================

During capture the test clock multiplexers drive all three trees from
``core_clk``. The paths between domains, which func times only for their
maximum delay, then become same-edge paths between trees of different insertion
delay. A Gray pointer bit launched from the earlier tree can reach a
synchronizer of the later tree before its clock edge. The synchronizer then
captures the new value in the same cycle, and a good die fails its patterns. The capture constraints therefore hold ``test_mode`` at
1 and ``scan_en`` at 0 and time all paths, crossings included, at the slow and
fast corners.

Full scan uses eight chains of balanced length, 1,064 or 1,065 flops each in
the final layout, with scan inputs on ``in_data[7:0]`` and scan outputs on
``req_addr[7:0]``. Flops
are swapped for scan flops after the floorplan and stitched by location after
global placement. No chain ends on the first stage of a synchronizer. A chain
load takes about 53.3 us at 20 MHz. Revision B stitches its 208 spare flops
into the same eight chains, which then hold 1,090 or 1,091 flops each
(8,726 in all), and a load takes about 54.6 us.

Floorplan
=========

Core size
---------

The core is square. Its side is set so that standard cells and macros fill 52%
of it at global placement, with the scan flops in and before the clock tree and
repair. The macros take 1.58 mm2, as follows:

* six 1P 512x64 macros of 784.48 x 191.34 um, 0.901 mm2,
* one 1P 512x32 macro of 416.64 x 191.34 um, 0.080 mm2,
* four 2P 512x32 macros of 685.49 x 219.77 um, 0.603 mm2.

The plan took about 0.68 mm2 of cells after scan insertion, from about 5,200
flops. Synthesis gives 8,517 registers with 32 histogram bins (run syn-01), and
the cells take 0.78 mm2 at global placement with the scan flops in. The flow
computes the side from the netlist, as the square root of the macro and cell
area over 0.52, and rounds it to a multiple of 30.24 um, which holds a whole
number of sites (0.48 um) and rows (3.78 um), so the core stays exactly
square. This gives a core of 2,147.04 um square (4.61 mm2) and 51.3% at
global placement (run route-02); the next step down, 2,116.80 um, would give
52.8%. The utilization after repair and fill is reported beside it.

Macro rows
----------

No macro is rotated, because the supply pins run upright on Metal4 and must
cross the Metal5 straps of the macro grid. All signal pins lie on the lower
long edge in R0, so each macro faces the channel that holds its logic. The rows
are listed from north to south in the following table.

=============  ==============================================  ===========  ==========
Row            Macros, west to east                            Orientation  Pins face
=============  ==============================================  ===========  ==========
N (core edge)  ``u_lattice0``, ``u_lattice1``                  R0           channel A
2              ``u_arc_bank0``, ``u_arc_bank1``                MX           channel A
3              ``u_hash0_lo``, ``u_state_cache``,              R0           channel B
               ``u_hash0_hi``
4              ``u_hash1_lo``, ``u_hash1_hi``                  MX           channel B
S (core edge)  ``u_score0``, ``u_score1``, east-aligned        MX           channel C
=============  ==============================================  ===========  ==========

The rows take 3 x 191.34 + 2 x 219.77 = 1,014 um of the 2,147 um height. The
remaining 1,133 um holds channels A, B and C, at least 250 um each because they
face macro pins, and the gap between the backs of rows 2 and 3. Placement
blockages keep cells out of the 20 um beside each macro.

Channels and spine
------------------

Channel A holds the arc fetcher and the lattice writer, with the register ring
at its west end near the ring pads. Channel B, between the two hash tables,
holds the token hash, the max-plus unit, the pruner and the frame sequencer.
Channel C holds the inbound port at its east end near the inbound pads, and the
score buffer control.

The two macros of rows N, 2 and 4 stand against the west and east core edges.
The gaps between them (521 um in rows N and 2, 719 um in row 4) form a central
spine for the vertical data flow and the clock trunk. In row 3 the state cache
stands in the middle, and the two gaps of about 150 um beside it carry the
signals between channels A and B. Row S is aligned to the east edge, which
leaves 521 um at the south-west corner free of macros for the clock entry.

Die
---

The die adds on each side the bond pad and seal-ring offset (140 um), the I/O
row (180 um) and the core ring with its spacing, 103.36 um, rounded so that the
core origin stays on the 30.24 um step. The die is
2,147.04 + 2 x 423.36 = 2,993.76 um square (8.96 mm2). The longest pad edge
holds 23 pads of 80 um between two 180 um corner cells, 2,200 um in all, which
fits in the 2,714 um between the seal-ring offsets. The die is therefore set by
the core and not by the pads.

Spare cells
-----------

The 125 MHz base of release 1.3 carries groups of spare cells, so that a
later fix can be made in Metal1 and above only, on the same base layers. A
metal-only fix adds a few gates and buffers beside the logic that it changes.
The fix of the BIST-start race (run eco-01) needed one ``sg13g2_nor2b_1``
that gates the idle decode, which a spare NOR2 and inverter replace. Other
likely fixes gate an enable, add an OR term to a condition, select between two
values, invert a polarity, compare a bit, drive a rerouted net, or delay a
signal by a cycle.

The design's own mix sets the kinds. Of the 28,017 cells of the base's
synthesis without buffers and inverters, the most frequent gates are AND-OR
inverters (``a22oi`` 5,863, ``a21oi`` 786), the OR-AND inverter ``o21ai``
(3,291), 2-input NANDs (3,265 with ``nand2b``) and NORs (1,458 with
``nor2b``), beside 6,351 inverters and 8,517 flops. Every group holds the
cells of the following table.

=====================  =====  =========================================================
Cell                   Count  Use in a fix
=====================  =====  =========================================================
``sg13g2_inv_1``       2      polarity, and the second half of an AND or OR
``sg13g2_nand2_1``     2      gating an enable, the most frequent 2-input gate
``sg13g2_nor2_1``      1      the race fix's gate, an OR term with an inverter
``sg13g2_a21oi_1``     1      AND-OR term of a condition
``sg13g2_o21ai_1``     1      OR-AND term, the most frequent complex gate
``sg13g2_mux2_1``      1      selecting between two values
``sg13g2_xor2_1``      1      comparing or toggling a bit
``sg13g2_buf_4``       1      driving a rerouted or longer net
``sg13g2_dfrbpq_1``    1      one cycle of delay, or a new state bit
``sg13g2_tielo``       2      inputs held low
``sg13g2_tiehi``       1      the flop's reset and the remaining inputs held high
=====================  =====  =========================================================

A group takes 168.7 um2 in two abutting rows, 22.6 um wide. Inputs are tied
to the group's own tie cells, at most eight loads each, and outputs are open.
The flop is a plain flop, so a fix that uses it leaves the eight scan chains
and their lengths as the tester knows them. Its clock pin is on the core clock
tree, so it is a timed endpoint and the tree's load does not change when it is
used. Gates and tie cells are fixed and kept from repair, and the flop is
fixed but left free for the clock tree builder.

Every standard cell lies within 100 um of the centre of a complete group. The
floorplan places the groups on the rows outside the macro keep-outs, clear of
the rows in front of each SRAM's data pins that hold the read registers
(four rows, plus one) and of a 15 um corridor along the core clock trunk. The
places nearest a triangular lattice of 95 um reach come first, and a greedy
cover then takes the places that bring the most row points (every 8 um along
every row) within 95 um, until none is left, so that cells off the sampled
points stay within 100 um. The narrow strips between the backs of rows 2 and
3, beside the state cache and along the core edges need groups of their own.
This gives 205 groups, 34,592 um2 of spare cells, 3.9% of the placed logic's
0.88 mm2, and 52.1% at global placement (run spare-03).

The 100 um rule applies to the base only. A fix takes cells from groups, so
it always leaves some cells beyond the reach of a complete group. A fixed
layout must instead keep every standard cell within 200 um of a free spare
of each kind in the table above, the tie cells included, measured between
cell centres. The bound is set by what the next fix needs, which is one
spare of each kind that it uses near the logic that it changes. A fix takes
the nearest free spare of a kind, so the cells that the emptied group served
must find that kind in a neighbouring group. Twice the reach, 200 um, is the
distance within which the lattice places the first ring of neighbouring
groups around any cell (the groups of a triangular lattice of 95 um reach
stand 165 um apart).

A spare gate 200 um away costs a route of about 400 um out and back. At
about 0.18 fF per um on Metal2 and Metal3 in the flow's wire model, the
route adds about 70 fF. A driver of strength 1 (``_1``) at the slow corner
adds about 4 ps per fF when it is an inverter or buffer and up to 10 ps per
fF on the slow edge of a stacked gate, so the detour costs an estimated
0.3 ns to 0.7 ns, under a tenth of the 8.0 ns period.

Each spare cell is named ``spare_x<X>_y<Y>_<kind>_<n>``, where X and Y are
the group's lower-left corner in whole um (four digits), kind is one of
``inv``, ``nand2``, ``nor2``, ``a21oi``, ``o21ai``, ``mux2``, ``xor2``,
``buf4``, ``dff``, ``tielo`` and ``tiehi``, and n counts from 0. A script
finds the nearest spare of a kind from the names alone.

Revision ties
-------------

The low byte of ``ID`` is the revision number, 0x01 on release 1.3, 0x02
on revision 0x02 of release 1.4, 0x10 on revision B, 0x20 on revision C and
0x30 on revision C's second layout. Each of
its eight bits comes from a pair of a tie-high and a tie-low cell, both kept,
and the bit's net is on the cell that gives 0x01. The layout places the eight
pairs side by side in a block of two rows near the logic that reads them and
fixes them there. A new revision moves a bit's net to the other cell of its
pair, which changes Metal1 and the layers above only. The upper 24 bits of
``ID`` stay 0xCA0C00.

Metal-only fixes
----------------

A fix of the base is an RTL patch in ``eco/`` and a file of layout edits
that ``flow/spare_eco.tcl`` applies to the base's final database. The edits
change connections only. A revision change moves each changed bit's net to
the other cell of its pair. A logic change takes the nearest free spare of
each kind it needs, found from the names, moves the inputs it uses from the
group's tie nets to the logic, and puts its output on a new net. The stage
refuses to write a layout in which a cell was added, removed, moved,
resized or flipped, and routes again only the nets whose pins changed.
Antennas may be cured by layer jumpers only, since a diode is a new cell.

A fix is judged by the spare check with the list of spares used and the
revision that the patched RTL states, by a comparison of every GDS layer
below Metal1 with the base's GDS, and by the sign-off's checks of a fix: the
frozen check with the base layers kept, equivalence with the synthesis of
the patched RTL and with the RTL, and the layout, decks and timing of the
changed design. The trial fix of run spare-trial-01 sets the revision to
0x02 and adds two logic edits that keep the function, so that the fixed
netlist must be equivalent to the RTL with the new revision.

Revision 0x02 (release 1.4) is the first fix that changes the function. It
corrects the five register-interface defects of the Cachalot-WFST Design
Review, section Review of the register interface after release 1.3, with
``eco/rev2_rtl.patch`` and the edits of ``eco/rev2.tcl``. Each fix acts where
the register is read or where its enable is formed, written the same way in
the RTL and in the gates, so that equivalence holds without a new
synthesis of the base. The fixes use the spares of the following table. A
fix that needs state takes the group's flop, which stays off the scan
chains.

===========================  ======================================  ===================================
Fix                          Logic                                   Spare cells
===========================  ======================================  ===================================
Lattice release              write taken only while the written      mux2, nand2, inv
                             bank's ``LAT_READY`` bit is set
START clears ``ARCS``        flag set by START, cleared at a pass    dff, a21oi, inv, mux2
                             end, holding the read select off
``FRAME_COUNT`` saturates    step enable held off at all ones, and   2 o21ai, 3 inv
                             a hold select of its own
``STATUS.BUSY``,             ``BIST_BUSY`` also covers the cycle     mux2, a21oi
``STATUS.BIST_BUSY``         after the March test, ``BUSY`` leaves
                             it out
``BIST_CTRL[0]`` reads 0     the read term's input tied low          a group's tie-low cell
===========================  ======================================  ===================================

Spare cells of revision B
-------------------------

Revision B is the first all-layer revision of the 125 MHz part. It is laid
out afresh from the synthesis of revision 0x02's RTL, so the five fixes of
that revision are synthesized logic, and its revision number is 0x10. Its
spare cells follow the scheme of this section, which replaces the base's
for revision B only. The base and revision 0x02 keep the scheme of the
sections above.

Group content
~~~~~~~~~~~~~

The content is set by the kinds that fixes take. Revision 0x02 took one
flop, two ``mux2``, two ``a21oi``, two ``o21ai``, one ``nand2``, six
inverters and one tie-low cell from five groups, and no ``xor2``, ``nor2``
or ``buf_4``. A comparison or toggle is made from a ``mux2`` and an
inverter (A xor B is B ? not A : A), and an ``o21ai`` with one OR input
held high is a NOR2, so neither the ``xor2`` nor the ``nor2`` is kept. Each
kind is kept once, since a fix that needs a second cell of a kind takes it
from the next group, within the rule for fixed layouts below. The
``buf_4`` stays as the one strong driver for a rerouted net. Every group
holds the cells of the following table, in two abutting rows 20.2 um
wide.

=====================  =====  ========  ======================================================
Cell                   Count  um2       Use in a fix
=====================  =====  ========  ======================================================
``sg13g2_inv_1``       1      5.44      polarity, and with a ``mux2`` an XOR
``sg13g2_nand2_1``     1      7.26      gating an enable
``sg13g2_a21oi_1``     1      9.07      AND-OR term of a condition
``sg13g2_o21ai_1``     1      9.07      OR-AND term, or a NOR2 with B1 held high
``sg13g2_mux2_1``      1      18.14     selecting between two values
``sg13g2_buf_4``       1      14.52     driving a rerouted or longer net
``sg13g2_sdfrbpq_1``   1      63.50     one cycle of delay, or a new state bit
``sg13g2_antennanp``   1      5.44      a diode on a long fix route
``sg13g2_tielo``       1      7.26      eight inputs held low
``sg13g2_tiehi``       1      7.26      eight inputs held high
=====================  =====  ========  ======================================================

A group takes 146.96 um2. Its fourteen logic inputs (the flop's data
input among them) are tied to its own two tie cells, eight low and six
high, and outputs are open. The diode's pin is left open. Gates, tie cells
and the diode are fixed and kept from repair. The flop is fixed but left
free, so that the clock tree builder and the scan stitch can reach its
pins.

Spare flops
~~~~~~~~~~~

The spare flop is the kit's scan flop with an asynchronous reset. Its scan
data input and output are stitched into the eight chains with the design's
flops, by location after global placement, so the chains stay balanced
within one flop and a used spare flop is tested by scan like any other. Its
scan enable is on the scan enable tree. Its reset input is on the core
domain's reset tree from the floorplan on, so a fix that needs state gets a
flop that resets like every register of the core. With about 210 groups
this adds about 26 leaf buffers to that tree, within its fanout of eight.
The flop resets to 0 and is clocked by ``core_clk``, so a bit that must
reset to 1 takes an inverter on each side, and state in the port or ring
domain cannot use a spare flop.

A fix that takes a spare flop changes its data input, the loads of its
output and its clock gate's enable. It never changes the chain order, the
chain lengths or the reset.

Spare clock gates
~~~~~~~~~~~~~~~~~

The spare flops' clock passes through metal-programmable clock gates. Each
gate is the design's ``sg13g2_slgcp_1``, with its test enable on
``scan_en`` like every other gate of the design, and serves the spare flops
of four neighbouring groups (five where the group count is not a multiple
of four). The groups are taken in the order of a Hilbert curve over the
core, so each set of four is compact, and the gate stands at a free place
nearest their centre. The clock tree builder gives each gate's output a
small tree of its own, since the four flops lie up to about 500 um apart.

Each gate has a tie-low and a tie-high cell beside it. Its functional
enable is on the tie-low cell, so the gate is off in revision B, and a fix
that takes one of its flops moves the enable to the tie-high cell, a
Metal1 change between neighbours. The target is a clock power of at most
12.75 mW over the virus window with every spare gate off, the 125 MHz
grade's 12.22 mW plus a quarter of the 2.12 mW that the base's spare flops
added. Of those 2.12 mW, 1.36 mW is in the 205 flops' clock pins (6.6 uW
each) and 0.76 mW in the tree that reaches them (3.7 uW a leaf). A gate's
clock pin costs about two thirds of a flop's, 4.4 uW, and takes a leaf of
the tree, so four groups a gate add about 52 x 8.1 uW = 0.42 mW, within
the 0.53 mW allowed. Three groups a gate would add about 0.56 mW and miss
the target, and two about 0.84 mW. The gated trees draw nothing while
their gates are off. An enabled gate adds about 50 uW (its four flops'
clock pins and its tree).

The timer passes a tie cell's constant through a gate's enable to its
output, and the kit's Liberty gives the test enable no role that the timer
reads. An enable tied low would therefore stop the spare flops' clock in
every mode: their clock pins would get no arrival, their scan inputs would
be unconstrained, the tree builder would build nothing behind the gates and
shift hold would not be repaired. The enable pins of the spare gates are
therefore held at 1 for timing (``set_case_analysis``) in one constraint
file that the flow and all four modes read. Every spare flop is then timed
as a register on ``core_clk`` in every mode, as a fix will use it. An
unknown value (``set_logic_dc``) would also pass the clock, but it leaves
each enable pin as an endpoint without an arrival, which the sign-off's
constraint check rejects. The flow shows a ``core_clk`` arrival on every
spare flop's clock pin in all four modes at the first placement, and shows
none when the modes are read without that file.

Since the timer then times a spare flop alike whether its gate is off or
on, the spare check holds every gate's enable to its tie-low cell (or its
tie-high cell, once a fix uses it), its test enable to ``scan_en`` and its
clock to the core tree. The file is a timing constraint only. Power
analysis takes the gates' activity from simulation, and a test-pattern
tool must read the tie from the netlist, so that it classes the spare flops
as holding their value in capture.

Gates and their tie cells are named ``spare_gate_<n>``,
``spare_gate_<n>_off`` and ``spare_gate_<n>_on``, where n counts from 0.
The enable net is ``spare_gate_<n>_enable`` and the gated clock
``spare_gate_<n>_clock``.

Antenna diodes
~~~~~~~~~~~~~~

A fix route to a spare 200 um away, the limit for fixed layouts, runs
200 um on each leg, and up to about 280 um where it turns corners or passes
a macro. At 0.2 um width a leg of 280 um is 56 um2 of metal on the input of
a spare gate, whose gate area is about 0.3 um2 for a strength-1 cell, a
ratio near the limit of 200 that the sign-off's antenna check applies to a
single layer. The route would then need a layer jump, which costs vias and
a detour. Every group therefore holds one diode, within the reach below of
every cell, and a long fix route takes the diode of a group on its way.
The diodes take 0.12% of the logic area.

Revision ties
~~~~~~~~~~~~~

The eight tie pairs of the revision number are placed after global
placement, once their readers are placed, each pair at the free place
nearest the cell that reads its bit, clear of the trunk corridor. Each pair
must lie within 30 um of that cell, centre to centre, in the placed and the
final layout. Revision B reads 0x10, so bit 4's net is on its tie-high cell
and the other bits' nets on their tie-low cells.

Reach
~~~~~

Reach is measured from the centre of every standard cell to the centre of
the nearest spare cell of each kind of the content table. The bound for
each kind is derived from the base's placement, whose lattice of about 205
groups has a reach of 95 um to a group's centre:

* the groups cover every row point within R = 95 um of a group's centre,
* row points are sampled every 8 um from 4 um past a row's start, so a
  cell lies within 4 um of one, and up to 8 um at a row's end,
* a cell of a group lies within 11.2 um of the group's centre (half the
  diagonal of the base's group, 21.1 um by 7.56 um).

This gives 95 + 8 + 11.2 = 114.2 um, and the bound is 115 um for every
kind. The worst cell of each kind must lie at least 5% inside the bound, at
109.2 um or less. Revision B's placement covers every row point within
93 um, 2 um under the base, and adds a point at each row's end, so a cell
lies within 93 + 4 + 10.8 = 107.8 um of every kind (10.8 um is half the
diagonal of revision B's group, 20.2 um by 7.56 um), 6% inside the bound, for about
2% more groups than the base. A bound of 100 um for every kind would need
about 1.3 times as many groups and over 5% of the logic's area, whatever a
group holds.

After a fix the rule for fixed layouts above applies: every standard cell
lies within 200 um of a free spare of each kind. A fix takes at most one
cell of a kind from the group nearest the logic, so the spare check also
requires, for every kind, that every cell lies within 200 um of a second
cell of that kind. That holds where one row of groups serves a strip
between macros, in which the groups stand up to about 186 um apart.

Area share
~~~~~~~~~~

Spare cells take between 2% and 4% of the logic area. The logic area is
that of every standard cell of the layout judged that is neither a spare,
a spare gate nor a gate's tie cell, nor a fill, decap or antenna cell. On
revision B's placed layout it is about 0.88 mm2, and the spare check
measures it on the placed and the final layout. The spare area counts the
groups, the spare gates and their tie cells. A group takes 146.96 um2 and a
gate with its ties 45.32 um2, shared by four groups, so about 210 groups
take about 33,200 um2, about 3.8% of 0.88 mm2. The base's content with the
scan flop in place of the plain flop would take 183.24 um2 a group, 4.3% of
0.88 mm2 at 205 groups before the gates. The area share and the reach
margin pull against each other, and the content above leaves room for the
groups that the tighter cover adds.

Clock trunk corridor
~~~~~~~~~~~~~~~~~~~~

The core clock trunk's route is defined once, in the flow's clock trunk
script, from the macro places: from the south-west corner along channel C,
then up the spine to channel B. The clock stage places the trunk's buffers
on it, and the spare placement keeps every group, spare gate and
revision tie pair 15 um clear of it, and one row height more, by which the
clock stage's legalization may move a trunk buffer off its point. The
spare check measures the 15 um from the route through the placed trunk
buffers.

What a fix changes
~~~~~~~~~~~~~~~~~~

A metal fix that takes a spare of each kind changes what the following
table gives, and nothing else.

===================  ===========================================================
Spare taken          Change
===================  ===========================================================
gate or buffer       the inputs it uses move from the group's tie nets to the
                     logic, and its output drives a new net
flop                 its data input moves to the logic, its output gains loads
                     beside the next flop's scan input, and its gate's enable
                     moves to the gate's tie-high cell, which also clocks the
                     other spare flops of that gate
diode                its pin joins the fix's net
tie cell             its output drives the input that the fix holds constant
revision bit         the bit's net moves to the other cell of its pair
===================  ===========================================================

The checks of a fix are those of the base's metal-only fixes above.

Revision C
----------

Revision C is the second all-layer revision of the 125 MHz part, with the
revision number 0x20. It is laid out afresh from the synthesis of revision
B's RTL with two fixes, and keeps revision B's layout settings and spare
scheme. The fixes are listed in the following table. Revision C's second
layout, the third all-layer revision with the revision number 0x30, has
the same logic and builds the SRAM clock pins' advance on the built clock
tree (section Clock trees).

======================  ==============================================================
Part                    Revision C
======================  ==============================================================
event counters          cleared in the core cycle in which the core takes START,
                        unless a BIST start accepted in that cycle or the one
                        before drops the START, so score words taken right after
                        START count in ``OVERRUNS``
port soft reset         reaches the core-side FIFO logic and the flush at a
                        ``core_clk`` edge, through a synchronizer of the grant
                        (section Soft resets)
``rst_n`` in the scan   removal and hold timed at every register in shift and
modes                   capture against the tester's budget (section Timing
                        budgets)
======================  ==============================================================

Clock trees
===========

The core clock enters at the south-west corner, far from most of its loads. A
trunk of large buffers on Metal4 and Metal5, routed at double width and double
spacing, carries it along channel C and up the spine to the centre of channel
B, where the tree is built. The SRAM clock pins join the register tree, not a
separate tree. In the 125 MHz part they are clocked about 0.2 ns ahead of the
registers. Revision C's second layout builds the tree with the SRAM pins as
plain sinks and then gives each macro's clock pins a buffer of their own,
whose input joins a net of the tree within 300 um that is under the fanout
limit, chosen and then measured so that the pins come nearest the
registers' median arrival less 0.2 ns. The advance then costs eleven
buffers and no delay in the rest of the tree. The budget from the
``core_clk`` pad at the slow corner is split as in the following table.

========================================  =========
Part                                      Budget
========================================  =========
pad and input buffer                      0.4 ns
trunk                                     1.2 ns
tree and clock gates                      1.5 ns
margin                                    0.4 ns
insertion delay, total                    3.5 ns
skew over registers and SRAM clock pins   0.6 ns
========================================  =========

The port clock drives two clusters far apart, at the inbound pads in the
south-east and at the request pads in the north. Its capture and output
registers must lie within the skew window of the port check, with up to 2.5 ns
of insertion. Hold at the inbound registers is the risk, because the 2 ns of
input hold is less than that insertion, and delay cells on those inputs are
expected. The ring clock is local to the west edge.

Power grid
==========

Core supplies enter at the five VDD and five VSS pads and reach a core ring on
TopMetal1 and TopMetal2. Straps of both top metals cover the whole core,
TopMetal1 upright and TopMetal2 across. Metal5 straps run across each macro to
meet its Metal4 supply pins, and the standard-cell rows use Metal1 rails with
stacked vias up to the top metals. Signals route on Metal1 to Metal5 only.

The static drop on each rail must stay within 2% of 1.2 V (24 mV) at 1.25
times the power-virus power. Static drop scales linearly with current, so the
limit at the virus power itself is 24 / 1.25 = 19.2 mV, or 1.6%. The chip is
one level, so the whole budget belongs to it.

The virus power was estimated at 100 mW, of which about 50 mW is SRAM access,
and the grid was sized for it. The virus run measures about 31 mW over its
busy window (section 16), so the grid has margin against this estimate.
At 1.25 times that power each rail carries 1.25 x 100 mW / 1.2 V = 104 mA,
which is about 21 mA for each of its five pads. The grid is sized against the
planned split of the 19.2 mV in the following table. The split is a sizing aid
and only the total is a limit.

==================================  =========
Part of the path                    Drop
==================================  =========
pads, pad connections, core ring    3 mV
top-metal mesh                      6 mV
vias and Metal5 macro straps        4 mV
Metal1 rails                        6 mV
total                               19 mV
==================================  =========

Hot spots are expected at the SRAM rows around channel B and where clock
buffers crowd on the trunk. They are cleared by added straps and vias and by
spreading the clock buffers, and the five worst locations are recorded before
and after.

Timing budgets
==============

All timing holds at the slow corner (1.08 V, 125 C) and the fast corner, with
5% OCV. Setup uncertainty is 3% of each period and hold uncertainty 50 ps. Port
budgets are taken against the clock at its pad and apply in func and mbist.
The flow sets the shift budgets of the scan pins. The budgets are listed in the
following table.

============================================  ========  ================================================
Path                                          Clock     Budget
============================================  ========  ================================================
register to register                          core_clk  8.434 ns (8.695 ns less 0.261 ns)
SRAM read data to capture                     core_clk  1.73 ns after up to 6.7 ns of macro access
S4 compare loop                               core_clk  one cycle through bypass, add, max and beam
``in_data``, ``in_tag``, ``in_valid``         port_clk  input delay 2 ns minimum, 10 ns maximum
``in_ready``, ``req_addr``, ``req_strobe``    port_clk  output delay 0 ns minimum, 8 ns maximum, which
                                                        leaves 12 ns from clock to output
``ring_sel``, ``ring_din``                    ring_clk  input delay 0 ns minimum, 45 ns maximum
``ring_dout``, ``irq``                        ring_clk  output delay 0 ns minimum, 40 ns maximum
crossings                                     both      one period of the faster clock
shift and capture                             core_clk  50 ns, setup uncertainty 1.5 ns
``rst_n`` in shift and capture                core_clk  input delay 2 ns minimum, 10 ns maximum, removal
                                                        timed at every register (revision C)
============================================  ========  ================================================

The 12 ns from the ``port_clk`` pad to an output pin is planned as up to 2.5 ns
of clock insertion, about 1 ns for the register and the route to the pad, and
about 4.4 ns for the output pad into the 10 pF board load, as the pad's delay
table gives at the slow corner. This leaves about 4 ns of margin.

Verification
============

The testbench drives only the chip's pins and checks the lattice records and
register values that the cases of ``tests/cases/`` expect. The reference model
in ``model/`` generates the cases, and their format is given in the
Cachalot-WFST Interface, section 8. Each run replays the case folder of its own
name, and ``collide`` then replays ``overflow`` after a core soft reset. Every
run that starts from power-up first sends two ring frames with bits 46:40 set.
The runs are listed in the following table.

==================  ===========================================================================
Run                 Exercises
==================  ===========================================================================
``+test=workload``  frames whose arcs hit and whose tokens do not collide, and the figure
                    ``arcs_per_cycle`` of section 2.6, taken from ``ARCS`` and ``CYCLES`` and
                    cross-checked against the testbench's own cycle count
``+test=virus``     open beam, forced hash collisions, arc-cache refills while arcs hit, frames
                    back to back, at most 50,000 core cycles, the power workload of the IR check;
                    it prints ``virus_busy_from_ns`` and ``virus_busy_to_ns``, which bound its
                    back-to-back frames for the power window
``+test=misses``    state-cache conflicts, arc lines on one cache line, arcs crossing a line, a
                    memory latency of 40 port cycles with gaps in the bus traffic, score words
                    shaped as commands, and each inbound FIFO filled with ``core_clk`` stopped,
                    which must take exactly eight words
``+test=collide``   probes across the table end, full overflow entries, replacement of the
                    lowest entry, ties and drops, then repeated updates of every overflow
                    entry with START taken in the first cycle of ``in_ready``
``+test=epsilon``   epsilon chains into emitting arcs, improvement within a pass, word ends,
                    ``EPS_LIMIT``
``+test=pacing``    a frame sent early, ``SHORT_FRAME``, a stray score word, ``BAD_CMD``, and
                    decoding that goes on after them
``+test=lattice``   both lattice banks, ``LAT_READY`` and ``irq``, drops, release and reuse,
                    ``LAT_HI`` after each kind of read, and every register after a core soft
                    reset and after ``rst_n`` that each meet a full bank
``+test=pruning``   the cutoff, a pruned state's slot reused two frames later, a change of
                    ``MAX_ACTIVE``
``+test=long``      41 frames with a large accumulated score loss, ``OFFSET`` and ``BEST``
``+test=bist``      a BIST start while ``BUSY`` is 1, the duration and result of BIST, the
                    lattice after it, decoding right after BIST, a second BIST, ring access in
                    test mode
``+test=resets``    each reset alone and together at its minimum length, in mid-traffic and
                    in a line fill, an access in the first cycle after each reset, reset
                    edges swept across a transfer between clocks, and a port soft reset
                    released with ``core_clk`` stopped, after which ``in_ready`` must rise
                    exactly as sections 8 and 9 allow for each restart phase of the clock
``+test=bistrace``  a host that clears ``FRAME_DONE`` only after the next frame has ended,
                    then the last score word of a frame stepped by 3.5 ns against a BIST
                    start until the start is first accepted, which is the cycle of the race,
                    with no request, record, ``irq`` or ``FRAME_COUNT`` change until the
                    next START, and the workload utterance after BIST
==================  ===========================================================================

Every run must pass on the RTL and, from three random start states and from
all ones, on the synthesized and the final netlists. The assertion of
section 2.2 on the update latency is active in every run.

The restart of ``core_clk`` in the resets run places a ``port_clk`` edge
between the second and the third core edge in at least one phase. The core
side of the FIFOs leaves reset on the second core edge, and the core's ready
then passes a core register, the two-flop synchronizer and the ``in_ready``
register. ``in_ready`` may therefore first be high three port edges after the
first port edge that follows the third core edge, which shows a release one
core edge early. The run fails if no phase covers that window.

Lookups during the clear pass
-----------------------------

One change of the mutation check cannot be shown at the pins: the arc
fetcher issuing state-cache lookups while the clear pass runs. A lookup then
needs a token in the fetcher's queue that has not been looked up. After a
core reset the queue is empty, and no token is taken until the clear ends. A
BIST start is accepted only while ``BUSY`` is 0, when every scan has drained
through the arc fetcher, and the sequencer then stays idle until the
invalidation has ended. So the queue is empty in every clear pass, and the
change alters no state that an output depends on.

In release 1.0 the BIST-start race was a way in. A frame completed in the
cycle of the start was popped and scanned while March C- owned the macros,
and tokens could reach the fetcher before the clear pass. The race run of
release 1.1 hits that cycle on the 1.0 RTL, and the correction closes it.
