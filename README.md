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

![Placed layout, flip-flops coloured by unit](runs/place_l40_run3.png)

**Status: not signed off.** The design is placed; clock trees, routing and
the whole sign-off run are open (see below).

## Targets and results

Function figures come from `signoff` runs on commit `798f0e2` (coverage,
mutants, throughput, report latency) and `246443d` (lane latency, the bench
as it stands). Layout figures come from the RTL and flow of commit
`7315af9` (placement) and the stages added in `fda6566` (tree, global
route); each row names its run record. The clean-clone run of the test
command was made on `456984b`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput | 1.0 sample per cycle per polarization | 1.000 | bench `workload` (`bench_samples_per_cycle`) |
| Report latency | within one dwell, 32,768 cycles | 3,715 cycles | bench `workload` |
| Lane latency, latest pin to lag zero | at most 40 cycles | 32.93 cycles (RELEASE_DELAY 20) | bench `resets`, 20 resets |
| Lane latency spread over 20 resets | 0 | 0 | bench `resets` |
| Setup at SS, `core_clk` | 0 ps | +18.5 ps placed, estimated wiring | `runs/place_l40_run3.rst` |
| Setup at SS, lane clocks and `hclk` | 0 ps | +33.6 ps, +297.9 ps placed | `runs/place_l40_run3.rst` |
| Utilization at the start | 50% | 49.6% | `runs/place_l40_run2.rst`, `tools/utilization.tcl` |
| SLVT share | at most 28% | 8.1% of placed cells (13.8% at synthesis) | `tools/slvt_share.tcl` on the run-2 placement |
| Cells | about 50,000 (estimate) | 124,053 at `LAGS` = 40 | `runs/synth_sizing.rst` |
| Tree skew and insertion | 80 ps, 350 ps | `core_clk` 326 ps mean, 373 ps max (not met), 62.7 ps skew; lane trees at most 120 ps and 20.5 ps; `hclk` 139 ps and 10.4 ps | `runs/cts_l40_run1.rst` |
| Gray-bus spread and delay | 150 ps, 700 ps | write pointers at most 20 ps and 205 ps on a placed database with ideal clocks; routed figures open | `tools/gray_buses.tcl` |
| Static IR drop | 2% | not yet run | |
| Coverage | 90% of lines and branches | 98.96% lines, 97.86% branches | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | `signoff --only mutants` |
| Sign-off | SIGNOFF PASS | lock, design, bench, coverage and mutants pass; the rest not yet run | |

## Closed and open

Closed:
- Specification, interface, integration notes and review table (`doc/`),
  bit-exact reference model and generated test cases (`model/`,
  `tests/cases/`).
- Full RTL at full size (`LAGS` = 40). The self-checking bench passes all
  eleven runs under `signoff`; coverage (98.96% lines, 97.86% branches) and
  mutants (27 of 30, 16 of 20 in control logic) pass their bars; `size`
  passes (126,450 synthesized cells).
- Constraints for `func` and `shift`; synthesis, floorplan, scan insertion
  and placement scripts. The placed design meets setup at SS on every clock
  with estimated wiring, and `signoff --early` on it passes lock, placement,
  constrained, exceptions and sdc. The test command, run in a fresh clone
  of commit `456984b`, passed end to end in 55 minutes, with the floorplan
  check passing and `core_clk` at +31.6 ps at placement.
- Own checks that pass: the four-state reset simulation (no control output
  unknown after reset), the scan shift simulation (all 16 chains), SLVT share
  and utilization.

Open:
- Routing and GDS: the stages are written (`flow/route.tcl`, `final.tcl`,
  `views.tcl`); the full design has passed clock trees and global route with
  no overflow; detailed routing was stopped before it finished. The `core_clk` tree
  misses its 350 ps insertion limit by 23 ps at the SRAM clock pins.
- The whole `signoff` run in both modes, and the own measurements on a routed
  database (tree skew and insertion, Gray-bus spread and delay). The
  read-pointer Gray buses were measured only on a placed database.
- Hold is repaired after the tree (+10.0 ps at FF at global route, estimated
  wiring) but not measured on extracted parasitics.
- RTL freeze is not declared.
- The cell count is about 2.5 times the requirements' estimate at the
  smallest accepted `LAGS`.
- Three mutants survive: a hold-path bit of the peak-search power row, the
  FFT's Y write term, and the divider's zero-divisor test, which only a dwell
  with both Doppler neighbours exactly 0 could show.

## Using it

Tools: the machine's `signoff` command (required: it is the project's
sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator,
KLayout and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model self-test, bench, coverage and mutants under `signoff`, the flow through placement, `signoff --early` on the placed database, the floorplan check |
| `make model` | the reference model's self-test |
| `make cases` | regenerates `tests/cases/` from the model (generated files) |
| `make bench` | `signoff run --only lock,design,bench` |
| `make synth floorplan place` | the flow stages, each saving its database under `build/flow/lags40/` |
| `make signoff` | the whole sign-off run |

`build/` is where every stage writes; make it a link to a cache folder if you
like. A stage reruns when its inputs' content changes.

## Documents

- *Marten-CORR specification* (`doc/plan.rst`)
- *Marten-CORR interface* (`doc/interface.rst`)
- *Marten-CORR integration notes* (`doc/integration.rst`)
- *Marten-CORR design review* (`doc/design_review.rst`)
- Run records (`runs/`)
