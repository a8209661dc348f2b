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

![Top with its four engines after placement](runs/place-1-ace_top.png)

**Status: not signed off.** The RTL, testbench, constraints and both
levels through placement are in place; clock trees, routing, GDS and the
whole sign-off run are the next step. Figures below are from the commit
that this README belongs to; each names the run that gave it.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns) | placed WNS at the slow corner in func: engine +0.40 ns, top +0.67 ns | runs/place-1.rst |
| readout clock | 62.5 MHz, asynchronous | constrained; included in the top's placed WNS | runs/place-1.rst |
| scan shift | 25 MHz | constrained; not timed at placement | |
| setup / hold uncertainty | 0.26 ns / 50 ps | in the SDC of both levels | constraints/ |
| frame stream delays | 3.9 ns in and out | in the SDC, not yet judged by sign-off | |
| readout stream delays | 6.4 ns in and out | in the SDC, not yet judged by sign-off | |
| scan port delays | 40% of the shift period | in the SDC, not yet judged by sign-off | |
| clock insertion delay | at most 5.1 ns over both levels | not measured yet (no clock tree) | |
| clock skew | at most 0.7 ns over both levels | not measured yet | |
| partition utilization | 53% | engine 51.0%, top's own area 49.8% (placed) | runs/floorplan-check.rst |
| channels between partitions | at most 50 um | 49.1 um (west and east channels) | runs/floorplan-check.rst |
| static IR drop | 3% per rail (engine 2.0%, top 1.0%) | not measured yet | |
| routing layers | engine Metal1 to Metal5, top to TopMetal1 | flow settings, held by the floorplan check | scripts/check_floorplan.tcl |
| throughput | one frame per 1,024 cycles | 1,024 cycles per frame (bench `workload`) | bench |
| gather rate | at least 1.1 samples per cycle | 1.70 at the port (bench `workload`); model worst case 1.32 | runs/gather-model.rst |
| coordinate to sample latency | at most 9 cycles | 7 cycles (engine RTL) | |
| cells | about 17,000 per engine, 11,000 top, 79,000 placed | 47,173 per placed engine, 23,390 placed top, about 212,000 in all at `ORDER_LANES` = 3 | runs/place-1.rst |
| outline | about 3:2 | 3,662 x 3,255 um (1.12:1), because the engines came out 1,658 x 1,580 um | runs/place-1.rst |
| port check: remap table | every memory and clock gate mapped | REMAP PASS on the synthesized netlists | runs/port-checks.rst |
| port check: result streams | sky130 and IHP bit-identical | identical on all twelve runs (synthesized netlists) | runs/port-checks.rst |

## Closed and open

Closed: specification and plan, review table, bit-exact reference model,
gather cycle model and sweep, two Murphi models, RTL of both levels at full
size, a self-checking testbench of twelve runs that pass, coverage (lines
and branches over 90%), mutants (26 of 30 and 18 of 20), the port checks
on synthesized netlists, constraints of both modes, both levels placed on
their floorplans.

Open, each with its figure in `signoff/pending`: global-route overflow of
the placed top (the engine routes globally with none), the top's outline
(1.12:1 against 3:2) and own-area utilization (49.8%), clock trees,
routing, GDS, the full sign-off at both levels, IR drop, the scan chains
and their shift simulation, flat timing across the hierarchy, and the port
checks on final netlists.

## Use

The project needs the installed `signoff` command (the project's sign-off
tool), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator,
Icarus, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`. The
Murphi models need Debian's `rumur`.

The test command, which continuous integration runs:

    bash .ci/run

| target | what it does |
|---|---|
| `make cases` | regenerate `tests/cases` from the reference model |
| `make model-check` | self-test of the reference model |
| `make sweep` | gather-rate sweep of the cycle model |
| `make model` | Murphi models (outside CI) |
| `make bench` | the testbench through `signoff` |
| `make place-engine`, `make place-top` | each level through placement |
| `make ci-place-engine` | the engine through global placement with its CI checks |
| `make check-floorplan-engine` | floorplan and scan targets on the placed engine |
| `make early` | early sign-off of both levels |
| `make reference` | the sky130 reference netlist |
| `make port-remap`, `make port-compare` | the two port checks |
| `make views` | hand-off views (not built yet) |

`build/` holds every result and is never committed. Each stage reruns only
when the content of its inputs changes.

## Documents

- `doc/interface.rst`: ports, formats, arithmetic and rules
- `doc/plan.rst`: sizes, margins, floorplan and clocking
- `doc/design_review.rst`: review findings and what covers them
- `doc/models.rst`: the Murphi models
- `doc/integration.rst`: notes for chip integration
- `runs/`: run table and records
