Own checks on planted faults
============================

Each of our own checks was run once on release 1.0's database as built,
and once on a copy with one planted fault. The databases are copies of the
release run's build of ``e9206ef`` (``6_final.odb``, ``6_final.spef``,
``scan_chains.txt``, ``3_place.odb``, ``2_floorplan.odb`` and the hand-off
views) in ``build/flow/lags40`` and ``build/handoff``. Each fault is a
script in ``tests/faults/`` that takes its input and output as arguments
and writes only under ``build/`` (or over its input, as in the sign-off's
throw-away copy). OpenROAD ran at one thread (``MEASURE_THREADS=1``), with
at most four runs at a time on a machine shared with other work. The
abstract access run used four threads. Times are wall clock.

Clean runs
----------

Every check passed on the release database.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Pass line
     - Time
   * - clock trees
     - ``make measure-trees DB=build/flow/lags40/6_final.odb SPEF=build/flow/lags40/6_final.spef``
     - ``PASS clock_insertion: 6 clocks at SS and FF`` (``core_clk`` SS: max 322.2 ps, skew 42.9 ps)
     - 572 s
   * - Gray buses, SPEF
     - ``make measure-gray DB=build/flow/lags40/6_final.odb SPEF=build/flow/lags40/6_final.spef``
     - ``8 passed, 0 failed`` (lane 0 write pointer: spread 4.6 ps, delay 93.7 ps)
     - 258 s
   * - Gray buses, placement estimate
     - ``make measure-gray DB=build/flow/lags40/6_final.odb``
     - ``8 passed, 0 failed`` (lane 0 write pointer: spread 3.7 ps, delay 94.7 ps)
     - 243 s
   * - SLVT share
     - ``make measure-slvt DB=build/flow/lags40/6_final.odb``
     - ``PASS SLVT share: 10016 of 125616 cells, 8.0% (limit 28%)``
     - 10 s
   * - utilization
     - ``make measure-util DB=build/flow/lags40/6_final.odb FLOORPLAN_DB=build/flow/lags40/2_floorplan.odb``
     - ``PASS floorplan utilization 49.7% of 48373 um2 (window 45 to 55%), 2_floorplan.odb``
     - 12 s
   * - reset simulation
     - ``make reset-sim``
     - ``7 passed, 0 failed``
     - 1 s
   * - scan shift simulation
     - ``make scan-sim DB=build/flow/lags40/6_final.odb``
     - ``16 passed, 0 failed``
     - 853 s
   * - floorplan
     - ``make check-floorplan STAGE_DIR=build/flow/lags40 -o build/flow/lags40/3_place.odb``
     - ``check_floorplan: pass``
     - 62 s
   * - timing model, ``func_slow``
     - ``make model-check HANDOFF_VIEWS=func_slow HANDOFF_DIR=build/handoff HANDOFF_STAGE=build/flow/lags40``
     - ``PASS marten_corr_func_slow: every judged port figure within 2.0 ps of the flat timing``
     - 602 s
   * - abstract access
     - ``ACCESS_LEF=build/handoff/marten_corr.lef openroad -exit -no_init -threads 4 tools/abstract_access.tcl``
     - ``abstract_access: PASS all 371 nets routed from the block's pins to the die's edge without violations``
     - 30 s

The ``-o`` in the floorplan command keeps make from rebuilding the stage
database. Without it, ``make check-floorplan`` in a build folder that lacks
``1_synth.odb`` starts synthesis.

Planted faults
--------------

In the commands, ``F`` is ``build/faults/NAME``, which holds the planted
copy. The scan shift and floorplan runs find ``scan_chains.txt`` beside
their database, so it was copied there unchanged.

.. list-table::
   :header-rows: 1

   * - Check
     - Planted fault (script)
     - Command
     - Failure line
     - Time
   * - clock trees
     - the ``core_clk`` buffer that drives the most registers (``clkbuf_leaf_37_u_corr.u_x_bank.dump_clk``, 30) downsized from BUFx16f SLVT to BUFx2 RVT (``clock_buffer_downsized.sh``)
     - ``make measure-trees DB=F/6_final.odb SPEF=build/flow/lags40/6_final.spef``
     - ``FAIL core_clk SS: 18164 sinks, insertion mean 296.8 max 378.5 ps (limit 350), skew 99.1 ps (limit 80)``
     - 556 s
   * - Gray buses
     - first synchronizer flop of lane 0 write pointer bit 3 moved 130 um east (``gray_sync_moved.sh`` in its first form; see *The Gray-bus fault on release 1.2* below)
     - ``make measure-gray DB=F/6_final.odb``
     - ``FAIL lane 0 write pointer: 6 bits, spread 190.1 ps (limit 150), delay 281.1 ps (limit 700)``
     - 251 s
   * - SLVT share
     - LVT and RVT cells swapped to SLVT in database order until 30% are SLVT, 27,669 cells (``slvt_share_raised.sh``)
     - ``make measure-slvt DB=F/6_final.odb``
     - ``FAIL SLVT share: 37685 of 125616 cells, 30.0% (limit 28%)``
     - 7 s
   * - utilization
     - floorplan die and core cut 15% narrower at the east edge (``floorplan_shrunk.sh``)
     - ``make measure-util DB=build/flow/lags40/6_final.odb FLOORPLAN_DB=F/2_floorplan.odb``
     - ``FAIL floorplan utilization 58.5% of 41067 um2 (window 45 to 55%), 2_floorplan.odb``
     - 8 s
   * - reset simulation
     - reset assignment of ``det_tvalid`` removed from a copy of the RTL (``reset_tvalid_dropped.sh``)
     - ``tools/reset_sim F/rtl``
     - ``FAIL det_tvalid: known after reset and for 100 cycles, unknown in 302 samples``
     - 1 s
   * - scan shift simulation
     - chain 0 position 100 bypassed: the next flop's scan input moved to the net before it (``scan_flop_bypassed.sh``)
     - ``make scan-sim DB=F/6_final.odb``
     - ``FAIL chain 0: 1681 flops, 859 of 1701 bits wrong, first at bit 0``
     - 895 s
   * - floorplan
     - west-most north period-buffer SRAM moved 4 um off the north edge (``macro_off_edge.sh``)
     - ``make check-floorplan STAGE_DIR=F -o F/3_place.odb``
     - ``FAIL u_corr.u_buffer.g_ram\[0\].u_ram.u_ram is not flush with the north or south edge``, then five cells in its keep-out
     - 69 s
   * - floorplan
     - chain 0 positions 100 and 101 exchanged in the chain list (``scan_list_swapped.sh``)
     - ``CHECK_DB=build/flow/lags40/3_place.odb CHECK_GLOBAL=0 CHECK_CHAINS=F/scan_chains.txt openroad -exit -no_init tools/check_floorplan.tcl``
     - ``FAIL chain 0 breaks before u_front.u_derotate_y.lower_q\[12\]$_DFF_P_ (position 100)``
     - 57 s
   * - timing model
     - ``marten_corr_func_slow.lib`` replaced by the fast model (``model_corner_swapped.sh``)
     - ``make model-check HANDOFF_VIEWS=func_slow HANDOFF_DIR=F HANDOFF_STAGE=build/flow/lags40``
     - ``FAIL marten_corr_func_slow: 705 port figures beyond 2.0 ps or missing``
     - 609 s
   * - abstract access
     - det_tdata[1] given det_tdata[0]'s shape in a copy of the hand-off abstract (``abstract_pins_stacked.sh``)
     - ``ACCESS_LEF=F/marten_corr.lef openroad -exit -no_init -threads 4 tools/abstract_access.tcl``
     - ``abstract_access: FAIL pin access stopped: DRT-0073`` (exit 1), after the fix below
     - 30 s

The ``[[fault]]`` entries for the nine faults of the first eight checks were
then run by ``signoff run ... --only faults`` with a trial configuration
that includes the release configuration. It plants each fault in a copy of the project and
runs the command on a clean copy and on the planted one. Each fault was
caught with the same failure line as above, once for the four quick ones
(``PASS faults 4 of 4 items passed, 151 s``, two at a time) and once for
the five slow ones (``PASS faults 5 of 5 items passed, 1767 s``, three at a
time, at the make files' default of four threads).

The Gray-bus fault on release 1.2
---------------------------------

On release 1.2's layout (release run, fifth start, commit ``a641293``)
the sign-off run's ``faults`` check failed on ``gray_first_stage_moved``:
with the flop moved 130 um east the command printed ``PASS lane 0 write
pointer: 6 bits, spread 78.6 ps (limit 150), delay 197.6 ps (limit
700)`` and exited 0. There the move took the flop from 64 um to 92 um of
the gate that drives its D pin (``_118551_``), which kept the spread within
the limit, so the check was right and the fault too small for that layout. ``tests/faults/gray_sync_moved.sh``
now moves the flop to the corner of the core farthest from the cell that
drives its D pin, 10 um inside the core. On a copy of the fifth start's
``6_final.odb`` it moved the flop 388 um from its driver and
``make measure-gray DB=build/tmpfault/6_final.odb`` printed ``FAIL lane 0
write pointer: 6 bits, spread 568.4 ps (limit 150), delay 687.4 ps (limit
700)``, and make stopped on the error (exit 2; fault and check together about 4.5 minutes).

Faults that were not caught
---------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Planted fault
     - Result
   * - scan shift simulation
     - chain 0 positions 100 and 101 restitched in the opposite order in the netlist (``scan_flops_swapped.sh``)
     - ``16 passed, 0 failed`` (942 s). The simulation reads only the chain lengths from the list, so a chain that keeps its length passes whatever its order.
   * - Gray buses, SPEF
     - the first-stage flop moved 100 um, with the release SPEF
     - every figure equal to the clean run (lane 0 write pointer: spread 4.6 ps). The SPEF still holds the old wire, and nothing compares it with the database.
   * - Gray buses, placement estimate
     - the same flop moved 100 um
     - ``PASS lane 0 write pointer: 6 bits, spread 142.1 ps (limit 150), delay 233.1 ps``. This is within the limit, so it is no miss. The move had to reach 130 um to fail.
   * - clock trees
     - the ``rx0_clk`` leaf buffer with 16 registers downsized to BUFx2 RVT
     - ``PASS rx0_clk SS: ... skew 34.1 ps (limit 80)``. This is within the limit, so it is no miss.
   * - floorplan
     - one X-bank flop (``u_corr.u_x_bank.g_lag\[0\].u_cell.acc_i\[0\]``) moved from the north half into the Y bank's south half (``fenced_flop_moved.sh``)
     - ``check_floorplan: pass`` (71 s). The check does not look at bands or bank fences.
   * - abstract access, before the fix
     - det_tdata[1] given det_tdata[0]'s shape (``abstract_pins_stacked.sh``), and five other pin changes (abutting, half overlap, narrowed, shortened, no shape)
     - every run stopped in ``pin_access`` with ``[ERROR DRT-0073] No access point for u_block/det_tdata[0]`` and exit 1, before the script's own count of pins without an access point. A tool error does not count as a caught fault, so ``tools/abstract_access.tcl`` now runs ``pin_access`` under a catch and prints its own FAIL line (row above).

Weak points
-----------

* The scan shift simulation cannot detect a change of order within a chain,
  in the netlist or in the list. Only the floorplan check compares the list
  with the netlist, and it runs on the placed database (``3_place`` or
  ``3_1_gpl``), not on the final one.
* The floorplan check cannot run on a routed database. On ``6_final.odb``
  it stops with ``Error: check_floorplan.tcl, 235 Invalid method`` (a
  ``dbWire`` has no ``getShapes``). Before routing there are no wires, so
  its test for signal wires above M7 can never fail. Its utilization window
  is 45 to 62%, where the utilization measurement uses 45 to 55%.
* With a SPEF, the Gray-bus and clock-tree checks judge the extracted wires
  and never compare them with the database.
* The utilization measurement judges only the floorplan figure. The final
  figure is printed as PASS whatever its value.
* In the reset simulation the ``hrdata`` item always passed, because its
  count was never incremented (the run started no read). The ``scan_out``
  and ``det_tdata`` items could not fail either. The section *Reset
  simulation with data phases* below gives the check as it now stands.
* ``make model-check-VIEW`` exits 0 even when its view fails, because both
  recipe lines are prefixed with ``-``. Only ``make model-check`` judges, so
  one view is run as ``make model-check HANDOFF_VIEWS=VIEW``.
* ``make reset-sim`` took no RTL folder. It now takes ``RESET_SIM_RTL``, so
  that ``make measure`` simulates the patched RTL of release 1.1.

The sign-off configuration of release 1.1 (``signoff/marten_corr_eco1.toml``)
lists six of the faults as ``[[fault]]`` entries: the reset, SLVT, utilization,
Gray-bus and both floorplan faults. The clock-tree, scan-shift and
timing-model faults take 10 to 15 minutes a run, twice over, and the
abstract access fault needs the hand-off, which is written after sign-off;
they stand as the runs recorded above.

Not tried
---------

* The floorplan check in its CI form (``CHECK_STAGE=3_1_gpl``, keep-out
  blockages) was not run, and neither was any check on release 1.1's
  database, which was not available.
* The other three hand-off views of the timing model were not run, at about
  ten minutes per view. Neither was the hand-off's ``handoff-access`` make
  target. It rewrites the abstract from the flow's LEF and needs the GDS,
  DEF and netlist beside the database.
* No Gray-bus fault that an extracted SPEF would show was planted. Moving a
  flop is only seen with placement-estimated wires, and a re-extraction
  after the move was not run.

Reset simulation with data phases
---------------------------------

Two more of the reset simulation's items could not fail. ``scan_out`` is
tied to 0 in the RTL that it simulates, and ``det_tdata`` was judged only
while ``det_tvalid`` was high, which never happened in a run that held the
period strobe and ``hready`` low. The run now goes on after the resets:
it reads ``LINK`` until the register image is in, writes the 256 code
words, reads ``LANE_LATENCY`` (a core-side read), then starts the period
strobe and ``det_tready`` and ends after the first dwell's summary group.
``hrdata`` is judged at the end of every read that ends OKAY and
``det_tdata`` in every cycle with ``det_tvalid`` high, and either item
fails if the run gave it no data phase. ``scan_out`` is no longer counted.
It prints a note, since only the scan shift simulation on the netlist can
drive it. The control outputs are judged over the whole run.

The run takes about 20 s in Icarus (43,709 core cycles, 42 reads, 3 stream
beats). ``det_tready`` stays low until the strobes start, so the
``det_tvalid`` fault is still held at X, as in the earlier run.

.. list-table::
   :header-rows: 1

   * - Planted fault (script)
     - Command
     - Result
   * - none
     - ``tools/reset_sim``
     - ``6 passed, 0 failed``
   * - reset assignment of ``det_tvalid`` removed (``reset_tvalid_dropped.sh``)
     - ``tools/reset_sim F/rtl``
     - ``FAIL det_tvalid: known from reset to the end of the run, unknown in 7187 samples``
   * - reset assignment of ``lane_latency`` removed (``reset_latency_dropped.sh``)
     - ``tools/reset_sim F/rtl``
     - ``FAIL hrdata: known at the end of every read that ends OKAY, unknown in 1 samples``
   * - the detection stream's dwell counts cleared only by a summary (``reset_dwell_counts_dropped.sh``)
     - ``tools/reset_sim F/rtl``
     - ``FAIL det_tdata: known whenever det_tvalid is high, unknown in 2 samples``

Each fault failed only its own item. The three were also run as
``[[fault]]`` entries (build ``bash tests/faults/NAME.sh rtl rtl``, command
``tools/reset_sim``) in a trial configuration that includes the sign-off
configuration: ``PASS faults 3 of 3 items passed, 37 s``. The sign-off
configuration itself lists no ``[[fault]]`` entries.
