.. ---------------------------------------------------------------------------
.. 021_constraint_portability.rst : sign-off install folder taken from make
.. ---------------------------------------------------------------------------

=====================================================
Run 021: sign-off install folder taken from make
=====================================================

Both level constraints sourced the sign-off install's port-budget
procedures by an absolute path, and the synthesis include passed the same
path to the synthesis script. A machine with the install elsewhere could
not read the constraints.

1 Change
========

The folder is now one make variable, ``SIGNOFF_HOME``. The Makefile finds
it as the folder above the ``bin/`` of the ``signoff`` command on the path
(``/opt/signoff`` on the build machine), and it can be given on make's
command line. Make exports it, so the constraints read it from the
environment in every tool that make starts, the sign-off command's timer
included. ``make check-signoff-home`` runs ahead of both syntheses.

The checks below were run and each fails with a plain message.

.. code-block:: text

   make synth-tile SIGNOFF_HOME=
   make: SIGNOFF_HOME is empty and no signoff command is on the path; set SIGNOFF_HOME to the sign-off install folder
   (tile timing view, SIGNOFF_HOME unset)
   Error: sdm_tile_views.sdc, 71 sdm_tile.sdc: SIGNOFF_HOME is not set; run through make, or set it to the sign-off install folder
   (tile timing view, SIGNOFF_HOME=/tmp)
   Error: sdm_tile_views.sdc, 74 sdm_tile.sdc: no sdc.tcl in SIGNOFF_HOME (/tmp)
   (signoff run signoff/sdm_tile.toml --early, SIGNOFF_HOME unset)
   SIGNOFF FAIL sdm_tile (not signed off): 2 passed; failed: sdc, constrained, exceptions
   (the same, SIGNOFF_HOME=/opt/signoff)
   SIGNOFF PARTIAL sdm_tile (not signed off): 5 passed

A sign-off run started by hand therefore needs ``SIGNOFF_HOME`` in its
environment, as ``make`` sets it.

2 Result
========

Every stage of both levels was rebuilt from an empty build folder with the
changed constraints (``make sdm_tile-layout sdm_tile-views``, then ``make
sdm_top-layout``, four threads). The GDS files keep release 1.0's hashes.

The table below gives the SHA-256 of each GDS.

============  ================================================================
Level         SHA-256 of the rebuilt GDS (equal to release 1.0)
============  ================================================================
``sdm_tile``  ``f05e82e760b5f30453e7f7b2b7121ac1e119f0748129cfd97331ad0c3db0a6f5``
``sdm_top``   ``4808911c02e2455a36f2f593873267e70075d51e67f63b1f1a8be669d62c6a67``
============  ================================================================

Both synthesized netlists, the tile's routed netlist and DEF, its LEF and
SS Liberty, and the top's DEF are byte-identical to the release 1.0 build
as well. No sign-off figure moves, since no database changed.
