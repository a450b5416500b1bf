Release 1.0, LAGS 40: the release run
======================================

``make signoff`` in a fresh clone of commit ``e9206ef`` with an empty build
folder, uninterrupted, at the flow's default of 10 threads: synthesis to
GDS, the whole ``signoff run``, the own measurements, the hand-off and the
timing-model check, all in the one command, which
ended with ``make signoff: PASS`` (exit 0) after 4 hours 9 minutes
(2026-12-23 21:04 to 2026-12-24 01:13 UTC, 15 cores).

The release commit was run twice. A first run of the same command on
2026-12-23 passed the flow, ``signoff run`` and the own measurements, and
was stopped with its machine while the hand-off was still writing the shift
views; it is not counted. The run recorded here is the second, on a newly
laid machine of the same kind. Every figure of the two runs that both
reached is equal to the last digit, and both equal the fourth pass
(run record *Fourth full pass, LAGS 40: scan chains by clock gate*), whose
stages the flow keeps; the final stage adds a hold report with the fast
corner alone.

.. image:: release_1_0.png

Flip-flops coloured by unit, SRAMs hatched (``make picture`` on the release
run's ``6_final.odb``; the picture made from the second run's database is
byte-identical to the one committed from the first).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (10 threads)
     - Result
   * - synthesis, floorplan
     - 182 s, 24 s
     - 126,446 cells
   * - global placement, placement
     - 2,497 s, 129 s
     - ``core_clk`` +27.8 ps at placement
   * - clock trees
     - 593 s
     - ``core_clk`` +16.2 ps
   * - global route
     - 697 s
     - overflow 0; ``core_clk`` -3.5 ps, TNS -6.1 ps after repair
   * - detailed route
     - 1,908 s, 21.6 GB
     - 0 violations
   * - ECO
     - 328 s extraction, 1,299 s, 25.7 GB
     - 25 + 184 hold buffers, rerouted to 0 violations
   * - final views, own SPEF, reports and GDS
     - 364 s final views; 33 minutes with extraction, the reports and the GDS
     - func setup +13.9 ps; hold +7.0 ps in both modes with the fast corner alone
   * - ``signoff run``, ``make measure``, ``make -j 4 handoff``, ``make -j 4 model-check``
     - 49, 22, 9 and 8 minutes
     - all pass (below)

Sign-off
--------

``SIGNOFF PASS marten_corr: 27 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults, record``. The lock is not applicable in a
clone outside the project's workspace, which has no lock folder beside it.
The run's figures (``figures:`` line) are the first release run's and the
fourth pass's to the last digit.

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

``make -j 4 handoff`` in the same ``make signoff`` wrote every file of the
hand-off into ``build/handoff/`` in 9 minutes: the copies of the database,
GDS, DEF, netlist and SPEF; the abstract; the four Liberty models and SDCs
(func and shift at SS and FF, each view in a session with its one corner
loaded, 272 to 284 s); the Gray-bus table (227 s) and the lane-latency table
from the bench's reset run (176 s, 20 resets, 32.93 cycles, spread 0); and
the manifest, whose head names commit
``e9206ef01b8b8cb1ebcca239f7a74b7741d6b776`` and reports no difference in the
work tree. The abstract, placed in a trial top, was routed in 18 s: 371 of
371 signal pins with an access point, 0 violations after detailed routing.

Files and sizes from the manifest:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
   * - ``marten_corr.odb``, ``.gds``, ``.def``, ``.v``
     - 374,259,361; 209,833,604; 199,969,012; 47,889,038
   * - ``marten_corr_slow.spef``, ``marten_corr_fast.spef``
     - 206,644,101 each (one set of extraction rules)
   * - ``marten_corr.lef``
     - 61,573
   * - ``marten_corr_{func,shift}_{slow,fast}.lib``
     - 269,614 to 270,815
   * - ``marten_corr_{func,shift}_{slow,fast}.sdc``
     - 80,389 to 80,445
   * - ``gray_buses.csv``, ``lane_latency.csv``
     - 512, 677

``make -j 4 model-check`` then passed all four models within its 2 ps
tolerance (464 to 491 s a view). Largest model-minus-flat differences, the
same in every view:

.. list-table::
   :header-rows: 1

   * - Port group
     - Judged: setup, hold, clock-to-output
     - Reported, not judged
   * - lanes (``rxN_data``), strobe (``period_strobe``)
     - 0.0 ps (inputs only)
     -
   * - AHB-Lite, stream (``det_*``), scan
     - inputs 0.0 ps; outputs +0.7 ps setup, -0.7 ps clock-to-output
     - output hold: AHB +11.9 / +6.1 ps, stream +21.2 / +12.5 ps, scan +23.6 / +14.1 ps (SS / FF)
   * - resets
     -
     - input setup +227.1 ps (SS), +165.0 ps (FF)

Output hold is reported only because the model carries only the late
clock-to-output; the reset inputs' model arcs include the synchronizer's
clock latency. These figures equal those of the same check on the fourth
pass's database.
