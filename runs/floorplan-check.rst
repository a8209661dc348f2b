Floorplan and scan target check
===============================

``scripts/check_floorplan.tcl`` reads a placed database and holds it to the
plan: utilization of 53% within three points, the orientation and strip of
every memory, a hard blockage over the 14 um keep-out in front of each
memory's pin edge (and, once legalized, no cell inside it), plain channels
between partitions of at most 50 um, the edge of every signal pin, every
flip-flop a scan flip-flop, and the top routing layer in the flow's
settings. CI runs it on the engine after global placement
(``make check-floorplan-engine``), where the placer may still overlap a
blockage, so cells inside a keep-out are counted only on a legalized
database (``make check-floorplan-placed``).

Results on the placements of the run record *Placement of the engine and
the top*:

.. code-block:: text

   FLOORPLAN PASS: 16 checks on ace_engine
     FAIL utilization 49.8% of 1380836 um2 (target 53% +/- 3)
     note u_engine_0 to u_engine_1: the spine, 307.7 um
     ok   plain channel u_engine_0 to u_engine_2: 49.1 um (at most 50 um)
     ok   plain channel u_engine_1 to u_engine_3: 49.1 um (at most 50 um)
     note u_engine_2 to u_engine_3: the spine, 307.7 um
   FLOORPLAN FAIL: 1 of 16 checks on ace_top

The top's own area is filled to 49.8%, just outside the band, and stays
open in the pending list.

The first CI run of the check failed on the engine after global placement,
with 5 to 7 cells inside each keep-out. Those cells lie on the blockage
before legalization, and none is left after detailed placement, so the
check now asks for the blockage at that stage and for an empty keep-out
once legalized.

Bad inputs
----------

A copy of the placed engine with ``u_bank_2`` turned to R0, a copy of the
engine's settings with ``MAX_ROUTING_LAYER`` at TopMetal1, and a copy of
the placed top with ``u_engine_2`` moved 20 um south all fail:

.. code-block:: text

   FAIL u_bank_2 in the south strip, pins facing north (found R0 at y 290.79, pins south)
   FAIL hard blockage over the 14 um keep-out at the pins of u_bank_2.u_macro
   FLOORPLAN FAIL: 2 of 16 checks on ace_engine
   FAIL top routing layer Metal5 in the flow settings (found 'TopMetal1')
   FLOORPLAN FAIL: 1 of 12 checks on ace_engine
   FAIL plain channel u_engine_0 to u_engine_2: 69.1 um (at most 50 um)
   FLOORPLAN FAIL: 2 of 14 checks on ace_top

An earlier version told the spine from a plain channel by the number of
cells in the gap, which would also have passed a wide channel full of
repeaters. The check now takes the gap between engines side by side as
the spine and holds every gap between engines one above the other to
50 um.

Not checked: scan chains, which are stitched with the clock tree, and
routing layers in the database, which holds no wires before routing.
