=======================================================
extra-drc-12 - the kit's extra DRC rules on release 1.2
=======================================================

1. Run
======

The whole sign-off of the 125 MHz grade leaves the kit's extra DRC rules
out, as at a release of over 10,000 cells. They were run on the grade's
released GDS, from the build of release 1.2 in a clone of commit ``2bff50b``
(run release-1.2), in a run of its own apart from ``make signoff``::

   signoff run signoff/cachalot_125mhz_extra.toml --only drc -j 4

The configuration (``make grade-extra-drc``) reads the grade's GDS and
database with the 125 MHz limits and ``extra_rules = true``.

2. Result
=========

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3344 s
   deck: ran 863 KLayout rules, density
   drc_violations 0
   not counted: 936 markers inside black boxes, where a bond pad meets its
   I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1,
   Pad.fR_TM2)

The GDS of release 1.2 is clean against the main, density and extra rules.
The run took 56 minutes on one core for the extra rules. The markers inside
the kit's pad cells are those of release 1.1 and are not counted by the
sign-off.
