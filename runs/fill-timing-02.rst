=========================================================
fill-timing-02 - slack with the metal fill, 125 MHz grade
=========================================================

1. Run
======

``make grade-fill-timing`` re-timed the grade's final layout (commit
``2bff50b``, settings of grade-05, the same final DEF as the release run
release-1.2) with the fill's capacitance, by the method of
``runs/fill-timing-01.rst``: each of the modes func, shift, mbist and
capture at the slow and the fast corner in an OpenROAD run of its own, with
4 threads, the grade's constraints at 8.0 ns and the 20 worst endpoints of
each check. Setup also timed the eight ends of the token hash's loop
(``u_token_hash.pf_mask``), which grade-05 found to lose most to the fill
and which no longer lie among the 20 worst, so 28 setup paths were timed in
func and mbist. The run took 41 minutes beside other work.

The fill is that of the grade's GDS. It keeps 2 um from the clock trees,
the reset distribution and the nets of every functional setup path under
1.0 ns of slack on their own layer and 1 um on the layers next to them, and
the TopMetal1 tiles keep 1 um off those wires on Metal5.

2. Result
=========

The lowest slack among the timed paths of each check is listed below, in
ns, without the fill and by each of the three estimates.

=======  ======  =====  =========  ========  ==============  ==========
Mode     Corner  Check  No fill    Bound     Field solution  Drawn fill
=======  ======  =====  =========  ========  ==============  ==========
func     slow    setup  +0.492     -5.648    -1.030          +0.439
func     slow    hold   +0.244     +0.169    +0.219          +0.229
func     fast    setup  +4.766     +2.934    +4.180          +4.659
func     fast    hold   +0.083     -0.158    +0.010          +0.082
shift    slow    setup  +3.115     -1.695    +1.537          +2.788
shift    slow    hold   +0.244     +0.169    +0.219          +0.229
shift    fast    setup  +6.591     +4.561    +5.892          +6.442
shift    fast    hold   +0.083     -0.158    +0.010          +0.082
=======  ======  =====  =========  ========  ==============  ==========

The mbist and capture modes gave the figures of func and shift. Each column
is the lowest of its own estimate, so a row's figures can come from
different paths. The drawn-fill estimate keeps setup and hold at or above
zero in every mode at both corners. The worst setup with the drawn fill is
the loop ``group_pending`` to ``pf_mask[2]`` (+1.052 ns without fill,
93 fF more), followed by the SRAM reads into the BIST capture registers
(+0.459 ns). The bound and the field solution, which put fill along every
wire, stay below zero as they did for release 1.1.

Before the grade-05 settings, on the grade-04 layout with release 1.1's
keep-out, the same run had given -0.347 ns in func at the slow corner on the
loop (run g3-ft, grade-05), with every other check at or above zero.

The GDS met every density rule with this fill. The lowest 800 um window was
25.76% on Metal3, 26.62% on Metal4, 29.31% on Metal2 and 29.45% on Metal5.
TopMetal1 has only a global minimum (25%) and reached 43.36%.

3. Not checked
==============

The estimate is not an extraction of the filled layout. Paths outside the
20 worst of each check and the loop's ends were not timed with the fill.
The sign-off's timing reads the layout without fill.
