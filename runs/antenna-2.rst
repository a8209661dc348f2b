Antenna at an engine input across the engine edge
==================================================

Release 1.0's strict antenna check (the kit's antenna deck with diodes
counted only where a metal at or below the checked layer joins them) failed
on the top's GDS:

.. code-block:: text

   OVER Ant.b_Metal3 ratio 275.6 against 200 at (2309.635, 1796.535) in ace_top
   OVER Ant.b_Metal3 ratio 275.6 against 200 at (2309.635, 1798.260) in ace_top
   ANTENNA STRICT FAIL: 34 markers on 6 gate shapes, 2 over the limit (above 220 where the limit is 200), 4 standing

The release record put the shapes near ``u_engine_1``'s clock pin and
blamed the ECO's clock window buffer. That was wrong.

Diagnosis
---------

- ``u_engine_1`` stands in orientation MY with its outline from x = 2287.2
  to 4211.52 um. The marker lies 22 um inside its west edge. In the
  engine's own coordinates it falls on ``input5957`` (sg13g2_buf_1), the
  input buffer of ``load_data[104]``.
- The engine pin sits on Metal3 at the engine's edge (y = 1809.26 um in
  the top). The top's net reaches it on Metal3. The diode that
  ``engine_diodes.tcl`` put beside the pin was legalized to
  (2283.36, 1821.96), 12.7 um away, and the router joined it through
  Metal4:

  .. code-block:: text

     NEW Metal2 ( 2283840 1821540 ) ( * 1823220 )
     NEW Metal3 ( 2283840 1821540 ) ( 2284800 * )
     NEW Metal4 ( 2284800 1810200 ) ( * 1821540 )
     NEW Metal3 ( 2282400 1810200 ) ( 2286720 * )

  So, when Metal3 is etched, the gate sees the top's Metal3 wire with no
  diode.
- The same wires are in the base route's database, before the ECO, and a
  replayed ECO round with a diode at the engine clock pin left the marker
  unchanged (clock-2.rst). The ECO played no part.
- OpenROAD's ``check_antennas`` passed the net because the engine's
  abstract (``write_abstract_lef``) gives its pins no antenna data. The top
  saw no gate behind the pin.

Check with the gate areas
-------------------------

The engine's final database gives each input the cells behind it. Their
gate areas from the cells' LEF were added to the engine master on a copy
of release 1.0's final top database, and ``check_antennas`` was run:

.. code-block:: text

   [INFO ANT-0002] Found 1 net violations.
   [INFO ANT-0001] Found 1 pin violations.

     Pin:   u_engine_1/load_data[104] (ace_engine)
       Layer: Metal3
         Cumulative area ratio:  236.36
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

It flags that pin alone. The other three engines' ``load_data[104]`` pins,
whose diodes join on Metal3, pass with a required ratio of 40,308 from the
diode's diffusion. The ratio is below the deck's 275.6, because the
engine's own metal from the pin to the buffer is not in the abstract.

Fix
---

The engine's views stage now writes ``ANTENNAMODEL OXIDE1`` and
``ANTENNAGATEAREA`` into each input pin of the abstract, from the gate
areas of the cells that the pin drives inside (``flow/common/view_timing.tcl``).
On release 1.0's engine this gave 154 input pins areas from 0.1092 to
2.9016 um2 (the clock pin). The top's routing and the ECO then repair such
a pin with their own antenna rounds, as they do for every other gate.

What was not checked
--------------------

- No full build has run with the new abstract. Its first measure is the
  next ``make signoff``.
- The abstract still has no partial metal areas, so the top's check reads
  ratios lower than the strict deck does on a net that is long inside the
  engine. The engine's inputs are buffered at the pin, so that part is
  short.
- Output pins get no diffusion area. The top keeps its diode beside every
  gate that an engine output drives.
