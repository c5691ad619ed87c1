.. ============================================================================
.. interface.rst - ports, registers and protocols of Cachalot-WFST
.. ============================================================================

=======================
Cachalot-WFST Interface
=======================

.. sectnum::
   :suffix: .

Overview
========

Cachalot-WFST has three functional interfaces. The inbound bus brings senone
scores, commands and arc memory replies from the acoustic-model chip and the arc
memory. The arc request port asks the arc memory for lines of arcs and for state
entries. Both run system-synchronous on the 50 MHz port clock. The register ring,
a serial path on its own 10 MHz clock, carries configuration, status, counters,
lattice readout and BIST control. A level interrupt tells the host when a frame,
an utterance or a lattice bank is done, or when an error is latched.

The data formats named here (arc word, state entry, lattice record) and the
decoding rules are specified in the Cachalot-WFST Specification, sections 4 to
7. The port timing budgets are given in its section 15.

Ports
=====

Inputs are sampled on the rising edge of their clock, and outputs change
after the rising edge of their clock. The ports are listed in the
following table.

==================  =====  =====  ==========  =====================================================
Port                Dir    Width  Clock       Function
==================  =====  =====  ==========  =====================================================
``core_clk``        in     1      clock       core clock, 115 MHz, and the scan clock in test mode
``port_clk``        in     1      clock       port clock, 50 MHz
``ring_clk``        in     1      clock       register ring clock, 10 MHz
``rst_n``           in     1      async       chip reset, active low
``scan_en``         in     1      static      scan shift enable, 0 in functional use
``test_mode``       in     1      static      test mode, 0 in functional use
``in_data``         in     32     port_clk    inbound bus data, and the scan inputs on bits 7:0
                                              in test mode
``in_tag``          in     2      port_clk    inbound word kind
``in_valid``        in     1      port_clk    inbound word valid
``in_ready``        out    1      port_clk    inbound word accepted, registered
``req_addr``        out    20     port_clk    arc request address, registered, and the scan
                                              outputs on bits 7:0 in test mode
``req_strobe``      out    1      port_clk    arc request, one cycle, registered
``ring_sel``        in     1      ring_clk    ring frame select
``ring_din``        in     1      ring_clk    ring serial data in
``ring_dout``       out    1      ring_clk    ring serial data out, registered
``irq``             out    1      ring_clk    interrupt, active high level, registered
==================  =====  =====  ==========  =====================================================

Inbound bus
===========

Transfers
---------

A word is transferred at a rising ``port_clk`` edge at which ``in_valid`` and
``in_ready`` are both 1. The sender may hold a word for any number of cycles
and may drop ``in_valid`` between words. ``in_ready`` falls only when one of
the two inbound FIFOs (eight words each) is full, and while a reset, the
state-cache clear after it or BIST is in progress. The FIFO count includes the
word in the capture register, and room for a word taken at the current edge is
reserved only when ``in_valid`` is high. The core takes one word from the score
FIFO in every core cycle outside the clear pass and BIST, so score words and
commands alone never hold ``in_ready`` low.

Score words and commands (tags 0 and 3) pass through the score FIFO, and fill
words (tags 1 and 2) through the fill FIFO. Each kind keeps its order, and
the order between the two kinds is free. The words are given in the following
table.

===  =====================  ==============================================================
Tag  Kind                   ``in_data``
===  =====================  ==============================================================
0    score word             bits 15:0 score of senone 2w, bits 31:16 score of senone
                            2w+1, signed, where w is the word's index in the frame
                            (0 to 1,023)
1    arc line fill word     one arc word
2    state entry fill word  one state entry in fill word form
3    command                opcode in bits 31:28, see the following table
===  =====================  ==============================================================

The commands are listed in the following table. Bits not named are ignored.

======  =======  ================================================================
Opcode  Command  Action
======  =======  ================================================================
1       START    start an utterance from the state in bits 15:0
2       FRAME    open the next free score buffer for the following 1,024 score
                 words
3       END      end the utterance once all frames loaded before it are decoded
other   none     discarded, error ``BAD_CMD``
======  =======  ================================================================

START is accepted only while ``STATUS.BUSY`` is 0. ``BUSY`` is 1 while START,
a frame or END is being executed, while a loaded frame waits for decoding, and
while an END waits for the sequencer. A buffer that is still loading does not
set ``BUSY``. A second END sent while one waits is discarded with ``BAD_CMD``.

Score frames
------------

After FRAME the next 1,024 score words fill the opened buffer. The buffer is
then loaded and is decoded when the sequencer is free. Two buffers exist, so one
frame can load while the previous one is decoded. When its decoding ends,
``FRAME_DONE`` is set and the buffer becomes free.

The sender must not send the FRAME of frame t+2 before frame t is done, as
``FRAME_DONE`` or ``irq`` shows. A FRAME that finds no free buffer latches the
error ``OVERRUN``. A score word that finds no open buffer is discarded and
counted in ``OVERRUNS``, and ``OVERRUN`` is latched. Discarding lasts until the
next FRAME. Only score words are counted in ``OVERRUNS``.

Fill words
----------

Fill words are replies to the chip's requests and must arrive in request
order, 64 arc words for a line (word 0 first) and one state entry for a state.
A fill word that arrives while no fill word is owed is discarded, and the error
``FILL_UNEXPECTED`` is latched. Fill words are not held back by score traffic
beyond the FIFO, because a request is issued only when its reply has room.

Arc requests
============

A request is ``req_strobe`` high for one ``port_clk`` cycle, with ``req_addr``
valid in that cycle. ``req_addr`` may change in any other cycle. The two
request kinds are given in the following table.

===========  ==========================================  ====================================
Kind         ``req_addr``                                Reply
===========  ==========================================  ====================================
arc line     bit 19 = 0, bits 18:16 = 0, bits 15:6 line  64 words with tag 1, word 0 first
             number, bits 5:0 = 0
state entry  bit 19 = 1, bits 18:16 = 0, bits 15:0       one word with tag 2
             state
===========  ==========================================  ====================================

At most one request is outstanding, so a request follows the last fill word of
the previous reply. The one exception follows a soft reset, after which a new
request can be sent while words of an earlier reply are still owed. The arc
memory returns replies in request order in all cases, and may begin a reply in
the cycle after the request.

The port domain counts the owed fill words (64 for each line request sent, one
for each state request, less each fill word taken), and only ``rst_n`` clears
the count. After a soft reset the words owed at that moment are taken from the
bus and discarded, and the fill words of later requests are used.

Register ring
=============

Frame format
------------

The ring is a 48-bit shift register between ``ring_din`` and ``ring_dout``. A
frame is 48 bits, sent most significant bit first, with the fields of the
following table.

=======  =============================================================
Bits     Field
=======  =============================================================
47       1 for a write, 0 for a read
46:40    0
39:32    register address
31:0     write data, ignored for a read
=======  =============================================================

Shifting and execution
----------------------

While ``ring_sel`` is 1, each rising ``ring_clk`` edge shifts ``ring_din`` into
bit 0, and ``ring_dout`` shows bit 47 after the edge. The chip executes the
frame at the first rising edge at which ``ring_sel`` is 0. It acts on the 48
bits that it holds then, so the host can shift longer sequences through several
devices on one ring and drop ``ring_sel`` once.

A write stores its data. A read loads the register's value into bits 31:0 of the
shift register, and the next frame shifts it out. That frame therefore returns
bits 47:32 of the read frame unchanged, followed by the 32-bit value. After a
write, the next frame returns the write frame unchanged. A frame with a nonzero
value in bits 46:40 is not executed, and a read of it returns bits 47:32 of the
frame unchanged and bits 31:0 at 0.

``ring_sel`` must be low on at least eight consecutive rising edges between
frames, the execution edge included, and on at least eight rising edges after
``rst_n`` rises. A frame is executed only if ``ring_sel`` was low on a rising
edge after the ring domain left reset, so a frame that was being shifted during
a reset is ignored.

Core registers
--------------

Only ``CONTROL`` lives in the ring domain, and frames addressed to it are
executed at once in all cases. The other registers are reached through a
four-phase request and acknowledge handshake into the core domain, which
completes within the eight-edge gap except for the lattice accesses of section
6.8. A read returns the value that the register holds in the core cycle in
which the request is seen, and a write takes effect in that cycle. While the
core domain is in reset, reads return 0 and writes are dropped.

A frame that ends while the previous core access is still in progress is
executed when that access ends, if ``ring_sel`` is still low. A read response
that arrives after ``ring_sel`` has risen again is dropped, and the next frame
then returns the read frame with bits 31:0 as they were shifted in.

Registers
=========

Register map
------------

Unlisted addresses read 0 and ignore writes. Bits not listed read 0 and ignore
writes, and writes to read-only registers are ignored. The registers are listed
in the following table.

=========  ================  ======  ============  ==================================================
Address    Name              Access  Reset         Content
=========  ================  ======  ============  ==================================================
0x00       ID                RO      0xCA0C00xx    device identifier, revision number in bits 7:0
0x01       CONTROL           RW      0x0           soft resets, ring domain
0x02       STATUS            RO/W1C  0x0           events and state
0x03       ERRORS            W1C     0x0           latched errors
0x04       IRQ_ENABLE        RW      0xF           interrupt enables
0x08       BEAM              RW      0x2000        beam width, bits 15:0, unsigned
0x09       MAX_ACTIVE        RW      0x200         tokens kept by the cutoff, bits 9:0
0x0A       HIST_SHIFT        RW      0x6           histogram bin width as a shift, bits 3:0
0x0B       EPS_LIMIT         RW      0x8           epsilon passes per frame, bits 3:0, 0 means 16
0x0C-0x13  WEIGHT0-WEIGHT7   RW      0x0           arc weights 2k (bits 15:0) and 2k+1 (bits 31:16),
                                                   signed
0x20       FRAME_COUNT       RO      0x0           frames decoded since START, bits 15:0
0x21       ARCS              RO      0x0           arcs expanded in the last emitting pass
0x22       CYCLES            RO      0x0           core cycles from its first to its last arc,
                                                   both included
0x23       MISS_STALLS       RO      0x0           cycles the arc stream waited on a miss
0x24       COLL_STALLS       RO      0x0           cycles lost to probes and overflow
0x25       OVERRUNS          RO      0x0           discarded score words
0x26       TOKEN_DROPS       RO      0x0           updates that met full overflow entries
0x27       LAT_DROPS         RO      0x0           lattice records dropped
0x28       ACTIVE            RO      0x0           tokens in the current table, bits 9:0
0x29       BEST              RO      0xFFE00000    ``B`` of the current table, sign-extended
0x2A       OFFSET            RO      0x0           accumulated normalization offset, signed
0x2B       CUTOFF            RO      0x1F          cutoff bin, bits 6:0
0x30       LAT_INDEX         RO      0x0           index of the next lattice record, bits 9:0
0x31       LAT_RELEASE       WO      none          bank to release, bit 0, reads 0
0x32       LAT_ADDR          RW      0x0           record to read, bits 9:0
0x33       LAT_LO            RO      0x0           bits 31:0 of that record
0x34       LAT_HI            RO      0x0           bits 63:32 of that record
0x38       BIST_CTRL         RW      0x0           BIST start, bit 0
0x39       BIST_STATUS       RO      0x0           BIST result
=========  ================  ======  ============  ==================================================

Bits 7:0 of ``ID`` are the revision number, and bits 31:8 read 0xCA0C00. The
high nibble of the revision counts all-layer revisions and the low nibble
metal revisions, so 0x01 and 0x02 are metal revisions of the first layer set.
From the 125 MHz base of release 1.3 on, the revision comes from tie cells, so
a metal revision changes it in the metal layers alone. The revisions are
listed in the following table.

========  ==========  ========  ==================================================
Revision  ID          Release   Part
========  ==========  ========  ==================================================
0x01      0xCA0C0001  1.0-1.3   first layer set, 115 MHz and 125 MHz parts
0x02      0xCA0C0002  1.4       revision 0x02 of the 125 MHz base, by metal alone
0x10      0xCA0C0010  1.5       revision B, the first all-layer revision
0x20      0xCA0C0020  1.6       revision C, the second all-layer revision
0x30      0xCA0C0030  1.7       revision C's second layout, the third all-layer
                                revision: revision C's logic with a lighter
                                core clock tree
========  ==========  ========  ==================================================

Counters and status
-------------------

The counters at 0x20 to 0x27 saturate at all ones. ``ARCS`` and ``CYCLES`` are
loaded at the end of each emitting pass and hold the figures of the last
finished pass. ``ARCS`` counts each emitting arc of a scanned token that the
cutoff did not prune, once, whatever its probes, beam result or replays.
Epsilon arcs met in the emitting pass are not counted. ``CYCLES`` is 0 after a
pass that expanded no arc. ``TOKEN_DROPS`` counts one for each update that
meets full overflow entries. An update that finds its key among the entries is
not counted, even when all eight are full. START sets
``FRAME_COUNT`` to 0 and clears ``ARCS``, ``MISS_STALLS``, ``COLL_STALLS``,
``OVERRUNS``, ``TOKEN_DROPS`` and ``LAT_DROPS``. A core reset clears all
registers of the core domain.

``ACTIVE`` and ``BEST`` are updated at each swap. ``BEST`` reads -2^21
(0xFFE00000) while no update has written the current table since it was
cleared, as after a reset. ``CUTOFF`` is updated at the first copy of each
frame's epsilon passes, even when no token is dirty, and set to
``HIST_BINS - 1`` (0x1F) by a reset. START and BIST set ``ACTIVE`` to 0,
``BEST`` to -2^21 and ``CUTOFF`` to ``HIST_BINS - 1`` as they clear the
tables. ``OFFSET`` is set to 0 by START, and when ``FRAME_DONE`` is set it
includes the value subtracted in that frame.

CONTROL
-------

``CONTROL`` is a ring-domain register, reset only by ``rst_n``. Its bits are
given in the following table.

====  ================  ==================================================
Bit   Name              Function
====  ================  ==================================================
0     CORE_RESET        1 holds the core domain in reset
1     PORT_RESET        1 holds the port domain in reset
====  ================  ==================================================

A soft reset lasts until the host writes the bit back to 0. Its effects are
specified in the Cachalot-WFST Specification, section 9.

STATUS
------

The bits of ``STATUS`` are given in the following table. Writing 1 to bit 0 or
bit 1 clears it, and writes to other bits are ignored.

====  ==============  ======  ==========================================================
Bit   Name            Access  Meaning
====  ==============  ======  ==========================================================
0     FRAME_DONE      W1C     a frame has been decoded
1     UTT_DONE        W1C     END has written its final record
2     LAT_READY0      RO      record 511 written and bank 0 not yet released
3     LAT_READY1      RO      record 1,023 written and bank 1 not yet released
4     ERROR           RO      OR of the bits of ``ERRORS``
8     BUSY            RO      START, a frame or END executing or waiting
9     BIST_BUSY       RO      BIST or the invalidation after it is running
10    INIT            RO      the state-cache clear pass is running
====  ==============  ======  ==========================================================

``LAT_READY0`` and ``LAT_READY1`` are cleared by ``LAT_RELEASE``, by START and
by BIST.

ERRORS
------

Each bit of ``ERRORS`` is set by its event and cleared by writing 1 to it. The
bits are given in the following table.

====  ================  ===============================================================
Bit   Name              Event
====  ================  ===============================================================
0     OVERRUN           a FRAME with no free buffer, or a score word discarded for want
                        of an open buffer
1     LAT_DROP          a lattice record dropped while ``LAT_READY`` of its bank was set
2     TOKEN_DROP        a token lost from full overflow entries
3     SHORT_FRAME       FRAME received while a buffer held 1 to 1,023 words
4     BAD_CMD           START while busy, END while an END waits, or an unknown opcode
5     EPS_LIMIT         tokens still dirty after ``EPS_LIMIT`` epsilon passes
6     FILL_UNEXPECTED   a fill word received while none was owed
====  ================  ===============================================================

IRQ_ENABLE and irq
------------------

``irq`` is the OR of the pending sources that are enabled, registered in the
ring domain. It follows a change of the sources within three ``ring_clk``
periods, and within three ``ring_clk`` periods of the ``ring_clk`` edge that
executes a write of ``STATUS``, ``ERRORS`` or ``IRQ_ENABLE``. The sources are given in the following table.

====  ===========================================
Bit   Source
====  ===========================================
0     ``FRAME_DONE``
1     ``UTT_DONE``
2     ``LAT_READY0`` or ``LAT_READY1``
3     ``ERROR``
====  ===========================================

Configuration
-------------

``BEAM``, ``MAX_ACTIVE``, ``HIST_SHIFT``, ``EPS_LIMIT`` and ``WEIGHT0`` to
``WEIGHT7`` are sampled in the first core cycle of START and of each frame,
which is the cycle in which the sequencer begins to decode it and can come long
after its last score word. A write completed before that cycle is used for the
whole frame, and a later one takes effect from the next frame. Weight code
``c`` of an arc word selects ``WEIGHT(c >> 1)``, bits 15:0 when ``c`` is even
and bits 31:16 when it is odd.

Lattice readout
---------------

A write of ``LAT_ADDR`` and a read of ``LAT_LO`` each read the record at
``LAT_ADDR`` from the lattice. ``LAT_LO`` returns bits 31:0 of that read, and
``LAT_HI`` returns bits 63:32 of the last such read. A record is thus read by a
write of ``LAT_ADDR``, a read of ``LAT_LO`` and a read of ``LAT_HI``.

A lattice read waits for a cycle in which the writer does not write the same
bank, which can take up to 512 core cycles while word ends are written. While
``BUSY`` is 1, ``ring_sel`` must therefore stay low for at least 56
``ring_clk`` cycles after a frame that reads ``LAT_LO``. After a write of
``LAT_ADDR`` the next frame waits for the read as described in section 5.3,
and while ``BUSY`` is 0 the writer is idle, so the eight-cycle gap suffices in
both cases.

Writing 0 or 1 to ``LAT_RELEASE`` frees that bank and clears its
``LAT_READY`` bit. The writer then continues into it when the other bank is
full. A release of a bank whose ``LAT_READY`` bit is 0 is ignored. Bank 0 holds
records 0 to 511 and bank 1 records 512 to 1,023.

BIST_CTRL and BIST_STATUS
-------------------------

Writing 1 to ``BIST_CTRL[0]`` while ``BUSY`` and ``BIST_BUSY`` are 0 starts
BIST. The bit clears itself and reads 0. A start at any other time is ignored.
The bits of ``BIST_STATUS`` are given in the following table. A new BIST start
clears them.

======  ============================================================================
Bit     Meaning
======  ============================================================================
0       done, set when BIST and the invalidation after it have ended
1       pass, set with done when no macro failed
16      ``u_score0`` failed
17      ``u_score1`` failed
18      ``u_arc_bank0`` failed
19      ``u_arc_bank1`` failed
20      ``u_lattice0`` failed
21      ``u_lattice1`` failed
22      ``u_state_cache`` failed
23      ``u_hash0_lo`` failed
24      ``u_hash0_hi`` failed
25      ``u_hash1_lo`` failed
26      ``u_hash1_hi`` failed
======  ============================================================================

``in_ready`` falls within six ``port_clk`` edges of the ``ring_clk`` edge that
executes the start. March C- takes one core cycle for each of its 10 x 512
operations, and the state-cache clear after it 512 more. ``in_ready`` therefore rises between 5,632
and 5,696 core cycles after the ``ring_clk`` edge that executes the start, the
margin covering the handshake, the synchronizers and the pipeline. The last
element leaves every word of every macro at 0, so a lattice record read through
``LAT_ADDR``, ``LAT_LO`` and ``LAT_HI`` returns 0 until it is written again.

Concurrent requests
===================

Where two requests can meet on one address or resource, the outcome is fixed as
in the following table, or the order is stated to be free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome
   * - Two arcs in consecutive cycles update one state
     - The second sees the first through the in-flight bypass. On equal scores
       the first is kept, because only a strictly greater score replaces a
       token.
   * - Updates to one slot or overflow entry in any order
     - Applied in arc processing order, which collisions and replays keep.
   * - A fill row and an arc read on one arc bank
     - The read goes first. The fill row waits for a cycle without a read, and
       after 16 cycles of waiting it takes the bank and the arc stream stalls
       one cycle.
   * - An arc read of a line that is being filled
     - Rows already written are read. A row not yet written stalls the arc
       stream until it arrives.
   * - A state-cache fill and the clear pass
     - The clear pass ends before any lookup or request, since ``in_ready`` is
       low until it ends.
   * - A ring write of a configuration register and its use by the core
     - The value is sampled in the first core cycle of START and of each frame,
       which is the cycle in which the sequencer begins to decode it and can
       come long after its last score word. A write completed before that cycle
       applies to that frame, a later one from the next frame.
   * - A ring read of a counter while it counts
     - The value held in the core cycle in which the request is seen.
   * - A ring read of ``OFFSET``, ``CUTOFF``, ``ACTIVE`` or ``BEST`` while
       ``BUSY`` is 1
     - The value before or after the frame's update, order free. Read between
       frames, each value is that of the last frame.
   * - A write of 1 to a W1C bit and a new event in the same core cycle
     - The event wins and the bit stays 1.
   * - A full lattice bank while the other bank is not released
     - Records are dropped and counted in ``LAT_DROPS``, ``LAT_DROP`` is
       latched, and the tokens keep the source backpointer. The index does not
       advance, and writing resumes there once the bank is released.
   * - A host lattice read and a lattice write to one bank
     - The writer goes first, and the read waits at most 512 core cycles. The
       host keeps the longer gap of section 6.8 while ``BUSY`` is 1.
   * - A host lattice read during BIST
     - The data are undefined, and BIST then clears the lattice.
   * - ``LAT_RELEASE`` of a bank whose ``LAT_READY`` is 0
     - Ignored.
   * - A bus transfer edge while the port or core domain is in reset
     - No word is taken, because ``in_ready`` is low.
   * - Bus transfers between the ring write that sets a soft reset and the
       fall of ``in_ready``
     - The words are taken. In a port soft reset, a score word or command
       taken before the ``ring_clk`` edge that executes the write reaches the
       core, one taken at the first or second ``port_clk`` edge after it may
       reach the core or be discarded, and later ones are discarded. Fill
       words still in the fill FIFO are discarded. A core soft reset discards
       every inbound word that the core has not yet taken. Discarded fill
       words count against the owed words. ``in_ready`` falls at the third
       ``port_clk`` edge after the ``ring_clk`` edge that executes the write,
       before any domain behind the port enters reset.
   * - Fill words owed when a soft reset starts
     - Taken from the bus after the reset and discarded. Requests not yet sent
       are dropped and issued again when still needed.
   * - Fill words for requests sent before ``rst_n``
     - Discarded as unexpected, because ``rst_n`` clears the owed count.
   * - A fill word when none is owed
     - Discarded, ``FILL_UNEXPECTED`` latched.
   * - START while ``BUSY`` is 1
     - Discarded, ``BAD_CMD`` latched.
   * - START while a score buffer is loading
     - Accepted. The buffer goes on loading and becomes the first frame of
       the utterance.
   * - END while an END waits
     - Discarded, ``BAD_CMD`` latched.
   * - FRAME with no free buffer
     - ``OVERRUN`` is latched. The FRAME is not counted, and the following
       score words are discarded and counted in ``OVERRUNS`` until the next
       FRAME.
   * - FRAME while a buffer is open
     - That buffer restarts from word 0. ``SHORT_FRAME`` is latched when it
       held 1 to 1,023 words, and not when it held none.
   * - A score word with no open buffer
     - Discarded and counted, ``OVERRUN`` latched.
   * - END while loaded frames wait
     - END is executed after all frames loaded before it.
   * - END while a score buffer is loading
     - END does not wait for it. That frame goes on loading and is decoded
       after the final record.
   * - A BIST start while ``BUSY`` or ``BIST_BUSY`` is 1
     - Ignored.
   * - A frame completed, or a START or END taken by the core, in the cycle
       in which a BIST start is accepted or the next one
     - Dropped with the invalidation. ``FRAME_COUNT`` does not change, no
       request, record or ``FRAME_DONE`` follows, and a START is needed after
       BIST. Release 1.0 decoded such a frame after BIST.
   * - Bus words during BIST
     - Not taken, because ``in_ready`` is low until the invalidation ends.
   * - A core soft reset during BIST
     - BIST stops, ``BIST_STATUS`` returns to 0, and the state cache is
       cleared as after each core reset.
   * - A port soft reset during BIST
     - BIST goes on, and ``in_ready`` rises when both have ended.
   * - A ring frame during a ring-domain reset
     - Ignored.
   * - A ring frame that ends during the previous core access
     - Executed when that access ends if ``ring_sel`` is still low. A frame
       shifted over it before then replaces it, and a late read response is
       dropped.
   * - A write of ``CONTROL`` during a core access
     - Executed at once, and the core access ends as in a core reset when the
       write sets the core soft reset.
   * - A ring access to a core register during a core reset
     - A read returns 0 and a write is dropped. An access that meets the start
       of the reset is either done or dropped, and the reset then restores the
       register's reset value.
   * - A score word and a fill word at the inbound port
     - Independent FIFOs, order between the kinds free.

Test case files
===============

The testbench replays cases that the reference model generates. Each case is a
folder under ``tests/cases/``. Its files hold hexadecimal values, one to a line,
and may hold ``@address`` lines and ``//`` comment lines. The files are listed
in the following table.

===============  ==========================================================================
File             Content
===============  ==========================================================================
``arcs.hex``     arc memory, 32-bit arc words by word address, 65,536 deep
``states.hex``   state table, 32-bit state entries in fill word form by state, 65,536 deep
``stream.hex``   script of the sender and the host, 40-bit entries with the operation in
                 bits 39:32 and its argument in bits 31:0
``expect.hex``   expected lattice records, 64 bits, in index order
``case.txt``     one line naming what the case exercises
===============  ==========================================================================

The testbench's arc memory answers each request after a latency set by the
run, in request order, with the 64 words of the line or the one state entry.
Its fill words are interleaved with the script's words, fills first. The
operations of ``stream.hex`` are listed in the following table.

==========  ===================================================================================
Operation   Action
==========  ===================================================================================
0x10        send a score word (tag 0) with ``in_data`` = arg
0x13        send a command word (tag 3) with ``in_data`` = arg
0x20        ring write to address arg[7:0], with the data in the argument of the next entry,
            whose operation is 0x21
0x22        ring read of address arg[7:0]. The next two entries hold the expected value
            (operation 0x23) and a compare mask (operation 0x24), and a mismatch fails the run.
0x30        wait until ``FRAME_COUNT`` is at least arg, writing 1 to ``STATUS.FRAME_DONE``
            each time the bit is seen. A ``FRAME_COUNT`` above arg + 1 fails the run.
0x31        wait for ``STATUS.UTT_DONE`` and clear it, then ``FRAME_COUNT`` must equal arg
0x32        idle for arg ``port_clk`` cycles
0x34        after the previous ring access has completed, wait 16 ``ring_clk`` cycles, then
            compare ``irq`` with arg[0]
0x40        read records 0 to arg - 1 through ``LAT_ADDR``, ``LAT_LO`` and ``LAT_HI`` and
            compare each with ``expect.hex``
0x41        release lattice bank arg[0]
0x50        core soft reset of minimum length. With arg[0] at 1 the script goes on at once,
            otherwise it waits for ``in_ready``.
0x51        ``rst_n`` of minimum length, with arg[0] as for 0x50
0xFF        end of the script
==========  ===================================================================================
