==========================================
grade-03 - planned reset trees
==========================================

1. Finding
==========

In the release 1.1 layout the core reset leaves its synchronizer through the
test bypass multiplexer into a series chain of 22 slew-repair buffers, most
of them ``sg13g2_buf_1`` and ``buf_2`` with slews up to 0.35 ns, and reaches
the token hash 5.3 ns after the clock edge. In the test modes ``rst_n``
crosses the die twice through 47 stages. The chain is what the electrical
repair makes of a net with 3,563 reset pins when nothing plans it.

2. Change
=========

``flow/reset_tree.tcl`` runs in the detailed placement step of the grade
(setting ``reset_tree``), before the electrical repair. For each of the five
reset synchronizers (core, fifo, owed, port, ring) it takes out the buffers
that synthesis put on the reset, groups the reset pins by location into
groups of at most eight, puts a buffer at each group's centre, and repeats
level by level up to one root at the centre of the domain's pins. A buffer
is ``buf_4``, ``buf_8`` or ``buf_16`` by the wire that it drives. Points
inside a macro's keep-out move to its edge. The synchronizer, the bypass
multiplexer and the gates between the ``rst_n`` pad and the multiplexer are
moved beside the root, so that ``rst_n`` crosses the core once. Every tree
buffer and net is kept out of the later repair.

``flow/reset_report.tcl`` reads a final database and its extraction and
reports, for every mode and both corners, each tree's depth, buffers, worst
slew at a reset pin, latest arrival, tree delay and the worst recovery and
removal slack (or the ``rst_n`` bound in the test modes). It fails on a pin
that no tree reaches, a missing file or a negative slack, and
``tests/reset_report_bad.sh`` shows it failing on a layout with the core
tree's root buffer removed and on a missing extraction.

3. Result
=========

The routed layout with the trees and the 0.30 ns SRAM advance of grade-02
(run g2, commit ``900e4e2`` with the setting) was timed by the sign-off's
slack check (run g2-slack).

==============================  ==============  ==============
Figure (slow corner)            grade-02        with the trees
==============================  ==============  ==============
func and mbist setup            +0.550          +0.489
func, hold at the fast corner   +0.093          +0.095
shift and capture setup         +1.409          +2.174
core clock skew (own check)     0.53            0.55
==============================  ==============  ==============

The core tree came out 4 levels deep with 511 buffers. A run of the same
flow without the trees, on the release 1.0 netlist at 8.0 ns, had left a
chain 24 buffers deep. The worst setup in the test modes is now ``rst_n`` to
``u_token_hash.pf_group`` through the core tree. Between the pad and the
moved multiplexer the electrical repair still strings 16 buffers along the
1 mm of wire (about 2.4 ns), which the tree does not plan; that segment has
over 2 ns of slack.

Functional setup lost 0.06 ns and skew grew to 0.55 ns, 0.05 ns under the
project's target. The runs do not separate the trees' share of that from
the change of placement that they bring. Grade-04 lowers the SRAM advance
to regain the skew margin.
