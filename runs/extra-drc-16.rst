==================================================
extra-drc-16 - the kit's extra rules on revision C
==================================================

1. Run
======

The kit's extra DRC rules ran on revision C's GDS in the release clone of
release 1.6 (commit ``fb121e6``, the build of run release-1.6)::

   make revc-extra-drc SIGNOFF_JOBS=4

which is ``signoff run signoff/cachalot_125mhz_revc_extra.toml --only drc
-j 4``. It ran from 02:31 to 03:55, 79 minutes, beside the release run of
revision C's sign-off and a continuous-integration run. It had not finished
when the release commit ``9d7498b`` was made, and this record follows it.

2. Result
=========

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4719 s
   deck: ran 863 KLayout rules, density
   drc_violations 0
   not counted: 936 markers inside black boxes, where a bond pad meets its
   I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1,
   Pad.fR_TM2)

Revision C's GDS is clean against the main, density and extra rules, as
revision B's is (run extra-drc-15). The markers inside the kit's pad cells
are those of the earlier releases and are not counted by the sign-off.
