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

**Status: not signed off.** The full design is routed to a GDS and has had
three whole `signoff` runs. In the third (`runs/route_l40_run3.rst`, commit
`39636af`, made with `make signoff` from a fresh clone) every check passes
but slack: one hold endpoint at FF, `scan_in[3]` into a lag cell's scan
input, misses by 0.3 ps in both modes. The IR drop, the last open item of the
second pass, is met with a denser grid. A fourth pass with the scan chains
regrouped by clock gate (`runs/route_l40_run4.rst`) is recorded beside it.
Open items stand in `signoff/pending`. RTL freeze is declared at commit
`b9221fe`.

## Targets and results

Layout and sign-off figures come from the third full pass, `make signoff`
in a fresh clone of commit `39636af` (resumed once at the ECO stage after a
Makefile fix, see the run record); function figures from the same `signoff`
run, whose bench is that of commit `b9221fe`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput | 1.0 sample per cycle per polarization | 1.000 | bench `workload` (`bench_samples_per_cycle`) |
| Report latency | within one dwell, 32,768 cycles | 3,715 cycles | bench `workload` |
| Lane latency, latest pin to lag zero | at most 40 cycles | 32.93 cycles (RELEASE_DELAY 20) | bench `resets`, 20 resets |
| Lane latency spread over 20 resets | 0 | 0 | bench `resets` |
| Setup, every clock, both modes | 0 | met: +26.3 ps (`core_clk`, func, SS) | `signoff` slack, third pass |
| Hold, both modes | 0 | not met: -0.3 ps at FF on one endpoint (`scan_in[3]`); +6.2 ps at SS | `signoff` slack, third pass |
| Slew, capacitance | Liberty's limits | met | `signoff` electrical |
| Static IR drop | 2% | met: VDD 1.00% (6.97 mV), VSS 0.89% (6.20 mV), at elastic-buffer SRAMs | `signoff` ir, third pass |
| DRC, LVS | clean | clean (LVS by tracing metal to pins; ASAP7 has no LVS deck) | `signoff` drc, lvs |
| Outline | 47,500 to 49,500 um2, aspect 1.95 to 2.05 | 49,385 um2, 1.986 | `signoff` goals |
| Power | (recorded) | 126 mW at TT on the workload, 77 mW of it in the SRAMs | `signoff` power |
| Tree skew and insertion | 80 ps, 350 ps at SS | `core_clk` 300.1 ps mean, 324.1 ps max, 40.8 ps skew; lane trees at most 110.1 ps and 22.1 ps; `hclk` 132.3 ps and 12.0 ps | `tools/clock_trees.tcl`, third pass |
| Gray-bus spread and delay | 150 ps, 700 ps | at most 69.6 ps and 188.1 ps over all eight buses | `tools/gray_buses.tcl`, third pass |
| SLVT share | at most 28% | 7.4% of cells | `tools/slvt_share.tcl`, third pass |
| Utilization | 50% at the start | 49.7% at the floorplan, 51.6% final | `tools/utilization.tcl`, third pass |
| Reset simulation, scan shift | no unknown control output; every chain | pass; 16 of 16 chains | `make measure`, third pass |
| Cells | 250,000 at most | 126,446 synthesized at `LAGS` = 40 | `signoff` size |
| Coverage | 90% of lines and branches | 99.18% lines, 98.10% branches | `signoff` coverage |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | `signoff` mutants |
| Sign-off | SIGNOFF PASS | not reached: slack (hold) open | `signoff`, third pass |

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
- In the whole `signoff` run of the third pass every check but slack
  passes: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
  structure, crossings, placement, macros, grid, routing, drc, lvs, power,
  ir, corners, parasitics, clocks, electrical, sdc, constrained, exceptions
  and goals.
- Static IR drop: the grid's M6 straps at 2.7 um and M7 straps and M8 pins
  at 10.8 um took the drop from 2.61% to 1.00% (`runs/grid_l40_estimate.rst`
  shows where the drop sat and the estimate that chose the grid).
- `make signoff` rebuilds every stage, runs `signoff run` in full and then
  the own measurements on the same database, and fails if any of them fails.
- The final stage extracts in a session of its own and times the SPEF per
  corner. Its setup figures equal sign-off's (+26.3 ps func, +39.8 ps shift).
- Own measurements on the third pass's routed database, all passing: tree
  skew and insertion of all six clocks, the eight Gray buses, SLVT share,
  utilization, the four-state reset simulation and the scan shift
  simulation of all 16 chains.

Open:
- slack (in `signoff/pending`): hold at FF misses by 0.3 ps on
  `scan_in[3]` to a lag cell's scan input. Port budgets count from the
  register nearest the mean clock arrival, and with both corners loaded the
  flow picks that register for both corners at once, so it reads these port
  paths up to 23 ps better than sign-off, which loads one corner at a time.
  The ECO must repair hold with the fast corner alone loaded. For the same
  reason the final report's hold (+2.3 ps func, +10.1 ps shift) does not yet
  agree with sign-off's.
- Hold buffers: 13,311 at the tree stage, 12,433 of them scan hops between
  flops on different clock trees (`runs/hold_l40_analysis.rst`). The chains
  are now stitched by clock gate first; a tree-stage run gave 4,198. The
  fourth pass takes that change (`runs/route_l40_run4.rst`).
- Hand-off views, the timing-model check and release 1.0 are not done yet.
  `make views` writes Liberty models per corner.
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
| `make picture DB=... PNG=...` | the layout picture of a stage's database |
| `make signoff` | every stage, the whole `signoff run` and `make measure` on the same database; fails if any fails |

`build/` is where every stage writes; make it a link to a cache folder if you
like. A stage reruns when its inputs' content changes.

CI time: the last landing's CI took 54 minutes, 36 of them in timing-driven
placement. CI now stops after global placement and leaves out the
timing-driven passes (358 s at 6 threads against 1,981 s at 10), and runs
the bench, coverage and mutants (about 12.5 minutes at 8 cores in that
landing) beside synthesis and placement. From those parts it should take
about 16 minutes; the figure of a whole CI run is not yet measured.

## Documents

- *Marten-CORR specification* (`doc/plan.rst`)
- *Marten-CORR interface* (`doc/interface.rst`)
- *Marten-CORR integration notes* (`doc/integration.rst`)
- *Marten-CORR design review* (`doc/design_review.rst`)
- Run records (`runs/`)
