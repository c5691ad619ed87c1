=======================================================
extra-drc-14 - the kit's extra DRC rules on rev2
=======================================================

1. Run
======

The whole sign-off of rev2 leaves the kit's extra DRC rules out, as at a
release of over 10,000 cells. They were run on rev2's GDS in the release
clone of release 1.4, once ``make signoff`` had passed rev2's layout build,
with the command that ``make rev2-extra-drc SIGNOFF_JOBS=4`` runs::

   signoff run signoff/cachalot_125mhz_rev2_extra.toml -j 4 --only drc \
     --out build/signoff/cachalot_125mhz_rev2_extra

that is rev2's GDS and database with the 125 MHz limits and
``extra_rules = true``. It ran from 02:58 to 04:02, while ``make signoff``
ran rev2's sign-off and the own checks and then beside rev2's release run,
the hand-off and the fill timing. It was started at 02:58, once the base's
sign-off had ended, so that it shared the memory with one sign-off run
only. The GDS is that of the clone at ``eac75b6``; the records commit
``9df3fc1`` changes no build input. A first start on the working tree's GDS
of the same final layout (DEF SHA-256 ``e577259b7e7efca8...``) at 01:21 was
stopped at 01:58 before its end, to keep the release's sign-off runs within
the machine's memory, and gave no result.

2. Result
=========

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3828 s
   deck: ran 863 KLayout rules, density
   gds/wires: 0 shapes of the database are missing from the GDS
   gds/cells: 0 cells differ between the GDS and the database
   drc_violations 0
   not counted: 936 markers inside black boxes, where a bond pad meets its
   I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1,
   Pad.fR_TM2)

rev2's GDS is clean against the main, density and extra rules, as the
base's is (run extra-drc-13: 0 markers, 863 rules, 57 minutes). The
markers inside the kit's pad cells are those of the earlier releases and
are not counted by the sign-off.
