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

![Routed top with its four engines](runs/route-1-ace_top.png)

**Status: not signed off.** Both levels are routed to GDS by the committed
flow. The engine passed every sign-off check in its whole run of 14:30 but its
record, which lacked three figures that were recorded afterwards. The top's
first whole run ended SIGNOFF FAIL, on pending rows that no longer failed
and eight unconstrained endpoints; its misses are listed in
`signoff/pending` with their figures. Both runs are recorded in
`runs/route-1.rst`, and figures below name the run that gave them.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns) | engine setup slack +0.111 ns at the slow corner (sign-off); top -2.09 ns on 179 endpoints before its timing ECO (miss) | runs/route-1.rst |
| hold | no violation at the slow and fast corners | engine +0.078 ns (fast corner, sign-off); top -0.34 ns at slow and -0.06 ns at fast before its ECO (miss) | runs/route-1.rst |
| readout clock | 62.5 MHz, asynchronous | readout clock tree 1.77 ns of insertion and 0.06 ns of skew (flat check); its paths are in the top's slack figures above | runs/route-1.rst |
| scan shift | 25 MHz | engine shift setup +31.4 ns, hold +0.078 ns; top shift mode as in func for hold (-0.34 ns), setup met | runs/route-1.rst |
| setup / hold uncertainty | 0.26 ns / 50 ps | in the SDC of both levels, judged by sign-off's sdc check | constraints/ |
| port budgets | frame 3.9 ns, readout 6.4 ns, scan 40% of the shift period | in the SDC of both levels; the sdc check passes at both levels | runs/route-1.rst |
| clock insertion delay | at most 5.1 ns over both levels | 6.32 ns at the slow corner and 2.74 ns at the fast corner (miss, flat check of the top before its ECO) | runs/route-1.rst |
| clock skew | at most 0.7 ns over both levels | 1.90 ns at the slow corner and 0.70 ns at the fast corner (miss, same check) | runs/route-1.rst |
| partition utilization | 53% | engine 57.1% (miss, 3,040 hold cells); top's own area 56.6% (miss) | runs/route-1.rst |
| channels between partitions | at most 50 um | 49.1 um (west and east middle channels) | scripts/check_floorplan.tcl |
| static IR drop | engine 2.0%, top 1.0% (3% per rail) | engine 0.06%; top judged in its first run (runs/route-1.rst) | runs/route-1.rst |
| routing layers | engine Metal1 to Metal5, top to TopMetal1, no TopMetal2 | as specified; no TopMetal2 shape in either GDS | runs/route-1.rst |
| DRC and LVS | no violation, no waiver | engine: DRC 0 (main and extra rules), LVS clean; top: the main DRC deck was killed at 16.3 GB of memory, LVS waits for a passing engine run on its GDS | runs/route-1.rst |
| throughput | one frame per 1,024 cycles | 1,024 cycles per frame (bench `workload`) | bench |
| gather rate | at least 1.1 samples per cycle | 1.70 at the port (bench `workload`); model worst case 1.32 | runs/gather-model.rst |
| coordinate to sample latency | at most 9 cycles | 7 cycles (engine RTL) | |
| cells | about 17,000 per engine, 11,000 top, 79,000 placed | 54,522 per routed engine and 29,309 in the routed top, 247,397 in all | runs/route-1.rst |
| outline | about 3:2 | top 4,230.72 x 2,816.10 um (1.50:1), engine 1,924.32 x 1,360.80 um | runs/route-1.rst |
| coverage | 90% of lines and branches | 99.3% of lines and 99.0% of branches over both levels, 96.4% and 93.6% of the engine alone | CI (14:00), runs/route-1.rst |
| mutants | 26 of 30 and 14 of 20 | 26 of 30 and 18 of 20 at the top, 26 of 30 and 14 of 20 at the engine | CI (14:00), runs/route-1.rst |
| port check: remap table | every memory and clock gate mapped | REMAP PASS on the synthesized netlists; final: REMAP PASS on the routed netlists | runs/port-checks.rst |
| port check: result streams | sky130 and IHP bit-identical | identical on all 12 runs (synthesized netlists); final: identical on all 12 runs (routed netlists) | runs/port-checks.rst |

## Closed and open

Closed:

- Specification, plan and review table, the bit-exact reference model, the
  gather cycle model with its sweep, and two Murphi models.
- RTL of both levels at full size, and a self-checking testbench of twelve
  runs, which pass on the RTL and, in sign-off's gate-level runs, on the
  engine's synthesized and final netlists.
- RTL freeze, declared at this commit: coverage and mutants meet their bars
  and run in CI. From here an RTL change needs a reason from a report, a
  review or a failing test.
- The engine, routed with its timing ECO: every sign-off check passes in
  the whole run started at 12:52 (DRC with the kit's extra rules, LVS, timing in
  both modes at three corners, IR drop, power, gate-level runs,
  equivalence), apart from its record, which was written after that run
  (`runs/signoff.csv`).
- The engine's own checks on its final netlist and GDS: scan shift through
  both chains (2 x 2,717 flops), four-state reset simulation and TopMetal2
  spacing, each also seen to fail on bad inputs.
- The port checks on synthesized netlists: REMAP PASS and identical streams
  on all twelve runs.

Open, each with its figure in `signoff/pending`:

- The clock tree over both levels: 6.32 ns of insertion and 1.90 ns of
  skew at the slow corner (targets 5.1 and 0.7), 2.74 ns and 0.70 ns at the
  fast corner, by the project's flat check of the top's first routed
  database. The engines' trees alone take 2.0 to 2.7 ns.
- The top's timing and electrical misses of its first sign-off run, before
  its timing ECO: setup -2.09 ns on 179 endpoints, recovery -1.50 ns on the
  core reset synchronizer, hold -0.34 ns on 71 endpoints, slew on 62 pins,
  capacitance on 9 pins and clock-pin slew (362 ps against 150) on 21
  flops. The top's timing ECO repaired slew, capacitance and 796 hold
  endpoints on its extraction, but its incremental global routing of the
  1,894 changed nets had not ended after 30 minutes and was stopped.
- The top's crossings, constant engine bits and LVS, as listed in
  `signoff/pending`.
- Utilization: engine 57.1% and top 56.6% against 53% (the own floorplan
  check allows 3 points).
- Cells: 54,522 in each routed engine against the estimate of 17,000, set
  by the IHP multipliers of the DFT lanes and the hold cells.
- In the flow's constraints `scan_mode` is free, so its paths through the
  reset bypass are timed there and crashed setup repair after global
  routing of the top, which is left out. Holding `scan_mode` at 0 in the
  flow is the next change.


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
