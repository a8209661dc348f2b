Mutant survivors at the engine and the top
==========================================

The clean-checkout build left seven engine survivors (14, 25, 26, 90, 95,
103, 104) and six top survivors (3, 12, 14, 26, 95, 108) in the sign-off
tool's draw. We ran each mutant by hand, found the four engine mutants that
do change a port, and gave each a check that catches it. The others change
no output, and their arguments are in the *Bench notes*.

Causes and fixes
----------------

- Engine mutant 26 frees the second slot of an engine's output buffer when
  the first one is read. It shows only when a slot is read one word at a
  time while the next two rings finish, which the engine's runs never did.
  The new run ``trickle`` holds ``result_ready`` low for 20 to 200 cycles
  between single ready cycles, and catches it with a wrong ring power word.
- Engine mutant 104 changes the order of single grants. No result changes,
  but in the cycle model a ring of the workload geometry ends up to 78
  cycles later. The ``geometry_center`` run now compares each frame's
  gather time with the cycle model's, and the engine runs
  ``geometry_center`` too.
- Engine mutants 25 and 90 end the gather when port A has its last grant,
  one cycle before port B's. The top's dealer registers ``load_ready`` and
  then its load bus, so its first beat comes a cycle later than the engine
  allows, and nothing changed at the top. The engine's own bench
  ``ace_engine_tb`` starts each load in the first cycle that ``load_ready``
  allows. The first beat then takes the banks from port B's last read, and
  a ring record word comes out wrong. With the loads held back by two
  cycles, in a copy of the bench, its timing check caught mutant 25 as
  well (``load_ready`` 27 cycles before the last ring record in one frame,
  28 in another).

The new bench reads the case ``engine_timing``, which ``model/gen_cases.py``
writes with the ring records and the cycle model's grant times. The
sign-off tool runs it as an extra bench of the engine. It counts for the
mutant draw but not at a release.

The lines below are from ``signoff run signoff/ace_engine.toml --only
lock,design,bench,mutants`` and the same for the top, before and after the
change. The top's six survivors are the same mutants as before.

.. code-block:: text

   engine before  90 % (at least 85), 27 of 30 caught    80 % (at least 70), 16 of 20 caught
   engine after   96.667 % (at least 85), 29 of 30 caught 90 % (at least 70), 18 of 20 caught
                  note: all: 93.3% by the design's own bench alone, which is what binds at a release
                  note: control: 85.0% by the design's own bench alone, which is what binds at a release
   top before     86.667 % (at least 85), 26 of 30 caught 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   top after      86.667 % (at least 85), 26 of 30 caught 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

Results
-------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - answer
   * - engine 14, top 26
     - load gate without ``~rst_n`` in its test enable
     - changes no output (shadow)
   * - engine 25
     - port B's ``grant_done`` inverted
     - caught by ``ace_engine_tb``
   * - engine 26
     - slot 1 of the output buffer freed by slot 0's read
     - caught by ``trickle``
   * - engine 90
     - ``finished_b`` stuck at 1
     - caught by ``ace_engine_tb``
   * - engine 95
     - ``record_free`` without ``~filling``
     - changes no output (proof and shadow)
   * - engine 103
     - ``hand_off_b`` without ``~has_b``
     - changes no output (proof and shadow)
   * - engine 104
     - ``alone_b`` set on every cycle without a single grant of port A
     - caught by ``geometry_center``
   * - top 3
     - next ring released on port B's take alone
     - changes no output (shadow)
   * - top 12
     - bit 1 of the record length minus one stuck at 0
     - changes no output (shadow)
   * - top 14
     - bit 0 of the result FIFO's use count stuck at 1
     - caught by ``burst`` (a later extra bench, see below)
   * - top 95
     - ``A_REN`` of a frame bank tied high
     - changes no output (shadow)
   * - top 108
     - ``high_2`` of the squarer pipeline without reset
     - changes no output (shadow)

``make mutant-shadow`` passed for all seven mutants that change no output,
each over 27 runs (both designs' runs from all zeros and from all ones, and
``reset_min`` from its own random start). Each mutant inside an engine was
compared 6,657,000 times over the four engines' ports, and top mutant 12
2,484,510 times at the top's ports. ``make mutant-proofs`` proved both terms in under a second each.
Both self-tests passed.

What failed or was not checked
------------------------------

- Top mutant 14 makes the result FIFO stop at six words in use instead of
  seven. The result words are the same, but their times at the port are
  not. At the specified clocks no run saw it, because the refill through
  the pointer synchronizers keeps every burst going. It is now caught by
  the ``burst`` run (``tb/notes.rst``), which slows the core clock to 40 ns
  so that a burst from a full FIFO shows its depth. That run is an extra
  bench of the top's sign-off configuration, since the design's bench has
  the twelve runs that the tool allows.

  .. code-block:: text

     14,all,caught,"ace_tb.test=burst,period_ns=40,verilator+rand+reset+2,verilator+seed+12","rtl/top/ace_result_write.v:40: u_result_write.used[0] stuck at 1 (Yosys's $sub, pin Y, bit 0 of 4)"

  ``signoff run signoff/ace_top.toml --only lock,design,bench,mutants``
  with it passed the mutant bars with 27 of 30 and 18 of 20 (26 of 30 and
  18 of 20 before). The burst measured 9 words on the design and 7 on the
  mutant at each of 24 seeds, against the 8 that the bench requires (seven
  words in the FIFO and the output register). A ``--release`` run does not
  count an extra bench, so there mutant 14 still stands as a survivor.
- A proof of top mutant 3 with ``abc pdr`` over the transform, point
  generators, windows, arbiter and combine register gave no result in
  15 minutes, with and without its self-test, so mutant 3 rests on the
  shadow alone.
- The sign-off tool's ``bench`` check does not run the extra bench. Its pass
  on the design is seen in the mutant draw, which reruns it without a
  mutant.
- With ``+verilator+rand+reset+2`` and seeds 6, 7 and 8, ``geometry_center``
  failed on an output high during a reset, as the workload run does in the
  open item on random starts. The shadow check starts from all zeros and
  all ones only.
