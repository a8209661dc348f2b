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

![Routed top with its four engines](runs/route-4-ace_top.png)

**Status: SIGNOFF PASS at both levels, not yet signed off as a whole.**
`signoff run` gave SIGNOFF PASS on the engine (whole run of 22:28) and on
the top with its four engines (whole run of 07:16, fourth pass, 30
checks), and both port checks pass on the final netlists. Two of the
project's own items stay open in `signoff/pending`: flat timing over both
levels misses by 0.069 ns with the kit's cell library, and the placed cell
count is far above the estimate. `make signoff` from a clean checkout has
not been run. The runs are recorded in `runs/route-4.rst`, and the figures
below name the run that gave them.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns) | setup slack at the slow corner: engine +0.320 ns (22:28), top +0.117 ns (07:16) | runs/route-4.rst |
| hold | no violation at the slow and fast corners | engine +0.088 ns, top +0.048 ns (fast corner, 22:28 and 07:16) | runs/route-4.rst |
| readout clock | 62.5 MHz, asynchronous | readout tree 2.15 ns of insertion and 0.29 ns of skew at the slow corner (flat check on the 07:16 run); its paths meet setup and hold | runs/route-4.rst |
| scan shift | 25 MHz | shift mode meets setup and hold at both levels (22:28, 07:16); flat shift setup +12.5 ns | runs/route-4.rst |
| setup / hold uncertainty | 0.26 ns / 50 ps | in the SDC of both levels, judged by sign-off's sdc check | constraints/ |
| port budgets | frame 3.9 ns, readout 6.4 ns, scan 40% of the shift period | in the SDC of both levels; the sdc and constrained checks pass at both levels; port register skew at the top 0.432 ns against 0.5 (07:16) | runs/route-4.rst |
| clock insertion delay | at most 5.1 ns over both levels | 4.80 ns at the slow corner and 2.17 ns at the fast corner (flat check on the 07:16 run) | runs/route-4.rst |
| clock skew | at most 0.7 ns over both levels | 0.602 ns at the slow corner and 0.320 ns at the fast corner (flat check on the 07:16 run) | runs/route-4.rst |
| partition utilization | 53% | engine 54.5%, top's own area 54.6% (own check, 53% with 3 points allowed) | runs/route-4.rst |
| channels between partitions | at most 50 um | 49.1 um (west and east middle channels) | scripts/check_floorplan.tcl |
| static IR drop | engine 2.0%, top 1.0% (3% per rail) | engine 0.06% (22:28), top 0.09% (07:16) | runs/route-4.rst |
| routing layers | engine Metal1 to Metal5, top to TopMetal1, no TopMetal2 | as specified; no TopMetal2 shape in either GDS | runs/route-4.rst |
| DRC and LVS | no violation, no waiver | engine: DRC 0 with the main and extra rules, LVS clean (22:28); top: DRC 0 with the main rules (the extra rules are left out, as at a release of over 10,000 cells), LVS clean (07:16) | runs/route-4.rst |
| throughput | one frame per 1,024 cycles | 1,024 cycles per frame (bench `workload`) | bench |
| gather rate | at least 1.1 samples per cycle | 1.70 at the port (bench `workload`); model worst case 1.32 | runs/gather-model.rst |
| coordinate to sample latency | at most 9 cycles | 7 cycles (engine RTL) | |
| cells | about 17,000 per engine, 11,000 top, 79,000 placed | 51,006 per engine and 25,900 in the top, 229,924 in all (miss against the estimate) | runs/route-4.rst |
| outline | about 3:2 | top 4,230.72 x 2,816.10 um (1.50:1), engine 1,924.32 x 1,360.80 um | runs/route-1.rst |
| coverage | 90% of lines and branches | 99.3% of lines and 98.9% of branches over both levels (07:16) | runs/route-4.rst (sign-off) |
| mutants | 26 of 30 and 14 of 20 | 26 of 30 and 18 of 20 at the top (07:16), 26 of 30 and 14 of 20 at the engine (22:28) | runs/route-4.rst (sign-off) |
| port check: remap table | every memory and clock gate mapped | REMAP PASS on the synthesized and on the routed netlists (fourth pass) | runs/route-4.rst |
| port check: result streams | sky130 and IHP bit-identical | identical on all 12 runs, on the synthesized and on the routed netlists (fourth pass) | runs/route-4.rst |

## Closed and open

Closed:

- Specification, plan and review table, the bit-exact reference model, the
  gather cycle model with its sweep, and two Murphi models.
- RTL of both levels at full size, and a self-checking testbench of twelve
  runs, which pass on the RTL and, in sign-off's gate-level runs, on both
  levels' synthesized and final netlists.
- RTL freeze: coverage and mutants meet their bars and run in CI. An RTL
  change needs a reason from a report, a review or a failing test. One such
  change was made in the third pass: the result FIFO's space flag comes
  from a flop, because the top's sign-off setup report of 19:03 missed by
  0.95 ns through it (`runs/route-3.rst`).
- The engine, rebuilt in the third pass with its timing ECO on the
  extraction scaled to each corner: SIGNOFF PASS in its whole run of 22:28
  (DRC with the kit's extra rules, LVS, timing in both modes at three
  corners, IR drop, power, gate-level runs and equivalence).
- The top's timing ECO (`flow/common/eco.tcl`) in four rounds on each
  round's extraction: port budgets referred as at sign-off, drivers and
  memory outputs over their limits resized or buffered, a buffer at a
  far input port's pin, a last round that only resizes, and the clock
  tree balanced again over both levels.
- The top with its four engines: SIGNOFF PASS in its whole run of 07:16
  (setup, hold, slew, capacitance, clocks with port register skew and
  clock-pin slew, crossings, constraints, DRC with the main rules, LVS,
  levels, IR drop, power, equivalence and gate-level runs).
- Clock insertion and skew over both levels: 4.80 ns and 0.602 ns at the
  slow corner, against 5.1 and 0.7.
- The project's own checks on the fourth pass's final results: scan shift
  through all twelve chains, the four-state reset simulation at both
  levels, TopMetal2 spacing, the floorplan checks of both levels (54.5%
  and 54.6%) and the clock tree, each also seen to fail on bad inputs.
- Both port checks on the synthesized and on the routed netlists.

Open, each with its figure in `signoff/pending`:

- Flat timing over both levels: -0.069 ns setup on 5 endpoints at the slow
  corner, on the accumulator's sums and on `rst_n` (against a reference
  register picked among both levels' registers); hold and shift pass.
  Flat timing reads the kit's cell library (revision 0.1.4), while the
  flow and sign-off read the flow scripts' copy (revision 0.1.3), on which
  only `rst_n` misses, by 0.001 ns. Which of the two the design is signed
  off with is not settled.
- 229,924 placed cells against the estimate of 79,000, set by the IHP
  multipliers of the DFT lanes.
- `make signoff` from a clean checkout has not been run; both levels were
  built stage by stage, and the fourth pass's top from the third pass's
  routed database.

## Use

The project needs the installed `signoff` command (the project's sign-off
tool), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator,
Icarus, KLayout with its Python module (`$PYTHON_EXE`), Python 3 with NumPy,
and the IHP SG13G2 and sky130 kits in `$PDK_ROOT`. The Murphi models need
Debian's `rumur`.

The test command, which continuous integration runs:

    bash .ci/run

| target | what it does |
|---|---|
| `make cases` | regenerate `tests/cases` from the reference model |
| `make model-check` | self-test of the reference model |
| `make sweep` | gather-rate sweep of the cycle model |
| `make model` | Murphi models (outside CI) |
| `make bench` | the testbench through `signoff` |
| `make engine` | the engine to GDS, its timing ECO and its hand-off views |
| `make top` | the top to GDS, its timing ECO and its hand-off views (builds the engine first) |
| `make views` | hand-off views of both levels in `build/ace_engine` and `build/ace_top` |
| `make signoff` | every level to GDS, `signoff run` on both levels and the own checks (hours) |
| `make own-checks` | scan shift, four-state reset, flat timing, clock tree, TopMetal2 spacing and floorplan checks on the final results |
| `make own-checks-selftest` | each own check on bad inputs, where it must fail |
| `make ci-place-engine`, `make check-floorplan-engine` | the engine through global placement and its floorplan and scan check (CI) |
| `make reference` | the sky130 reference netlist |
| `make port-remap`, `make port-compare` | the two port checks on synthesized netlists |
| `make port-remap-final`, `make port-compare-final` | the two port checks on the final netlists |

`build/` holds every result and is never committed. Each flow stage reruns
only when the content of its inputs changes.

The sign-off command does not trace scan chains, time the two levels flat
or measure TopMetal2 spacing, so `scripts/` holds the project's own checks
for those targets. Each has a self-test that feeds it a bad input.

## Documents

- `doc/interface.rst`: ports, formats, arithmetic and rules
- `doc/plan.rst`: sizes, margins, floorplan and clocking
- `doc/design_review.rst`: review findings and what covers them
- `doc/models.rst`: the Murphi models
- `doc/integration.rst`: notes for chip integration
- `runs/`: run table and records
