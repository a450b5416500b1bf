# Marten-CORR

Marten-CORR is the PMCW range-Doppler correlator of one receive beam of a
coherent optical phased-array lidar SoC. It takes four converter lanes (X and
Y polarization, I and Q, 1.2 GS/s) on their own recovered clocks, deskews them
in two-clock SRAMs, removes the tracked carrier offset, correlates each
polarization against the transmitted code at 40 range lags, keeps sixteen
periods of sums in a ping-pong period buffer, and runs a 16-point Doppler
FFT, power detection and a lag-Doppler peak search once per dwell. Search
and track control steers the code phase and the NCO. Detections leave on an
AXI4-Stream port; registers and the code memory are on AHB-Lite.

The block is flat, in ASAP7, with a 1.2 GHz core clock, 13 SRAM macros and
about 124,000 cells at `LAGS` = 40.

![Routed layout of release 1.0, flip-flops coloured by unit](runs/release_1_0.png)

**Release 1.0 is commit `e9206ef`.** `make signoff` in a fresh clone of that
commit, with an empty build folder, rebuilt the design from synthesis to GDS
and, in the same command, `signoff run` printed `SIGNOFF PASS`, the own
measurements passed, `make handoff` wrote every hand-off view, the abstract
routed in a trial top and the timing-model check passed all four models:
`make signoff: PASS` in 4 hours 9 minutes (run record *Release 1.0, LAGS 40:
the release run*).

**Release 1.1 is commit `3706a08`**, a functional ECO on release 1.0's
routed database. One uninterrupted `make signoff` in a fresh clone of that
commit, placed beside the project's checkout so that `lock` was judged,
with an empty build folder, rebuilt release 1.0 from synthesis to GDS and
signed it off (`SIGNOFF PASS marten_corr`), routed the ECO and signed it
off (`SIGNOFF PASS marten_corr-eco1`), showed each new bench check failing
on release 1.0's RTL, and passed the own measurements on the ECO's
database, the hand-off and the model check (4 of 4 models): `make signoff:
PASS` in 5 hours 11 minutes (run record *Release 1.1: the release run*).
An earlier release run, made in steps with two fixes on the way (commits
`e02c035` and `f40e1bd`), gave the same figures but for the count of
rerouted nets (run record *Release 1.1:
the first release run, in steps*).

Signed off: the layout of release 1.0 against every check of `signoff` in
both modes (`func`, `shift`) at every corner; release 1.1's layout, the ECO on that database, against every check of `signoff` in both modes at every corner, with `[frozen]` against release 1.0 and the ECO plan's goals. Not signed off:
anything outside the block (chip-level timing, the chip's supply grid, the
SRAMs' own layouts, which the kit's macros leave empty) and the items under
*Known limitations*.

## Release 1.1

Release 1.1 is a functional ECO on release 1.0's routed database (`eco/`,
run record *ECO 1: acquisition stepping*). `make` still builds release 1.0
unchanged from `rtl/`; the ECO's sources are patches that make applies to a
copy under `build/eco1/src`.

For software:
- Every acquisition dwell searches a new code phase. An acquisition step
  (no peak over `ACQ_THRESHOLD`, or a peak with `TRACK_EN` clear) starts
  from the setting of the dwell in flight, so a whole search at
  `CODE_STEP` = `LAGS` = 40 takes 410 dwells (11.2 ms) instead of 820
  (22.4 ms). A target k windows from `CODE_PHASE_INIT` is centred at dwell
  k + 3 instead of 2k + 2 (bench figure `acquisition_dwells_to_centre`: 6
  for k = 3, 8 on release 1.0's RTL).
- `CODE_STEP` resets to 40 (`LAGS`) instead of 56, which left 16 of every
  56 samples unsearched.
- Centring, track and the step after a loss of lock behave as in release
  1.0.

For the chip: no port, pin, outline, clock tree or placed cell changes; the
hand-off views are rebuilt from the ECO's database, and no timing changes
beyond those rebuilt views. The ECO added 29 cells (none by timing repair)
and routed 83 nets again (the sign-off's goals count 91); no old cell moved (`signoff` `frozen` and goals).

### Targets and results of release 1.1

Every figure comes from release 1.1's release run, `make signoff` of
commit `3706a08` (run record *Release 1.1: the release run*), on the ECO's
database.

| Target | Limit | Result | Run |
|---|---|---|---|
| Acquisition, dwells to centre a target 3 windows out | at most k + 3 = 6 | 6 (release 1.0's RTL: 8) | bench `acquire` (`bench_acquisition_dwells_to_centre`) |
| New bench checks on release 1.0's RTL | each fails | each of the 10 fails with its own line | `make eco-bench-r10` |
| Throughput, report latency, lane latency | as release 1.0 | 1.000; 3,715 cycles; 32.93 cycles, spread 0 | bench |
| Setup, every clock, both modes | 0 | met: +22.7 ps (`core_clk`, func, SS), +55.3 ps (shift) | `signoff` slack |
| Hold, both modes | 0 | met: +7.6 ps (FF), +22.7 ps (SS) | `signoff` slack |
| Static IR drop | 2% | met: VDD 1.00% (6.97 mV), VSS 0.89% (6.20 mV) | `signoff` ir |
| DRC, LVS | clean | clean | `signoff` drc, lvs |
| Power | (recorded) | 125.8 mW at TT on the workload | `signoff` power |
| ECO size | at most 40 cells added, 150 nets rerouted, 0 cells moved | 29, 91, 0 (12 of 12 goals) | `signoff` goals, frozen |
| Tree skew and insertion | 80 ps, 350 ps at SS | `core_clk` 296.9 ps mean, 322.3 ps max, 42.5 ps skew; lane trees at most 110.8 ps and 23.8 ps; `hclk` 132.1 ps and 10.4 ps | `make measure` |
| Gray-bus spread and delay | 150 ps, 700 ps | at most 56.7 ps and 173.2 ps | `make measure` |
| SLVT share, utilization | 28%; 50% at the start | 8.0%; 49.7% at the floorplan, 50.2% final | `make measure` |
| Reset simulation, scan shift | no unknown control output; every chain | 6 of 6 judged outputs: `hreadyout`, `hresp`, `det_tvalid` and `det_tlast` from reset through one dwell, `hrdata` at the end of every read, `det_tdata` in every stream beat; `scan_out` not judged, since the RTL ties it to 0; 16 of 16 chains | `make measure` |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 in control | 99.18% lines, 98.10% branches; 29 of 30, 17 of 20 | `signoff` coverage, mutants |
| Timing models | within 2 ps of the flat block | 4 of 4 models; largest judged difference 1.0 ps | `make model-check` |
| Abstract pin access | every signal pin routed in a trial top | 371 of 371, no violation | `make handoff` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS marten_corr-eco1 | `signoff` |


## Targets and results

Every figure comes from the release run of commit `e9206ef` (run record
*Release 1.0, LAGS 40: the release run*).

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput | 1.0 sample per cycle per polarization | 1.000 | bench `workload` (`bench_samples_per_cycle`) |
| Report latency | within one dwell, 32,768 cycles | 3,715 cycles | bench `workload` |
| Lane latency, latest pin to lag zero | at most 40 cycles | 32.93 cycles (RELEASE_DELAY 20) | bench `resets`, 20 resets |
| Lane latency spread over 20 resets | 0 | 0 | bench `resets` |
| Setup, every clock, both modes | 0 | met: +13.9 ps (`core_clk`, func, SS), +55.7 ps (shift) | `signoff` slack |
| Hold, both modes | 0 | met: +7.0 ps (FF), +25.3 ps (SS) | `signoff` slack |
| Slew, capacitance | Liberty's limits | met | `signoff` electrical |
| Static IR drop | 2% | met: VDD 1.00% (6.97 mV), VSS 0.89% (6.20 mV), at elastic-buffer SRAMs | `signoff` ir |
| DRC, LVS | clean | clean (LVS by tracing metal to pins; ASAP7 has no LVS deck) | `signoff` drc, lvs |
| Outline | 47,500 to 49,500 um2, aspect 1.95 to 2.05 | 49,385 um2, 1.986 | `signoff` goals |
| Power | (recorded) | 125.8 mW at TT on the workload, 76.9 mW of it in the SRAMs | `signoff` power |
| Tree skew and insertion | 80 ps, 350 ps at SS | `core_clk` 296.7 ps mean, 322.2 ps max, 42.9 ps skew (FF: 196.6, 217.6, 33.9 ps); lane trees at most 110.8 ps and 23.9 ps; `hclk` 132.2 ps and 10.9 ps | `tools/clock_insertion` |
| Gray-bus spread and delay | 150 ps, 700 ps | at most 56.9 ps and 172.7 ps over all eight buses | `tools/gray_buses.tcl` |
| SLVT share | at most 28% | 8.0% of cells | `tools/slvt_share.tcl` |
| Utilization | 50% at the start | 49.7% at the floorplan, 50.2% final | `tools/utilization.tcl` |
| Reset simulation, scan shift | no unknown control output; every chain | pass; 16 of 16 chains | `make measure` |
| Cells | 250,000 at most | 126,446 synthesized at `LAGS` = 40; 10,020 timing repair buffers after routing | `signoff` size, final report |
| Coverage | 90% of lines and branches | 99.18% lines, 98.10% branches | `signoff` coverage |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | `signoff` mutants |
| Timing models | within 2 ps of the flat block | 4 of 4 models; largest judged difference 0.7 ps | `make model-check` |
| Abstract pin access | every signal pin routed in a trial top | 371 of 371, no violation | `tools/abstract_access.tcl` in `make handoff` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | `signoff` |

The IR analysis counts the specification's SRAM power (30 mW for the 13
macros) on top of the power the kit's Liberty gives them, so it charges
about 77 mW of SRAM power against the specification's 30 mW and is
pessimistic. The 2% limit is held under that analysis.

## Release 1.0

`make signoff` writes the hand-off into `build/handoff/` (none of it is
committed; a clean checkout rebuilds it), and *Marten-CORR integration
notes* describes it for the chip:

- `marten_corr.odb`, `marten_corr.gds`, `marten_corr.def`, `marten_corr.v`:
  routed database, layout, DEF and final netlist;
- `marten_corr_slow.spef`, `marten_corr_fast.spef`: parasitics per corner
  (one set of extraction rules in ASAP7, so the same file);
- `marten_corr.lef`: abstract, signal pins on M4 and M5, supplies on M8;
- `marten_corr_{func,shift}_{slow,fast}.lib` and `.sdc`: Liberty timing
  models and chip-level constraints per mode and corner;
- `gray_buses.csv`, `lane_latency.csv`: Gray-bus and lane-latency tables;
- `MANIFEST`: size, sha256 and source commit of each file.

Known limitations:
- Four mutants survive. Each changes no output under in-spec inputs:
  - the FFT's Y write term (4): polarity and valid flags leave the pipeline
    together, except during a reset, when nothing reaches an output;
  - the lane write address while the write enable is low (90);
  - a spurious read load right after reset (94), before any sample is valid;
  - the X-even queue shifting on odd slots (110), whose stale entries are
    overwritten before they are read.

  This was shown by reading the RTL and running each mutant through every
  bench run. No proof was made.
- The `rtl` check passes with a list of registers that synthesis merged or
  removed (`[[retimed]]` in the sign-off configuration); what they feed
  rests on random runs there, not on a proof.
- The IR analysis is pessimistic in the SRAMs: it charges about 77 mW of
  SRAM power against the specification's 30 mW (see above).
- The SRAMs are the kit's fakeram and fakeregfile macros: abstract, Liberty
  at a typical corner only (sign-off derates them 10%) and no layout, so the
  GDS holds empty SRAM cells.
- The flow repairs hold with both corners loaded, so its own repair reads
  `scan_in` port paths up to 23 ps better than sign-off. The final stage
  now reports hold with the fast corner alone, and that report equals
  sign-off's; hold margin at FF is 7.0 ps.
- The Liberty models carry no OCV and only the late clock-to-output; their
  reset arcs include the synchronizer's clock latency (reported, not
  judged, by the model check).
- The cell count is about 2.5 times the requirements' estimate at the
  smallest accepted `LAGS`; the lock's ceiling is 250,000.

Not run: timing of the block inside a chip (flat or with the models), a
supply connection from a chip grid (the IR analysis feeds the M8 pins
directly), dynamic IR drop and electromigration (ASAP7 has no current
limits), ATPG and fault coverage (only the shift of all 16 chains is
simulated), and an LVS against a foundry deck (ASAP7 has none; `signoff`
traces metal to pins).

## Closed and open

Closed:
- Specification, interface, integration notes and review table (`doc/`),
  bit-exact reference model and generated test cases (`model/`,
  `tests/cases/`).
- Full RTL at full size (`LAGS` = 40); RTL freeze at `b9221fe`: the first
  full pass called for no RTL change. After the freeze an RTL change needs
  a reason from a report, a review or a failing test, recorded with it.
- The bench of release 1.0: eleven runs, all passing on the RTL and, under `gatesim`, on
  the synthesized and the routed netlists from three random starts and from
  all ones. Coverage and mutants pass their bars.
- The flow from synthesis to GDS: synthesis, floorplan, scan insertion and
  placement, clock trees, global and detailed routing, a scripted ECO stage
  on the routed database, final views and GDS, each stage saving its
  database (`flow/`).
- Static IR drop: the grid's M6 straps at 2.7 um and M7 straps and M8 pins
  at 10.8 um took the drop from 2.61% to 1.00% (run record *Power grid for
  the IR drop, LAGS 40: where the drop sits* shows where the drop sat and
  the estimate that chose the grid).
- Hold buffers: 12,433 of the 13,311 at the tree stage were scan hops between
  flops on different clock trees (run record *Hold buffers, LAGS 40: where
  the tree stage's 13,311 came from*). With the
  chains stitched by clock gate first, the tree stage adds 4,109; timing
  repair buffers fell from 19,237 to 10,020 cells.
- The final stage extracts in a session of its own and times the SPEF per
  corner; its setup figures equal sign-off's, and its fast-corner hold
  report, one session a mode with the fast corner alone, equals sign-off's.
- `make signoff` rebuilds every stage, runs `signoff run` in full, the own
  measurements, the hand-off and the timing-model check, and fails if any
  of them fails.
- The hand-off (`make handoff`) and its timing-model check; the abstract
  routes in a trial top.
- Release 1.0 (commit `e9206ef`): one `make signoff` from a clean checkout,
  with `SIGNOFF PASS`, the own measurements, the whole hand-off and the
  timing-model check.

- Release 1.1's sources: the RTL, model, case and testbench patches in
  `eco/`, with the bench's new checks passing on the patched RTL (20 of 20
  bench items, `acquisition_dwells_to_centre` 6) and failing on release
  1.0's, and the specification, register table and review rows E1 to E4.
- The ECO stage as a script on release 1.0's routed database, its
  sign-off configuration (`signoff/marten_corr_eco1.toml`, with `[frozen]`
  against release 1.0 and the ECO plan's goals) and `make signoff` running
  both sign-offs, the measurements and the hand-off of the ECO.
- Each own check seen to fail once on a planted fault (run record *Own
  checks on planted faults*); six of the faults are `[[fault]]` entries of
  the release 1.1 configuration.
- Release 1.1 (commit `3706a08`): one uninterrupted `make signoff` from a
  clean checkout beside the project's checkout: `SIGNOFF PASS marten_corr`
  with the lock judged, `SIGNOFF PASS marten_corr-eco1`, the ECO's bench
  checks failing on release 1.0's RTL (`make eco-bench-r10`), and the own
  measurements, the hand-off and the model check on the ECO's database.
- The four-state reset simulation loads the code memory, reads over AHB
  and runs one dwell, so that each of its six judged outputs can fail. Its
  `hrdata`, `det_tdata` and `det_tvalid` items were seen to fail on planted
  faults (run record *Own checks on planted faults*).

Open:
- Release 1.0 rebuilt on this machine routes slightly differently from
  release 1.0's release record, made on another machine (setup +22.7 ps
  against +13.9 ps, 686,350 um of wire against 686,395); both release 1.1
  runs on this machine gave the same layout. The cause was not looked for.
- The ECO's sign-off counts 91 rerouted nets in the release run where the
  first release run's counted 83; the ECO stage names 83 nets in both. Not
  looked into; both are under the plan's 150.
- The ECO stage (`eco/acq_step.tcl`) still names five select nets like the
  gates that drive them; `eco/net_names.tcl` renames them before the final
  steps, so the stage's database keeps the names and only the views differ.
- The known limitations and the checks not run, listed under *Release
  1.0*, stand for both releases.

## Using it

Tools: the machine's `signoff` command (required: it is the project's
sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator,
KLayout and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model self-test; bench, coverage and mutants under `signoff`, then the ECO's bench on the patched copy, beside the flow through global placement (not timing-driven in CI); `signoff --early` and the floorplan check on that database |
| `make model` | the reference model's self-test |
| `make cases` | regenerates `tests/cases/` from the model (generated files) |
| `make bench` | `signoff run --only lock,design,bench` |
| `make synth floorplan gpl place cts grt route eco final` | the flow stages, each saving its database under `build/flow/lags40/`; `make final` runs them all |
| `make measure` | the own measurements on `build/flow/lags40/6_final.odb`, or on `DB=...` (trees, Gray buses, SLVT share, utilization, reset and scan simulations; `RESET_SIM_RTL=...` for a patched RTL) |
| `make -j 4 handoff` | the hand-off views in `build/handoff/` from the routed database (database, GDS, DEF, netlist, LEF, SPEF, Liberty and SDC per mode and corner, Gray-bus and lane-latency tables, manifest), and the abstract's routing in a trial top |
| `make -j 4 model-check` | each Liberty model against the flat routed block, within 2 ps |
| `make picture DB=... PNG=...` | the layout picture of a stage's database |
| `make eco-src`, `make eco-synth`, `make eco` | the patched copy of the sources, its synthesis, and the ECO stage with release 1.0's final steps into `build/eco1/stage/` |
| `make eco-paths DB=... SPEF=...`, `make eco-picture PNG=...` | setup at SS and hold at FF of the changed paths; the picture of the ECO's area |
| `make eco-bench-r10` | the ECO's bench on release 1.0's RTL; passes only if each new check fails there |
| `make signoff` | release 1.0's stages, then the ECO; then side by side release 1.0's `signoff run`, the ECO's `signoff run` followed by `make eco-bench-r10`, and `make measure`, `make handoff` and `make model-check` on the ECO's database (logs in `build/signoff/logs/`); fails if any fails |

`build/` is where every stage writes; make it a link to a cache folder if you
like. A stage reruns when its inputs' content changes.

A trial of `.ci/run` in a fresh clone of commit `7247a58` (release 1.1
signed off), with an empty HOME and the machine otherwise idle, passed in
1,276 s. A trial of `.ci/run` in a fresh clone of commit `1c2394f` (the ECO's
fallback RTL), with an empty HOME and at the lowest scheduling priority,
passed in 1,323 s while the release run's global placement shared the
machine; one of commit `5e631d7` (the ECO's bench added) passed in 1,153 s
while an ECO stage shared the machine.

CI time: the landing of commit `d28f819` ran `.ci/run` in 1,037 s (17
minutes; that of `33080bf` took 899 s): the bench, coverage and mutants at
8 threads beside synthesis and global placement at 6 threads (not
timing-driven), then `signoff --early` and the floorplan check on that
database. A run of `.ci/run` in a fresh
clone of commit `dc7bc2a`, with an empty HOME and the machine otherwise
idle, passed in 1,059 s; one in a fresh clone of the release commit
`e9206ef` passed in 1,193 s while a release run's global placement shared
the machine.

`make signoff` of release 1.1 took 5 hours 11 minutes on 15 cores in its
release run: 2 hours 54 minutes to release 1.0's GDS, 1 hour for the ECO's
synthesis, stage and final steps, then 77 minutes in which release 1.0's
`signoff run` (63 minutes), the ECO's `signoff run` and bench on release
1.0's RTL (69 minutes) and the measurements, hand-off and model check
(about 50 minutes) ran side by side; used memory then peaked at 45.3 GB of
47. Release 1.0's took about 4 hours.

## Documents

- *Marten-CORR specification* (`doc/plan.rst`)
- *Marten-CORR interface* (`doc/interface.rst`)
- *Marten-CORR integration notes* (`doc/integration.rst`)
- *Marten-CORR design review* (`doc/design_review.rst`)
- Run records (`runs/`)
