==================================================================
extra-drc-17 - the kit's extra rules on revision C's second layout
==================================================================

1. Run
======

The kit's extra DRC rules ran on the GDS of revision C's second layout in
the release clone of release 1.7 (commit ``19d7121``, the build of run
release-1.7)::

   make revc-extra-drc

which is ``signoff run signoff/cachalot_125mhz_revc_extra.toml --only drc
-j 6``. It ran from 07:04 to 08:09, 64 minutes, beside the release run's
sign-off, the fill timing, a continuous-integration run and the
``--release`` run.

2. Result
=========

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3843 s
   deck: ran 863 KLayout rules, density
   drc_violations 0
   not counted: 936 markers inside black boxes, where a bond pad meets its
   I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1,
   Pad.fR_TM2)

The second layout's GDS is clean against the main, density and extra
rules, as release 1.6's is (run extra-drc-16). The markers inside the kit's
pad cells are those of the earlier releases and are not counted by the
sign-off.
