Run 028: release run of e62a49b, stopped in the ECO stage
=========================================================

The release run was made in a clone of main beside the locked limits, with a build folder that began empty at a22754e: ``make signoff-layouts`` built both base levels and their views there from the committed files, and its ECO stage was stopped when f7b59f0 changed the stage (trial 35 of run 027, which ran in this clone).
The clone then moved to e62a49b, whose changes since a22754e are the ECO stage's scripts alone, so only the ECO stage ran again, and ``make signoff SIGNOFF_RELEASE=--release SIGNOFF_THREADS=14`` started at 02:32.
It is not a release.

What happened
-------------

The stage took the same steps as trial 34 up to repair round 2, whose route closed after one relief step (51.1 um).
The detour step then found three nets routed far off their guides and took their wires up:

.. code-block:: text

   repair round 2: 3 nets routed far off their guides, routed again with 592.2 um of blockage taken away: net1584 (249.4 um), net17901 (128.4 um), net17903 (129.0 um)
   repair round 2: a further detailed route leaves 3 violations
   repair round 2: mending the last markers leaves 3 violations
   repair round 2: a further detailed route leaves 3 violations
   Error: eco_route.tcl, 1291 eco: unread marker boxes in .../eco_drc.rpt

The three violations were opens, one on each of the three nets at a pin on M1: the router routed them from the guides of the last global route, which no longer reach their pins' access.
The next relief step stopped the stage, because the router writes an open's box as ``( x, y )``, with spaces, and the marker reader read only boxes without them, so it refused the report, as it must when it cannot read it.
``make signoff`` then failed in its layouts, at 03:04, before any sign-off ran.

What follows
------------

2b57f60 takes such wires up inside an incremental global route, so that the nets get new guides before the detailed route, and reads boxes with or without spaces; a report with a box that it cannot read still stops the stage (shown on a copy with a broken box).
Release 1.2 waits for a stage run of that commit to pass sign-off, and then for its release run.
