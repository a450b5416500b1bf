Release 1.1: the first release run, in steps
============================================

This was the first release run of release 1.1. Its steps after the ECO ran
one by one after two fixes; the uninterrupted ``make signoff`` that
followed it is the run record *Release 1.1: the release run*.

``make signoff`` in a fresh clone of commit ``1c2394f`` placed beside the
project's checkout (``/work/release11``), so that ``signoff``'s ``lock`` check compares the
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

The ECO
-------

``make signoff`` then synthesised the patched copy (``make eco-synth``) and
ran the ECO stage on this run's release 1.0 database: 29 cells added, none
by the repairs, 83 nets routed again, 0 violations, 1,068 s and 25.4 GB
(run 8 of the run record *ECO 1: acquisition stepping*, which gives the
timing of the changed paths). Its final steps wrote a netlist that the
ECO's sign-off could not read: five select nets carried their driving
gate's name. The ECO's sign-off run stopped there with ``rtl``,
``structure``, ``crossings`` and ``equiv`` unable to run, and the
``make signoff`` was ended by hand (20:26) before its later steps.

Commit ``e02c035`` adds ``eco/net_names.tcl``, which renames those nets
before release 1.0's final steps, to the ECO's make rules. The clone was
brought to that commit (``git pull``) and ``make eco`` ran again: the stage
itself was up to date, so only the renaming and the final steps ran (20:27
to 21:06; ``core_clk`` setup +22.7 ps at SS in the final report, hold
+9.8 ps with both corners loaded and +7.6 ps in both modes with the fast
corner alone). From then on the
steps of ``make signoff`` ran as separate commands in the clone:

.. list-table::
   :header-rows: 1

   * - Step (commit)
     - Time
     - Result
   * - ``make measure`` on the ECO's database (``e02c035``)
     - 20:47 to 21:17
     - pass (below)
   * - ``make -j 4 handoff`` from the ECO's database (``e02c035``)
     - 21:12 to 21:23
     - pass: every view, the abstract routed in a trial top
   * - ``make -j 4 model-check`` (``e02c035``)
     - 21:23 to 21:33
     - pass: 4 of 4 models; largest judged difference 1.0 ps (stream
       output setup and clock-to-output, func at SS; release 1.0: 0.7 ps)
   * - ``signoff run signoff/marten_corr_eco1.toml -j 13 --record``, first
       (``e02c035``)
     - 21:12, ended by hand at 21:26
     - ``frozen`` failed: ``frozen.except names that match no change:
       FILLER*``; every check that had finished before passed
   * - the same, again (``f40e1bd``, no ``[frozen]`` exception)
     - 21:26 to 22:29 (3,829 s)
     - ``SIGNOFF PASS marten_corr-eco1: 30 passed; not applicable:
       antenna, rebuilt, levels, record`` (below)
   * - ``make eco-bench-r10`` (``e02c035``)
     - 21:33 to 21:36
     - pass: ``eco_r10_check: PASS each of the 10 new checks fails on
       release 1.0's RTL`` (the bench: ``SIGNOFF FAIL``, as it should)

So release 1.1 was not made by one uninterrupted ``make signoff`` of one
commit: release 1.0's stages and sign-off ran at ``1c2394f``, the ECO stage
at ``1c2394f``, its final steps at ``e02c035``, and the ECO's sign-off at
``f40e1bd``. The commits after ``1c2394f`` change only ``eco/eco.mk``,
``eco/net_names.tcl`` and the ECO's sign-off configuration, none of which
any of release 1.0's stages reads.

Own measurements on the ECO's database
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Measurement
     - Limit
     - Result
   * - ``core_clk`` tree
     - 350 ps, 80 ps
     - SS mean 296.9 ps, max 322.3 ps, skew 42.5 ps; FF 196.8, 217.9 and 33.9 ps
   * - ``rx0_clk`` to ``rx3_clk`` trees
     - 350 ps, 80 ps
     - SS insertion at most 110.8 ps, skew at most 23.8 ps; FF at most 72.5 ps and 15.2 ps
   * - ``hclk`` tree
     - 350 ps, 80 ps
     - SS max 132.1 ps, skew 10.4 ps; FF 85.5 ps and 10.2 ps
   * - Gray buses (8)
     - 150 ps spread, 700 ps delay
     - spread at most 56.7 ps (lane 2 write pointer), delay at most 173.2 ps (lane 3 read pointer)
   * - SLVT share
     - 28%
     - 8.0% (10,016 of 125,640 cells)
   * - Utilization
     - 45 to 55% at the floorplan
     - 49.7% at the floorplan, 50.2% final
   * - Four-state reset simulation (patched RTL's reset values)
     - no control output unknown
     - 6 of 6 judged outputs pass; ``hrdata`` is not judged, since the run
       starts no read data phase. Release 1.0's record counts 7 of 7
       because its bench also counted an ``hrdata`` item whose error count
       nothing ever raised; commit ``5e631d7`` (the own checks' planted
       faults) turned that item into the note above. The six judged
       outputs are the same in both.
   * - Scan shift simulation
     - every chain
     - 16 of 16 chains shift their length exactly

Hand-off
--------

``make -j 4 handoff`` wrote every file into ``build/handoff/`` in 11
minutes (views 338 to 375 s each, one session a mode and corner). The
manifest names commit ``e02c035`` and lists ``runs/signoff.csv`` as
differing from it (the release 1.0 sign-off's ``--record``), and counts
1,550 names that hold the checkout's path ``/work/release11`` in the
netlist and none in the DEF. The abstract in a trial top: 371 of 371 signal
pins routed to the die's edge, 0 violations.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
   * - ``marten_corr.odb``, ``.gds``, ``.def``, ``.v``
     - 374,405,858; 210,053,556; 200,133,891; 47,866,089
   * - ``marten_corr_slow.spef``, ``marten_corr_fast.spef``
     - 206,927,756 each
   * - ``marten_corr.lef``
     - 61,573 (the same size as release 1.0's)
   * - ``marten_corr_{func,shift}_{slow,fast}.lib``
     - 269,614 to 270,822
   * - ``marten_corr_{func,shift}_{slow,fast}.sdc``
     - 80,388 to 80,444
   * - ``gray_buses.csv``, ``lane_latency.csv``
     - 512, 677

Sign-off of the ECO
-------------------

``SIGNOFF PASS marten_corr-eco1: 30 passed; not applicable: antenna,
rebuilt, levels, record`` (commit ``f40e1bd``; the 20 figures were written
to ``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - pass, 36 of 36: setup +22.7 ps (func, SS), +55.3 ps (shift, SS); hold
       +7.6 ps at FF and +22.7 ps at SS in both modes
   * - frozen
     - pass, 6 of 6: ports, pins, pin order, outline, clock tree and
       placement as in release 1.0's ``6_final.odb`` of this run
   * - goals
     - pass, 12 of 12: 29 cells added (at most 40), 83 nets rerouted (at
       most 150), 0 cells moved, ``bench_acquisition_dwells_to_centre`` 6
       (at most 6), and the locked goals
   * - equiv, rtl, bench, gatesim
     - pass: the ECO's netlist against the patched RTL; bench 20 of 20;
       gatesim 24 of 24
   * - coverage, mutants
     - pass: 99.18% of lines, 98.10% of branches; 29 of 30 and 17 of 20 in
       control
   * - faults
     - pass, 6 of 6 planted faults caught by the own checks
   * - ir, power
     - pass: VDD 1.00% (6.97 mV), VSS 0.89% (6.20 mV); 125.8 mW at TT (76.9
       mW in the SRAMs)
   * - drc, lvs, grid, routing, placement, macros, crossings, structure,
       electrical, corners, clocks, sdc, constrained, exceptions,
       parasitics, size, lock, design
     - pass; 123,513 synthesized cells in the patched copy's synthesis,
       687,372 um of wire

Not run in this release run: a clean, uninterrupted ``make signoff`` of
one commit (above), and the measurements, hand-off and model check at
``f40e1bd`` rather than ``e02c035`` (the commits differ only in the ECO's
sign-off configuration, which of those steps only the hand-off reads, for
the bench run behind its lane-latency table).
