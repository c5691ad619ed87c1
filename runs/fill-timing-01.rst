==================================================================
fill-timing-01 - slack with the metal fill, release 1.0 and 1.1
==================================================================

1. Run
======

The metal fill of ``flow/metal_fill.py`` is drawn only into the GDS, 0.45 um
from the signal wires on Metal1 to Metal5, so neither the layout database nor
its extraction sees it. ``make fill-timing`` (``flow/fill_timing.mk``) adds
its capacitance to the nets of the worst paths and times them again. It ran
first on the release 1.0 layout in ``build/flow`` (rebuilt by ``make`` at
commit ``c978c29`` from the unchanged 1.0 flow, the same layout as commit
``ebeeffa``), reading ``6_final_db.odb``, the flow's extraction
``6_final.spef`` and the filled ``cachalot_chip.gds``. OpenROAD timed each
of the modes func, shift, mbist and capture at the slow and at the fast
corner in a run of its own, with 4 threads and the mode's own constraints.
The 20 worst endpoints of each check were loaded, each path alone.

2. Method
=========

For setup the extra capacitance goes onto the nets of the data path and of
the launch clock path, and for hold onto the nets of the capture clock path.
A clock net that both clock paths leave by the same pin is left out, because
it moves both edges alike. A clock net that they leave by different pins is
loaded only along the resistor path from its driver to the loaded path's
pin, since its driver's delay is common to both. Every fill piece is taken
as grounded.

The capacitance of each net is added to a copy of its SPEF entry, spread
over the net's nodes in proportion to their present capacitance, and read
back into the timer. The path is then timed again from its startpoint to its
endpoint, and the original entries are read back before the next path. At
the end the worst path of each check must come back to its slack without
fill, within 0.1 ps. Three figures are taken for every net.

* Bound. The fill lies on both sides of every wire at 0.45 um over its whole
  length, and over the whole wire on the layers below and above. The kit's
  sidewall coupling at 0.45 um, the plates to the layers below and above and
  the fringes from each wire edge to them are added up, each at its maximum
  corner and each as if the others were absent.
* Field solution. The same case, solved in two dimensions, less the wire
  alone over the substrate. It keeps the shielding between the terms that
  the bound ignores.
* Drawn fill. The field solution's terms in the proportion of fill that the
  GDS holds beside each wire segment (in bands 0.45 to 0.95, 0.95 to 1.95
  and 1.95 to 2.95 um away, the farther ones at the weight of their coupling)
  and within 0.5 um of it on the layers below and above. The wires read from
  the database must lie on their own drawn metal in the GDS, or the run
  stops.

Pins of standard cells count like wires. Pins of macros, pads and bond pads
count only the sidewall coupling around their outline on Metal5 and above,
because the fill of Metal1 to Metal4 keeps out of those outlines.

3. Capacitance figures
======================

The bound is built from the figures below. The sidewall coupling, the
fringes and the plate below Metal1 (to GatPoly) are the kit's Magic
extraction rules, section "Parasitic capacitance values for maximum
corner", where the sidewall term is a / (s + b) at the separation s. The
plates between metals are the maxima of the SG13G2 Process Specification,
Rev. 1.2, section 2.17 (Parasitic Capacitances), 82 aF/um2 between
neighbouring metals and 49 aF/um2 from TopMetal1 to Metal5, which exceed the
Magic rules' 74 and 47 aF/um2. TopMetal fill keeps 3.05 um from the top
metals' own shapes.

=========  ==========  ===========  ==============  ==============  ===========
Layer      Clearance   Sidewall,    Plate below /   Fringe below /  Bound at
           (um)        each side    above           above, each     minimum
                       (aF/um)      (aF/um2)        edge (aF/um)    width (aF/um)
=========  ==========  ===========  ==============  ==============  ===========
Metal1     0.45        81.0         85.9 / 82.0     54.2 / 34.5     366
Metal2     0.45        108.4        82.0 / 82.0     54.5 / 40.8     440
Metal3     0.45        102.8        82.0 / 82.0     54.5 / 44.1     436
Metal4     0.45        120.3        82.0 / 82.0     54.5 / 46.4     475
Metal5     0.45        124.5        82.0 / 49.0     54.5 / 40.1     464
TopMetal1  3.05        52.3         49.0 / 16.0     72.2 / 36.4     452
TopMetal2  3.05        51.7         16.0 / -        46.7 / -        229
=========  ==========  ===========  ==============  ==============  ===========

The field solution was made by finite differences on a 0.02 um grid over the
cross-section of the kit's typical interconnect technology description
(oxide of relative permittivity 4.1 throughout, metal thicknesses and
spacings of section 2.16 of the process specification), with a 1 um fill
piece every 1.6 um beside the wire and full planes on the layers below and
above (GatPoly under Metal1). The figures were scaled by 82/68, the ratio of
the specification's maximum to its target plate capacitance. A 0.01 um grid
changed the Metal4 figure by 1%. The wire alone over the substrate gives
46 to 75 aF/um on Metal5 down to Metal1.

=========  ========  ===============  ===========  ============  ===========
Layer      Minimum   Fill beside and  Fill beside  Fill on the   Beyond the
           width     on both layers   only         layers only   minimum
           (um)      (aF/um)          (aF/um)      (aF/um)       width
                                                                 (aF/um2)
=========  ========  ===============  ===========  ============  ===========
Metal1     0.16      110.3            86.1         77.8          135
Metal2     0.20      138.9            111.7        98.8          143
Metal3     0.20      147.5            121.7        106.0         146
Metal4     0.20      154.8            128.9        113.4         151
Metal5     0.20      153.3            134.7        103.6         130
=========  ========  ===============  ===========  ============  ===========

The bound is about three times the field solution, because a sidewall
coupling taken between two lone wires and full fringes to both planes count
the same field lines more than once. The loaded wires on Metal4 and Metal5
(91 and 113 mm over all paths) have fill beside them along 20 to 22% of
their length (weighted by band) and over or under 21 to 26% of their
footprint, so the drawn fill comes to a third to a half of the field
solution.

4. Result
=========

The worst path of each check is given below, without fill and with each of
the three figures (slack in ns, extra capacitance in fF). The modes mbist
and capture gave the same paths and figures as func and shift.

========  ======  =====  ======================================  =======  ===============  ===============  ===============
Mode      Corner  Check  Endpoint                                Without  Bound            Field solution   Drawn fill
========  ======  =====  ======================================  =======  ===============  ===============  ===============
func      slow    setup  u_mbist.state_cache_capture_q[19]       +0.730   3522, -2.168     1155, -0.291     375, +0.411
func      slow    hold   u_reg_ring.shift_q[0]                   +0.237   1265, -0.912     480, -0.165      276, +0.044
func      fast    setup  u_token_hash.fifo_count[1]              +5.267   2183, +2.901     713, +4.494      224, +5.038
func      fast    hold   u_reg_ring.shift_q[0]                   +0.075   1265, -0.454     480, -0.111      276, -0.015
shift     slow    setup  u_token_hash.pf_group[3]                +0.406   2795, -8.002     977, -2.125      416, -0.406
shift     slow    hold   u_score1 A_DIN[10]                      +0.255   118, +0.201      39, +0.238       16, +0.248
shift     fast    setup  u_token_hash.pf_group[3]                +5.576   2795, +2.727     977, +4.609      416, +5.268
shift     fast    hold   u_lattice0 A_BIST_ADDR[4]               +0.099   225, +0.049      74, +0.083       36, +0.091
mbist     slow    setup  as func                                 +0.730   -2.168           -0.291           +0.411
mbist     slow    hold   as func                                 +0.237   -0.912           -0.165           +0.044
mbist     fast    setup  as func                                 +5.267   +2.901           +4.494           +5.038
mbist     fast    hold   as func                                 +0.075   -0.454           -0.111           -0.015
capture   slow    setup  as shift                                +0.406   -8.002           -2.125           -0.406
capture   slow    hold   as shift                                +0.255   +0.201           +0.238           +0.248
capture   fast    setup  as shift                                +5.576   +2.727           +4.609           +5.268
capture   fast    hold   as shift                                +0.099   +0.049           +0.083           +0.091
========  ======  =====  ======================================  =======  ===============  ===============  ===============

Among the 20 worst paths of each check, other paths ended lower than the
worst one in several checks under the bound. With the drawn fill this
happened only in the hold checks of shift and capture, where a score buffer
data pin fell further: ``u_score0`` ``A_DIN[7]`` from +0.109 to +0.068 ns
at the fast corner (-0.005 ns with the field solution) and ``A_DIN[51]``
from +0.269 to +0.175 ns at the slow corner. The report's lines for the two paths that the drawn
fill takes below zero are these:

.. code-block:: text

   func     fast   hold   drawn fill      20 paths  lowest  -0.015 ns at u_core.u_reg_ring.shift_q[0]$_DFFE_PN0P_/D (without fill 0.075 ns)
   shift    slow   setup  drawn fill      20 paths  lowest  -0.406 ns at u_core.u_token_hash.pf_group[3]$_DFFE_PP_/D (without fill 0.406 ns)

The slack without fill is that of the flow's nominal extraction. The
sign-off times an extraction scaled to its RC corners (1.12 at slow, 0.88 at
fast) and found +0.662 and +0.301 ns of setup and +0.078 and +0.084 ns of
hold. With the changes of the drawn fill, func and mbist keep +0.343 ns of
setup at slow and fall to -0.012 ns of hold at fast, and shift and capture
fall to -0.511 ns of setup at slow.

5. Cause and fix
================

The fill uses up two margins, and the bound and the field solution use up
more.

* Hold of the ring input at the fast corner (func and mbist). ``ring_din``
  is launched at the ``ring_clk`` pad edge and captured through the whole
  ring clock tree (pad, test clock multiplexer, five buffer levels, 2.4 mm
  of Metal4 and Metal5). No part of that tree is common to the launch, so
  every femtofarad on it delays the capture edge. The drawn fill adds
  180 fF to the tree (the other 97 fF sit on the ``ring_clk`` bond pad net,
  which the port drives ideally) and moves the capture edge from 0.54 to
  0.63 ns. The same path keeps only +0.044 ns at the slow corner.
* Setup of the reset in the test modes at the slow corner (shift and
  capture). ``rst_n`` has 20 ns from the pad to every register, of which the
  tester takes 10 ns. Its path crosses the die twice through 47 stages, 40
  of them repair buffers (14 ``sg13g2_buf_1`` and 15 ``sg13g2_buf_2``), over
  5.5 mm of wire. The drawn fill adds 320 fF there (and 97 fF on the bond pad
  net) and 0.81 ns of delay, about 17 ps per stage.

The fix at the fill keeps it farther from these nets. A fill clearance
of 2 um on their own layer, with no fill over or under them on the
neighbouring layers (the wire plus 1 um), brings the field solution on
Metal4 and Metal5 from 155 to 35 to 40 aF/um, a quarter of its present
value, so the ring clock tree would take at most about 95 fF and keep its
hold margin. The clock nets hold 99 mm of Metal5, 86 mm of Metal4 and 43 and
42 mm of Metal3 and Metal2. The clearance takes about 3% of the die from the
fill of Metal4 and Metal5 on their own layer and 2% more under and over the
neighbours' clock wires, against global densities of 52 to 55% and lowest
windows of 31.9% (Metal4) and 34.6% (Metal5), both at (1200, 800), so the
density report must be run again with the clearance in place. The
fill script reads only the GDS, so the wires of the held nets are handed to
it as a list of boxes written from the final database
(``flow/fill_keepout.tcl``).

For ``rst_n``, fill at 2 um along the buffer tree alone still leaves the
logic gates behind it filled, so the clearance also takes every net of the
reset's timed paths under 2 ns of slack in capture mode at the slow corner.
A fix on the path (fewer and stronger buffers on the test modes' reset
distribution) would change placed cells of release 1.0 and was not made.
The ring inputs have 47 ns of setup slack at the slow corner, so a hold
delay on ``ring_din`` and ``ring_sel`` would also serve, without the
clearance.

6. Release 1.1 with the clearance
=================================

The clearance is drawn only in the release 1.1 GDS. ``flow/fill_keepout.tcl``
listed 1,955 nets from the ECO layout: every clock net, the 50 nets of the
reset's buffer tree, and 196 more nets on the 219 paths from ``rst_n`` with
less than 2 ns of slack in capture mode at the slow corner. The fill then
keeps 2 um from their wires on the same layer and 1 um on the layers next to
it. ``make fill-timing FLOW_DIR=build/eco/flow`` ran on that layout (commit
``0ca182f``), and the density report showed every rule still met, the
lowest window being Metal3's 26.1% at (1200, 800).

The worst path of each check is given below with the drawn fill (slack in
ns, extra capacitance in fF). The bound and the field solution assume fill
along every wire and so do not change. mbist and capture gave the same
figures as func and shift.

========  ======  =====  ======================================  =======  ===============  ===============
Mode      Corner  Check  Endpoint                                Without  1.0 drawn fill   1.1 drawn fill
========  ======  =====  ======================================  =======  ===============  ===============
func      slow    setup  u_mbist.state_cache_capture_q[19]       +0.723   375, +0.411      131, +0.560
func      slow    hold   u_reg_ring.shift_q[0]                   +0.237   276, +0.044      156, +0.177
func      fast    setup  u_token_hash.fifo_count[1]              +5.265   224, +5.038      124, +5.073
func      fast    hold   u_reg_ring.shift_q[0]                   +0.075   276, -0.015      156, +0.048
shift     slow    setup  u_token_hash.pf_group[3]                +0.406   416, -0.406      188, +0.136
shift     slow    hold   u_score1 A_DIN[10]                      +0.255   16, +0.248       4, +0.254
shift     fast    setup  u_token_hash.pf_group[3]                +5.576   416, +5.268      188, +5.473
shift     fast    hold   u_lattice0 A_BIST_ADDR[4]               +0.099   36, +0.091       8, +0.098
========  ======  =====  ======================================  =======  ===============  ===============

Among the 20 worst paths of each check the lowest with the drawn fill were
these:

.. code-block:: text

   func     fast   hold   drawn fill      20 paths  lowest   0.048 ns at u_core.u_reg_ring.shift_q[0]$_DFFE_PN0P_/D (without fill 0.075 ns)
   shift    slow   setup  drawn fill      20 paths  lowest   0.136 ns at u_core.u_token_hash.pf_group[3]$_DFFE_PP_/D (without fill 0.406 ns)
   shift    fast   hold   drawn fill      20 paths  lowest   0.089 ns at u_core.u_token_hash.valid_cur[459]$_DFFE_PN0P_/SCD (without fill 0.104 ns)

Applied to the sign-off's figures of release 1.1 (RC corners), the changes
leave +0.50 ns of setup in func and mbist at slow, +0.05 ns of hold in func
and mbist at fast, +0.03 ns of setup in shift and capture at slow, and
+0.07 ns of hold in shift and capture at fast. Every margin holds by this
estimate, and the reset's setup in the test modes holds by 30 ps only. By
the bound and by the field solution, which fill every wire, the margins are
used up as in section 4.

7. Checks of the script
=======================

The run stops with a non-zero exit when an input is missing or a mode has
no path, and the report stops when a mode and corner were not timed. These
were each seen once:

.. code-block:: text

   Error: fill_timing.tcl, 22 fill timing: .../layout/6_final.spef is missing
   make: *** [flow/fill_timing.mk:29: .../func_slow/rows.txt] Error 1
   Error: fill_timing.tcl, 282 fill timing: no setup path in mode idle at the fast corner
   make: *** [flow/fill_timing.mk:29: .../idle_fast/rows.txt] Error 1
   fill_timing: .../idle_fast/rows.txt: missing, so mode idle at the fast corner was not timed
   fill_timing: .../6_merged.gds: no Metal2 fill on datatype 22
   fill_timing: .../cachalot_chip.gds: only 12.3% of the wires lie on their drawn metal, so the GDS is not the layout timed

The next to last line came from the GDS before fill, the last from wires
moved 500 um against the filled GDS. A second run of the whole target gave
the same report. It takes about 25 minutes with three runs of the timer side
by side (``make -j3``).

8. Not checked
==============

* Only the 20 worst endpoints of each check were loaded. A path beyond them
  with more wire could fall lower. The 20th path lay 0.01 ns (shift and
  capture, fast, hold) to 0.76 ns (shift and capture, slow, setup) above the
  worst, so the fast hold checks of the test modes are covered least.
* The drawn fill is a geometric measure weighted by a two-dimensional field
  solution, not an extraction of the filled layout. Fill is taken as
  grounded, which overstates the delay of floating pieces, and coupling
  between two signals through a fill piece is not counted.
* The field solution is run by hand (``flow/fill_field.py``), not by the
  flow, and its figures are typed into ``flow/fill_timing.tcl``.
* The flow's extraction rules give a lone Metal4 wire about 38 aF/um, where
  the field solution gives 51 aF/um. The baseline itself was not examined.
* The timing used the flow's nominal extraction, not the sign-off's RC
  corners, and the typical corner was not timed.
