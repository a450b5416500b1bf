Fourth full pass, LAGS 40: scan chains by clock gate
====================================================

``make signoff FLOW_THREADS=10`` in a fresh clone of commit ``3474cd5`` with
an empty build folder, uninterrupted: synthesis to GDS, the whole
``signoff run`` and the own measurements. Against the third pass the scan
chains are stitched by clock gate first and by location second, and the
``core_clk`` SRAM clock leaves are ``BUFx16f`` from the tree stage
(``runs/hold_l40_analysis.rst``). The grid is the third pass's.

The ECO stage was held (SIGSTOP) for 23 minutes while memory ran short
beside the third pass's sign-off run; its time below includes that pause.

.. image:: route_l40_run4.png

Flip-flops coloured by unit, SRAMs hatched (``make picture``).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (10 threads)
     - Result
   * - synthesis, floorplan
     - 166 s, 25 s
     - 126,446 cells
   * - global placement, placement
     - 2,030 s, 85 s
     -
   * - clock trees
     - 385 s
     - 4,109 hold buffers (third pass 13,311)
   * - global route
     - 520 s
     - overflow 0; ``core_clk`` -3.5 ps, TNS -6.1 ps after repair
   * - detailed route
     - 1,484 s, 21.8 GB
     - 0 violations
   * - ECO
     - 283 s extraction, 2,374 s (with the pause)
     - 25 + 184 hold buffers; 211 cells and 422 nets changed, rerouted clean
   * - final views, own SPEF and report
     - 269 s and the sessions after it
     - func setup +13.9 ps; hold +9.8 ps (both corners loaded)

Timing repair buffers in the final database: 10,020 cells, 841 um2 (third
pass 19,237 and 1,512 um2); standard-cell area 24,304 um2 against 24,973.

Sign-off
--------

``SIGNOFF PASS marten_corr: 27 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults, record``. The lock is not applicable in a
clone outside the project's workspace, which has no lock folder beside it.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - pass, 36 of 36: setup +13.9 ps (func SS, ``u_corr.u_tree.x_leaf_start[3]`` to a lag cell's accumulator),
       +55.7 ps (shift SS); hold +7.0 ps at FF in both modes (``scan_in[7]`` to a lag cell's scan input),
       +25.3 ps at SS
   * - ir
     - pass: VDD 1.00% (6.97 mV), VSS 0.89% (6.20 mV), at the lane-3 and lane-2 elastic buffers
   * - drc, lvs, grid, routing, placement, macros
     - pass (0 judged DRC markers; 65,479 markers of rules that stock blocks break too)
   * - electrical, power, corners, clocks, sdc, constrained, exceptions, goals
     - pass: 125.8 mW (76.9 mW in SRAMs); core_clk mean arrival 275.1 ps at SS, skew 36.7 ps,
       port skew 17.3 ps, clock slew 43.8 ps; die 49,385 um2, aspect 1.986
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings
     - pass (the regrouped chains end on no synchronizer's first stage)

The flow's final report against sign-off:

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
   * - hold, worst corner, both modes
     - +9.8 ps
     - +7.0 ps (FF)

Setup agrees to the tenth; hold reads 2.8 ps better in the flow, for the
reason given in ``route_l40_run3.rst``.

After the run the third pass's database was taken through a trial hold
repair with the fast corner alone loaded (not part of the flow). That
session read the third pass's failing endpoint at -0.3 ps, exactly as
sign-off did, and one hold buffer mended it; the trial was stopped in
detailed routing and its database was not signed off.

Own measurements
----------------

``make measure`` in the same ``make signoff``, on ``6_final.odb`` with
``6_final.spef``. Clock trees are now measured at SS and FF.

.. list-table::
   :header-rows: 1

   * - Measurement
     - Limit
     - Result
   * - ``core_clk`` tree
     - 350 ps, 80 ps
     - 18,164 sinks; SS mean 296.7 ps, max 322.2 ps, skew 42.9 ps; FF 196.6, 217.6 and 33.9 ps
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
     - 8.0% (10,016 of 125,616 cells)
   * - Utilization
     - 45 to 55% at the floorplan
     - 49.7% at the floorplan, 50.2% final
   * - Four-state reset simulation
     - no control output unknown
     - 7 of 7
   * - Scan shift simulation
     - every chain
     - 16 of 16 chains shift their length exactly (1,646 to 1,681 flops on the core_clk chains)

The last step of that ``make signoff``, ``make handoff``, stopped with "No
rule to make target 'handoff'": the target came in a later commit
(``814aa54``), so this ``make signoff`` exited with a failure although every
check in it passed. The hand-off was then built from this database with
``make -j 4 handoff`` at that later commit (7 minutes), and ``make -j 4
model-check`` passed all four models (func and shift at SS and FF) within its
2 ps tolerance. Largest model-minus-flat differences: inputs of every group
(lanes, AHB, stream, strobe, scan) 0.0 ps; outputs (AHB, stream, scan)
+0.7 ps setup and -0.7 ps clock-to-output. Reported and not judged: output
hold, where the model carries only the late clock-to-output (up to +14.1 ps
on scan outputs at FF), and the reset inputs, whose model arcs include the
synchronizer's clock latency (+227.1 ps at SS).
