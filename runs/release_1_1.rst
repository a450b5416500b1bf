Release 1.1: the release run
============================

``make signoff`` in a fresh clone of commit ``1c2394f`` placed beside the
project's checkout, so that ``signoff``'s ``lock`` check compares the
locked files, with an empty build folder and at the flow's default of 10
threads, started 2026-12-24 15:21 UTC on 15 cores. The one command builds
release 1.0's stages from synthesis to GDS and signs them off
(``marten_corr``), synthesises the patched copy, runs the ECO stage and
its final steps, signs the ECO off (``marten_corr-eco1``), runs the ECO's
bench on release 1.0's RTL (``make eco-bench-r10``), the own measurements
on the ECO's database, and the hand-off and timing-model check from it.

Release 1.0's stages
--------------------

The stages are release 1.0's scripts, unchanged since commit ``e9206ef``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (10 threads)
     - Result
   * - synthesis, floorplan
     - 216 s, 27 s
     - 126,446 cells
   * - global placement, placement
     - 2,830 s, 114 s
     - ``core_clk`` +27.8 ps at placement
   * - clock trees
     - 532 s
     - ``core_clk`` +16.2 ps
   * - global route
     - 593 s
     - ``core_clk`` -3.5 ps, TNS -6.1 ps after repair
   * - detailed route
     - 1,944 s, 21.7 GB
     - 0 violations
   * - extraction, flow ECO (hold)
     - 378 s, 1,448 s, 25.8 GB
     - 2 + 20 + 184 buffers, rerouted
   * - final views, extraction, reports, GDS
     - 395 s final views; 44 minutes in all
     - ``core_clk`` setup +22.7 ps at SS (final report)

Global placement took 5.5 minutes longer than in release 1.0's run, while
a trial of ``.ci/run`` shared the machine at low priority.

Up to global route every figure equals release 1.0's release run (*Release
1.0, LAGS 40: the release run*) to the last digit. Detailed routing on
this machine did not give the same layout: the release record has
``core_clk`` setup +13.9 ps, hold +7.0 ps and 686,395 um of wire, this run
+22.7 ps, +7.4 ps and 686,350 um, and its flow ECO inserted 2 + 20 + 184
buffers where release 1.0's inserted 25 + 184. Release 1.0's earlier runs
repeated each other exactly on machines of this kind; the cause of the
difference on this one was not looked for. The ECO below is made on this
run's database, which its own ``[frozen]`` check compares with.

The log and time file of this run's synthesis (``logs/synth.log``,
``logs/synth.time``) were overwritten at 18:28 by a dry run of ``make``
(``make -n``, which still runs the recipe line that calls the ORFS make)
aimed at the clone's stage folder from the project's checkout; its
synthesis results (``1_synth.v``, ``1_synth.odb``, ``synth.sum``) keep
their times of 15:24:52, and the 216 s above was read from the time file
before that.

Sign-off of release 1.0's database
----------------------------------

``SIGNOFF PASS marten_corr: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record`` (3,711 s; the record figures were written
to ``runs/signoff.csv``). ``lock`` passed (2 of 2 items): this is the first
release run with the lock judged.

Figures: setup +22.7 ps (func, SS), hold +7.4 ps, power 125.8 mW, wire
686,350 um, 126,446 synthesized cells, 77,250 timed endpoints, die 49,385
um2 at aspect 1.986.

The sign-off run shared the machine for 9 minutes with a trial start of the
ECO stage from the project's checkout on this run's database (four
threads), stopped before its detailed routing to keep memory for the
sign-off; it confirmed that the ECO script's checks pass on this database
(29 cells, 83 nets to route) before the release run reached it.

The ECO, its sign-off and the rest
----------------------------------

Not reached when this part of the record was written: the run was in the
ECO stage.
