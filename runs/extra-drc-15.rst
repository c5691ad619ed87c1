=======================================================
extra-drc-15 - the kit's extra DRC rules on revision B
=======================================================

1. Run
======

The kit's extra DRC rules ran on revision B's GDS in the release clone of
release 1.5 (build commit ``96966d5``), apart from ``make signoff``::

   make revb-extra-drc SIGNOFF_JOBS=4

which is ``signoff run signoff/cachalot_125mhz_revb_extra.toml --only drc
-j 4``. It ran from 10:57 to 12:08, 71 minutes, beside the release's
sign-off runs of the grade, the base, rev2 and revision B. A first start at
10:14 was stopped after 15 minutes, when the memory in use reached 42 GB
with the sign-off runs of 1.0 and the 1.1 ECO beside it, and gave no
result. The second start was watched by a script that would stop it below
4 GB of available memory; it did not have to.

2. Result
=========

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4255 s
   deck: ran 863 KLayout rules, density
   drc_violations 0
   not counted: 936 markers inside black boxes, where a bond pad meets its
   I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1,
   Pad.fR_TM2)

Revision B's GDS is clean against the main, density and extra rules, as
rev2's is (run extra-drc-14). The markers inside the kit's pad cells are
those of the earlier releases and are not counted by the sign-off.
