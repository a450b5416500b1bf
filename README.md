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
about 123,000 cells (synthesized) at `LAGS` = 40.

![Routed layout of release 1.2 (release run, sixth start), flip-flops coloured by unit](runs/release_1_2.png)

**Release 1.2 is signed off.** Its RTL (seven repairs on release 1.1)
passes the bench, coverage and mutants. Its release run (run record
*Release 1.2: the release run*, sixth start, commits `b199935` and
`df43207`) routed the design through five ECO stages, and its sign-off run
ended SIGNOFF PASS (29 checks passed, 5 not
applicable). The own measurements, the hand-off and the
model check passed beside it. The chip's figures in *Marten-CORR
integration notes* are release 1.2's, from that run.

Earlier releases: release 1.0 is commit `e9206ef` (run record *Release
1.0, LAGS 40: the release run*). Release 1.1 is commit `3706a08`, the
acquisition change as a functional ECO on release 1.0's routed database
(run record *Release 1.1: the release run*); its scripts and patches stay
in `eco/` and run at commit `81a19ac`, the last whose sources are release
1.0's.

## Release 1.2

Release 1.2 is a new layout from the RTL, with the same floorplan, pins,
clocks and constraints as release 1.0. Its RTL is release 1.1's with seven
repairs (run record *Release 1.2: seven repairs and the reset simulation*).
Its flow adds a placement step that gathers the cones of failing endpoints,
and five ECO stages on the routed database: the first repairs slew, setup
and hold on the extracted wires, the second repairs what the first one's
estimates missed, the third buffers the far sinks of nets over their
transition limits, the fourth hangs the far lane sinks' clock buffers
higher up their trees and buffers slow data nets, and the fifth gives the
lane buffers that came out too early a slower threshold-voltage flavour
and splits the loads of slow high-fanout nets. Each ECO stage then routes
the whole block again (run record *Release 1.2: the release run*).

For software:
- A summary that arrives while the waiting summary is being written into
  the output FIFO now follows it whole; before, it could tear the waiting
  summary or vanish.
- A core reset or a lane reset no longer sets "lane overrun seen"
  (STATUS[7:4]) or counts a slip in SLIPS.
- `LANE_LATENCY` counts from the last in-place strobe only; a misplaced
  strobe after it no longer restarts the count.
- `RELEASE_DELAY` values below 6 act as 6, so a schedule's first samples
  always meet their own code chips (`LANE_LATENCY` then reads 19).
- LINK never reads 0x3: link up clears in the cycle that shows the core in
  reset.
- A core-side read cut by `core_rst_n` ends with ERROR, or OKAY with the
  word the core served; never with data cleared by the reset.
- As in release 1.1, every acquisition dwell searches a new code phase and
  `CODE_STEP` resets to 40 (`LAGS`).

For the chip: ports, pins, outline, macros, clocks and constraints are as
in release 1.0. Every hand-off view is rebuilt by `make signoff`. The
figures that the chip uses (clock insertion and budget references, Gray
buses, timing models) change with the new layout; *Marten-CORR
integration notes* gives release 1.2's. The lane clocks' insertion is
larger than in release 1.0 (up to 221 ps at SS, against 111 ps), since
some lane registers lie far from their lane.

## Targets and results

The bench, coverage and mutant figures come from `signoff run --only
lock,design,bench,coverage,mutants` on commit `00ce32b` (RTL and bench as
in `3f5bb78` and in `df43207`); the release run's sign-off run passed
bench, coverage and mutants again. The layout figures come from the
release run's sixth start at commit `df43207`: its final reports, its
`signoff run` and its measurements (run record *Release 1.2: the release
run*).

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput | 1.0 sample per cycle per polarization | 1.000 | bench `workload` |
| Report latency | within one dwell, 32,768 cycles | 3,715 cycles | bench `workload` |
| Lane latency, latest pin to lag zero; spread over 20 resets | at most 40 cycles; 0 | 32.93 cycles (RELEASE_DELAY 20); 0 | bench `resets` |
| Acquisition, dwells to centre a target 3 windows out | at most k + 3 = 6 | 6 | bench `acquire` |
| New checks of the seven repairs | each fails without its repair | each fails (four runs fail on release 1.1's RTL) | run record *Release 1.2: seven repairs and the reset simulation* |
| Coverage | 90% of lines and branches | 99.18% lines, 98.12% branches | `signoff` coverage |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | `signoff` mutants |
| Reset simulation | no unknown control output | 6 of 6 judged outputs: `hreadyout`, `hresp`, `det_tvalid` and `det_tlast` from reset through one dwell, `hrdata` at the end of every read, `det_tdata` in every stream beat; `scan_out` not judged, since the RTL ties it to 0 | `tools/reset_sim` |
| Clock-domain crossings | every crossing under an entry | 148 crossings on the routed netlist, each under an entry | `signoff` crossings |
| Setup, `core_clk` at SS | 0 | +14.0 ps in `func`, +21.8 ps in `shift` (final views, extracted wires) | release run, sixth start |
| Hold at FF | 0 | +9.4 ps in `func` and in `shift` (final views, fast corner alone) | release run, sixth start |
| Transition, capacitance | Liberty's 320 ps, 23.04 fF | no pin over (final views and sign-off) | release run, sixth start |
| Clock trees at SS | insertion at most 350 ps, skew at most 80 ps | `core_clk` 338.7 ps, 55.4 ps; `rx0_clk` 221.2 ps, 65.4 ps; `rx1_clk` 216.1 ps, 60.4 ps; `rx2_clk`, `rx3_clk`, `hclk` within (and at FF) | `make measure`, sixth start |
| SLVT share; utilization | at most 28%; 45 to 55% at the floorplan | 8.6%; 49.9% at the floorplan, 51.7% final | `make measure`, sixth start |
| Routing | no violation | 0 after each of the five ECO stages' routing (862,064 um of wire) | release run, sixth start |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed, 5 not applicable: `slack` (36 items), `electrical`, `clocks`, `drc`, `lvs`, `crossings` (148), `mutants`, `gatesim`, `faults` (8 of 8) and `ir` (1.27% and 1.28% static drop, limit 2%) among them | `signoff run`, sixth start |
| Other own measurements, hand-off, model check | each passes | trees, Gray buses, SLVT share, utilization, reset simulation (6 of 6), scan shift (16 chains), hand-off and model check (4 views within 2 ps) pass | `make signoff`, sixth start |


The IR analysis counts the specification's SRAM power (30 mW for the 13
macros) on top of the power the kit's Liberty gives them, so it is
pessimistic in the SRAMs. The 2% limit is held under that analysis.

## Hand-off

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
- The IR analysis is pessimistic in the SRAMs: release 1.0's analysis
  charged about 77 mW of SRAM power against the specification's 30 mW
  (release 1.2's share was not read).
- The SRAMs are the kit's fakeram and fakeregfile macros: abstract, Liberty
  at a typical corner only (sign-off derates them 10%) and no layout, so the
  GDS holds empty SRAM cells.
- The Liberty models carry no OCV and only the late clock-to-output; their
  reset arcs include the synchronizer's clock latency (reported, not
  judged, by the model check).
- The cell count is about 2.5 times the requirements' estimate at the
  smallest accepted `LAGS`; the lock's ceiling is 250,000.
- The reset simulation does not judge `scan_out`, which the RTL ties to 0
  (scan is stitched into the netlist); the scan shift simulation covers it
  on the routed netlist.
- The lane's rule that counts overruns only while the read schedule runs is
  not exercised by the bench, since in zero-delay simulation the window
  after a core reset already covers it; a lane that has not been reset yet
  can report events from its power-up state once the core is out of reset.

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
- Full RTL at full size (`LAGS` = 40); an RTL change after the freeze at
  `b9221fe` needs a reason from a report, a review or a failing test,
  recorded with it.
- The bench: twelve runs, passing on the RTL and, under `gatesim`, on the
  synthesized and routed netlists; coverage and mutants pass their bars.
  Each of release 1.2's repairs has a check that fails on the RTL without
  it.
- The flow from synthesis to GDS, each stage saving its database
  (`flow/`), with five scripted ECO stages on the routed database.
- Static IR drop, hold buffers and the final stage's timing reports (run
  records *Power grid for the IR drop, LAGS 40: where the drop sits* and
  *Hold buffers, LAGS 40: where the tree stage's 13,311 came from*).
- The hand-off (`make handoff`) and its timing-model check; the abstract
  routes in a trial top.
- Each own check seen to fail once on a planted fault (run record *Own
  checks on planted faults*); the quicker faults are `[[fault]]` entries of
  the sign-off configuration.
- Releases 1.0 and 1.1, each from one `make signoff` in a clean checkout.
- Release 1.2: the seven repairs with their bench checks, the reset
  simulation's six judged outputs with a planted fault for each data
  output, the specification and interface corrections, and its layout,
  signed off in the release run's sixth start.

Open:
- Global placement of release 1.2's netlist ran to its overflow target and
  gave about 30% more half-perimeter wire length than a run on release
  1.1's RTL, whose global placement stopped on a divergence (GPL-0998) and
  kept a more compact snapshot (run record *Release 1.2: the release
  run*). It tore one FFT part apart, which the placement step that gathers
  failing cones mended, and it scattered some of the lanes' write-side
  registers over the die (lane 0's `ram_wdata[17]` at x 121 um, y 3 um,
  against its SRAM at the west edge), which the ECO stages only buffer
  and balance, so the lane trees reach 221 ps of insertion at SS where
  release 1.0's reached 111 ps. The cause in global placement was not
  looked into.
- Each ECO stage estimates the nets that it changes (Steiner trees, or
  global routes) and then routes the whole block again, so its result is
  known only from the next extraction: the first stage's +15.3 ps became
  -17.1 ps, the second's +15.9 ps +11.2 ps, the third's +15.5 ps +9.3 ps,
  the fourth's +15.1 ps -9.6 ps (a 122-load net that the new routing
  slowed to 353 ps), and the fifth's +15.3 ps +14.0 ps; hold margins of
  10 and 15 ps ended at -1.2 and +9.4 ps. The fourth stage's own timer does
  not estimate the clock pins that it moves to other nets (it read them
  without wire), and its wire rate for the lane roots was too slow, which
  the fifth stage made good by threshold voltage.
- The sixth start's final views were finished partly by hand, to start
  the sign-off run sooner: the GDS was streamed with the recipe's own
  command and the hold reports run beside the sign-off run (run record
  *Release 1.2: the release run*).
- The release run reused, through copies in new clones, the stage
  databases of its earlier starts whose inputs had not changed by content;
  no release run from an empty build folder has been made of the final
  commit (about seven hours of flow and one of sign-off).
- The specification's marker rule names usable lanes, but the RTL also
  drops the marker of a late word from a usable lane (read in the RTL, not
  simulated); the rule does not say so.
- Release 1.1's ECO files (`eco/`): its sign-off counted 91 rerouted nets
  where the first release run counted 83, and its stage names five select
  nets like their gates (renamed before the final steps); neither was
  looked into, and the files no longer take part in the build.
- The known limitations and the checks not run, listed under *Hand-off*.

## Using it

Tools: the machine's `signoff` command (required: it is the project's
sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator,
Icarus Verilog, KLayout and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model self-test; bench, coverage and mutants under `signoff` beside the flow through global placement (not timing-driven in CI); `signoff --early` and the floorplan check on that database |
| `make model` | the reference model's self-test |
| `make cases` | regenerates `tests/cases/` from the model (generated files) |
| `make bench` | `signoff run --only lock,design,bench` |
| `make lint` | Verilator lint of the RTL |
| `make synth floorplan gpl place cts grt route eco eco2 eco3 eco4 eco5 final` | the flow stages, each saving its database under `build/flow/lags40/`; `make final` runs them all |
| `make measure` | the own measurements on `build/flow/lags40/6_final.odb`, or on `DB=...` (trees, Gray buses, SLVT share, utilization, reset and scan simulations) |
| `make -j 4 handoff` | the hand-off views in `build/handoff/` from the routed database (database, GDS, DEF, netlist, LEF, SPEF, Liberty and SDC per mode and corner, Gray-bus and lane-latency tables, manifest), and the abstract's routing in a trial top |
| `make -j 4 model-check` | each Liberty model against the flat routed block, within 2 ps |
| `make picture DB=... PNG=...` | the layout picture of a stage's database |
| `make signoff` | every stage to GDS, then side by side `signoff run` (8 cores) and `make measure`, `make handoff` and `make model-check` (logs in `build/signoff/logs/`); fails if any fails |

`build/` is where every stage writes; make it a link to a cache folder if you
like. A stage reruns when its inputs' content changes.

A trial of `.ci/run` in a fresh clone of commit `61a557e` (release 1.2's
flow), with an empty HOME and at the lowest scheduling priority, passed in
1,554 s while the release run's detailed routing shared the machine; one of
commit `3a49bab` (the seven repairs) passed in 1,144 s beside the release
run's global placement. On an idle machine CI took 1,059 to 1,276 s in
earlier trials.

## Documents

- *Marten-CORR specification* (`doc/plan.rst`)
- *Marten-CORR interface* (`doc/interface.rst`)
- *Marten-CORR integration notes* (`doc/integration.rst`)
- *Marten-CORR design review* (`doc/design_review.rst`)
- Run records (`runs/`)
