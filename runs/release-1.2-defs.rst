======================================================
release-1.2-defs - final DEFs of the release 1.2 build
======================================================

The final DEFs of releases 1.0, 1.1 and 1.2, as the release 1.2 build made
them, are the reference against which later flow changes are held: a
setting that a later base adds must leave these files byte for byte as they
are. The build was made in a fresh clone of commit ``2bff50b`` (release 1.2)
with an empty build folder, by the commands of run release-1.2::

   git clone REPOSITORY main && cd main && git checkout 2bff50b
   make signoff SIGNOFF_FLAGS=--record
   sha256sum build/flow/6_final.def build/eco/flow/6_final.def build/grade/flow/6_final.def

The checksums are given in the following table.

=======  ============================  ================================================================
Release  File                          SHA-256
=======  ============================  ================================================================
1.0      build/flow/6_final.def        84cbeed7dcb845841d208c9a344ba4728ed1626a999b04b1e828026cd6eb8197
1.1      build/eco/flow/6_final.def    60d25042651cbc69e22b403cee766da3adfddd214cf57a5b7b261da27121b5fa
1.2      build/grade/flow/6_final.def  8aad24f1deffdfec3e8e5ecff39bcdfb3950b291e7c11790b6998ab71326dbeb
=======  ============================  ================================================================

With the spare-cell and revision-tie stages of the 125 MHz base added
(commits ``8c8d97b`` to ``7f1c37c``), the three layouts were rebuilt in the
working tree from their floorplans (``make build/flow/6_final.odb``, ``make
eco-layout``, ``make grade-layout``), and all three DEFs gave the checksums
above. This is a rebuild in the working tree, not a release build in a clone
of its own, which release 1.3 still has to make.
