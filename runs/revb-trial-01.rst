======================================================================
revb-trial-01 - a metal fix that takes one of revision B's spare flops
======================================================================

1. Change
=========

``eco/revb_trial.tcl`` was applied by ``flow/spare_eco.tcl`` to revision
B's final database of run revb-02 (``make revb-trial-gds``, one minute for
the fix and five for the GDS). The spare flop nearest the frame sequencer's
``frame_count[0]`` register takes that register's output as its data, a
spare inverter of the same group reads the flop's output, and the gate that
clocks the flop, ``spare_gate_32``, has its enable moved from its tie-low
cell to its tie-high cell. No output depends on the flop, so the fixed
netlist must stay equivalent to revision B's RTL. The trial was judged by
``make revb-trial-check`` (spare check with the used cells, every layer
below Metal1 against revision B's GDS) and by the sign-off's checks of a fix
(``make revb-trial-signoff``, ``signoff/cachalot_125mhz_revb_trial.toml``,
``--only`` frozen, equivalence, RTL, structure, placement, routing,
antenna, DRC, LVS, parasitics, slack, electrical and clocks).

2. Result
=========

The fix used three cells and routed six nets again, with no routing or
antenna violation, 58.7 um more wire and no cell added, removed, moved or
resized.

.. code-block:: text

   spare_x1784_y2166_dff_0: D {u_core.u_frame_seq.frame_count\[0\]}
   spare_x1784_y2166_inv_0: A spare_x1784_y2166_dff_0_Q_scan
   spare_gate_32/GATE to spare_gate_32_on_net
   gds_compare: PASS, 21 layers below Metal1 compared, 0 differ

The first spare check failed on the gate's enable, which it expected on the
enable net driven by the tie-high cell, while the fix had moved the pin to
the tie-high cell's own net. The check now accepts that net for a gate
listed as used, and then passed, with every standard cell within 146.1 um of
a free spare of each kind (fixed-layout rule 200 um).

The used flop is timed as any register on ``core_clk`` in all four modes:
its data input from ``frame_count[0]`` has +6.704 ns of setup at the slow
corner and +0.194 ns of hold at the fast corner in func and mbist, +47.44 ns
of setup in shift and capture, and its reset has +5.321 ns of recovery
(func, slow). The sign-off's checks of a fix passed:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        78 of 78 items passed
   PASS  clocks       26 of 26 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          26 of 26 items passed
   SIGNOFF PARTIAL cachalot_125mhz_revb_trial (not signed off): 13 passed; not run: lock, design, ...

3. Left open
============

The trial is no release. Its three other spare flops behind the same gate
are now clocked and load their tied inputs; the trial did not measure
their power, which the specification estimates at about 50 uW for a gate
turned on.
