Hold buffers, LAGS 40: where the tree stage's 13,311 came from
==============================================================

In the second full pass the tree stage (``repair_timing -hold -hold_margin
15`` with both corners loaded) added 13,311 hold buffers and the ECO 208 more,
about a tenth of the design's cells. We traced every buffer named ``hold*`` in
that pass's ``4_cts.odb`` to the pin it feeds, and timed a copy of the tree
built without hold repair at FF (flow constraints, both corners loaded) to
see the raw slack of each path class. Every hold buffer is a
``BUFx2_ASAP7_75t_R`` of 0.0729 um2.

.. list-table::
   :header-rows: 1

   * - Class
     - Hold buffers
     - Area (um2)
     - Raw paths under 15 ps at FF
     - Raw paths under 0 at FF (worst)
   * - scan shift (QN to the next flop's SI)
     - 12,433
     - 906
     - 6,063
     - 2,620 (-39.0 ps)
   * - SRAM inputs, core SRAMs
     - 381
     - 28
     - 448
     - 284 (-51.3 ps)
   * - SRAM inputs, lane elastic-buffer writes
     - 491
     - 36
     - 199
     - 157
   * - functional paths inside ``core_clk``
     - 6
     - 0.4
     - 110
     - 1
   * - lane flops, ``hclk``, crossings, ``scan_in`` ports
     - 0
     - 0
     -
     -

The power report at FF on the tree stage's database (default activity, an
estimate) gives the hold buffers 12.8 mW of 424 mW. They draw power in
``func`` too, since the scan hops hang on the flops' outputs.

Causes
------

Scan stitching. The chains were ordered by location alone, so they stepped
back and forth between flops on different clock trees. In the lag banks
about 2,400 hops ran between the accumulators (on the ungated
``core_clk`` tree) and the dump registers (behind their clock gate). The two
trees part at the ``core_clk`` port, so reconvergence pessimism removal gives
nothing back, and the 5% derate applies to the whole insertion. The worst
raw path (``dump_i[9]`` to ``u_tree.x_leaf_i[11]/SI``) launched at 271.6 ps
and captured at 341.8 ps at SS. These misses are real at both corners, not
an artefact of the margin.

SRAM inputs. Each SRAM's own leaf buffer adds about 57 ps at FF, and the
typical-only SRAM model asks for 50 ps of hold. The ECO later swapped the
``core_clk`` leaves to ``BUFx16f``, so the tree stage repaired against a clock
arrival that changed afterwards.

Two corners in one session. Per-endpoint slack in single-corner sessions
matched the two-corner session everywhere except on ``scan_in`` port paths,
where the two-corner session was up to 23 ps optimistic (``scan_in[0]`` at
FF: -40.6 ps alone, -17.7 ps with both corners). The port budgets count from
the register nearest the mean clock arrival, and with two corners loaded
that register is chosen for both at once. Sign-off's worst hold path in the
second pass (+2.3 ps) is such a ``scan_in`` path. This was seen, not fixed:
the flow still repairs with both corners loaded.

Lane inputs. With a 400 ps minimum input delay in ``func`` the lane flops
never miss hold. In ``shift`` the minimum is 0 and the ``rx*_data`` paths miss
by up to 5.8 ps at FF; the tree stage never loads ``shift``, so the ECO adds
those 175 buffers.

Experiments
-----------

Each is a run of the tree stage from the second pass's placement, with the
change applied at the start of the stage (2 threads). Hold slacks are the
worst at each corner and mode, in ps, on estimated wires.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold buffers
     - Area (um2)
     - Setup at SS
     - Hold func FF
     - Hold shift FF
   * - second pass's tree stage
     - 13,311
     - 970
     - +17.6
     - -4.9
     - -5.8 (lane ports)
   * - hold margin 5, same chains
     - 7,702
     - 561
     - -0.8
     - +2.6 (both corners loaded)
     - not run
   * - chains kept together behind each clock gate, margin 15
     - 4,156
     - about 300
     - +13.4
     - -4.2
     - -5.8 (lane ports)
   * - as above, with ``BUFx16f`` SRAM leaves from the start
     - 4,198
     - 306
     - +15.6
     - +10.5
     - -6.1 (lane ports)
   * - as above, margin 10
     - 1,936
     - 141
     - +15.6
     - +6.4
     - -6.1 (lane ports)

We took the fourth: chains stitched by clock gate first and by location
second (``flow/scan.tcl``), the strong SRAM leaves at tree time
(``flow/cts.tcl``), and the 15 ps margin kept. The margin stays because the
ECO repairs again with 10 ps on extracted wires, and in the second pass the
worst repaired endpoint lost 11 ps between the tree and the routed database;
with 10 ps at the tree stage the ECO would redo most of the work on the
routed database. A smaller margin at the tree stage needs a routed run first.

What was not run in these experiments: routing, the ECO and sign-off; the
chains were re-stitched at the start of the tree stage, not after global
placement where the flow stitches them. The fourth full pass
(``route_l40_run4``) takes the change: 4,109 hold buffers at its tree stage
and 209 in its ECO, 10,020 timing repair buffers in all (841 um2) against
19,237 (1,512 um2) in the third pass, and sign-off hold at FF +7.0 ps in both
modes.
