=======================================================
extra-drc-13 - the kit's extra DRC rules on release 1.3
=======================================================

1. Run
======

The whole sign-off of the spare-cell base leaves the kit's extra DRC rules
out, as at a release of over 10,000 cells. They were run on the base's
released GDS, in the release clone at commit ``6113829`` (run
release-1.3), after ``make signoff`` had ended, so that no memory was shared
with it::

   make spare-extra-drc SIGNOFF_JOBS=4

which runs ``signoff run signoff/cachalot_125mhz_spare_extra.toml --only
drc -j 4``: the base's GDS and database with the 125 MHz limits and
``extra_rules = true``. It ran from 18:01 to 18:58, beside the base's
release run and fill timing. A first start at 17:59 stopped at once, before
the sign-off ran: it was started together with ``make spare-fill-timing``,
and the two makes wrote the same content stamp of the base's netlist at
the same moment. No stage was rebuilt, and the second start ran alone of
its kind.

2. Result
=========

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3385 s
   deck: ran 863 KLayout rules, density
   gds/wires: 0 shapes of the database are missing from the GDS
   gds/cells: 0 cells differ between the GDS and the database
   drc_violations 0
   not counted: 936 markers inside black boxes, where a bond pad meets its
   I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1,
   Pad.fR_TM2)

The GDS of release 1.3 is clean against the main, density and extra rules,
as release 1.2's is (run extra-drc-12: 0 markers, 863 rules, 56 minutes).
The markers inside the kit's pad cells are those of releases 1.1 and 1.2
and are not counted by the sign-off.
