Rebuilds of releases 1.0 and 1.1
================================

From release 2.0 on, ``rtl/`` and ``tb/`` hold release 2.0, and the earlier
releases are rebuilt from their own commits. ``make release-1.0`` and ``make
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
