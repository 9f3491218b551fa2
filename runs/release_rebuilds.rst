Rebuilds of earlier releases
============================

The earlier releases are rebuilt from their own commits. ``make release-1.0`` and ``make
release-1.1`` clone the project into ``build/release-1.0`` and
``build/release-1.1``, check out the release commit, run that commit's own
layout target there, and compare the DEF with the checksum recorded for the
release. Sign-off is not rerun in these folders, because the limits locked
at those releases are not today's (the die-area goal changed for release
2.0).

We cloned commit ``842c1e5`` into a fresh folder, linked ``build/`` to an
empty folder, and ran both targets side by side, each with the layout
stages at the 8 threads that the release commits pin.

=======  ===========  =============  ====================================================================  =======
release  commit       target run     DEF sha256                                                            time
=======  ===========  =============  ====================================================================  =======
1.0      ``271a356``  ``make eco``   ``0b429267af5185ed26a817600639e65a3090274ae74dc22cb3264f98cf9ee5bf``  4.5 min
1.1      ``e76bb70``  ``make eco1``  ``9efc254b1612288551da77ea368cd032634c406717b08965e7ce86e98cbe614a``  18 min
=======  ===========  =============  ====================================================================  =======

Both equal the checksums in the release records (``runs/release_1_0.rst``,
``runs/eco_1_1.rst``, where release 1.1's was given by its first eight
digits; the Makefile now holds it in full). Release 1.1's run rebuilt release
1.0's layout on its way, and each of its ECO rounds was proved against the
patched RTL as at the release::

    release 1.0: DEF checksum matches the record
    EQUIVALENCE PASS
    release 1.1: DEF checksum matches the record

The targets need the release commits in the clone's history, so a shallow
clone of the project cannot run them.

Both targets ran again during the work on release 2.1, from the project at
``03a7f3c``, one after the other on the same machine. ``make release-1.0``
took 5.8 min and ``make release-1.1`` 15.2 min, and both printed that the
DEF checksum matches the record.

Releases 2.0 and 2.1
--------------------

With release 3.0, ``rtl/`` and ``tb/`` hold release 2.1's function, and
``make release-2.0`` and ``make release-2.1`` rebuild those releases in the
same way. Release 2.1's target runs ``make eco2`` of ``826dc16``, which
builds release 2.0's database and then the metal-only change. Both ran from
the project at ``c659410``, one after the other, with other layout and
bench runs beside them on the same machine.

=======  ===========  =============  ====================================================================  =======
release  commit       target run     DEF sha256                                                            time
=======  ===========  =============  ====================================================================  =======
2.0      ``29c94d4``  ``make eco``   ``9dba4cd205d3a7b49970fad559fc694a17f1419680bd33c929c6c80cb2d44b22``  6.7 min
2.1      ``826dc16``  ``make eco2``  ``876a2ad36488279558929d2b01de1b8c44aa90e283ded9f1aafbee4c9918aa66``  12.1 min
=======  ===========  =============  ====================================================================  =======

::

    release 2.0: DEF checksum matches the record
    release 2.1: DEF checksum matches the record
