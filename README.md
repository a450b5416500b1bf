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

![Routed layout, flip-flops coloured by unit](runs/route_l40_run4.png)

**Status: signed off at commit `3474cd5`.** `make signoff` in a fresh clone
of that commit, with an empty build folder, rebuilt the design from
synthesis to GDS and `signoff run` printed `SIGNOFF PASS` (fourth full pass,
`runs/route_l40_run4.rst`). The own measurements ran on the same database in
the same `make signoff`. Its last step, the hand-off views, did not exist at
that commit, so that `make signoff` still exited with a failure; the
hand-off was added afterwards and built from the same database (see Open).
RTL freeze is declared at commit `b9221fe`.

## Targets and results

Layout and sign-off figures come from the fourth full pass (`make signoff`
in a fresh clone of commit `3474cd5`, `runs/route_l40_run4.rst`); function
figures from the same `signoff` run, whose bench is that of commit
`b9221fe`. The third pass (commit `39636af`) met the IR drop and missed hold
by 0.3 ps on one endpoint.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput | 1.0 sample per cycle per polarization | 1.000 | bench `workload` (`bench_samples_per_cycle`) |
| Report latency | within one dwell, 32,768 cycles | 3,715 cycles | bench `workload` |
| Lane latency, latest pin to lag zero | at most 40 cycles | 32.93 cycles (RELEASE_DELAY 20) | bench `resets`, 20 resets |
| Lane latency spread over 20 resets | 0 | 0 | bench `resets` |
| Setup, every clock, both modes | 0 | met: +13.9 ps (`core_clk`, func, SS), +55.7 ps (shift) | `signoff` slack, fourth pass |
| Hold, both modes | 0 | met: +7.0 ps (FF), +25.3 ps (SS) | `signoff` slack, fourth pass |
| Slew, capacitance | Liberty's limits | met | `signoff` electrical |
| Static IR drop | 2% | met: VDD 1.00% (6.97 mV), VSS 0.89% (6.20 mV), at elastic-buffer SRAMs | `signoff` ir, fourth pass |
| DRC, LVS | clean | clean (LVS by tracing metal to pins; ASAP7 has no LVS deck) | `signoff` drc, lvs |
| Outline | 47,500 to 49,500 um2, aspect 1.95 to 2.05 | 49,385 um2, 1.986 | `signoff` goals |
| Power | (recorded) | 125.8 mW at TT on the workload, 76.9 mW of it in the SRAMs | `signoff` power, fourth pass |
| Tree skew and insertion | 80 ps, 350 ps at SS | `core_clk` 296.7 ps mean, 322.2 ps max, 42.9 ps skew (FF: 196.6, 217.6, 33.9 ps); lane trees at most 110.8 ps and 23.9 ps; `hclk` 132.2 ps and 10.9 ps | `tools/clock_insertion`, fourth pass |
| Gray-bus spread and delay | 150 ps, 700 ps | at most 56.9 ps and 172.7 ps over all eight buses | `tools/gray_buses.tcl`, fourth pass |
| SLVT share | at most 28% | 8.0% of cells | `tools/slvt_share.tcl`, fourth pass |
| Utilization | 50% at the start | 49.7% at the floorplan, 50.2% final | `tools/utilization.tcl`, fourth pass |
| Reset simulation, scan shift | no unknown control output; every chain | pass; 16 of 16 chains | `make measure`, fourth pass |
| Cells | 250,000 at most | 126,446 synthesized at `LAGS` = 40; 10,020 timing repair buffers after routing (19,237 in the third pass) | `signoff` size, final report |
| Coverage | 90% of lines and branches | 99.18% lines, 98.10% branches | `signoff` coverage |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | `signoff` mutants |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | `signoff`, fourth pass |

The IR analysis counts the specification's SRAM power (30 mW for the 13
macros) on top of the power the kit's Liberty gives them, so it charges
about 77 mW of SRAM power against the specification's 30 mW and is
pessimistic. The 2% limit is held under that analysis.

## Closed and open

Closed:
- Specification, interface, integration notes and review table (`doc/`),
  bit-exact reference model and generated test cases (`model/`,
  `tests/cases/`).
- Full RTL at full size (`LAGS` = 40); RTL freeze at `b9221fe`: the first
  full pass called for no RTL change. After the freeze an RTL change needs
  a reason from a report, a review or a failing test, recorded with it.
- The bench: eleven runs, all passing on the RTL and, under `gatesim`, on
  the synthesized and the routed netlists from three random starts and from
  all ones. Coverage and mutants pass their bars.
- The flow from synthesis to GDS: synthesis, floorplan, scan insertion and
  placement, clock trees, global and detailed routing, a scripted ECO stage
  on the routed database, final views and GDS, each stage saving its
  database (`flow/`).
- `SIGNOFF PASS` in the fourth full pass, from `make signoff` in a fresh
  clone of commit `3474cd5` with an empty build folder: every check passes
  in both modes at every corner, and nothing stands in `signoff/pending`.
- Static IR drop: the grid's M6 straps at 2.7 um and M7 straps and M8 pins
  at 10.8 um took the drop from 2.61% to 1.00% (`runs/grid_l40_estimate.rst`
  shows where the drop sat and the estimate that chose the grid).
- Hold buffers: 12,433 of the 13,311 at the tree stage were scan hops between
  flops on different clock trees (`runs/hold_l40_analysis.rst`). With the
  chains stitched by clock gate first, the fourth pass added 4,109 at the
  tree stage; timing repair buffers fell from 19,237 to 10,020 cells.
- `make signoff` rebuilds every stage, runs `signoff run` in full, the own
  measurements and the hand-off, and fails if any of them fails.
- The final stage extracts in a session of its own and times the SPEF per
  corner. Its setup figures equal sign-off's in both passes.
- Own measurements on the fourth pass's routed database, in the same `make
  signoff`, all passing: tree skew and insertion of all six clocks at SS and
  FF, the eight Gray buses, SLVT share, utilization, the four-state reset
  simulation and the scan shift simulation of all 16 chains.

Open:
- The `make signoff` of the fourth pass exited with a failure at its last
  step, because the hand-off target did not exist at commit `3474cd5`. The
  hand-off (`make handoff`, commit `814aa54`) was then built from that
  pass's database; the timing-model check on it is in the run record. A
  `make signoff` that runs all steps at one commit is the release run, not
  yet made.
- The flow still repairs and reports hold with both corners loaded. Port
  budgets count from the register nearest the mean clock arrival, and with
  two corners loaded that register is chosen for both at once, so the flow
  reads `scan_in` paths up to 23 ps better than sign-off. The third pass
  missed hold by 0.3 ps there (`runs/route_l40_run3.rst`); the fourth
  passed with +7.0 ps, and the final report's hold reads 2.8 ps better than
  sign-off's. A hold repair with the fast corner alone loaded read the
  third pass's miss exactly; it is not yet a stage of the flow.
- Liberty models carry no OCV and only the late clock-to-output, and
  OpenROAD's router found no access to the signal pins of the LEF abstract
  in a trial top (DRT-0073); see *Marten-CORR integration notes*.
- Release 1.0 is not made.
- The cell count is about 2.5 times the requirements' estimate at the
  smallest accepted `LAGS`; the lock's ceiling is 250,000.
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

## Using it

Tools: the machine's `signoff` command (required: it is the project's
sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator,
KLayout and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model self-test; bench, coverage and mutants under `signoff` beside the flow through global placement (not timing-driven in CI); `signoff --early` and the floorplan check on that database |
| `make model` | the reference model's self-test |
| `make cases` | regenerates `tests/cases/` from the model (generated files) |
| `make bench` | `signoff run --only lock,design,bench` |
| `make synth floorplan gpl place cts grt route eco final` | the flow stages, each saving its database under `build/flow/lags40/`; `make final` runs them all |
| `make measure` | the own measurements on `build/flow/lags40/6_final.odb` (trees, Gray buses, SLVT share, utilization, reset and scan simulations) |
| `make -j 4 handoff` | the hand-off views in `build/handoff/` from the routed database (database, GDS, DEF, netlist, LEF, SPEF, Liberty and SDC per mode and corner, Gray-bus and lane-latency tables, manifest) |
| `make -j 4 model-check` | each Liberty model against the flat routed block, within 2 ps |
| `make picture DB=... PNG=...` | the layout picture of a stage's database |
| `make signoff` | every stage, the whole `signoff run` and `make measure` on the same database; fails if any fails |

`build/` is where every stage writes; make it a link to a cache folder if you
like. A stage reruns when its inputs' content changes.

CI time: the last landing's CI took 54 minutes, 36 of them in timing-driven
placement. CI now stops after global placement and leaves out the
timing-driven passes (358 s at 6 threads against 1,981 s at 10), and runs
the bench, coverage and mutants beside synthesis and placement. A trial of
`.ci/run` in a fresh clone with an empty HOME ran the bench, coverage and
mutants in 447 s beside them and the early run in about 2 minutes; its
floorplan check then started a timing-driven placement, which commit
`fcb48d0` stops, and the check passed when run again. The time of a whole CI
run at the landing commit is not yet measured; from its parts it should be
about 16 minutes.

## Documents

- *Marten-CORR specification* (`doc/plan.rst`)
- *Marten-CORR interface* (`doc/interface.rst`)
- *Marten-CORR integration notes* (`doc/integration.rst`)
- *Marten-CORR design review* (`doc/design_review.rst`)
- Run records (`runs/`)
