Runs
====

Each run that decided something has a record beside this table. Setup
figures are at SS (0.63 V, 100 C) with 5% derate; placement figures use
estimated wiring. Hold is at FF. Area is standard-cell area without macros,
as the flow reports it (taps included).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - core_clk WNS (ps)
     - core_clk TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``synth_sizing``
     - synthesis, LAGS 40, 48, 56
     -
     -
     -
     -
     -
     - 21,573 / 23,036 / 24,503
   * - ``place_l40_run1``
     - placement
     - -1,786
     - -14,180,951
     - not run
     -
     -
     - 23,365
   * - ``place_l40_run2``
     - placement
     - -81.8
     - -3,953
     - not run
     -
     -
     - 23,666
   * - ``place_l40_run3``
     - placement
     - +18.5
     - 0
     - not run
     -
     -
     - 23,692
   * - ``cts_l40_run1``
     - global route (detailed route stopped)
     - +10.0
     - 0
     - +10.0
     - 0
     -
     - about 24,700
   * - ``route_l40_run1``
     - GDS and the whole sign-off run
     - +23.5 (sign-off, extracted)
     - 0
     - -5.8 in shift (func +5.2)
     - 0
     - 88 (deck); 0 from the router
     - 24,959
   * - ``route_l40_run2``
     - GDS and the whole sign-off run; only ir open
     - +19.9 (sign-off, extracted)
     - 0
     - +2.3
     - 0
     - 0
     - 24,971
   * - ``grid_l40_estimate``
     - IR estimates of grid variants on the second pass's tree-stage database
     -
     -
     -
     -
     -
     -
   * - ``hold_l40_analysis``
     - tree stage only: hold buffers by class, five variants
     - +17.6 (second pass's tree) to +13.4
     - 0
     - -4.9 to +10.5 (estimated wires)
     -
     -
     -
   * - ``route_l40_run3``
     - GDS and the whole sign-off run; IR met, one hold endpoint misses
     - +26.3 (sign-off, extracted)
     - 0
     - -0.3
     - 0
     - 0
     - 24,973
   * - ``route_l40_run4``
     - GDS, SIGNOFF PASS; chains by clock gate
     - +13.9 (sign-off, extracted)
     - 0
     - +7.0
     - 0
     - 0
     - 24,304
   * - ``release_1_0``
     - release 1.0: GDS, SIGNOFF PASS, measurements, hand-off and model check in one ``make signoff``
     - +13.9 (sign-off, extracted)
     - 0
     - +7.0
     - 0
     - 0
     - 24,304
   * - ``eco1_acquisition_step`` (run 8) and ``release_1_1``
     - release 1.1: release 1.0 rebuilt and signed off (SIGNOFF PASS, lock judged), the ECO (29 cells, 83 nets) signed off (SIGNOFF PASS), measurements, hand-off and model check on it
     - +22.7 (release 1.0 rebuilt, sign-off); +22.7 after the ECO (sign-off)
     - 0
     - +7.4 (sign-off); +7.6 after the ECO (sign-off)
     - 0
     - 0
     - not read
   * - ``release_1_2``, first start
     - global route (the flow stopped below the setup floor)
     - -272.2 at placement, -216.0 at global route
     - -1,457 at placement
     - not run
     -
     -
     - not read
   * - ``release_1_2``, second and third starts
     - final views (stopped before sign-off: 105 violations after the flow's ECO stage)
     - +19.7 at placement, -17.6 at global route, -16.9 on routed wires before the ECO stage's repair
     - -86.2 on routed wires
     - not read
     - 0
     - 0 after detailed route, 105 after the ECO stage
     - not read
   * - ``release_1_2``, fourth start
     - GDS and sign-off run (stopped before its summary): ``slack``, ``electrical`` and ``clocks`` failed, the other checks reached passed; measurements, hand-off and model check passed
     - -17.1 (final views, extracted)
     - -267.9
     - +6.7
     - 0
     - 0
     - not read
   * - ``release_1_2``, fifth start
     - GDS and sign-off run: SIGNOFF FAIL on ``slack`` (hold), ``electrical`` and ``faults``, 26 checks passed; tree skew of two lane clocks failed; hand-off and model check passed
     - +9.3 (final views, extracted)
     - 0
     - -1.2 (final views, fast corner alone)
     - 0
     - 0
     - 24,517
   * - ``release_1_2``, sixth start, fourth ECO stage
     - final views (stopped in the hold reports to start the fifth stage): 50 pins over 320 ps on one 122-load net, ``rx0_clk`` skew 81.9 ps
     - -9.6 (final views, extracted)
     - -93.3
     - +10.5 (``func``, fast corner alone)
     - 0
     - 0
     - 24,640
   * - ``release_1_2``, sixth start, fifth ECO stage
     - GDS and sign-off run: SIGNOFF PASS, 29 checks passed; measurements, hand-off and model check passed
     - +14.0 (final views, extracted)
     - 0
     - +9.4 (``func`` and ``shift``, fast corner alone)
     - 0
     - 0
     - 24,680
