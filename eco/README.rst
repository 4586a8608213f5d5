Release 1.3's metal change
==========================

These files are release 1.3's metal-only change of the revision field on release 1.1's layout. The layout of
release 1.5 is a new run and needs none of them, so neither the build nor CI reads this folder. They run at
commit ``9823926`` (release 1.3), where ``make revision`` builds the change and ``make signoff-revision`` signs it
off (runs/confined-eco.rst).

At that commit ``csi_capture_rev1.toml`` lies in ``signoff/``, ``revision_windows.py`` and
``revision_neighbours.py`` in ``scripts/``, and ``revision_timing/`` in ``tests/cases/``.
