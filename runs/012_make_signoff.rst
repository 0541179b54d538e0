.. ---------------------------------------------------------------------------
.. 012_make_signoff.rst
.. Clean-checkout rebuild and sign-off of both levels
.. ---------------------------------------------------------------------------

================================================
Run 012: make signoff from a clean checkout
================================================

``make signoff`` was run in a fresh clone of ``fbad4a4`` with an empty build
folder. It rebuilt both levels from the RTL to GDS in about a minute and ran
the sign-off command whole on the tile and then on the top. The tile's run
ended::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ofe_tile: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The rebuilt tile therefore matches the figures recorded in
``runs/signoff.csv`` within 2%. The top's run, with the tile as a hardened
block that had just passed, ended::

    SIGNOFF PASS yacuiba_ofe: 31 passed; not applicable: frozen, rebuilt, faults

The project's scripts then passed on the rebuilt layouts: the floorplan
checks, the routed clock check, scan shift and reset checks of both levels
on the routed netlists, the layout checks and flat timing, each with its
failing input where it has one. ``make signoff`` closed with
``16 passed, 0 failed`` after 79 minutes, longer than the stage runs because
CI ran on the machine at the same time. This is the one clean run that signs
the design off.
