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

![Routed top with its four engines](runs/closure-1-ace_top.png)

**Status: not yet signed off as a whole.** The release-candidate run,
`make signoff` from a clean clone of commit 264ca78 in an empty build
folder, was stopped 30 s into the top's sign-off. Its remaining steps then
ran by hand on the same build: the top gave SIGNOFF PASS (31 checks, with
its electrical pending row removed), and the own checks and both port
checks passed. The engine gave SIGNOFF PASS, and again with `--release`.
Every part of `make signoff` has therefore passed on one build, but not as
one command (runs/release-candidate.rst). No release run has been made.

## Targets

The engine figures come from the release-candidate run (commit 264ca78,
runs/release-candidate.rst). The top's come from run H, the top built by
the flow of commit 12418fd on the engine of run G (runs/closure-1.rst),
and from run G, the clean-checkout build of commit 8fda3c0 with ECO
rounds 4 to 6 run by hand (runs/clean-1.rst). Figures of the
release-candidate build's top are from its database after ECO round 2,
not from a final one.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns) | setup slack at the slow corner: engine +0.189 ns (release candidate), top +0.220 ns (run H; run G +0.065 ns) | runs/release-candidate.rst, runs/closure-1.rst |
| hold | no violation at the slow and fast corners | engine +0.068 ns (release candidate), top +0.051 ns (run H) at the fast corner | runs/release-candidate.rst, runs/closure-1.rst |
| readout clock | 62.5 MHz, asynchronous | readout paths meet setup and hold (run H); port register skew 0.296 ns | runs/closure-1.rst |
| scan shift | 25 MHz | shift mode meets setup and hold at both levels (13:06, run H); flat shift setup +12.0 ns (run H) | runs/closure-1.rst |
| setup / hold uncertainty | 0.26 ns / 50 ps | in the SDC of both levels, judged by sign-off's sdc check | constraints/ |
| port budgets | frame 3.9 ns, readout 6.4 ns, scan 40% of the shift period | constrained and sdc checks pass at both levels; port register skew at the top 0.260 ns (`clk`) and 0.296 ns (`rd_clk`) against 0.5 (run H) | runs/closure-1.rst |
| clock insertion delay | at most 5.1 ns over both levels | 4.98 ns at the slow corner (flat check, run H; run G 4.86); 4.822 ns on the release-candidate build after ECO round 2 | runs/clock-1.rst |
| clock skew | at most 0.7 ns over both levels | **miss** in run H: `clk` 0.810 ns, `rd_clk` 1.002 ns at the slow corner (run G: 0.602 and 0.348); release-candidate build after ECO round 2: 0.629 and 0.349 ns, no final database | runs/clock-1.rst |
| partition utilization | 53% | engine 54.5%, top's own area 54.6% (floorplan check, run H) | runs/closure-1.rst |
| outline | about 3:2; goal at most 2,700,000 um2 engine, 12,270,000 um2 top | top 4,230.72 x 2,816.10 um (1.50:1, 11,914,131 um2), engine 1,924.32 x 1,360.80 um (2,618,615 um2); goals pass (run H) | runs/closure-1.rst |
| channels between partitions | at most 50 um | 49.1 um (west and east middle channels) | scripts/check_floorplan.tcl |
| static IR drop | engine 2.0%, top 1.0% (3% per rail) | engine 0.068% (release candidate), top 0.063% (run H) | runs/release-candidate.rst, runs/closure-1.rst |
| routing layers | engine Metal1 to Metal5, top to TopMetal1, no TopMetal2 | no TopMetal2 shape in either GDS (run H) | runs/closure-1.rst |
| DRC and LVS | no violation, no waiver | engine: DRC 0 with the main and extra rules, LVS clean (release candidate); top: DRC 0 with the main rules (extra rules off, as at a release of over 10,000 cells), LVS clean (run H) | runs/release-candidate.rst, runs/closure-1.rst |
| slew, capacitance, fanout | the library's limits | engine passes (release candidate); **miss** at the top in run H: 6 pins over 2.507 ns of slew (worst 2.558 ns) on the scan enable's net, and `scan_en` without a port buffer; fixed in the flow, not yet judged by sign-off | runs/closure-1.rst, runs/release-candidate.rst |
| antennas | the kit's rule, no waiver | sign-off's antenna check passes (run H); stricter deck: 12 gates over 200, worst 200.1, none over 220 (run H) | runs/closure-1.rst |
| throughput | one frame per 1,024 cycles | 1,024 cycles per frame (bench `workload`) | runs/bench-1.rst |
| gather rate | at least 1.1 samples per cycle | 1.70 on the workload, 1.30 at the worst geometry (bench); model worst case 1.32 | runs/gather-model.rst |
| coordinate to sample latency | at most 9 cycles | 7 cycles from grant to interpolated sample on every granted sample of the top's twelve runs (RTL) | runs/bench-1.rst |
| cells | about 17,000 per engine, 11,000 top, 79,000 placed | 51,006 per engine and 25,872 in the top, 229,896 placed in all (run H); the plan's corrected size | doc/plan.rst |
| coverage | 90% of lines and branches | 99.3% of lines and 98.9% of branches (run H) | runs/closure-1.rst |
| mutants | 26 of 30 and 14 of 20 | top 26 of 30 and 18 of 20 (run H), engine 29 of 30 and 18 of 20 (release candidate) | runs/mutants-1.rst, runs/release-candidate.rst |
| port check: remap table | every memory and clock gate mapped | REMAP PASS on the final netlists of run H (18 memories, 239 clock gates) | runs/closure-1.rst |
| port check: result streams | sky130 and IHP bit-identical | identical on all 12 runs on the final netlists of run H | runs/closure-1.rst |

The cell count is far above the requirements' estimate of 79,000 placed
cells. IHP SG13G2 has no full-adder cell, so each of the DFT lanes' 12 x 11
multipliers takes about 545 cells, and the lanes hold two thirds of an
engine. The plan sets `ORDER_LANES` to 3, the nearest to the estimate
within the accepted 3 to 5, and corrects the planned size to the counts
of the routed levels (*Implementation plan*, Cells).

## Closed and open

Closed:

- Specification, plan and review table, the bit-exact reference model, the
  gather cycle model with its sweep, and two Murphi models.
- RTL of both levels at full size, frozen since the third pass, and a
  self-checking testbench of twelve runs at the top and six at the engine
  plus an engine-level bench. Eleven of the top's runs and three of the
  engine's start from random register values, each from its own seed
  (runs/bench-1.rst).
- The coordinate to sample latency: 7 cycles from the grant to the
  interpolated sample on every granted sample of the top's twelve runs,
  against the bound of 9 (`make latency-check`, runs/bench-1.rst).
- Mutants: engine 29 of 30 and 18 of 20, top 26 of 30 and 18 of 20. Of
  the survivors, eight are shown to change no output by a shadow
  simulation over every bench run, two of them also by proof
  (runs/mutants-1.rst, *Bench notes*).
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
- Flat timing reads sign-off's cell library and reference registers and
  passes on run G (runs/flat-1.rst). The kit's revision 0.1.4 is slower
  at every endpoint compared, by up to 0.32 ns (*Integration notes*,
  Library revision).
- Hand-off views per corner and mode, read back by `make views-check`,
  which also compares both abstracts with the layout (runs/views-1.rst).
- The kit's antenna deck in its stricter form on the top's GDS: run G
  has ten gates up to a ratio of 210, none over 220 (runs/flat-1.rst).
- Both port checks on the final netlists (runs/port-checks.rst).

Open, each with its figure in `signoff/pending` where it has one:

- The top's sign-off on the current flow. Run H failed electrical on the
  scan enable's net. The fix (a buffer at the `scan_en` pin, in
  `flow/common/scan_stitch.tcl`) is in the release-candidate build, whose
  database after ECO round 2 drives one load from the pin and has no slew
  violation in the project's own check; sign-off has not judged it
  (`signoff/pending`).
- Clock skew over both levels on a final database (`signoff/pending`).
  Run H read `clk` 0.810 ns and `rd_clk` 1.002 ns. Slow clock pins are now
  taken over by copies of their drivers instead of buffers, the tree is
  built and balanced on the layer RC, and the readout synchronizer stays
  among its registers; the release-candidate build then read 0.629 and
  0.349 ns after ECO round 2 (runs/clock-1.rst). The tree hook's balancing
  of the engine pins still misjudges a buffer in front of an engine pin,
  which the ECO then corrects over two rounds.
- The release-candidate run did not finish. The top's ECO rounds took 28
  to 54 minutes each against run H's 5 to 21, so `make signoff` needs
  more than the 4 h 40 min it had. The release run has not been made.
- The ECO still runs six rounds.
- Top mutant 14 (the result FIFO stops one word earlier) changes only the
  timing at the result port and is not caught (runs/mutants-1.rst).
- The latency is measured from the grant, not from the coordinate
  generator, and only on the RTL (runs/bench-1.rst).
- The hand-off views carry the constraints' 5% derates and have no scan
  arcs (*Integration notes*, Checks not run).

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
| `make sweep` | gather-rate sweep of the cycle model |
| `make model` | Murphi models (outside CI) |
| `make bench` | the testbench through `signoff` |
| `make latency-check` | the top's bench runs on the RTL with a probe in every gather port, for the coordinate to sample latency (CI) |
| `make mutant-proofs`, `make mutant-shadow` | the proofs and the shadow simulation of the mutants that change no output |
| `make engine` | the engine to GDS, its timing ECO and its hand-off views |
| `make top` | the top to GDS, its timing ECO and its hand-off views (builds the engine first) |
| `make views` | hand-off views of both levels in `build/ace_engine` and `build/ace_top` |
| `make views-from-final` | the hand-off views from the final databases in place, without the flow |
| `make signoff` | every level to GDS, `signoff run` on both levels, the own checks and both port checks on the final netlists (hours; `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`) |
| `make own-checks` | scan shift, four-state reset, flat timing, clock tree, TopMetal2 spacing, strict antenna, floorplan and hand-off view checks on the final results |
| `make own-checks-selftest` | each own check on bad inputs, where it must fail |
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
