Release 1.2: the release run
============================

``make signoff`` in a fresh clone placed beside the project's checkout
(``/work/release12``), so that ``signoff``'s ``lock`` check compares the
locked files, with an empty build folder, the flow's default of 10 threads
and 8 cores for the ``signoff run``. It was started three times in that
clone, each time on the stages that the last one left, since a stage reruns
only when its inputs change by content:

.. list-table::
   :header-rows: 1

   * - Start (UTC, 2026-12-25)
     - Commit
     - Stages run
     - End
   * - 13:18:57
     - ``00ce32b``
     - synthesis to global route
     - 14:29, the flow's own stop at global route: setup -216.0 ps, below
       the -25 ps floor for detailed routing
   * - 14:30
     - ``c3ec7ab`` (placement gathers failing cones)
     - placement to the flow's ECO stage
     - 16:17, the ECO stage's detailed routing stopped with ``[ERROR
       DRT-1231] Pin u_corr.u_chain.code\[6\]$_SDFF_PP0_/SI does not
       have access point``
   * - 16:21
     - ``3f5bb78`` (the ECO stage routes again around such pins)
     - extraction, the flow's ECO stage, final views, then the sign-off
       run beside the measurements, hand-off and model check
     - stopped by hand at 17:56 in the final views: the ECO stage's second
       routing attempt had ended with 105 violations, which the sign-off
       run would fail

First start: one FFT part torn apart
------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - ``core_clk`` WNS at SS
     - TNS
   * - placement
     - -272.2 ps
     - -1,457.0 ps
   * - clock trees
     - -263.7 ps
     - -1,498.1 ps
   * - global route
     - -216.0 ps
     - -1,254.7 ps (flow stops below -25 ps)

A run of the same flow on release 1.1's RTL before the repairs (commit
``2db2f8f``, stopped after the clock trees) had +16.9 ps at placement and
+11.6 ps after the trees. All seven failing endpoints of the first start
were ``u_doppler.u_fft.g_part[0].r6_low[0..6]``, from one start point::

    Startpoint: u_doppler.u_fft.g_part[0].r5_carry[4]$_DFF_P_
    Endpoint: u_doppler.u_fft.g_part[0].r6_low[5]$_DFF_P_
      71.0   71.0 v u_doppler.u_fft.g_part[0].r5_carry[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      29.2  100.1 v wire10495/Y (BUFx6f_ASAP7_75t_SL)
      ... three more wire buffers, OR3x2, OA211x2 ...
     125.3  432.4 v _154792_/Y (AO221x2_ASAP7_75t_SL)
      ... ten MAJ cells of the carry chain, XNOR2x2 ...
            1042.3   data arrival time
            -272.2   slack (VIOLATED)

That path is the 20-bit addition of the FFT's fifth multiplier stage. Its
cells lay from y 7.8 um to y 126.9 um, and the part's fourth and fifth
register stages (``r4_*``, ``r5_*``) spread over x 197 to 308 um and
y 1.4 to 149.6 um, almost the block's whole height. In the run on
release 1.1's RTL the same registers of part 0 lay within x 300 to 308 um
and y 70 to 126 um. Global placement had torn this part between the north
and south period-buffer SRAMs (picture ``release_1_2_place_first.png``, the
Doppler engine in purple), and repair could only buffer the long wires.

.. image:: release_1_2_place_first.png

The placement script now gathers such cones after its first repair.
For each endpoint that still fails, the fan-in back
through two register stages is collected, its repair buffers are removed,
and each of its cells is moved to the mean of the cells it connects to, in
150 rounds with every other cell held. Legal placement and repair follow.
Where no endpoint fails, the step does nothing. On a copy of the first
start's placed database it moved 1,008 cells and removed 106 buffers:
-272.2 ps before, -93.1 ps after legal placement, +19.0 ps after repair.
Pulling only the cells on the failing paths gave -140.8 ps after repair,
and pulling the cone without removing the buffers -19.0 ps, so both parts
of the step are needed. In the restarted run the step moved 902 cells and
removed 106 buffers, and placement ended at +19.7 ps.

Restarted run, stage by stage
-----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, global placement (first start)
     - 173 s, 22 s, 2,383 s
     - global placement ran to overflow 0.099 (HPWL 641,865 um before
       legal placement)
   * - placement with the cone step
     - 301 s
     - 7 endpoints failed after the first repair; 902 cells gathered, 106
       buffers removed; ``core_clk`` +19.7 ps
   * - clock trees
     - 579 s
     - +9.7 ps
   * - global route
     - 842 s
     - -63.0 ps before repair, -17.6 ps after
   * - detailed route
     - 2,418 s, 22.7 GB
     - 0 violations, 859,871 um of wire
   * - the flow's ECO stage, first attempt
     - 1,741 s, 26.4 GB
     - -16.9 ps on the extracted wires, +10.1 ps after repair (estimated);
       detailed routing stopped with DRT-1231 on an untouched scan pin

The ECO stage now catches the router's messages, clears the nets of the cell
that owns each pin without access point and of the cells within a micron of
it (73 nets for that pin on the routed database, counted in a separate
session), routes them globally again and runs detailed routing again.

In the third start the first routing attempt stopped again on the same pin
(1,741 s into the stage as before). The second attempt cleared 73 nets and
ran 64 iterations in 35 minutes, but the violations stayed at 105 from
about the second iteration on, each iteration taking under a second, and
the router returned without an error (stage 4,034 s, 26.7 GB)::

    [INFO DRT-0199]   Number of violations = 105.
    Total wire length = 860479 um.

.. list-table::
   :header-rows: 1

   * - Violation type (``eco_drc.rpt``)
     - Count
   * - Short
     - 35
   * - Lef58EolKeepOut
     - 42
   * - Metal Spacing
     - 15
   * - Lef58SpacingEndOfLine
     - 8
   * - Lef58CutSpacingTable, Cut Short
     - 3, 2

Most are between a new buffer's net (``net156xx``) and an untouched net,
near the west edge (x 2 to 27 um, y 128 to 150 um) and the east edge
(x 305 um). The ECO stage now also reads the
router's violation report after a clean return and treats each violation's
box as it treats a pin without access point: the nets of the cells within a
micron lose their wires and routing runs again, up to four attempts, after
which the stage fails. On the third start's routed database, in a separate
session, the 105 boxes gave 2,386 nets to clear; the scan over the cells
took 9 minutes in Tcl. The rerouting itself was not run.

Global placement
----------------

The run on release 1.1's RTL (commit ``2db2f8f``, which had +16.9 ps at
placement) hit a divergence in global placement and reverted to an earlier
snapshot::

    [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
    [WARNING GPL-0999] Revert to iter:  417 overflow: 0.199 HPWL: 492576224

The release run's global placement did not diverge and ran on to iteration
478 at overflow 0.099. After legal placement the half-perimeter wire length
was 680,105 um against 551,970 um in the earlier run, and detailed routing
gave 859,871 um of wire against 685,998 um in release 1.1's release run.
The more spread placement is where the FFT part was torn. Whether the
earlier releases' global placement also stopped on a divergence was not
looked for; their logs are not kept.

Not checked
-----------

- The sign-off run, the own measurements, the hand-off and the model check
  of release 1.2: the run was stopped before them.
- The ECO stage's rerouting around the violations, and its time, since the
  session ended first.

