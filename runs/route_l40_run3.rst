Third full pass, LAGS 40: denser power grid
===========================================

``make signoff FLOW_THREADS=10`` in a fresh clone of commit ``39636af`` with
an empty build folder: synthesis to GDS, the whole ``signoff run`` and the own
measurements. Against the second pass only the grid changed (M6 straps at
2.7 um, M7 straps and M8 pins at 10.8 um, from ``runs/grid_l40_estimate.rst``),
and the final stage now extracts and times in sessions of its own.

The run stopped once, at the ECO stage, with exit 127 (``/usr/bin/time:
cannot run EXTRACT_STAGE=5_route``). The recipe line was fixed in the clone
as in commit ``3474cd5`` and ``make signoff`` was started again in the same
build folder; it went on from the ECO stage, since no stage's inputs had
changed. So this is not one uninterrupted run from a clean checkout.

Placement and the tree came out as in the second pass (13,311 hold
buffers at the tree stage), and the layout picture is that of
``route_l40_run2``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (10 threads)
     - Result
   * - synthesis, floorplan
     - 154 s, 22 s
     - 126,446 cells, the same netlist as before
   * - global placement, placement
     - 1,981 s, 87 s
     -
   * - clock trees
     - 451 s
     - 13,311 hold buffers
   * - global route
     - 531 s
     - overflow 0; ``core_clk`` +1.1 ps after repair (second pass -6.4 ps); M6 5.6% and M7 0.3% used
   * - detailed route
     - 1,575 s, 21.8 GB
     - 0 violations
   * - ECO
     - 31 + 177 hold buffers; 224 cells and 443 nets changed
     -
   * - final report (own SPEF, both corners loaded)
     -
     - func setup +26.3 ps, shift setup +39.8 ps, hold +2.3 ps (func) and +10.1 ps (shift)

Sign-off
--------

``SIGNOFF FAIL``: 26 checks pass and slack fails on one endpoint.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ir
     - pass: VDD 0.996% (6.97 mV) at the lane-3 elastic buffer, VSS 0.885% (6.20 mV) at lane 2's;
       second pass 2.61% and 2.01%. The estimate had given 6.97 and 6.20 mV.
   * - drc, lvs, grid, routing, placement, macros
     - pass (0 judged DRC markers; 65,246 markers of rules that stock blocks break too)
   * - slack
     - fail: hold at FF in both modes -0.3 ps, ``scan_in[3]`` to
       ``u_corr.u_y_bank.g_lag[11].u_cell.dump_q[20]/SI``, 1 of 38,442 endpoints. Setup +26.3 ps (func SS),
       +39.8 ps (shift SS); hold +6.2 ps at SS and +4.1 ps at TT
   * - electrical, power, corners, clocks, sdc, constrained, exceptions, goals
     - pass: 126.1 mW (76.9 mW in SRAMs); die 49,385 um2, aspect 1.986
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings
     - pass

.. image:: route_l40_run3_ir.png

VDD drop from sign-off's voltage file, worst cell in each square micron, red
at 14 mV (2%), SRAMs grey with their own drop as a dot (``tools/ir_map.py``).

The flow's final report against sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - Final report
     - Sign-off
   * - setup, func, SS
     - +26.3 ps
     - +26.3 ps
   * - setup, shift, SS
     - +39.8 ps
     - +39.8 ps
   * - hold, func, worst corner
     - +2.3 ps
     - -0.3 ps (FF)
   * - hold, shift, worst corner
     - +10.1 ps
     - -0.3 ps (FF)

Setup agrees to the tenth. Hold does not: the worst hold path starts at a
``scan_in`` port, whose budget counts from the register nearest the mean clock
arrival. With both corners loaded that register is chosen for both corners
at once, and the flow reads these paths up to 23 ps better than sign-off,
which loads one corner at a time (``runs/hold_l40_analysis.rst``). The same
optimism let the ECO leave this endpoint unrepaired.

Own measurements
----------------

``make measure`` on the same database: all pass. ``core_clk`` tree at SS
18,164 sinks, insertion 300.1 ps mean, 324.1 ps max, skew 40.8 ps; lane trees
at most 110.1 ps and 22.1 ps; ``hclk`` 132.3 ps and 12.0 ps. Gray buses
spread at most 69.6 ps and delay at most 188.1 ps. SLVT 7.4%. Utilization
49.7% at the floorplan and 51.6% final. Reset simulation 7 of 7, scan shift
16 of 16 chains.

Next
----

The ECO must repair hold with one corner loaded per session, as sign-off
times it, and the final report must time the same way. That was not done in
this session.
