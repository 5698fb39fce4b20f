Clean-checkout runs at 8eb38ea: the short under the strap pair and the hold ECO's setup miss
=============================================================================================

``make signoff`` at 8eb38ea, run to the end from clean checkouts on two other machines of this kind, failed three
sign-off items that ``signoff/pending`` did not list:

* routing and LVS of both configurations: one short on M2 between ``_03565_`` and ``_48880_`` at 146.541 77.877 um
  (``rules/Short/M2``, ``shorts``, LVS ``shorts``);
* setup at SS of the hold ECO's configuration: -14.6 ps from ``u_feature_fetch.lanes[0].staged[135]`` to the enable of
  the clock gate ``u_feature_fetch.lanes[1].entries[1].u_skid_gate.u_icg``, 2 of 16,307 endpoints missing by 28.8 ps
  in all. The frozen design's own sign-off did not fail setup.

Run ``full-15`` repeated that build on this machine to find the causes. Trial ``spare-6`` tried a fix for the short
from its databases.

Run full-15
-----------

A clean checkout of 8eb38ea with ``build/`` a link to an empty folder, and ``make signoff``: four threads a stage,
twelve in detailed routing and eight in the ECO stage. It was stopped during the ECO stage's reroute, after 4 hours, so
it has no final database and no sign-off run of its own. Its figures, from the stage reports:

* Global route: setup +7.4 ps, hold +19.9 ps at SS and +10.0 ps at FF (gate passed).
* Detailed routing: 30 iterations in 118 minutes at twelve threads (14.0 GB at its peak), 1 violation left, the short
  above: ``_03565_`` and ``_48880_`` on M2 at x = 146.515 to 146.552 um, y = 77.868 to 77.886 um. The router's reports
  after iterations 5, 10, 15, 20, 25 and 30 held 577, 76, 11, 2, 1 and 1 markers, of which 105, 48, 11, 2, 1 and 1 lay
  at x = 145 to 148.5 um, y = 76 to 81 um.
* Vt repair: setup -0.8 ps, hold +0.0 ps at FF. Leakage recovery: setup -0.0 ps, hold +0.7 ps at FF; TT cell leakage
  195.45 uW before recovery and 77.02 uW after it (-60.6%).
* ECO stage (as the log of trial ``spare-6``, whose first reroute is the same computation on the same inputs): one
  cell sized for setup, 6 hold buffers, 18 nets routed again. The reroute ran its 30 iterations and left the same
  short, which the stage accepts, since it found one.

The short lies inside ``_94395_`` (OA211x2_ASAP7_75t_SL at x = 146.340 to 146.772 um, y = 77.760 to 78.030 um), between
the nets of its pins A1 and B. The cell sits under the M5 VDD and VSS strap pair at x = 146.4 um, in the multiplexer
cluster at x = 140 to 160 um where earlier runs also left their last violations (``closure_2.rst``). Each M5 strap
drops a via stack to every M2 rail of its net, and the M3 pads of those stacks leave few M3 tracks for the pins of a
cell below the pair.

The hold ECO's setup miss was not reproduced here, since the run stopped before the ECO. At the leakage stage's
database, the enable of ``u_feature_fetch.lanes[1].entries[1].u_skid_gate.u_icg`` was the block's worst setup endpoint
in the flow's timer (-0.03 ps, from ``u_feature_fetch.lanes[1].staged[135]`` through 13 SLVT cells, the last a NOR2x2
driving 16.1 fF at 95.7 ps of slew into the gate, whose setup time there is 56.6 ps). Its hold slack is 135.7 ps at FF,
so the ECO puts no hold buffer on it, and no cell of a path with under 20 ps of setup gets a slower twin. Trial
``hold-4`` below found what took that path 14.6 ps below zero.

Trial spare-6
-------------

A copy of run ``full-15``'s build folder up to the leakage stage, with the ECO stage and everything after it from the
change of ``flow/eco.tcl`` and ``flow/reroute.tcl`` that is now committed: where the reroute leaves violations, each
cell whose box holds one, that has a pin on one of its nets and that lies within 0.3 um of an M5 strap moves along its
row to the nearest free sites clear of the straps, and its nets and the violation's nets are routed again. (The trial
also carried a setup guard on the hold ECO's buffers, which was not committed. The trial's own run stopped before the hold ECO; trials ``hold-4`` and ``hold-5``
below ran it on the trial's final database.)

``_94395_`` moved 0.702 um to the west, which ``detailed_placement`` accepted without moving anything else. The second
reroute, of 5 nets, read 187 violations after its first iteration, then 75, 67, 24, 9, 8 and 8, and 1 from the eighth
iteration to the last. The router's report then named the same short at the same place (x = 146.515 to 146.552 um,
y = 77.868 to 77.886 um), but in the database neither net has a wire there any more: ``_48880_`` now runs at x = 145.8
to 145.9 um, and the M2 wire of ``_03565_`` nearest the spot lies at y = 77.904 to 77.922 um. The stage counted the one
marker, so its gate reads ``GATE MISS 5_4_eco: ... left setup 2.4 ps, hold 3.2 ps, 0 slew pins, 1 routing
violations``.

Sign-off's routing check on the trial's final database (``signoff run signoff/upupa_rvb.toml --only routing``) passed
all 6 items: no short and no rule violation. The flow's timer after the ECO stage read setup +2.4 ps and hold +3.2 ps
at FF, with no pin over the slew limit, before the new extraction.

The trial's full sign-off of the frozen configuration (``make signoff``, its ``signoff run``) gave ``SIGNOFF FAIL ...
28 passed; failed: slack, electrical; open: rebuilt; not applicable: frozen, antenna, levels``:

* Passed: routing (6 of 6), lvs (7 of 7), drc (3 of 3), clocks (10 of 10, port skew among them), ir, power, equiv,
  structure, design, placement, crossings, grid, macros, parasitics, corners, gatesim, exceptions, constrained, sdc,
  rtl, bench, coverage, mutants, goals, faults and record (21 of 21).
* slack: setup +2.5 ps at SS (``u_feature_fetch.lanes[0].staged[136]`` to the enable of
  ``u_feature_fetch.lanes[1].entries[1].u_skid_gate.u_icg``), hold +20.9 ps at SS, +14.7 ps at TT and +3.2 ps at FF.
  The check failed only on the pending row for hold at FF, under which nothing failed; the row is removed.
* electrical: 9 pins over the 0.32 ns slew limit at SS in both modes, the worst 0.3302 ns at ``_94395_/A1`` and
  ``_92865_/B2``. Both are loads of ``_03565_``, one of the nets that the second reroute routed again after the move,
  and the ECO stage's slew repair ran before that reroute. The second ECO round of trial ``spare-7`` and run
  ``full-16`` (below) repairs it.
* rebuilt: open, as listed (the committed views are releases 1.1 and 1.2's).

The trial's own run was stopped before its hold ECO, the ECO's sign-off and the project's checks on its layout.

Trial spare-7: the second ECO round
-----------------------------------

The stage ``5_5_eco2`` (``flow/eco.tcl`` run a second time, at 818cf73) by hand on trial ``spare-6``'s ECO database,
with the extraction of that database that ``spare-6``'s final stage had read, at six threads. It found setup +2.5 ps,
hold +3.2 ps at FF, 9 pins over the slew limit and the router's one marker. Its slew step moved the driver of
``_03565_``, ``u_scatter.u_occupancy.rows[1].bits_q[7]`` (SDFHx1), from LVT to SLVT, after which its timer read no pin
over the limit; nothing was left for a reroute, and the stage took 261 s. The trial went no further; run ``full-16``
repeats it from the same inputs.

Trial hold-4: the hold ECO's setup miss reproduced
--------------------------------------------------

``eco/hold.tcl`` at f608220, by hand at eight threads on trial ``spare-6``'s final database and its extraction. It found
132 endpoints below its 10.5 ps target, took 133 cells to a slower twin (hold at FF from +3.2 to +6.0 ps) and put 10
hold buffers in (+10.5 ps), then routed 20 nets again with no violation (25 nets changed, 5 of them not asked for;
wire guard passed). Its timer, which still read the base's extraction for the rerouted nets, gave setup +2.5 ps. It
took 80 minutes beside other runs, 50 of them in the search for endpoints.

A new extraction of its database read setup -14.63 ps at SS, from ``u_feature_fetch.lanes[0].staged[135]`` to the
enable of ``u_feature_fetch.lanes[1].entries[1].u_skid_gate.u_icg``: the clean-checkout figure (-14.637 ps). The same
path on the base read +3.46 ps. The flop's own delay fell by 0.7 ps and every stage after ``place13641`` stayed within
0.2 ps; the difference lies in the first net:

========================================== ============ ============
Stage                                       base         after ECO
========================================== ============ ============
``_06306_`` (``staged[135]/QN``), load      28.62 fF     32.14 fF
slew at ``staged[135]/QN``                  88.3 ps      99.0 ps
delay of ``place13641`` (BUFx2, LVT)        88.05 ps     106.55 ps
========================================== ============ ============

``_06306_`` was the first of the 20 nets routed again: the ECO put a hold buffer in front of
``u_scatter.read_occupied_stage_q[0]/SI`` (a scan hop, +5.95 ps at FF), which takes that pin off ``_06306_``, so the
whole net was routed again from its driver, whose setup slack was 3.46 ps. Slower twins keep 20 ps of setup room at
every pin of the cell; buffers had no such guard. The hold ECO now puts no buffer on a net whose driver has less than
that room, and the endpoint stays below the target, named in its report.

Trial hold-5: the setup guard
-----------------------------

``eco/hold.tcl`` at 17a661e on the same database as ``hold-4``. The guard named one endpoint,
``u_scatter.read_occupied_stage_q[0]/SI``, whose net ``_06306_`` has 3.5 ps of setup at its driver; 9 buffers went in
and 18 nets were routed again with no violation (none changed that was not asked for; wire guard passed). A new
extraction of its database read setup +2.45 ps at SS, the base's figure (the same skid gate's enable, from
``staged[136]``), and hold +5.95 ps at FF at that scan input, under the ECO configuration's 6 ps goal. The ECO's timer
read -548.5 ps of setup right after the buffers went in, before they were legalized, and +2.5 ps after the full update
at its end; that first reading was not traced.

The general twin step had skipped the capture flop (SDFHx1, SLVT), since its D pin has 18.9 ps of setup, under the 20
ps room. On the same database, with the new extraction, its twins gave:

============ ====================== ================ ====================
Flavour      hold at the SI pin, FF  setup at its D   block's worst setup
============ ====================== ================ ====================
SLVT         5.95 ps                 18.9 ps          +2.45 ps
LVT          8.54 ps                 15.2 ps          +2.45 ps
RVT          11.08 ps                11.3 ps          +2.45 ps
============ ====================== ================ ====================

A twin keeps its pins and wires, so the timer reads all of its effect. An endpoint that gets no buffer now takes its
capture flop's slower twins while the flop keeps 3 ps of setup (4daf5c7).

Run full-16
-----------

``make signoff`` at 818cf73 in run ``full-15``'s build folder, whose stages up to the leakage stage were kept, since
their inputs had not changed; the ECO stage and everything after it ran again. The ECO stage repeated trial
``spare-6``'s to the figure (``_94395_`` moved 0.702 um, left setup +2.4 ps, hold +3.2 ps at FF, the router's one
marker), and the second ECO round repeated trial ``spare-7``'s (9 slew pins, one SLVT twin, no reroute). The frozen
design's sign-off then failed only the slew row of ``signoff/pending``, under which nothing failed, and every project
check and fault target passed. The slew and clock-report rows were taken out of ``signoff/pending`` (191cf03).

The hold ECO had run 31 minutes, with the setup guard of 17a661e, when trial ``hold-5`` showed that the guard left a
scan input under the ECO configuration's 6 ps goal. That run was stopped; the capture flop's twins were committed
(4daf5c7), and at 4daf5c7 ``make eco`` and the project's checks on the ECO's layout ran, and beside them a second
``signoff run`` of the frozen design with the pending list of 191cf03. The ECO configuration's ``signoff run`` ran at
6fabad4, whose pending list no longer has the row for the ECO's setup miss (a first start at 4daf5c7, with that row
still listed, was stopped after two minutes).

.. image:: images/full-16_routed.png

*Final layout of run full-16 (the frozen design), drawn by ``flow/picture.py`` from ``make route``: SRAM macros in
blue with their pin channels hatched, standard cells grey, spare islands magenta, pins red.*

The frozen design: ``SIGNOFF OPEN upupa_rvb (not signed off): 30 passed; open: rebuilt; not applicable: frozen,
antenna, levels``.

* slack: setup +2.5 ps at SS (``u_feature_fetch.lanes[0].staged[136]`` to the enable of
  ``u_feature_fetch.lanes[1].entries[1].u_skid_gate.u_icg``), hold +20.9 ps at SS, +14.7 ps at TT and +3.2 ps at FF
  (``u_parser.pixel_index[1]`` to ``u_parser.rv_write_address[0]``).
* electrical: no pin over the slew limit (worst 0.3106 ns at SS), worst load 19.59 fF against 23.04 fF.
* clocks: port skew 35.6 ps at SS, 25.9 ps at TT, 20.9 ps at FF (at most 44.45 ps); clock-pin slew 45.3 ps at TT.
* routing (6 of 6), lvs (7 of 7) and drc (3 of 3) passed; IR drop 1.10% on VDD and 1.19% on VSS; 52.81 mW on the
  workload at TT; 48,228 cells, buffers and ties aside.
* rebuilt: open, as listed (the committed views are releases 1.1 and 1.2's).

The project's checks on the frozen layout: the clock report put the latest port register at 339.9 ps at SS (at most
350 ps) and the port registers within -35.6 to +5.8 ps of the mean arrival (334.1 ps); SLVT 3.1% and RVT 52.1% of
cells; the views, spares and scan chains passed, and each fault target was rejected. The project's utilization check
read 8,641.1 um2 of cells (57.9%, 58.4% with the taps).

The hold ECO at 4daf5c7 found the 132 endpoints below its 10.5 ps target that trial ``hold-4`` found, took 133 cells
to a slower twin (hold at FF +6.0 ps), left ``u_scatter.read_occupied_stage_q[0]/SI`` without a buffer (its net
``_06306_`` has 3.5 ps of setup at its driver) and took that scan input's capture flop to LVT and then RVT (hold at FF
8.54 and 11.08 ps, 11.3 ps of setup left at its D pin), then put 9 hold buffers in and routed 18 nets again with no
violation (22 nets changed, 4 of them not asked for; wire guard passed). It took 68 minutes. Its timer read setup
-548.5 ps right after the buffers went in, as in trial ``hold-5``, and +2.5 ps at its end; the final stage's new
extraction read setup +2.5 ps, hold +20.9 ps at SS and +10.1 ps at FF.

The hold ECO's sign-off: ``SIGNOFF OPEN upupa_rvb-eco (not signed off): 31 passed; open: rebuilt; not applicable:
antenna, levels``, with ``signoff/pending`` as at 6fabad4, which took out the row for the ECO's setup miss.

* slack: setup +2.5 ps at SS (``u_feature_fetch.lanes[0].staged[136]`` to the same skid gate's enable), hold +20.9 ps
  at SS, +17.7 ps at TT and +9.96 ps at FF (``u_parser.origin_x[0]`` to ``u_quantizer0.difference_x[1]``).
* goals: hold 9.96 ps against the configuration's 6 ps; frozen: no change of logic, placement, clock tree, pins, pin
  order or outline.
* electrical, clocks, routing, lvs, drc, ir, power and the rest passed as on the frozen design; rebuilt open, as
  listed.

The project's checks on the ECO's layout passed, each fault target was rejected, and the clock report read the frozen
design's figures (latest port register 339.9 ps at SS).

The two items that the clean checkouts of 8eb38ea failed are met in this run: no short (routing 6 of 6 and LVS 7 of 7
in both configurations), and setup at SS after the hold ECO +2.5 ps.
