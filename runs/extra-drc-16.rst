==================================================
extra-drc-16 - the kit's extra rules on revision C
==================================================

1. Run
======

``make revc-extra-drc SIGNOFF_JOBS=4`` runs the kit's extra DRC rules on
revision C's GDS of the release clone (commit ``fb121e6``, the build of run
release-1.6), in a sign-off run of its own
(``signoff/cachalot_125mhz_revc_extra.toml``, ``--only drc``). It started at
02:31, beside the release run of revision C's sign-off.

2. Result
=========

The run had not finished when the release commit was made, so release 1.6
carries no result of the extra rules. Revision B's GDS passed them with 0
markers (run extra-drc-15).
