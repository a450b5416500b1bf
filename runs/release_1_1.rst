Release 1.1: the release run
============================

One uninterrupted ``make signoff`` in a fresh clone of commit ``3706a08``
placed beside the project's checkout (``/work/release11``), so that
``signoff``'s ``lock`` check compares the locked files, with an empty build
folder, the flow's default of 10 threads and 7 cores a ``signoff run``. It
started 2026-12-24 23:17:20 UTC on 15 cores and ended 2026-12-25 04:28:14
UTC with ``make signoff: PASS`` (18,654 s, 5 hours 11 minutes; exit 0).

Commit ``3706a08`` differs from the first release run's last commit
(``f40e1bd``, run record *Release 1.1: the first release run, in steps*)
only in documents, run records and the order of ``make signoff``: after the
ECO, release 1.0's sign-off run, the ECO's sign-off run followed by its
bench on release 1.0's RTL, and the measurements with the hand-off and
model check run side by side. RTL, patches, flow, ECO script, constraints
and sign-off configurations are the same.

Steps and times
---------------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - release 1.0's synthesis, floorplan
     - 204 s, 26 s
     - 126,446 cells
   * - global placement, placement
     - 2,673 s, 119 s
     - ``core_clk`` +27.8 ps at placement
   * - clock trees, global route
     - 571 s, 637 s
     - ``core_clk`` +16.2 ps; -3.5 ps after repair at global route
   * - detailed route
     - 1,983 s, 21.7 GB
     - 685,998 um of wire
   * - flow ECO (hold), final views, extraction, reports, GDS
     - 1,355 s (25.5 GB), 370 s final views; GDS at 02:11 (2 hours 54
       minutes from the start)
     - ``core_clk`` setup +22.7 ps at SS; 2 + 20 + 184 buffers
   * - ``make eco-synth``, ``make eco`` (ECO stage and its final steps)
     - 02:11 to 03:11; ECO stage 1,142 s, 25.5 GB
     - 29 cells added, none by the repairs; 83 nets routed again; setup
       +22.7 ps at SS; hold +7.6 ps in both modes with the fast corner
       alone
   * - ``signoff run signoff/marten_corr.toml`` (release 1.0's database)
     - 03:11 to 04:14 (3,776 s)
     - ``SIGNOFF PASS marten_corr``
   * - ``signoff run signoff/marten_corr_eco1.toml``, then ``make
       eco-bench-r10``
     - 03:11 to 04:28 (3,966 s, then 3 minutes)
     - ``SIGNOFF PASS marten_corr-eco1``; each of the 10 new bench checks
       fails on release 1.0's RTL
   * - ``make measure``, ``make -j 4 handoff``, ``make -j 4 model-check``
       on the ECO's database
     - 03:11 to about 04:00
     - pass; pass (371 of 371 pins routed in a trial top); pass, 4 of 4
       models

Every figure up to release 1.0's GDS equals the first release run's on
this machine (run record *Release 1.1: the first release run, in steps*):
the same slack at every stage, the same buffers in the flow ECO. Release
1.0's own release record, made on another machine, has +13.9 ps; the route
on this machine repeated itself in both runs.

While the three parts ran side by side, the machine's used memory peaked at
45.3 GB of 47 (03:45 UTC, sampled every 30 s), with a load of about 20.

.. image:: eco1_area.png

``make eco-picture`` on this run's ECO database (04:33 UTC, 18 s) wrote a
picture byte for byte equal to the committed ``eco1_area.png`` of the first
release run, shown above: the ECO's 29 cells and their connections.

Sign-off of release 1.0's database
----------------------------------

``SIGNOFF PASS marten_corr: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``. ``lock`` passed (2 of 2 items).

Figures: setup +22.7 ps (func, SS), hold +7.4 ps, power 125.8 mW, wire
686,350 um, 126,446 synthesized cells, 77,250 timed endpoints, die 49,385
um2 at aspect 1.986; IR VDD 0.996% (6.97 mV), VSS 0.885% (6.20 mV);
coverage 99.18% of lines and 98.10% of branches; mutants 29 of 30, 17 of
20 in control.

Sign-off of the ECO
-------------------

``SIGNOFF PASS marten_corr-eco1: 30 passed; not applicable: antenna,
rebuilt, levels, record``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - pass, 36 of 36: setup +22.7 ps (func, SS), +55.3 ps (shift, SS);
       hold +7.6 ps at FF and +22.7 ps at SS in both modes
   * - frozen
     - pass, 6 of 6: ports, pins, pin order, outline, clock tree and
       placement, 0 changes each against release 1.0's ``6_final.odb`` of
       this run
   * - goals
     - pass, 12 of 12: 29 cells added (at most 40), 91 nets rerouted (at
       most 150), 0 cells moved, ``bench_acquisition_dwells_to_centre`` 6
       (at most 6), and the locked goals
   * - bench, gatesim, equiv
     - pass: 20 of 20; 24 of 24; the ECO's netlist against the patched RTL
   * - coverage, mutants
     - pass: 99.18% of lines, 98.10% of branches; 29 of 30 and 17 of 20 in
       control
   * - faults
     - pass, 6 of 6 planted faults caught by the own checks
   * - ir, power
     - pass: VDD 0.996% (6.97 mV), VSS 0.885% (6.20 mV); 125.8 mW at TT
   * - lock, design, size, structure, crossings, placement, grid, lvs,
       drc, rtl, electrical, parasitics, corners, macros, constrained,
       exceptions, clocks, sdc, routing
     - pass; 123,513 synthesized cells in the patched copy's synthesis,
       687,370 um of wire

The goals count 91 rerouted nets where the first release run's sign-off
counted 83; the ECO stage's log names 83 nets to route again in both runs.
The cause of the 8 more was not looked into.

Own measurements on the ECO's database
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Measurement
     - Limit
     - Result
   * - Clock trees at SS
     - 350 ps insertion, 80 ps skew
     - ``core_clk`` mean 296.9 ps, max 322.3 ps, skew 42.5 ps; lane trees
       at most 110.8 ps and 23.8 ps; ``hclk`` 132.1 ps and 10.4 ps
   * - Clock trees at FF
     - as at SS
     - ``core_clk`` 196.8, 217.9 ps, skew 33.9 ps
   * - Gray buses (8)
     - 150 ps spread, 700 ps delay
     - spread at most 56.7 ps (lane 2 write pointer), delay at most
       173.2 ps (lane 3 read pointer)
   * - SLVT share
     - 28%
     - 8.0% (10,016 of 125,640 cells)
   * - Utilization
     - 45 to 55% at the floorplan
     - 49.7% at the floorplan, 50.2% final
   * - Four-state reset simulation (patched RTL)
     - no control output unknown
     - 6 of 6 judged outputs; ``hrdata`` not judged (no read data phase)
   * - Scan shift simulation
     - every chain
     - 16 of 16 chains shift their length exactly (1,646 to 1,681 flops on
       the ``core_clk`` chains)

Hand-off and model check
------------------------

The manifest names commit ``3706a08`` with a clean work tree, and counts
1,550 names holding the checkout's path in the netlist and none in the
DEF. File sizes equal the first release run's (same clone path), except the
SPEF files, 2 bytes shorter (206,927,754 bytes). Views took 347 to 460 s
each, one session a mode and corner; the model check 479 to 500 s a view.
Largest judged difference of a model from the flat block: 1.0 ps (stream
output setup in shift at SS, arrival in func at SS).

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
   * - ``marten_corr.odb``, ``.gds``, ``.def``, ``.v``
     - 374,405,858; 210,053,556; 200,133,891; 47,866,089
   * - ``marten_corr.lef``
     - 61,573
   * - ``marten_corr_{func,shift}_{slow,fast}.lib``
     - 269,614 to 270,822

``runs/signoff.csv``, which both sign-off runs rewrote with ``--record``,
came out equal to the committed one.

Not run or not looked into
--------------------------

- The 8 more rerouted nets counted by the goals (above).
- Why release 1.0's own record (another machine) routed to +13.9 ps
  where this machine gives +22.7 ps twice.
- The ECO stage's select nets are still named like their gates in the
  stage's database (renamed before the final steps).
