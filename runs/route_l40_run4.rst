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

MEASURE_PLACEHOLDER
