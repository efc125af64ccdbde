# Pavia-EFE

Pavia-EFE is an importance-sampling error-floor emulation engine for one rate-15/16 quasi-cyclic LDPC code
(2,048 bits, 4 x 64 circulants of size 32). Three Tausworthe noise generators with an inverse-CDF Gaussian
stage feed a bias injector that pushes the noise toward error on the bits of a trapping set. A 32-lane layered
offset min-sum decoder decodes each frame, and each failing frame adds its likelihood weight to a 96-bit
accumulator and is reported as a 64-bit record and a 2,048-bit error pattern. The block is hardened flat on
ASAP7 as `pavia_efe`, with a 1.0 GHz core clock at SS, 0.63 V, 100 C, ten SRAM macros and an APB register port.

![floorplan of release 1.0](runs/release-1.0.png)

The picture is the floorplan of release 1.0, drawn without wires by `make picture` from the final database: the
ten SRAMs along the north edge (the set table `u_tset` in the south-east), the 32 lane register bands under them,
the units' regions and the pin edges. The units of logic cells without a hierarchical name are inferred from their
neighbours.

**Status: release 1.0.1, signed off.** Release 1.0.1 is the layout of run signoff-5, made by `make signoff` in a
fresh clone of commit `aa1a490` from an empty build folder: SIGNOFF PASS with 29 checks passed and nothing pending.
The same clone ran `signoff run --release` (PASS), the project's checks, the hand-off views and their read-back
(`runs/release-1.0.1.rst`). Its netlist and DEF are byte for byte those of release 1.0 (run signoff-4, commit
`3daa386`), and its GDS equals release 1.0's in content, so every routed figure below holds for both. Release 1.0.1
differs from release 1.0 in its hand-off constraints, which now load without the sign-off install, and in the ECO
stage's recovery from a lost pin access point. Bench figures are from commit `c804530`, routed figures from runs
signoff-4 and signoff-5.

| target | required | measured | source |
|---|---|---|---|
| core clock setup | 1.0 GHz, 30 ps uncertainty, 5% OCV | +24.8 ps SS, +200.9 ps TT, +272.6 ps FF; TNS 0 | signoff-4 |
| core clock hold | 10 ps uncertainty | +26.6 ps SS, +17.8 ps TT, +9.4 ps FF; shift mode the same | signoff-4 |
| APB clock | 100 MHz, asynchronous, 300 ps uncertainty | no miss on pclk paths | signoff-4 |
| layer time | at most 74 cycles | 71 cycles (`bench_layer_cycles`) | bench, workload run |
| frame time | max(ceil(2048/G), 296 I + 80) | 0 cycles over (`bench_frame_excess_cycles`) | bench, workload run |
| bit-exact results | records, beats, counters, accumulator equal the model | all 10 bench runs pass on the RTL, the synthesized and the final netlist | signoff-4 bench, gatesim |
| SLVT share | at most 32% of cells | 0.13% of 71,322 | `make check-slvt`, signoff-4 |
| utilization | 54% routed | 54.9% | `make check-outline`, signoff-4 |
| outline | about 2:1, long edge south; die at most 26,800 um2 | core 221.4 x 112.3 um (1.97), die 26,328 um2 | `make check-outline`, signoff-4 |
| pins | south streams in hub order, APB, clocks, resets and scan west | pass | `make check-pins`, signoff-4 |
| bit slices | every scripted lane register in its band | pass, 7,866 registers | `make check-slices`, signoff-4 |
| routing layers | signals on M1 to M7 | routed on M2 to M7, no router, DRC or LVS marker | signoff-4 |
| static IR drop | 2.5% per rail | VDD 1.50%, VSS 1.91% at 72.8 mW (TT, workload) | signoff-4 |
| placed cells | about 50,000 (ceiling 100,000) | 71,322 routed with 10,860 hold buffers, 58,043 synthesized, G = 3 (specification, Size) | signoff-4 |
| clock tree | port skew within 50 ps | port skew 38.2 ps SS | signoff-4 |
| clock slew | 60 ps at TT | 54.2 ps | signoff-4 |
| data slew | 320 ps | 289.3 ps at SS | signoff-4 |

## What is closed and what is open

Closed:

- Specification (`doc/spec.rst`, with the floorplan and power grid), interface (`doc/interface.rst`), design review
  (`doc/design_review.rst`) and integration notes (`doc/integration.rst`, with the chip grid's connection points).
- The bit-exact Python model (`model/`), with its self-test and the generator of the two ROM tables.
- The RTL at full size, 3 generators (`rtl/`), frozen at commit `5e4897a` (`runs/rtl-freeze.rst`), and the
  self-checking testbench (`tb/`) with its vectors from the model (`tests/cases/`). Mutants and coverage pass and
  run in CI.
- Mode constraints and the flow from synthesis to GDS: scan stitching (seven chains on `clk`, one on `pclk`),
  clock trees, global and detailed routing, the scripted ECO stage, fill, GDS and hand-off views.
- The project's own checks (`make checks`): SLVT share, outline and utilization, pins, slices, the four-state reset
  simulation and the scan shift simulation, each seen to fail on its bad inputs (`make checks-bad`, signoff-4).
- SIGNOFF PASS from a clean checkout (signoff-4), after the clock tree stage moved each leaf buffer to its flops
  (run cts-5) and the ECO stage split the one long wire that repair had left over the slew limit (run eco-7).
- Hand-off views written from the signoff-4 and signoff-5 databases (`make handoff`) and read back by tools (`make readback`):
  the LEF in OpenROAD against the routed database, the GDS in KLayout, the netlist's ports against the LEF and
  Liberty, and each corner's Liberty in OpenSTA against the netlist with its SPEF. Every read-back fails on its
  bad inputs (`make readback-bad`, 26 cases in release 1.0.1).
- Integration notes (`doc/integration.rst`) and the measured size (specification, Size) for release 1.0.
- Hand-off constraints of release 1.0.1 written as OpenSTA holds them on the final database, with every port
  delay's reference register, and read back in OpenSTA without the sign-off install at SS and FF against the
  source modes (`make readback-sdc`). The copy of the source file, as release 1.0 handed it off, is one of its bad
  inputs and fails to load.
- The ECO stage's detailed route recovers from a lost pin access point (DRT-1231) by rerouting the nets around the
  pin in up to three passes, before any whole-block route, and fails on markers left after that route
  (`flow/eco_route.tcl`, run eco-8).
- Measurements on the release database for release 1.1 (`runs/analysis-1.rst`, `make analysis`): clock arrivals by
  gated branch, hold cells by class, unit, kind of path and stage (`make hold-cells`), hold loss per endpoint from
  global route to the ECO stage, estimated against extracted wire RC, and the worst path of each class.

Open:

- The Liberty read-back fails on the models' early clock-to-output, and stays failing: `write_timing_model` keeps
  only the late arc of each output, so the model's early arrival at `res_tvalid` is 143.5 ps later than the
  block's at SS, and four outputs are over the 50 ps tolerance. Setup, hold and late clock-to-output agree within
  31 ps at every corner. The integration notes ask for hold on those outputs from the netlist and SPEF.
- The macros' timing views are typical only, so paths through them are estimates at SS and FF, and their power
  is what Liberty states.
- The DRC deck runs on a sample of the die's 10 um windows: 56 of 276 in signoff-4, and two more draws of 56
  (seeds 2 and 3) passed on the same GDS. The rest of the die was not checked.
- The ECO stage's bounded recovery is shown only in part (run eco-8). The planted case (`make eco-case`, one new
  cell flush against a routed pin) routed clean in its first pass. A replay of the first ECO round stopped on the
  same pin and the first recovery pass got past it, but left 470 markers around that round's unpadded cells, which
  release 1.0.1's route step (`aa1a490`) would have accepted. The later commit counts the markers and goes to the
  whole-block route when any are left; that path was not run end to end.
- Release 1.1 (fewer hold cells at their cause) has not started. The measurements of `runs/analysis-1.rst` are its
  input.
- The timing models list VDD and VSS as plain input pins.

## Testbench

`tb/pavia_efe_tb.sv` is written from the specification and compares every record (all fields but the stamp),
capture beat, counter and the accumulator with vectors that `tests/make_cases.py` writes from the model. Its ten
runs take about 2.5 s of simulation together.

| run | what it covers |
|---|---|
| workload | sustained workload with 1, 2 and 16 iterations mixed, a record for every frame; prints `layer_cycles` and `frame_excess_cycles`; the power run |
| stalls (seeds 1, 2) | frames failing at limit 1, set range wrapping, random and long stalls on both output streams, a load packet held during the run |
| load | run request in mid-packet, a 260-beat packet, a short packet, snapshot during the run |
| restart | stop, reconfigure and restart against a fresh run, restart requested before idle, writes refused while busy |
| config | reset values, refused and unlisted accesses, byte strobes, writes right after RUN is set and cleared, snapshots and clear during a run |
| reset_core | core resets cutting a load packet, with stalled streams, with an APB read in flight, of 3.2 and 2.6 ns with commands in flight; a load beat in the first cycle after release |
| reset_apb | APB reset during a 16-iteration frame and in mid-transfer, 3 ns APB resets with commands in flight, an access right after release |
| limits | frames that all fail at limit 16, frames held on a four-bit near-codeword, frames that never fail |
| noisy | frames with hundreds of errors at limits 1 and 16, so every capture bit is seen as a one |

The testbench files equal their locked copies (`signoff run --only lock`), and they are not edited for the
area and power work. `signoff run --only mutants` catches 30 of 30 mutants over all modules and 20 of 20 in control logic, and coverage
reaches 98.8% of lines and 97.3% of branches (commit `c804530`). The noisy run's third case, `noisy_tail`, carries a
biased sample from octave 33 of generator 2, so that stream B and the high leading-zero counts are reached, and the
model check fails if a change of the vectors loses that sample. The stall mutant of the inverse-CDF pipeline is
caught only because the noisy run's seed makes the sample held at a stall change its rounded value, so that test
depends on the generator count, the FIFO depth and the seed.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off command), OpenROAD-flow-scripts with
OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout, and Python 3 with NumPy. The design is
flat, so sign-off's timing of the one level is the flat timing and no separate flat run exists.

## Use

| command | what it does |
|---|---|
| `make ci` | the CI test command: model self-test and table check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through detailed placement with its checks, and `signoff run --early` on the placed database |
| `make place` | synthesis and the physical stages through detailed placement, one database a stage under `build/flow/` |
| `make report` | placed timing, slack by unit, congestion and the layout picture |
| `make stitch cts route final gds` | the back-end stages, one database each |
| `make handoff` | GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist and SDCs in `build/handoff/` |
| `make readback` / `make readback-bad` | each hand-off view read back by a tool (`readback-sdc` for the constraints), and their bad inputs |
| `make eco-case` | the planted ECO case: one new cell against a routed pin, routed by the ECO stage's recovering route |
| `make analysis` / `make hold-cells` | the measurements of `runs/analysis-1.rst` on `build/flow`, and the hold-cell count alone |
| `make picture` | the floorplan picture of the final database |
| `make signoff` | every stage to GDS, the project's own checks, then `signoff run signoff/pavia_efe.toml` (about three hours at 8 threads; outside CI) |
| `make checks` / `make checks-bad` | the project's own checks on the routed database, and their bad inputs |
| `python3 model/selftest.py` | the model's self-test |
| `python3 tests/make_cases.py` | rewrites the bench vectors in `tests/cases/` from the model |

`runs/signoff.csv` holds the main figures of the last full run, written by `make signoff SIGNOFF_ARGS=--record`;
later runs of `make signoff` compare their figures with it. `build/` is expected to be a link to a cache folder. Each stage reruns when the content of its inputs changes.
Detailed routing and the ECO stage each take about 45 to 60 minutes and 28 GB at 8 threads, so two of them
should not run side by side on a 48 GB machine.
