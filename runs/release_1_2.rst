Release 1.2: the release run
============================

``make signoff`` in fresh clones placed beside the project's checkout, so
that ``signoff``'s ``lock`` check compares the locked files, with the
flow's default of 10 threads and 8 cores for the ``signoff run``. The
first clone (``/work/release12``) started with an empty build folder; it
was started three times, each time on the stages that the last one left,
since a stage reruns only when its inputs change by content. The fourth,
fifth and sixth starts ran in new clones (``/work/release12b``,
``/work/release12c``, ``/work/release12d``) whose build folders received copies of the stage
databases that the earlier starts had left and whose inputs had not
changed; their content checksums were equal, so those stages did not run
again.

.. list-table::
   :header-rows: 1

   * - Start (UTC, 2026-12-25 unless given)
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
   * - 19:03:47
     - ``d361971`` (the ECO stage estimates repaired nets from Steiner
       trees, swaps scan flops to SLVT and routes the whole block again)
     - extraction, the ECO stage, final views, then the sign-off run
       beside the measurements, hand-off and model check
     - the sign-off run failed three checks (``slack``, ``electrical``,
       ``clocks``) and was stopped at 21:10, before its summary, by the
       memory guard, at 3 GB free, while the next start ran beside it
   * - 20:42
     - ``3bfcb0a`` (second ECO stage)
     - extraction and the second ECO stage, final views
     - stopped by hand at 21:59 in the final views, once their timing
       report had read +11.2 ps: the transition failures of the fourth
       start were still in the database
   * - 21:59
     - ``a641293`` (third ECO stage)
     - extraction and the third ECO stage, final views, then the sign-off
       run beside the measurements, hand-off and model check; the second
       stage's database was kept, its inputs unchanged
     - the sign-off run failed ``slack`` (hold -1.2 ps) and
       ``electrical`` (5 pins over 320 ps), and the own tree measurement
       failed on the lane clocks' skew; the hand-off and model check passed
   * - 2026-12-26 02:37
     - ``b199935`` (fourth ECO stage), then ``df43207`` (fifth ECO stage)
     - extraction and the fourth ECO stage, final views (stopped in the
       hold reports); from 04:14 extraction and the fifth ECO stage, final
       views, then the sign-off run beside the measurements, hand-off and
       model check
     - ``make signoff: PASS``: SIGNOFF PASS (29 checks passed, 5 not
       applicable); measurements, hand-off and model check passed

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
took 9 minutes in Tcl. That rerouting was never run: the fourth start
routes the whole block again instead.

Fourth start: the first ECO stage routes the whole block again
--------------------------------------------------------------

The third start's final report also showed why its ECO stage had to
change: the stage had repaired to +10.1 ps, but the final views read
-15.7 ps on the extracted wires. The resizer had printed ``EST-0027 no
estimated parasitics. Using wire load models.``: every net that it changed
had lost its extracted parasitics and was then timed without wire. The
worst path was 16 full adders in series in the FFT's part 0 (``r6_*`` to
``r7_product``) behind a 93 ps clock-to-output of an LVT scan flop, which
the resizer may not touch (``SDF*`` is dont-use).

The ECO stage now names the Steiner trees as the estimate for changed nets,
gives the launch and capture scan flops of paths short of the 15 ps setup
margin their SLVT twin in place, and, after the edits, takes up every wire
and routes the whole block again from the global routes, failing on any
violation. Its numbers in the fourth start (clone ``/work/release12b``,
stages through detailed routing copied from the first clone):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - extracted wires of ``5_route``
     - -16.9 ps, TNS -86.2 ps
   * - ``repair_design``
     - 68 buffers on 46 nets over the slew limit
   * - 31 scan flops to SLVT
     - -1.3 ps
   * - setup repair (5 cells to another Vt, 6 buffers)
     - +15.3 ps (estimated)
   * - hold repair
     - 44 buffers in ``func``, 198 in ``shift``
   * - detailed routing of all 125,306 nets
     - 23 minutes, no violation, 860,383 um; no antenna violation
   * - whole stage
     - 2,134 s, 26.3 GB

The final views read -17.1 ps and TNS -267.9 ps for ``core_clk`` at SS
(24 endpoints), hold +6.7 ps. All failing paths but one ended in the peak
search's ``peak_*`` registers, through a slew buffer that ``repair_design``
had added, ``load_slew15641``, driving 122 sinks. On its extracted wires
the NAND2 behind it took 120.5 ps; with every net estimated from Steiner
trees the same stage took 55.7 ps and the path had +44.6 ps.

The sign-off run passed every check it reached except three:

- ``slack``: setup -17.1 ps at SS, the path above;
- ``electrical``: 16 pins over the 320 ps transition limit at FF, up to
  336.5 ps, all loads of one 65-sink net (``net9718``, driver
  ``place9718``), whose wire to the far loads is resistive; the slow
  corner's Liberty allows those cells more;
- ``clocks``: 99 register clock pins over 60 ps at TT, up to 153.6 ps at
  ``g_lane[0].u_rx.ram_wdata[11]``. Global placement had scattered some
  of the lanes' write-side registers: lane 0's ``ram_wdata[17]`` lay at
  x 121 um, y 3 um in ``3_1_gpl.odb`` already, against its SRAM at the
  west edge, so a few clock leaves of the lane trees (and one of ``hclk``)
  run over 150 um. The same leaves are in the routed database before the
  ECO stage.

It was stopped at 21:10, after 3,225 s and before its summary, by a
memory guard that stopped it below 4 GB free (3 GB were free while the
next start ran beside it). The measurements, hand-off and model check of
the fourth start passed.

Fifth start: two more ECO stages
--------------------------------

A second ECO stage (``flow/eco2.tcl``) reads the first one's database
and extracted wires and repairs setup by sizing and Vt only, leaving the
resizer's own estimate for a routed block, which takes changed nets from
their global routes. Buffering and cloning are left out, since building a
buffer tree from global routes stopped with ``RSZ-0074`` (a route to one
of four pins) on this database. It then repairs hold in both modes and
routes the block again. In the fifth start it swapped 59 scan flops to
SLVT, resized 6 cells, added 13 hold buffers (``func``; none in
``shift``), and routed 125,867 nets in 24 minutes without violation
(860,410 um; stage 2,394 s, 26.5 GB). Its final views read +11.2 ps for
``core_clk`` at SS in ``func`` and +21.4 ps in ``shift``, hold +5.7 ps
and +7.9 ps.

A third ECO stage (``flow/eco3.tcl``) mends the transitions. For each
net with register or SRAM clock pins over 50 ps, or data pins over
300 ps, at any corner, the far pins are gathered in groups within 20 um of
each other, at most 24 to a group, and each group gets a buffer at its
centre (``BUFx16f`` for clocks, ``BUFx12f`` for data). In the fifth start
it found 182 clock pins on 17 nets (47 buffers) and 176 data pins on 6
nets (15 buffers); timing repair after them resized 5 cells and added 60
and 7 hold buffers, and the block was routed again.

The third stage ran 2,530 s (26.5 GB; routing 24 minutes, no violation,
860,861 um, no antenna violation). The fifth start's final views:

.. list-table::
   :header-rows: 1

   * - Figure (flow's final reports)
     - Result
   * - ``core_clk`` setup at SS, ``func`` / ``shift``
     - +9.3 ps / +20.6 ps; lane clocks +22.8 ps and more
   * - hold at FF, the fast corner loaded alone
     - -1.2 ps in ``func``: ``g_lane[0].u_rx.ram_wdata[38]`` to
       ``u_rx0_rst.u_sync.stage1`` (its scan input), captured behind one
       of the new clock buffers (``clock_slew15988``, 70 ps)
   * - transition over Liberty's 320 ps
     - 5 pins: the inputs of two of the new data buffers (335.9 ps and
       331.0 ps, each placed at a single far pin of the east edge's net
       ``_004720_``), ``u_doppler.u_fft.even_x[261]`` D (331.7 ps), one
       gate output (327.7 ps) and one flop output (320.5 ps)

So the third stage cleared the 65-sink net (``net9718`` now drives a
buffer for 24 of its far pins), but a buffer at a single far pin leaves the
resistive wire in front of it, and its hold repair, on estimated wires,
left one endpoint 1.2 ps short.

The fifth start's sign-off run (``signoff run -j 8 --record``) failed:

- ``slack``: hold -1.2 ps at FF in ``func`` and ``shift``, the one path
  above (1 of 38,674 endpoints); setup passed;
- ``electrical``: the 5 pins above, over 320 ps at SS (up to 335.9 ps at
  ``data_slew16020/A``);
- every other check that the run reports passed, ``clocks`` among them:
  the third stage's clock buffers cleared the clock transitions.
  ``ir`` read 1.27% static drop on ``VDD`` and 1.28% on ``VSS`` (limit
  2%).

The run ended ``SIGNOFF FAIL marten_corr (not signed off): 26 passed;
failed: slack, electrical, faults``. The third failure is the planted
fault ``gray_first_stage_moved``: on this database the command with the
fault exited 0 and did not print ``FAIL lane 0 write pointer``, so the
Gray-bus check was not seen to fail on that fault here; why was not
looked into. Its figures are in ``runs/signoff.csv`` (``--record``).

Beside it, the measurements failed on the lane trees: ``rx0_clk`` 94.0 ps
and ``rx1_clk`` 99.1 ps of skew at SS (81.3 and 83.3 ps at FF), against
80 ps, since the third stage's clock buffers delay the far sinks by up to
about 70 ps; insertion stayed within 350 ps (``core_clk`` 339.7 ps at SS).
The Gray buses, SLVT share (8.7%), utilization (49.9% at the floorplan,
51.4% final), reset simulation (6 of 6) and scan shift (16 chains) passed.
The hand-off passed (the abstract routed all 371 pins in a trial top), and
the model check passed all four views within 2 ps.


Sixth start: fourth and fifth ECO stages
----------------------------------------

The sixth start ran in a new clone (``/work/release12d``) at commit
``b199935``, its build folder holding copies of the fifth start's stage
databases up to the third ECO stage (content checksums equal, so those
stages did not run again).

The fourth ECO stage (``flow/eco4.tcl``) reads the third one's database
and extracted wires. It read the fifth start's lane trees first: the far
sinks' arrivals are a long leaf wire (66 ps over 90 um at SS for lane 0's
``ram_wdata[11]``) behind a leaf buffer, then the third stage's buffer.
So each third-stage buffer whose sinks arrive more than 60 ps after its
lane's earliest sink takes its clock from the lowest net up its own tree
at which an estimate of 0.65 ps per um of wire meets that: 5 buffers of
``rx0_clk`` and 3 of ``rx1_clk`` moved, 6 of them to the lane root's net.
A net with an input over 290 ps at any corner gets a ``BUFx16f`` beside
a weak driver or halfway from a strong one (8 nets, the two third-stage
buffers at 331 and 336 ps among them). Timing repair with a hold margin
of 15 ps added 915 hold buffers in ``func`` and 44 in ``shift``; the
block was routed again without violation (861,686 um, no antenna
violation; stage 3,152 s, 26.7 GB).

Its own report after repair read the moved buffers' sinks at 116 ps,
which is the timer without any wire to them: the moved pins are not in the
extracted parasitics of their new nets, and the stage does not estimate
them. The decisions were taken before that, on the extracted wires, and
only the stage's log lines and its view of paths at those sinks are
affected; the next extraction is exact.

The fourth stage's final views (kept beside the build folder, since the
fifth stage's replaced them):

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - ``core_clk`` setup at SS, ``func`` / ``shift``
     - -9.6 ps (TNS -93.3 ps) / +23.3 ps: every failing path runs through
       ``load_slew15641``, a ``BUFx24`` driving 122 loads in the peak
       search, all within 17 x 11 um, whose far pins now see 353 ps and
       whose NAND2 loads take 142 ps
   * - hold at FF, ``func`` (fast corner alone)
     - +10.5 ps
   * - transition over 320 ps
     - 50 pins, all loads of that net, up to 353.2 ps; at the third
       stage's routing the same net and placement stayed under 290 ps
   * - lane trees at SS (``tools/clock_insertion`` on the final SPEF)
     - ``rx0_clk`` skew 81.9 ps (fail), ``rx1_clk`` 78.4 ps: the six
       buffers moved to the lane roots' nets drove their sinks at 139.5 to
       150.8 ps, the earliest of their lanes, against the estimate's 177
       to 210 ps; the root nets' wires are faster than the leaf wires that
       set the rate

The final views of the fourth stage were stopped by hand in the hold
report of ``shift``, to start the fifth stage.

The fifth ECO stage (``flow/eco5.tcl``, commit ``df43207``) reads the
fourth one's database and extracted wires. Each moved buffer with a sink
more than 70 ps before its lane's latest takes the slowest
threshold-voltage flavour of the same cell that keeps its sinks no later
than that latest one, timed on the extracted wires, since the flavours
share one layout: 4 of ``rx0_clk`` and 2 of ``rx1_clk`` went from SLVT to
RVT, and the stage's timer read the skew at 65.5 ps and 61.9 ps. A net
with an input over 270 ps and more than 48 loads has its loads gathered in
groups within 20 um, at most 24 to a group, each behind a ``BUFx16f`` at
its centre; nets with fewer loads are buffered as in the fourth stage.
Then timing is repaired as in the fourth stage and the block routed again.

In the sixth start the fifth stage buffered 41 nets: 8 of more than 48
loads split into 33 groups (the 122-load net into 6), and 33 with one
buffer each. Repair resized 2 cells and added 191 hold buffers in ``func``
and 4 in ``shift``; the stage's own timer then read +15.3 ps of setup and
+15.0 ps of hold. 330 cells were new, resized or moved, and 127,573 nets
were routed again without violation (862,064 um, no antenna violation;
stage 3,439 s, 26.8 GB).

The final views ran by ``make final`` up to the extraction and into the
timing report. Then, to start the sign-off run about 25 minutes sooner,
the GDS was streamed by hand with the recipe's own ``klayout`` command
(into a scratch file, moved into place when done), ``make`` was stopped,
the timing report ran on to its end, and the two hold reports were run by
hand with the recipe's command beside the sign-off run (six threads
instead of ten). ``make signoff`` then found the final views up to date and
started the sign-off run, the measurements, the hand-off and the model
check at 05:40.

.. list-table::
   :header-rows: 1

   * - Figure (sixth start)
     - Result
   * - ``core_clk`` setup at SS, ``func`` / ``shift`` (final views)
     - +14.0 ps / +21.8 ps; lane clocks +25.9 ps and more
   * - transition, capacitance, fanout (final views)
     - no violator
   * - lane trees at SS (``make measure``)
     - ``rx0_clk`` skew 65.4 ps, ``rx1_clk`` 60.4 ps (52.6 and 50.7 ps at
       FF); insertion within 350 ps (``core_clk`` 338.7 ps at SS)
   * - cell area (final views)
     - 24,680 um2, 52% of the core

.. image:: release_1_2.png

Flip-flops coloured by unit, SRAMs hatched (``make picture`` on the sixth
start's ``6_final.odb``; the file came out byte for byte as the fifth
start's, since no ECO stage moves a flip-flop).

The sixth start's sign-off run (``signoff run -j 8 --record``, 05:40 to
07:23) ended ``SIGNOFF PASS marten_corr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``. ``slack`` passed 36 of 36 items (setup
and hold at SS, TT and FF in both modes), ``electrical`` 13 of 13,
``clocks`` 40 of 40, ``ir`` 2 of 2 (1.27% static drop on ``VDD``, 1.28%
on ``VSS``, limit 2%), ``crossings`` 5 of 5 (148 crossings), ``drc``,
``lvs``, ``gatesim``, ``equiv``, ``bench`` (20 of 20), ``coverage`` and
``mutants`` among the others; ``faults`` 8 of 8, the Gray-bus fault among them (``FAIL lane 0 write pointer: 6 bits, spread 568.4 ps``). Its
figures are in ``runs/signoff.csv`` (``--record``).

Beside it, the measurements passed: the trees (above), the Gray buses
(spread at most 84.1 ps, delay at most 206.4 ps), the SLVT share (8.6%),
utilization (49.9% at the floorplan, 51.7% final), the reset simulation
(6 of 6) and the scan shift simulation (16 chains). The hand-off passed
(the abstract routed all 371 pins in a trial top), and the model check
passed all four views within 2 ps (largest judged difference 0.8 ps).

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

- A release run from an empty build folder of the final commit: the fourth,
  fifth and sixth starts took copies of the earlier starts' stage
  databases.
- The fourth ECO stage's final hold report in ``shift``, and its GDS:
  stopped to start the fifth stage.
- The fourth start's sign-off checks that had not reported when it was
  stopped, and its summary.
- Why global placement scattered the lanes' write-side registers and
  spread the wire length; only its result was read.

