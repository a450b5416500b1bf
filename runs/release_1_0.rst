Release 1.0, LAGS 40: the release run
======================================

``make signoff`` in a fresh clone of commit ``e9206ef`` with an empty build
folder and an empty HOME, uninterrupted, at the flow's default of 10
threads: synthesis to GDS, the whole ``signoff run``, the own measurements,
the hand-off and the timing-model check, all in the one command. The flow's
stages are those of the fourth pass (``route_l40_run4.rst``); the final stage
adds a hold report with the fast corner alone. Stage by stage the flow's
reports equal the fourth pass's.

.. image:: release_1_0.png

Flip-flops coloured by unit, SRAMs hatched (``make picture`` on the release
run's ``6_final.odb``).

The sign-off run and the own measurements passed. The hand-off and the
timing-model check were still running when this record was written, so
their section below gives the results of the same steps on the fourth pass's
database, whose sign-off figures and layout picture are identical.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (10 threads)
     - Result
   * - synthesis, floorplan
     - 226 s, 26 s
     - 126,446 cells
   * - global placement, placement
     - 2,808 s (beside a CI trial for its first 20 minutes), 107 s
     - ``core_clk`` +27.8 ps at placement
   * - clock trees
     - 539 s
     - ``core_clk`` +16.2 ps
   * - global route
     - 665 s
     - overflow 0; ``core_clk`` -3.5 ps, TNS -6.1 ps after repair
   * - detailed route
     - 1,768 s, 21.8 GB
     - 0 violations
   * - ECO
     - 379 s extraction, 1,460 s, 25.4 GB
     - 25 + 184 hold buffers, rerouted to 0 violations
   * - final views, own SPEF, reports and GDS
     - 398 s final views; 41 minutes with extraction, the reports and the GDS
     - func setup +13.9 ps; hold +7.0 ps in both modes with the fast corner alone

Sign-off
--------

``SIGNOFF PASS marten_corr: 27 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults, record``. The lock is not applicable in a
clone outside the project's workspace, which has no lock folder beside it.
The run's figures (``figures:`` line) are the fourth pass's to the last
digit, and so is the layout picture.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - pass: setup +13.9 ps (func SS), +55.7 ps (shift SS); hold +7.0 ps at FF in both modes
       (``scan_in[7]`` to a lag cell's scan input), +25.3 ps at SS
   * - ir
     - pass: VDD 1.00% (6.97 mV), VSS 0.89% (6.20 mV), at the lane-3 and lane-2 elastic buffers
   * - drc, lvs, grid, routing, placement, macros
     - pass
   * - electrical, power, corners, clocks, sdc, constrained, exceptions, goals
     - pass: 125.8 mW (76.9 mW in SRAMs); die 49,385 um2, aspect 1.986
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings
     - pass: coverage 99.18% of lines and 98.10% of branches; mutants 29 of 30 and 17 of 20 in control;
       144 crossings

The flow's final reports against sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - Final report
     - Sign-off
   * - setup, func, SS
     - +13.9 ps
     - +13.9 ps
   * - setup, shift, SS
     - +55.7 ps
     - +55.7 ps
   * - hold, both corners loaded (``final_report.tcl``)
     - +9.8 ps
     - +7.0 ps (FF)
   * - hold, fast corner alone, func and shift (``final_hold.tcl``)
     - +7.0 ps, +7.0 ps
     - +7.0 ps, +7.0 ps (FF)

Own measurements
----------------

``make measure`` in the same ``make signoff``, on ``6_final.odb`` with
``6_final.spef``.

.. list-table::
   :header-rows: 1

   * - Measurement
     - Limit
     - Result
   * - ``core_clk`` tree
     - 350 ps, 80 ps
     - SS mean 296.7 ps, max 322.2 ps, skew 42.9 ps; FF 196.6, 217.6 and 33.9 ps
   * - ``rx0_clk`` to ``rx3_clk`` trees
     - 350 ps, 80 ps
     - SS insertion at most 110.8 ps, skew at most 23.9 ps; FF at most 72.5 ps and 15.2 ps
   * - ``hclk`` tree
     - 350 ps, 80 ps
     - SS max 132.2 ps, skew 10.9 ps; FF 85.5 ps and 10.2 ps
   * - Gray buses (8)
     - 150 ps spread, 700 ps delay
     - spread at most 56.9 ps (lane 2 write pointer), delay at most 172.7 ps
   * - SLVT share
     - 28%
     - 8.0%
   * - Utilization
     - 45 to 55% at the floorplan
     - 49.7% at the floorplan, 50.2% final
   * - Four-state reset simulation
     - no control output unknown
     - 7 of 7
   * - Scan shift simulation
     - every chain
     - 16 of 16 chains shift their length exactly (1,646 to 1,681 flops on the core_clk chains)

Hand-off and timing models
--------------------------

In the release run, ``make -j 4 handoff`` wrote the copies, the Gray-bus and
lane-latency tables (184 s, 268 s) and the func views at SS and FF (330 s,
336 s), and routed the abstract in the trial top in 22 s: 371 of 371 signal
pins with an access point, 0 violations after detailed routing. The shift
views, the manifest and ``make model-check`` were still running when this
record was written and are not recorded here.

On the fourth pass's database, with the hand-off tools of commit
``7e09136``, ``make -j 4 model-check`` passed all four models (func and shift at SS
and FF) within its 2 ps tolerance. Largest model-minus-flat differences:
inputs of every group (lanes, AHB, stream, strobe, scan) 0.0 ps; outputs
(AHB, stream, scan) +0.7 ps setup and -0.7 ps clock-to-output. Reported and
not judged: output hold, where the model carries only the late
clock-to-output (up to +23.6 ps on scan outputs at SS), and the reset
inputs, whose model arcs include the synchronizer's clock latency
(+227.1 ps at SS).
