# Pavia-EFE

Pavia-EFE is an importance-sampling error-floor emulation engine for one rate-15/16 quasi-cyclic LDPC code
(2,048 bits, 4 x 64 circulants of size 32). Three Tausworthe noise generators with an inverse-CDF Gaussian
stage feed a bias injector that pushes the noise toward error on the bits of a trapping set. A 32-lane layered
offset min-sum decoder decodes each frame, and each failing frame adds its likelihood weight to a 96-bit
accumulator and is reported as a 64-bit record and a 2,048-bit error pattern. The block is hardened flat on
ASAP7 as `pavia_efe`, with a 1.0 GHz core clock at SS, 0.63 V, 100 C, ten SRAM macros and an APB register port.

![floorplan of release 1.3](runs/release-1.3.png)

The picture is the floorplan of release 1.3, drawn without wires by `make picture` from the final database: the
ten SRAMs along the north edge (the set table `u_tset` in the south-east), the 32 lane register bands under them,
the units' regions and the pin edges. The units of logic cells without a hierarchical name are inferred from their
neighbours.

**Status: release 1.3, signed off; every requirement target and release 1.1's hold-buffer target met.**
Release 1.3 is a new layout of the RTL of commit `745d0e6` (release 1.2's) with a changed clock tree stage
(commit `c465faf`): each clock gate of more than 300 registers is cloned by groups of about 240 registers before
the tree is built, and each SRAM clock pin clocked less than 65 ps before the median register is fed one tree level
higher. Both changes follow from the measurements of release 1.2's database (`runs/analysis-2.rst`) and were judged
at global route (`runs/hold-6.rst`). The functional-only hold cells fell from 3,596 to 2,792 (46.4% of release
1.0's, target at most 3,008), and setup at SS rose from +43.3 to +58.8 ps. Its sign-off run is signoff-11: `make
signoff` in a fresh clone of commit `d66e8d5` with an empty build folder, at the Makefile's 8 threads, with nothing
copied in, rebuilt every stage from synthesis to GDS, the ECO stage included, and gave SIGNOFF PASS with the
project's own checks passing and nothing pending; `signoff run --release` passed on that build folder
(`runs/release-1.3.rst`). The timing models, LEF, GDS, netlist, SPEF and constraints were written from that run's
database by `make handoff` and read back by `make readback`. Routed figures below are from run signoff-11 unless a
row names another run; bench figures are from commit `7856582`.

| release | commit | run | what it is |
|---|---|---|---|
| 1.0 | `3daa386` | signoff-4 | first signed-off layout |
| 1.0.1 | `aa1a490` | signoff-5 | release 1.0's layout with hand-off constraints that load without the sign-off install; buildable from its commit |
| 1.1 | `8f4553e` | signoff-6 | hold buffers cut at their cause, core one step of eight rows lower; functional-only hold class missed |
| 1.1.1 | `d708abd` | signoff-7 | release 1.1 with the SRAM clock fed one tree level higher; every hold class at most half of release 1.0's |
| 1.1.2 | `4a05c16` | signoff-8 | release 1.1.1's layout with early and late timing models at each corner and supply pins in them |
| 1.2 | `db437e0` | signoff-9 | new layout of the RTL mended at `745d0e6` (stop, core reset and COMMAND strobe faults); functional-only hold class missed |
| 1.3 | `d66e8d5` | signoff-11 | release 1.2's RTL with wide clock gates cloned and SRAM clock pins fed by arrival; every hold class at most half of release 1.0's |

| target | required | measured | source |
|---|---|---|---|
| core clock setup | 1.0 GHz, 30 ps uncertainty, 5% OCV | +58.8 ps SS, +213.0 ps TT, +284.2 ps FF; TNS 0 | signoff-11 |
| core clock hold | 10 ps uncertainty | +13.2 ps SS, +14.1 ps TT, +8.2 ps FF; shift mode the same | signoff-11 |
| APB clock | 100 MHz, asynchronous, 300 ps uncertainty | no miss on pclk paths | signoff-11 |
| layer time | at most 74 cycles | 71 cycles (`bench_layer_cycles`) | bench, workload run |
| frame time | max(ceil(2048/G), 296 I + 80) | 0 cycles over (`bench_frame_excess_cycles`) | bench, workload run |
| bit-exact results | records, beats, counters, accumulator equal the model | all 11 bench runs pass on the RTL, the synthesized and the final netlist; the stops run at G = 6 on the RTL | signoff-11 bench, gatesim; `make bench-g6` |
| SLVT share | at most 32% of cells | 0.19% of 62,470 | `make check-slvt`, signoff-11 |
| utilization | 54% routed | 53.12% | `make check-outline`, signoff-11 |
| outline | about 2:1, long edge south; die at most 26,800 um2 | core 221.4 x 110.16 um (2.01), die 25,840 um2 | `make check-outline`, signoff-11 |
| pins | south streams in hub order, APB, clocks, resets and scan west | pass | `make check-pins`, signoff-11 |
| bit slices | every scripted lane register in its band | pass, 7,866 registers | `make check-slices`, signoff-11 |
| routing layers | signals on M1 to M7 | no router, DRC or LVS marker | signoff-11 |
| static IR drop | 2.5% per rail | VDD 1.43%, VSS 2.03% at 71.5 mW (TT, workload) | signoff-11 |
| placed cells | about 50,000 (ceiling 100,000) | 62,470 routed with 3,061 hold buffers, 57,931 synthesized, G = 3 (specification, Size) | signoff-11 |
| hold buffers (target of release 1.1) | at most half of release 1.0's by class, as cells and area | met: functional only 2,792 (46.4%, at most 3,008); scan only 268 (7.9%), both 1 (0.1%), total 3,061 (28.2%) | `make hold-cells`, signoff-11 |
| clock tree | port skew within 50 ps | port skew 30.2 ps SS; clk skew over the flops 78.5 ps | signoff-11 |
| clock slew | 60 ps at TT | 50.9 ps | signoff-11 |
| data slew | 320 ps | 300.8 ps at SS | signoff-11 |
| TT power | report against release 1.0 | 71.55 mW (clock 6.12, internal 62.80, switching 7.37, leakage 1.38), release 1.0 72.83 mW | signoff-11, signoff-4 |

## What is closed and what is open

Closed:

- Specification (`doc/spec.rst`, with the floorplan and power grid), interface (`doc/interface.rst`), design review
  (`doc/design_review.rst`) and integration notes (`doc/integration.rst`, with the chip grid's connection points).
- The bit-exact Python model (`model/`), with its self-test and the generator of the two ROM tables.
- The RTL at full size, 3 generators (`rtl/`), frozen at commit `5e4897a` (`runs/rtl-freeze.rst`) and changed once
  since, at commit `745d0e6`, to mend four faults at a stop, at a core reset and on COMMAND strobes, and the
  self-checking testbench (`tb/`) with its vectors from the model (`tests/cases/`), which has a test for each of the
  four that fails on the RTL before the change (`runs/bench-5.rst`). Mutants and coverage pass and run in CI.
- Mode constraints and the flow from synthesis to GDS: scan stitching (seven chains on `clk`, one on `pclk`, stitched
  again by clock leaf net after the clock tree), clock trees, global and detailed routing, the scripted ECO stage,
  fill, GDS and hand-off views.
- The project's own checks (`make checks`): SLVT share, outline and utilization, pins, slices, the four-state reset
  simulation and the scan shift simulation, each seen to fail on its bad inputs (`make checks-bad`, release 1.3).
- SIGNOFF PASS from a clean checkout for releases 1.0 (signoff-4), 1.0.1 (signoff-5), 1.1 (signoff-6), 1.1.1
  (signoff-7), 1.1.2 (signoff-8) and 1.3 (signoff-11), each in a fresh clone with an empty build folder, and for
  release 1.2 (signoff-9) in this repository's checkout with no uncommitted file and a build folder that began
  empty.
- Hand-off views written from the final database (`make handoff`) and read back by tools (`make readback`): the LEF
  in OpenROAD against the routed database, the GDS in KLayout, the netlist's ports against the LEF and Liberty, each
  corner's pair of timing models in OpenSTA against the netlist with its SPEF, and the written constraints in
  OpenSTA without the sign-off install at SS and FF against the source modes (`make readback-sdc`). Every read-back
  fails on its bad inputs (`make readback-bad`, 30 cases, release 1.3).
- Timing models that are safe at the chip (release 1.1.2): an early and a late model at each corner, measured on the
  block with its derates in place (`flow/handoff_arcs.tcl`) and written by `scripts/handoff/liberty_pair.py`, with
  clock-to-output tables over the clock pin's transition and the output load, setup and hold tables over the clock
  pin's transition, and VDD and VSS as `pg_pin` groups with the corner's `voltage_map`. The chip times the model's
  cell with a derate of 1.0 (integration notes, Timing models). The Liberty read-back times each pair that way and
  bounds every arc by its table interpolation, derived in `scripts/readback/liberty_compare.py`; an optimistic arc
  fails at any size over 1 ps; pins and supply pins are held to the LEF's.
- The hand-off sessions, the Liberty read-back's netlist session and `make analysis`'s stage sessions read the
  constraints after the parasitics, so that each port delay's reference register is picked on extracted wires as at
  sign-off. The path from `scan_in[6]` to the first chain flop's `SI`, which `make analysis` timed at -1.7 ps at FF
  on release 1.1.1, now times at +3.31 ps, as at sign-off (`runs/release-1.1.2.rst`, Measurements).
- The ECO stage's detailed route recovers from a lost pin access point (DRT-1231) by rerouting the nets around the
  pin in up to three passes, and fails on markers left after the whole-block route (`flow/eco_route.tcl`, run eco-8).
- Measurements on the release 1.0 database (`runs/analysis-1.rst`, `make analysis`), which named the causes of the
  hold buffers.
- Release 1.1 (`runs/release-1.1.rst`): the SRAM clock pins on a `BUFx12f` fed two levels above the leaf buffer,
  so that the macros are clocked before their flops; the scan chains stitched again by leaf net after the tree
  (`flow/scan_order.tcl`); hold repaired in a functional and a scan pass with margins from the measured loss; the
  core one step of eight rows lower, since the block would otherwise have routed under 53% (runs hold-1 to hold-4,
  `runs/hold-1.rst`). Setup at SS went from +24.8 to +74.6 ps and wire length fell by 23%.
- Release 1.1.1 (`runs/release-1.1.1.rst`): the SRAM clock pins fed three levels above the leaf buffer (run
  hold-5), which brings the functional-only hold cells to 2,604 (43.3% of release 1.0's) and the hold cells in all
  to 2,906 (26.8%), with +78.7 ps of setup at SS and +3.3 ps of hold at FF. The routed cells by kind are counted by
  `make cell-kinds` (its bad inputs by `make cell-kinds-bad`), which corrects the table first given for release 1.1.
- Release 1.2 (`runs/release-1.2.rst`): the layout of the mended RTL with release 1.1.2's flow, constraints and
  limits, +43.3 ps of setup at SS and +5.9 ps of hold at FF, and its hand-off views read back with no failure.
- Measurements on the release 1.2 database (`runs/analysis-2.rst`, `make analysis`), which named why its
  functional-only hold cells rose: the tree builder balanced every branch to a 1,920-register clock gate and
  overshot, and five SRAMs were clocked only 33 to 51 ps before the median register.
- Measurements on the release 1.3 database (`runs/analysis-3.rst`, `make analysis`), which named why its failure
  unit's flop-to-flop hold cells and those behind the trapping-set macro rose.
- Release 1.3 (`runs/release-1.3.rst`): wide clock gates cloned and SRAM clock pins fed by arrival (runs hold-6 to
  hold-8, `runs/hold-6.rst`), which brings the functional-only hold cells to 2,792 (46.4% of release 1.0's) and the
  hold cells in all to 3,061 (28.2%), with +58.8 ps of setup at SS and +8.2 ps of hold at FF.

Open:

- The timing models' setup and hold tables are over the clock pin's transition only, taken at the constraints'
  ideal data-input transition; a slower data transition at the chip lengthens the block's first stage, which the
  tables do not hold. Releases up to 1.1.1 shipped single-arc models whose early clock-to-output was up to 166.3 ps
  late, and which, with the chip's derate, were optimistic for setup by up to 35.5 ps and for hold by up to
  22.9 ps at SS (integration notes, Known limits; `runs/release-1.1.2.rst`).
- The macros' timing views are typical only, so paths through them are estimates at SS and FF, and their power
  is what Liberty states.
- The DRC deck runs on a sample of the die's 10 um windows; the rest of the die was not checked.
- The ECO stage's recovery passes have still not run on a real change. Run eco-9 planted forty unpadded cells
  against routed D pins in the densest lane slice, and replayed the ECO stage's hold repair at 12 ps without free
  sites (451 cells); both routed clean in their first pass (1,106 and 1,653 s), as did the ECO stages of releases
  1.1 to 1.1.2, and no screened planting left a pin without an access point. A forced case, a routed D pin under an M1 obstruction,
  routed clean too. A second forced case (the obstruction on M1, V1 and M2 around the pin) left two markers against
  a kept clock wire after its first pass (1,827 s) and went on to the whole-block route, which was still running at
  this landing. The local recovery passes and the whole-block route's end therefore have no measured times,
  markers or slack (`runs/eco-9.rst`). The planted cases (`make eco-case*`) ran at commit `3913036` on release
  1.1.1's layout and were not run on release 1.2's or 1.3's. The ECO stages of releases 1.2 (361 hold buffers) and
  1.3 (155) also routed clean in their first pass (2,774 and 2,739 s).
- The flow's stage sessions still read the constraints before the parasitics, so each port delay's reference
  register is picked on estimated wires and can arrive some ps away from sign-off's. Releases 1.2 and 1.3 kept the
  order, since their changes were limited to the four RTL faults and to the clock tree stage.
- Two groups of hold cells rose in release 1.3 against release 1.2 and are traced but not mended (`make analysis`,
  `runs/analysis-3.rst`). The failure unit's flop-to-flop cells (738 to 1,060) stand on plain register copies into
  the 288 registers of the clock gate `_93001_`, which the tree now clocks 4 to 17 ps after the registers that load
  them at FF (means by register group), where release 1.2 clocked them from 8 ps before to 3 ps after. The 101 cells
  on paths from SRAM outputs stand behind the trapping-set macro, whose clock pin the clock tree stage now hangs one
  buffer below the root, since its walk of three buffers above the nearest leaf counts the tree builder's delay
  buffers; its read data then bind hold at SS (+13.8 ps). The margin to the hold-cell target is 216 cells.
- CI (`make ci`) took 1,988 s at the landing of commit `d66e8d5`, and a local run of `.ci/run` on a fresh clone of
  commit `a06b292` took 28 min 28 s, over the aim of 20 minutes; its longest part is synthesis and placement in
  `ci-flow`. Not changed.

## Testbench

`tb/pavia_efe_tb.sv` is written from the specification and compares every record (all fields but the stamp),
capture beat, counter and the accumulator with vectors that `tests/make_cases.py` writes from the model. Its eleven
runs take about 10.5 s of simulation together in sign-off's bench.

| run | what it covers |
|---|---|
| workload | sustained workload with 1, 2 and 16 iterations mixed, a record for every frame; prints `layer_cycles` and `frame_excess_cycles`; the power run |
| stalls (seeds 1, 2) | frames failing at limit 1, set range wrapping, random and long stalls on both output streams, a load packet held during the run |
| load | run request in mid-packet, a 260-beat packet, a short packet, snapshot during the run |
| restart | stop, reconfigure and restart against a fresh run, restart requested before idle, writes refused while busy |
| config | reset values, refused and unlisted accesses, byte strobes, writes right after RUN is set and cleared, snapshots and clear during a run; COMMAND writes with `pstrb[0]` low, idle and with a command pending |
| reset_core | core resets cutting a load packet, with stalled streams, with an APB read in flight, of 3.2 and 2.6 ns with commands in flight; a load beat in the first cycle after release |
| reset_apb | APB reset during a 16-iteration frame and in mid-transfer, 3 ns APB resets with commands in flight, an access right after release |
| limits | frames that all fail at limit 16, frames held on a four-bit near-codeword, frames that never fail |
| noisy | frames with hundreds of errors at limits 1 and 16, so every capture bit is seen as a one |
| reset_reads | a read of each SNAP register in the first and in the second `pclk` cycle after `rst_n` falls, at 14 phases and widths from 2.4 to 160 ns; STATUS read back to back through core resets of 1 and 200 ns after a SNAPSHOT, a CLEAR or both |
| stops (`make bench-g6` only) | at six generators: FRAME_LIMIT runs of 2 to 6 one-iteration frames, each followed by a run of clean frames; CTRL.RUN cleared from 3 cycles before to 8 cycles after the start of frame 2 or 3 |

The ten earlier runs are kept as they were up to their last check, and new checks go into new runs or after a run's
last check, because the mutants that the bench catches depend on them. `signoff run --only mutants` catches 30 of 30
mutants over all modules and 20 of 20 in control logic, and coverage reaches 98.8% of lines and 97.3% of branches
(eleven runs, RTL of commit `745d0e6`). The loader FIFO holds words of a frame as it starts only where generation
outpaces the decoder, so `make bench-g6` builds the bench on a copy of the RTL with `NUM_GENERATORS` at 6 and runs the
stops run there, with vectors that `tests/make_cases.py` writes for six generators. CI runs it. The noisy run's
third case, `noisy_tail`, carries a biased sample from octave 33 of generator 2, so that stream B and the high
leading-zero counts are reached, and the model check fails if a change of the vectors loses that sample. The stall
mutant of the inverse-CDF pipeline is caught only because the noisy run's seed makes the sample held at a stall change
its rounded value, so that test depends on the generator count, the FIFO depth and the seed.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off command), OpenROAD-flow-scripts with
OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout, and Python 3 with NumPy. The design is
flat, so sign-off's timing of the one level is the flat timing and no separate flat run exists.

## Use

| command | what it does |
|---|---|
| `make ci` | the CI test command: model self-test and table check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through detailed placement with its checks, `signoff run --early` on the placed database, and `make bench-g6` |
| `make bench-g6` | the stops run of the testbench on a build copy of the RTL with `NUM_GENERATORS` at 6, against the model's vectors for six generators |
| `make place` | synthesis and the physical stages through detailed placement, one database a stage under `build/flow/` |
| `make report` | placed timing, slack by unit, congestion and the layout picture |
| `make stitch cts route final gds` | the back-end stages, one database each |
| `make handoff` | GDS, LEF, early and late Liberty and SPEF at SS, TT and FF, netlist and SDCs in `build/handoff/` |
| `make readback` / `make readback-bad` | each hand-off view read back by a tool (`readback-sdc` for the constraints), and their bad inputs |
| `make eco-case` / `eco-case-recovery` / `eco-case-round` / `eco-case-blocked` | planted ECO cases routed by the ECO stage's recovering route: one new cell against a routed pin, forty unpadded cells against routed D pins, the ECO stage's hold repair at 12 ps legalized without free sites, and a D pin under an M1 obstruction (`runs/eco-9.rst`; run at commit `3913036` on release 1.1.1's layout) |
| `make analysis` / `make hold-cells` | the measurements of `runs/analysis-1.rst` to `runs/analysis-3.rst` on `build/flow`, and the hold-cell count alone |
| `make cell-kinds` / `make cell-kinds-bad` | the routed cells of the final database by kind (specification, Size), and its bad inputs |
| `make picture` | the floorplan picture of the final database |
| `make signoff` | every stage to GDS, the project's own checks, then `signoff run signoff/pavia_efe.toml` (from an empty build folder at 8 threads, release 1.3: 3 h 23 min to GDS and 37 min for the checks and sign-off; outside CI) |
| `make checks` / `make checks-bad` | the project's own checks on the routed database, and their bad inputs |
| `python3 model/selftest.py` | the model's self-test |
| `python3 tests/make_cases.py` | rewrites the bench vectors in `tests/cases/` from the model |

`runs/signoff.csv` holds the main figures of the last full run, written by `make signoff SIGNOFF_ARGS=--record`;
later runs of `make signoff` compare their figures with it. `build/` is expected to be a link to a cache folder. Each stage reruns when the content of its inputs changes.
Detailed routing and the ECO stage took 98 and 53 minutes at 8 threads in release 1.3's run signoff-11, 101 and 51 in release 1.2, beside testbench builds (40 and 25
in release 1.1.2, 47 and 26 in release 1.1.1, 38 and 21
in release 1.1, 45 to 60 each in release 1.0), at 26 and 27 GB, so two of them should not run side by side on a 48 GB
machine. A timing-model session of `make handoff` takes about 17 minutes at 4 threads, 13 of them measuring the arcs; `make -j3 handoff` took 27 minutes at 4 threads in run signoff-11.
