ECO 1: acquisition stepping
===========================

Release 1.1 changes two things on release 1.0's routed database. An
acquisition step now starts from the next-setting register, so every
acquisition dwell searches a new code phase, and ``CODE_STEP`` resets to
``LAGS`` (40) instead of 56 on both sides of the register link. The
specification's section *Search and track control* gives the behaviour;
this record gives the plan, the netlist change and the runs.

Plan
----

The plan first put a multiplexer on the dwell-setting input of the 22-bit
code-phase sum in ``mc_track``, with the select "acquisition mode and not a
lock" (runs 1 to 5 below). Release 1.0's slowest path through ``dwell_p``
into ``sum_p`` had 125.4 ps of setup slack at SS (``u_track.dwell_p[4]`` to
``u_track.sum_p[21]``, sign-off parasitics, read with the slow corner
alone), which looked like room for one AO22 and the select. It was not: the
select's fan-out of 22 over about 45 um comes from the outcome flag one
cycle before the add, and the best of five runs missed setup at SS by
48.7 ps after extraction (run 5). That slack decided the fallback of the
specification (section *Search and track control*; review row E2), which the
patched RTL (``eco/rtl.patch``) now gives:

- In the state before the add (``S_DELTA``), an acquisition step loads the
  dwell's own-setting register ``dwell_p`` again from the next-setting
  register ``next_p``: ``if (state == S_DELTA && step_from_next) dwell_p <=
  next_p``, with ``step_from_next = !track_mode && !acq_lock``. The add in
  ``S_ADD_LOW`` is release 1.0's ``dwell_p + delta_p``, so the adder's path
  is untouched. ``next_p`` does not change between ``S_DELTA`` and the add,
  and ``outcome`` is a lock in ``S_ADD_LOW`` exactly when ``acq_lock`` held
  in ``S_DELTA``, so the sum is the one the multiplexer gave. The ECO's
  bench (20 of 20 items, ``acquisition_dwells_to_centre`` 6) passed on this
  RTL as on the multiplexer's.
- Release 1.0 mapped ``dwell_p``'s hold as AO21(A1 = INV(QN), A2 = hold,
  B = capture) on every bit. The ECO puts an AO22 on the inverter's input:
  the inverted next setting (``next_p``'s QN) on reload, else the inverted
  own setting, so the register loads ``next_p`` on reload and holds
  otherwise. In ``S_DELTA`` the capture term is 0 and the hold term 1, so the
  AO21 passes the AO22's choice. The script checks on each bit that the
  inverter feeds that AO21 alone and reads ``dwell_p``'s QN (directly or by
  a buffer).
- The select is decoded from the flags' QN pins: ``state`` is binary in
  release 1.0's netlist (``S_DELTA`` = 4), so reload = state[2] and not
  state[1] and not state[0] and not ``track_mode`` and not (``above_acq``
  and ``TRACK_EN``).

.. list-table::
   :header-rows: 1

   * - Change
     - New cells
     - Nets routed again
   * - reload and its complement from ``u_track.state[2:0]``,
       ``track_mode``, ``above_acq`` and ``u_regs.cfg_track_en`` (QN):
       y = AND4(!state[1], !state[0], !track_mode, OR2(!above_acq,
       !TRACK_EN)), reload = NOR2(!state[2], INV(y)), reload_n =
       OR2(!state[2], INV(y))
     - 1 OR2, 1 AND4, 1 INV, 1 NOR2, 1 OR2 (RVT; no cell of the
       platform's barred ``xp`` sizes)
     - 11 (five new, six flags' QN nets)
   * - per bit, AO22(reload, ``next_p`` QN, reload_n, ``dwell_p`` QN) into
       the hold inverter of ``dwell_p``
     - 22 AO22
     - 66 (22 new outputs, 22 ``dwell_p`` QN or buffer nets that lose the
       inverter, 22 ``next_p`` QN nets)
   * - ``CODE_STEP`` bit 4 resets to 0 in ``u_regs`` and ``u_ahb``: release
       1.0 mapped the reset-to-one as NAND2(reset_n, hold_n), and an AND2
       with reset_n behind it gives reset-to-zero
     - 2 AND2
     - 6 (two new D nets, the old D nets and the two reset nets)
   * - repair of the new paths, if needed (old cells and nets are
       ``dont_touch`` during the repair)
     - up to 11 buffers
     - up to 60

The goals of the ECO's sign-off follow from this table and were set before
the first run: at most 40 cells added, at most 150 nets rerouted (83
planned, the rest for repairs and for nets that the router moves beside
them), no old cell moved, and ``bench_acquisition_dwells_to_centre`` at most
k + 3 = 6 for a target k = 3 windows from ``CODE_PHASE_INIT``.

The reload path starts at the flags and ends at ``dwell_p``'s D pins a
whole cycle later, with none of the adder in it. At placement, before
routing (new nets estimated, old nets on release 1.0's parasitics), its
slowest path at SS had 293.0 ps of slack and the ``CODE_STEP`` reset gate's
249.8 ps; hold through the new cells at FF was at least 48.1 ps (run 7).

Bench, coverage and mutants on the patched copy
-----------------------------------------------

``signoff run signoff/marten_corr_eco1.toml --only
lock,design,bench,coverage,mutants -j 4`` on commit ``1c2394f`` (the RTL of
the fallback) printed ``SIGNOFF PARTIAL`` with every run group passing:
bench 20 of 20 items (``acquisition_dwells_to_centre`` 6, samples per cycle
1.0, report latency 3,715 cycles, lane latency 32.93 cycles with no
spread), coverage 99.18% of lines and 98.10% of branches, mutants 29 of 30
(96.7%) and 17 of 20 in control (85%). The four survivors are release 1.0's
(mutants 4, 90, 94 and 110, in the FFT, a lane's write address, the
schedule's read load and the FFT's X-even queue; README, known
limitations); none lies in the changed logic of ``mc_track`` or the
register files.

New bench checks on release 1.0's RTL
-------------------------------------

``make eco-bench-r10`` runs the ECO's bench (patched testbench and cases)
with the RTL paths of the ECO's design file turned back to release 1.0's
``rtl/``, and ``tools/eco_r10_check.py`` passes only if each new check
fails there with its own line. On commit of this record it printed
``SIGNOFF FAIL`` for the bench (15 of 20 items) and these lines, one for
each new check:

.. list-table::
   :header-rows: 1

   * - Test
     - Failure line on release 1.0's RTL
   * - ``ahb``
     - ``CODE_STEP reset value, LAGS: 018 reads 00000038, expected
       00000028 (mask 00003fff)``
   * - ``acquire`` (``TRACK_EN`` set, target present)
     - ``acquisition dwells 2 and 3 at P 00f000 and 00f000 (F 00020000,
       00020000), expected CODE_STEP 40 apart``
   * - ``acquire``
     - ``FIGURE acquisition_dwells_to_centre 8`` and ``window centred at
       dwell 8 on a target 3 windows from CODE_PHASE_INIT, expected dwell
       6``
   * - ``loss`` (loss of lock)
     - ``acquisition dwells 8 and 9 after a loss of lock at P 1baa00 and
       1baa00, expected CODE_STEP 40 apart``
   * - ``loss`` (restart)
     - ``acquisition dwells 14 and 15 after a restart at P 1f9200 and
       1f9200, expected CODE_STEP 40 apart``
   * - ``reacquire`` (core reset, dwells without a peak)
     - ``acquisition dwells 2 and 3 at P 180900 and 180900 (F 00000000,
       00000000), expected CODE_STEP 40 apart``
   * - ``sweep`` (``TRACK_EN`` clear, targets present)
     - ``acquisition dwells 2 and 3 at P 003800 and 003800 (F 00020000,
       00020000), expected CODE_STEP 40 apart``
   * - ``sweep`` (reset value)
     - ``CODE_STEP reads 56 after reset, expected its reset value LAGS =
       40`` and ``no acquisition window of the case's 9 dwells held the
       target at 48``

The checker was seen to fail on a bad input: given the logs of the ECO's
bench on the patched RTL (where every item passes), it printed ``FAIL 11 of
11 expectations not met`` and exited 1.

The centring and track checks (the first centred dwell from the dwell's own
setting, the track updates in every summary) pass on both RTLs, as they
should: the change leaves them alone.

Runs of the ECO stage
---------------------

Each run starts from release 1.0's ``6_final.odb`` and its SPEF (``make
eco``, 10 threads). The first runs did not give a usable layout, and each
taught one fix that is now in ``eco/acq_step.tcl`` or the RTL patch.

.. list-table::
   :header-rows: 1

   * - Run
     - What was seen
     - Fix
   * - 1
     - 26 cells, 76 nets, routed to 0 violations in 1,170 s. The netlist
       could not be read back: a new net and a new cell shared the name
       ``eco1_step_from_next``. On a copy with the nets renamed, ``equiv``
       found 44 registers that differed: every ``dwell_p`` bit, because
       the hold feedback of the register had moved to the multiplexer's
       output with the sum's loads, and every ``sum_p`` bit, because the
       resynthesis had recoded ``outcome`` into four flags where the layout
       has two. Setup at SS on extracted parasitics: -18.9 ps from
       ``u_track.outcome[2]`` to ``u_track.sum_p[21]``.
     - nets named ``eco1_select`` and ``eco1_select_n``; loads chosen by
       their fan-out (only into ``sum_p``) and the register's own fan-in
       (kept); the lock test in the RTL as a negated compare
   * - 2
     - with every net on placement estimates, ``core_clk`` read -255 ps
       before any repair (the routed clock trees estimated as unrouted), so
       a repair there would have chased the estimate. Stopped.
     - old nets keep their extracted parasitics, new nets get a capacitance
       from their pins' spread
   * - 3
     - the setup repair stopped with ODB-0372: a pin swap on a select gate
       would have disconnected an old ``dont_touch`` net.
     - no pin swap, gate cloning or buffer removal in the repairs; strong
       SLVT cells from the start (AND2x4, NAND2x2, AO22x2)
   * - 4
     - 27 cells (one repair buffer), 80 nets, 0 violations in 1,064 s.
       Setup at SS after extraction: -50.5 ps on the same path. The select
       gates sat beside the multiplexers, so ``outcome[2]``'s QN pin (an
       SDFHx1) drove 14.3 fF to them and took 137.8 ps. The repair had not
       seen it, since the old QN net kept release 1.0's parasitics.
     - select gates placed between the two flags, so that only the strong
       select gates drive the long wires
   * - 5
     - 28 cells (two repair buffers), 81 nets, 0 violations in 989 s.
       Setup at SS after extraction (``final_report.log``, both corners
       loaded): ``core_clk`` WNS -48.7 ps, TNS -178.6 ps, on the paths into
       ``sum_p``; hold +8.3 ps in both modes with the fast corner alone.
       Moving the select gates beside the flags gained only 1.8 ps over run
       4, so the long select wires, not the flags' QN load, cost the most.
     - the specification's fallback (see *Plan*): the reload of
       ``dwell_p`` from ``next_p`` in ``S_DELTA``, which takes the select
       off the adder's path; the RTL patch changed with it
   * - 6
     - the fallback, with the five select cells seeded at the mean of the
       old cells on their nets. The AND4 and its inverter landed far apart
       (the inverter was seeded before its loads were placed), and the
       AND4x1 drove 48.4 fF: -607.7 ps at placement on the reload path.
       Stopped before routing. (A start before it, with a NAND4xp75, was
       stopped at once: the platform bars the ``xp`` cells.)
     - the select cells seeded at the mean of the 22 AO22s, so that the
       long wires are the flags' single loads
   * - 7
     - 29 cells, none from the repairs, 83 nets, 0 violations; the stage
       took 774 s and 24.1 GB. Reload path at placement +293.0 ps, after
       routing on global-route estimates +218.3 ps (``u_track.above_acq``
       to ``u_track.dwell_p[21]``); the ``CODE_STEP`` reset gates +249.8 ps
       and +879.4 ps. Run 7 was made on release 1.0's database of an
       earlier build; the release run (run 8) repeats it on the database
       rebuilt there.
     - none needed

   * - 8
     - the release run's ECO (run record *Release 1.1: the first release run,
       in steps*), on release 1.0's database rebuilt in that run: 29 cells, none from
       the repairs, 83 nets, 0 violations after detailed routing; 1,068 s,
       25.4 GB. The first final steps wrote a netlist in which five select
       nets had their driving gate's name (``eco1_no_lock``,
       ``eco1_reload_y``, ``eco1_reload_y_n``, ``eco1_reload``,
       ``eco1_reload_n``), as in run 1, and the ECO's sign-off run stopped
       in ``rtl``, ``structure``, ``crossings`` and ``equiv`` on
       ``Cannot add cell `\eco1_no_lock' because a signal with the same
       name was already created``.
     - ``eco/net_names.tcl`` renames each ``eco1_*`` net that shares an
       instance's name to ``NAME_net`` in ``5_eco.odb`` before release
       1.0's final steps, and fails if any net still shares an instance's
       name (seen to fail on a copy with a net renamed to a flop's name).
       ``eco/acq_step.tcl`` keeps its names, so that the stage's database
       is the one already routed; only the final steps ran again.

Timing of the changed paths
---------------------------

.. image:: eco1_area.png

The ECO's area in the release run's ECO database (``make eco-picture``):
other cells grey, the ``next_p`` and ``dwell_p`` flops magenta, the 27 new
cells of the select and the AO22s red, and each new connection a blue line
from pin to pin (straight lines, not the routed wires). The two
``CODE_STEP`` reset gates lie beside their flops, outside the window.

``make eco-paths`` times the changed endpoints one corner a session, on a
database and its SPEF: the code-phase sum (``sum_p``, 44 endpoints, D and
scan inputs), ``CODE_STEP`` bit 4 on both sides (4) and the setting
registers ``next_p`` and ``dwell_p`` (88), and every path through a new
cell. Before: release 1.0's ``6_final.odb`` and ``6_final.spef`` as the
release run rebuilt them. After: the ECO's, from the same run's first final
steps (the renaming of five nets after it changes no wire).

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup at SS, before
     - Setup at SS, after
     - Hold at FF, before
     - Hold at FF, after
   * - into ``sum_p``
     - +81.9 ps
     - +82.2 ps
     - +14.5 ps
     - +15.9 ps
   * - into ``CODE_STEP`` bit 4
     - +304.6 ps
     - +228.7 ps (through the new reset gate)
     - +15.9 ps (scan input)
     - +15.9 ps (scan input)
   * - into ``next_p`` and ``dwell_p``
     - +199.9 ps
     - +135.3 ps (``u_track.state[0]`` to ``next_p[20]``, an old path)
     - +14.8 ps (scan input)
     - +15.0 ps (scan input)
   * - through the new cells
     - (none)
     - +228.7 ps (reset gate); the reload path's worst is at least that
     - (none)
     - +48.7 ps (``next_p[3]`` through its AO22 to ``dwell_p[3]``)

In the stage, with the new nets estimated and the old ones on their
extracted parasitics: reload path +291.9 ps at placement
(``u_regs.cfg_track_en`` to ``u_track.dwell_p[21]``) and +218.8 ps after
routing on global-route estimates (``u_track.above_acq`` to
``dwell_p[21]``); ``CODE_STEP`` reset gates +250.7 ps and +778.6 ps at
placement; hold through the new cells at least +48.2 ps at placement and
+53.7 ps after routing. The setup into ``next_p[20]``, a register that the ECO does not
touch, moved from +199.9 to +135.3 ps: the path starts at
``u_track.state[0]``, whose QN net now also drives the select's AND4 (the
path's cell delays were not read further). ``core_clk``'s worst setup path
of the whole block is +22.7 ps before and after (the ECO's final report).

The ECO's sign-off on run 8's database printed ``SIGNOFF PASS
marten_corr-eco1`` (run record *Release 1.1: the first release run, in
steps*, section *Sign-off of the ECO*): 29 cells added, 83 nets rerouted, no old cell
moved, setup +22.7 ps and hold +7.6 ps, as before the ECO.

The uninterrupted release run of commit ``3706a08`` (run record *Release
1.1: the release run*) made the ECO again on its own rebuild of release
1.0: 29 cells, none from the repairs, 83 nets named to route again, 1,142
s and 25.5 GB; its sign-off printed ``SIGNOFF PASS marten_corr-eco1`` with
setup +22.7 ps and hold +7.6 ps, but counted 91 rerouted nets (at most
150). The 8 nets more than in run 8 were not looked into.
