========================================================
grade-01 - release 1.0 recipe at 8.0 ns, SRAM reads bind
========================================================

1. Run
======

The first layout of the 125 MHz grade took release 1.1's RTL (the 1.0
sources with ``eco/rtl.patch``) through synthesis and the unchanged release
1.0 layout scripts with the core clock at 8.0 ns and 0.24 ns of setup
uncertainty (commit ``baad264``, no grade settings). It was judged after the
clock tree and its timing repair, on estimated wires, with the flow's own
constraints (every mode at once). Routing was not started.

Synthesis at 8.0 ns gave 36,119 cells, 27,946 of them neither buffers nor
inverters, against 35,782 and 27,555 at 8.695 ns. The die came out the same
(core 2,147.04 um square, die 2,993.76 um), since the core is sized from the
cell area at 52% and the larger netlist stays within the same step.

2. Result
=========

The placed design missed by -0.582 ns (TNS -130.5 ns, 952 ends) before the
tree. After the tree and its repair it met with little to spare.

.. code-block:: text

   corner   check      wns_ns     tns_ns  failing
   slow     setup       0.122      0.000        0
   slow     hold        0.110      0.000        0
   fast     setup       3.298      0.000        0
   fast     hold        0.099      0.000        0

The tree spread the core clock's arrivals by 0.09 ns (2.65 to 2.74 ns at
the slow corner). The ends within 0.4 ns of failing are grouped by their
start and end registers in the table below. All but three groups start at
an SRAM's read data.

======================================================  =========  =====
Start, end                                              Worst, ns  Ends
======================================================  =========  =====
``u_lattice1`` to ``u_mbist.lattice1_capture_q``        +0.122     48
``u_lattice1`` to ``u_frame_seq.cap1_q``                +0.154     41
``u_lattice0`` to ``u_mbist.lattice0_capture_q``        +0.188     50
``u_state_cache`` to ``u_mbist.state_cache_capture_q``  +0.206     28
``score1_row_q`` to ``u_reg_ring.g_counter``            +0.209     1
``u_score1`` to ``u_mbist.score1_capture_q``            +0.229     23
``u_state_cache`` to ``u_arc_fetch.sc_q``               +0.248     28
``u_token_hash.group_pending`` to ``pf_mask``           +0.306     3
======================================================  =========  =====

3. Diagnosis
============

An SRAM read takes 6.4 to 6.6 ns from the clock pin at the slow corner, so
with the register's setup and one wire or buffer it leaves under 0.5 ns of
an 8.0 ns cycle, and the tree clocked the macros as late as the registers.
The macros' address and data inputs, launched by registers and captured at
the macro, had more than 0.4 ns to spare at the same time, since none of them
is among the ends above. Moving the macros'
clock edge earlier moves that time to the read side. The next run
(grade-02) schedules the SRAM clock pins ahead of the registers.
