# Ibarakite-ACE: angular correlation and variance engine on IHP SG13G2

The angular correlation and variance engine of a 4D-STEM detector
processor, ported from sky130 to IHP SG13G2 at 115 MHz. The block takes
128 x 128 frames of 8-bit counts on a 128-bit valid/ready stream, samples
24 elliptical rings of 128 angles in each frame, and reports per ring the
sample sum and the power of its angular Fourier coefficients at
`ORDER_LANES` symmetry orders. Across scan positions it accumulates each
ring sum and its square per bin for mean and variance, and streams results
out 64 bits wide on an asynchronous readout clock. Four hardened engine
partitions (`ace_engine`, four 512 x 64 frame banks each) sit in a top
(`ace_top`) with two 256 x 64 sum memories.

![Routed top with its four engines](runs/release-1.4-ace_top.png)

**Status: Release 1.4 (commit 6e3ffaa), not signed off: the gather rate
misses its target, as listed in `signoff/pending`.** `make signoff
SIGNOFF_FLAGS=--record` ran on the release commit and ended with `make
signoff: no level or check failed; open, listed in signoff/pending: sweep`
(runs/release-1.4.rst). The engine and the top each gave SIGNOFF PASS, and
SIGNOFF PASS again with `--release`. Every own check passed but the gather
sweep, which is listed, and both port checks passed. The flat clock check
reads `clk` insertion 4.894 ns and skew 0.544 ns at the slow corner,
against 5.1 and 0.7. The gather rate misses the requirement (1.073 samples
per cycle at the worst degenerate map found, against 1.1), as listed in
`signoff/pending`.

## Targets

Every figure comes from release 1.4, the run of `make signoff` on commit
6e3ffaa (runs/release-1.4.rst), unless the row names another run.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns) | setup slack at the slow corner engine +0.519 ns, top +0.230 ns; flat over both levels +0.230 ns | runs/release-1.4.rst |
| hold | no violation at the slow and fast corners | engine +0.062 ns, top +0.051 ns at the fast corner; flat +0.051 ns | runs/release-1.4.rst |
| readout clock | 62.5 MHz, asynchronous | readout paths meet setup and hold; `rd_clk` port register skew 0.077 ns; flat `rd_clk` insertion 1.899 ns, skew 0.139 ns at the slow corner | runs/release-1.4.rst |
| scan shift | 25 MHz | shift mode meets setup and hold at both levels; flat shift setup +11.3 ns; scan shift simulation passes on every chain | runs/release-1.4.rst |
| setup / hold uncertainty | 0.26 ns / 50 ps | in the SDC of both levels, judged by sign-off's sdc check | constraints/ |
| port budgets | frame 3.9 ns, readout 6.4 ns, scan 40% of the shift period | constrained and sdc checks pass at both levels; port register skew at the top in functional mode 0.069 ns (`clk`) and 0.077 ns (`rd_clk`) against 0.5, in shift mode 0.245 ns (`clk`) against 1.2 | runs/release-1.4.rst |
| clock insertion delay | at most 5.1 ns over both levels | `clk` 4.894 ns at the slow corner, 2.228 ns at the fast corner (flat clock check); release 1.3 missed it at 5.338 ns | runs/release-1.4.rst |
| clock skew | at most 0.7 ns over both levels | `clk` 0.544 ns at the slow corner, 0.292 ns at the fast corner (flat clock check); release 1.3 missed it at 0.902 ns | runs/release-1.4.rst |
| partition utilization | 53% | engine 54.6%, top's own area 54.1% (floorplan check) | runs/release-1.4.rst |
| outline | about 3:2; goal at most 2,700,000 um2 engine, 12,270,000 um2 top | top 4,230.72 x 2,816.10 um (1.50:1, 11,914,131 um2), engine 1,924.32 x 1,360.80 um (2,618,615 um2); goals pass | runs/release-1.4.rst |
| channels between partitions | at most 50 um | 49.1 um (west and east middle channels) | scripts/check_floorplan.tcl |
| static IR drop | engine 2.0%, top 1.0% (3% per rail) | engine 0.082%, top 0.104% | runs/release-1.4.rst |
| routing layers | engine Metal1 to Metal5, top to TopMetal1, no TopMetal2 | no TopMetal2 shape in either GDS | runs/release-1.4.rst |
| DRC and LVS | no violation, no waiver | engine: DRC 0 with the main and extra rules (862), LVS clean; top: DRC 0 with the main rules (590; extra rules off, as at a release of over 10,000 cells), LVS clean | runs/release-1.4.rst |
| slew, capacitance, fanout | the library's limits | sign-off's electrical check passes at both levels | runs/release-1.4.rst |
| antennas | the kit's rule, no waiver | sign-off's antenna check passes; stricter deck: none over 220, 6 gate shapes standing (release 1.0: two at 275.6) | runs/release-1.4.rst, runs/antenna-2.rst |
| throughput | one frame per 1,024 cycles | 1,024 cycles per frame (bench `workload`) | runs/bench-1.rst |
| gather rate | at least 1.1 samples per cycle | **missed**: 1.073 at the worst geometry that the model's sweep found, a degenerate ellipse on a word-column crossing (`center_x` 0x07FF, `center_y` 0x3F80, t00 0, t01 0x0028, t10 0x4000, t11 0, `radius[r]` 0x3F00 - 13 r); 1.083 counted at the arbiter on the RTL for a like geometry; 1.70 on the workload and 1.30 at the worst circle (bench); the worst gather found, 2,864 cycles, still fits the 3,072 cycles that an engine has per frame (model); listed in signoff/pending | runs/gather-model.rst |
| coordinate to sample latency | at most 9 cycles without conflicts | 8 cycles from the coordinate to the interpolated sample on every point granted at its first arbitration, in the top's twelve runs and the engine's bench (RTL); conflicted points up to 37 | runs/latency-1.rst |
| cells | about 17,000 per engine, 11,000 top, 79,000 placed | 51,152 per engine and 25,406 in the top, 230,014 placed in all; the plan's corrected size | runs/release-1.4.rst, doc/plan.rst |
| coverage | 90% of lines and branches | top 99.3% of lines and 98.9% of branches, engine 99.1% and 99.0% | runs/release-1.4.rst |
| mutants | 26 of 30 and 14 of 20 | top 27 of 30 and 18 of 20, engine 29 of 30 and 18 of 20; by the design's own bench alone, as under `--release`, top 26 and 18, engine 28 and 17 | runs/release-1.4.rst, runs/mutants-1.rst |
| port check: remap table | every memory and clock gate mapped | REMAP PASS on the final netlists (18 memories, 239 clock gates) | runs/release-1.4.rst |
| port check: result streams | sky130 and IHP bit-identical | identical on all 12 runs on the final netlists | runs/release-1.4.rst |

The cell count is far above the requirements' estimate of 79,000 placed
cells. IHP SG13G2 has no full-adder cell, so each of the DFT lanes' 12 x 11
multipliers takes about 545 cells, and the lanes hold two thirds of an
engine. The plan sets `ORDER_LANES` to 3, the nearest to the estimate
within the accepted 3 to 5, and corrects the planned size to the counts
of the routed levels (*Implementation plan*, Cells).

## Closed and open

Closed:

- The abort flag after a readout reset: the first header of a record
  written after a core reset that reaches the host carries the flag, also
  when a readout reset flushed the record that carried it first. The
  bench judges the flag on every header, and `core_reset_words` ends with
  that case, which failed on the earlier result FIFO (*Interface and
  behaviour*, Result records; *Bench notes*).
- The specification on readout after resets: the window in which a
  readout reset can repeat a dump or count a taken record, the old words
  that come out after a core reset, the bound after which a new record
  reaches the port, and that `frame_ready` does not wait for `rd_clk`.
  The integration notes give which frame and result pins face the south
  engines.
- Specification, plan and review table, the bit-exact reference model, the
  gather cycle model with its sweep, and two Murphi models.
- RTL of both levels at full size, frozen since the third pass, and a
  self-checking testbench of twelve runs at the top and six at the engine
  plus an engine-level bench. Eleven of the top's runs and three of the
  engine's start from random register values, each from its own seed
  (runs/bench-1.rst).
- The coordinate to sample latency: 8 cycles from the generator's
  handshake with its window to the interpolated sample on every point
  granted at its first arbitration, in the top's twelve runs and the
  engine's bench, against the bound of 9 (`make latency-check`,
  runs/latency-1.rst).
- Mutants: engine 29 of 30 and 18 of 20, top 26 of 30 and 18 of 20. Of
  the survivors, eight are shown to change no output by a shadow
  simulation over every bench run, two of them also by proof, and top
  mutant 14 is caught by the `burst` run, an extra bench that a release
  run does not count (runs/mutants-1.rst, *Bench notes*).
- Repeatable placement: two builds, and a build at another path, give
  identical DEFs through detailed placement at the top, and the engine's
  placement from the current flow equals the signed-off engine's
  (runs/repeat-1.rst, runs/closure-1.rst).
- The top's flow at the causes of its ECO load: reset synchronizers at
  their pins with reset trees, layer RC from the extraction, global
  routing capacity kept for detailed routing, and the ECO's fanout repair
  without antenna diodes. The routed top entered the ECO at -0.48 ns
  where the clean build had entered at -1.38 ns, and its detailed routing
  took 50 min against 2 h 51 min (runs/closure-1.rst).
- Clock insertion and skew: release 1.3 missed them (5.338 ns and
  0.902 ns for `clk` at the slow corner) because the ECO's first round
  relieved slow clock pins by moving leaf drivers and buffering single
  flops, and its clock window then delayed the rest of the tree to the
  latest sink. The ECO now relieves them by group from nearby clock nets
  and caps its window at 5.0 ns. Release 1.4 reads 4.894 ns and 0.544 ns,
  with top setup +0.230 ns and hold +0.051 ns (runs/release-1.4.rst).
- Release 1.2: `make signoff` passed as one command from a clean checkout
  in 3 h 58 min, with SIGNOFF PASS at both levels (and under `--release`),
  every own check and both port checks. Decap cells fill both levels
  (engine 2.70 nF, top 1.20 nF of its own in the development build), the
  top's ECO needed one antenna round in round 1 and ended by itself after
  round 5, and the ECO's round entries were read to their causes
  (runs/release-1.2.rst, runs/development-1.2.rst).
- Release 1.1: `make signoff` passed as one command from a clean
  checkout in 4 h 29 min, with SIGNOFF PASS at both levels (and under
  `--release`), every own check and both port checks (runs/release-1.1.rst).
- Clock skew over both levels: 0.613 ns for `clk` at the slow corner in
  release 1.1, against 0.7. The ECO now reads each engine's tree from flat
  timing of each round's extraction, where release 1.0 assumed one
  constant and read 0.712 ns (runs/clock-2.rst).
- Antennas across the engine edge: the engine's abstract now gives each
  input pin the gate area behind it, so the top's antenna repair sees the
  engines' input gates. Release 1.0's two shapes at 275.6 were the input
  buffer of `load_data[104]` in `u_engine_1`, whose diode the top joined
  only through Metal4 (runs/antenna-2.rst). Release 1.1's worst is 206.5.
- Flat timing reads sign-off's cell library and reference registers. It
  passes in release 1.1 with sign-off's worst figures (+0.226 ns setup,
  +0.050 ns hold). The kit's revision 0.1.4 is slower
  at every endpoint compared in release 1.1, by up to 0.32 ns, and four
  setup endpoints miss on it by up to 0.032 ns (*Integration notes*,
  Library revision).
- Hand-off views per corner and mode, read back by `make views-check`,
  which also compares both abstracts with the layout (runs/views-1.rst).
- Nominal timing views in functional and in shift mode. The views check
  times one clock-to-output arc of each level flat with and without the
  derates and fails a view that carries them, and it fails a shift view
  without its scan arcs (*Hand-off views without derates and in shift
  mode*).
- Both port checks on the final netlists of release 1.1
  (runs/port-checks.rst, runs/release-1.1.rst).
- The ECO's slow rounds. Its buffering rounds put the antenna diodes back
  inside incremental global routing, which then routed every diode net
  again. The diodes now come off before it starts, and a replayed round
  began detailed routing with 15 violations instead of about 9,000. The
  top's ECO took 1 h 49 min in release 1.0, against 2 h 51 min
  (runs/release-candidate.rst, runs/release-1.0.rst).

Open:

- Gather rate. Maps that put every point on a word-column crossing claim
  all four banks with every neighbourhood, and the worst that the model's
  sweep found gathers at 1.073 samples per cycle (2,864 cycles against
  2,793), below the requirement's 1.1. It is listed in `signoff/pending`,
  and `make sweep` fails on it. The sweep is a search over chosen and
  random maps, not a proof of the worst case. The model equals the RTL's
  count on three register settings, and the 1.073 geometry itself has not
  been run on the RTL (runs/gather-model.rst).
- The bench accepts either value of the abort flag and of the lost count
  where the run's first whole record ended within 16 `rd_clk` cycles of a
  readout reset, which is wider than the one `clk` cycle that the
  specification gives. No run has reached that window (*Bench notes*).
- The top's placement around the sum memories is fragile. A build with
  one more flop in the result FIFO left the accumulator's carry chain
  340 um outside the spine, and the step that pulls such cells back after
  the tree mends the paths without preventing that placement
  (runs/release-1.3.rst).
- The top's IR drop rose from 0.067% in release 1.2 to 0.104% in releases
  1.3 and 1.4, for a cause not traced (runs/release-1.4.rst).
- The top's tree step still relieves slow register clock pins one by one
  and moves leaf drivers (`flow/common/clock_pin_slew.tcl`), the relief
  that caused release 1.3's clock miss when the ECO used it. The ECO now has
  its own grouped relief, whose grouping loop repeats the tree step's.
  The ECO's comment on its relief also tells of the builds that led to
  it. Changing either file runs the tree or the ECO of both levels again,
  so both wait for the next layout (runs/release-1.4.rst).
- The ECO's clock window is capped at 5.0 ns at the top and warns of
  later sinks (FLW-0991) but does not stop the build; the flat clock
  check is what fails a late tree.
- The engine's slowest DRC deck took 1,704 s in release 1.4 (1,398 s and
  2,015 s in releases 1.3 and 1.2) against a time-out of 480 minutes. All
  releases ran on machines of one kind.
- The engine's VDD drop rose from 0.068% to 0.082% with the decap cells,
  for a cause not traced.
- The engine's patience is 8 (480 minutes) because deck `extra4` was still
  running at 180 minutes on another machine, where it took 814 s in
  release 1.2. The cause of that difference is not known.
- The tree hook's balancing of the engine pins misjudges a buffer in front
  of an engine pin, which the ECO then corrects over two rounds
  (runs/clock-1.rst).
- The latency is measured on the RTL only, and a coordinate's wait at its
  generator before the window takes it is not counted (runs/latency-1.rst).
- The top's sign-off times its shift mode with the engines' functional
  views, since sign-off reads a block's Liberty per corner for every mode
  (*Integration notes*, Checks not run).

## Use

The project needs the installed `signoff` command (the project's sign-off
tool), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
sby, Verilator, Icarus, KLayout with its Python module (`$PYTHON_EXE`),
Python 3 with NumPy, and the IHP SG13G2 and sky130 kits in `$PDK_ROOT`.
The Murphi models need Debian's `rumur`.

The test command, which continuous integration runs:

    bash .ci/run

| target | what it does |
|---|---|
| `make cases` | regenerate `tests/cases` from the reference model |
| `make model-check` | self-test of the reference model |
| `make sweep` | gather-rate sweep of the cycle model; fails when a geometry gathers below 1.1 samples per cycle, as the worst found now does (listed in `signoff/pending`) |
| `make model` | Murphi models (outside CI) |
| `make bench` | the testbench through `signoff` |
| `make latency-check` | the top's bench runs and the engine's bench on the RTL with a probe in every gather port, for the coordinate to sample latency (CI) |
| `make mutant-proofs`, `make mutant-shadow` | the proofs and the shadow simulation of the mutants that change no output |
| `make engine` | the engine to GDS, its timing ECO and its hand-off views |
| `make top` | the top to GDS, its timing ECO and its hand-off views (builds the engine first) |
| `make views` | hand-off views of both levels in `build/ace_engine` and `build/ace_top` |
| `make views-from-final` | the hand-off views from the final databases in place, without the flow |
| `make signoff` | every level to GDS, `signoff run` on both levels, the own checks and both port checks on the final netlists (hours; `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`) |
| `make own-checks` | gather-rate sweep, scan shift, four-state reset, flat timing, clock tree, TopMetal2 spacing, strict antenna, floorplan and hand-off view checks on the final results; a failing check that `signoff/pending` lists is reported as open, and a listed check that passes fails |
| `make own-checks-selftest` | each own check on bad inputs, where it must fail |
| `make decap-capacitance` | supply capacitance of sg13g2_decap_4, sg13g2_decap_8 and the two fillers at the three corners, from an AC analysis in ngspice on the kit's netlists and models, also per unit of LEF area |
| `make decap-capacitance-selftest` | the capacitance script on an unknown cell, an unmodelled device and an inductive cell, where it must fail |
| `make deck-times` | the run time of each DRC deck in the last sign-off run of each level, from the decks' logs (`make signoff` runs it after the top's sign-off) |
| `make flat-timing-kit` | flat timing on the kit's cell library (revision 0.1.4), compared with the flow's copy |
| `make compare-place COMPARE_WORK_B=...` | the placement DEFs of this build against another work area |
| `make ci-place-engine`, `make check-floorplan-engine` | the engine through global placement and its floorplan and scan check (CI) |
| `make reference` | the sky130 reference netlist |
| `make port-remap`, `make port-compare` | the two port checks on synthesized netlists |
| `make port-remap-final`, `make port-compare-final` | the two port checks on the final netlists |
| `make port-remap-table` | write the remap table `port/remap.csv` from the sky130 reference netlist |

`build/` holds every result and is never committed. Each flow stage reruns
only when the content of its inputs changes.

The port checks compare the sky130 reference netlist, synthesized from the
same RTL with the sky130 wrappers, with the IHP netlists. `port-remap-final`
checks that every sky130 memory and clock-gate instance has its IHP
counterpart in `port/remap.csv` and in the final netlists of both levels.
`port-compare-final` runs the bench's twelve runs on the reference netlist
and on the final IHP netlists and compares the result streams bit for bit.

The sign-off command does not trace scan chains, time the two levels flat,
measure TopMetal2 spacing, see antennas on nets across an engine's edge or
compare a block's abstract with its layout, so `scripts/` holds the
project's own checks for those targets. Each has a self-test that feeds it
a bad input. The kit's extra DRC rules are left out at the top, as
`signoff` does at a release of over 10,000 cells, and run at the engine.

## Documents

- `doc/interface.rst`: ports, formats, arithmetic and rules
- `doc/plan.rst`: sizes, margins, floorplan and clocking
- `doc/design_review.rst`: review findings and what covers them
- `doc/models.rst`: the Murphi models
- `doc/integration.rst`: notes for chip integration, with the hand-off list
- `tb/notes.rst`: bench notes
- `runs/`: run table and records
