Second full pass: fresh clones, repair after routing
====================================================

The first full pass (``full_pass.rst``) ended with a run of record made in the working build folder and six failed
sign-off checks. This pass ran ``make signoff RECORD=1`` from fresh clones, each with an empty build folder, and tried
fixes for the misses on the routed database of ``full-2`` and in a trial to global route. The RTL is that of the freeze
(commit e5d78b5) in every run.

Runs
----

============ ======== ========================================================================================
Run          Commit   What it was
============ ======== ========================================================================================
``full-3``   b8906d5  Fresh clone, the flow of ``full-2`` plus the buffer behind each scan_out gate. Reached GDS,
                      the views, the full ``signoff`` run and the project's checks in 175 minutes.
``vt-1``     d6440f4  Working folder: the leakage stage's new Vt repair on the routed database of ``full-2``.
``vt-2``     088dd4b  Working folder: the committed Vt repair (cells chosen by their outputs' slack), same database.
``eco-1``    f6ed058  Working folder: the ECO stage's reroute on the routed database of ``full-2``, with the restart
                      after DRT-1231; stopped by hand at the 14th iteration.
``leaf-1``   e2a012c  Working folder, synthesis to global route: leaf drivers moved to their registers, leaves
                      estimated on M3, placement density 0.55, slew repaired 20% below the limit.
``full-4``   e2a012c  Fresh clone of the same flow as ``leaf-1``; it repeated ``leaf-1`` to the last digit at the
                      tree and at global route, and ran on at the lowest priority beside ``full-6`` to GDS and
                      sign-off.
``full-5``   f6ed058  Fresh clone with the leaf and density changes taken back; stopped by hand in global routing to
                      take the ECO change of ebff16e, since its ECO stage would have accepted a reroute that
                      leaves more violations than it found.
``full-6``   ebff16e  Fresh clone: the flow of ``full-3`` with the slew margin, the func-mode scan input delay,
                      the Vt repair after routing and the ECO reroute off by default. Brought to 088dd4b before
                      its leakage stage ran again (below). The run of record.
============ ======== ========================================================================================

Run ``full-3``: a fresh clone to GDS and a full report
------------------------------------------------------

``git clone`` of the repository at b8906d5, ``build/`` a link to an empty folder, then ``make signoff RECORD=1``
(175 minutes of wall time, four threads a stage and eight in detailed routing, with other runs beside it for part of
the time). Stage figures from ``build/flow/reports/STAGE.txt``:

======================= ========= ================ ================= ==========================
Stage                   Run time  Setup SS (ps)    Hold SS / FF (ps) Instances, utilization
======================= ========= ================ ================= ==========================
global place            224 s     -93.0 (ideal)    +12.8 / +0.5      59,446, 55.9%
repair and detail place 142 s     +9.4 (ideal)     +30.8 / +10.1     59,610, 55.9%
scan stitch             84 s      +8.3             +16.6 / +2.9      59,634, 55.9%
clock tree              587 s     +10.1            +16.1 / +9.6      67,749, 58.8%
global route            1,259 s   +10.0            +25.8 / +9.8      68,657, 59.0%
detailed route          5,814 s   n/a              n/a               2 violations
leakage stage           420 s     -66.6 (extr.)    +21.3 / -1.0      unchanged
ECO stage               131 s     -66.6 (extr.)    +21.3 / -1.0      passed on unchanged
======================= ========= ================ ================= ==========================

The tree and global-route figures equal those of ``full-2`` within 0.2 ps, as the stages' inputs differ only by the
eight scan_out buffers. Hold repair after the tree added 6,503 buffers and leaf splitting 18. Global routing had no
overflow (845.0 mm of wire; 626 gcells full and 9,536 over 90%). Detailed routing stopped at its cap of 30 iterations
(91 minutes, 13.4 GB) with 2 violations, both M3 spacing to a supply net at x = 146.5 to 146.7 um, y = 70.5 to
71.8 um: the same spot as ``full-2``'s six, under the VDD strap on M5 at x = 146.59 um, whose via stack from the M2
rail to M5 takes M3 and M4 there.

``signoff run`` (from the run's own log):

    SIGNOFF FAIL upupa_rvb (not signed off): 23 passed; failed: lvs; open: routing, slack, clocks, electrical, sdc; not applicable: frozen, antenna, rebuilt, levels, record

* lvs failed only on its pending row: with no short left, LVS itself passed, and the row ``upupa_rvb:lvs`` was stale.
* routing: ``2 ... VDD and _48824_ at 146.698 70.470 um, VSS and _03416_ at 146.512 71.820 um``.
* slack: setup -66.6 ps at SS (``u_feature_fetch.lanes[1].staged[132]`` to ``u_scatter.u_occupancy.held_occupied_q[1]``,
  68 of 16,244 endpoints), hold -1.0 ps at FF (2 scan SI endpoints in lane queue 1).
* clocks: clock-pin slew 93.6 ps at TT (limit 60) at ``u_scatter.u_occupancy.rows[3].bits_q[24]``, 41 of 7,637 pins over.
* electrical: 208 pins over the 0.32 ns slew limit at SS (worst 0.393 ns), 40 at TT, 45 at FF. The port-buffer item now
  passes: each scan_out port is driven by a buffer.
* sdc: the scan inputs' func-mode input delay (``[0, 0] ns against the mean clock arrival at SS (max above 0)``), fixed
  after this run's commit (below).
* DRC deck clean, IR drop 1.10% (VDD) and 1.19% (VSS), power 52.56 mW on the workload at TT, gate-level simulation of
  all runs on the final netlist, equivalence, coverage and mutants all passed.

The project's checks after it: four-state simulation of the final netlist PASS, scan shift through all eight chains PASS
(and the broken chain rejected), Vt mix PASS (SLVT 18.7%, RVT 56.8%), utilization 53.0% at floorplan and 59.0% at the
end, clock report FAIL: 358.0 ps of insertion at the slowest port register (``u_egress.read_pointer[0]``, limit 350).
TT leakage 1.190 mW before and after recovery (0.160 mW cells): every recovery round was taken back, setup being
negative.

Fixes tried on the routed database of ``full-2``
-----------------------------------------------

Vt repair (``vt-1``)
   Timing repair after routing needs new cells and routing, and ``repair_timing`` stopped there with RSZ-0074. A cell and
   its Vt twins share footprint and pins, so ``flow/vt_swap.tcl`` now first swaps every cell on a path below +5 ps of
   setup to its SLVT twin, in rounds, taking back any that breaks hold; then, one cell at a time, a cell on a path that
   misses hold takes its next slower twin where its setup slack is 40 ps or more, kept only if neither worst setup nor
   worst hold gets worse. On the database of ``full-2`` (extracted, both corners from one SPEF):

   ============== ========== ========== ========== ======================
   Step           Setup SS   Hold SS    Hold FF    Cells swapped
   ============== ========== ========== ========== ======================
   before         -66.8      +13.5      -5.0
   setup round 1  -53.5      +13.1      -5.0       506 to SLVT
   setup round 2  -19.2      +12.7      -5.0       56 to SLVT
   setup round 3  +0.4       +12.7      -5.0       27 to SLVT
   setup round 4  +5.9       +12.7      -5.0       14 to SLVT
   hold round 1   +5.9       +12.7      0.0        44 one Vt slower
   ============== ========== ========== ========== ======================

   SLVT rose to 19.5% and RVT stayed 56.4%. The version committed after ``full-6`` (088dd4b) selects cells by the slack at
   their own outputs instead of by the timer's paths; on the same database (``vt-2``) it reached +5.6 ps in one round
   (959 cells) and took hold from -5.0 to -1.1 ps (29 cells), where the second hold round found nothing more to swap. A first version that swapped a hold round's cells all together read -960 ps
   of setup afterwards with no swapped cell's own output below 0 ps; the cause was not found, and the cell-by-cell
   version replaced it. The leakage rounds after the repair were all taken back (each left setup under +5.9 ps).

ECO reroute (``eco-1``)
   The reroute of the 8 nets named by detailed routing's last report stopped in its first pass with DRT-1231 on
   ``u_scatter.u_occupancy.rows[27].bits_q[29]/SE``, a pin that was not touched. The stage now reads the pin from the log
   (the error's own text gives only its code), takes the wires of that pin's net (a scan-enable branch, ``net14267``)
   too and starts the router again. The second attempt passed the first pass but still had 104 violations at the 14th
   iteration, against the 6 it started from, and was stopped. The reroute is therefore off by
   default (``make ECO_REROUTE=1`` turns it on), bounded at 30 iterations, and a reroute that leaves more violations
   than it found stops the stage, which then passes the database on unchanged.

Func-mode scan input delay
   ``signoff run --only sdc`` on the ``full-2`` database with ``set_input_delay -max 1`` (ps) on ``scan_in`` in place of 0
   passed every sdc item (run ``sdc_try1``); the pending row was removed.

Clock leaves and placement density (``leaf-1``)
-----------------------------------------------

Reading the routed leaves of ``full-2``: the nets into register clock pins over 55 ps at SS were nine, each driven by a
tree buffer 25 to 52 um from its loads (``clknet_4_1__leaf_u_parser.rv_data_clk``: buffer at x = 166 um, loads around
x = 114 um). The worst, occupancy row 2, ran 32 um down M3 (1,001 ohm in one segment; 3,677 ohm and 17 fF in all) from
a buffer at x = 65.5 um to registers around x = 101 um, and saw 106.8 ps at SS. The tree's estimate puts clock wire on
M5 (19 ohm/um), but these leaf nets were routed on M2 to M4 (31 to 46 ohm/um).

``leaf-1`` moved every buffer that drives only register or clock-gate clock pins to its loads' centre when more than
15 um away (35 buffers), estimated the leaves on M3 for splitting (14 nets split, 57 buffers), lowered the global
placement density from 0.62 to 0.55 for the crowded centre, and repaired slew 20% below the limit. At global route:

* setup -32.8 ps (``full-3``: +10.0), worst ``u_scatter.u_window1.entries[0].u_entry.wait_q[2]`` to BEV bank 0's write
  data: the free-running registers were now clocked at 418.7 ps through 9 delay buffers of the tree builder's balancing,
  against 339.3 ps at the BEV SRAM;
* the project's clock report at the tree stage put the slowest port register at 374.9 ps (``full-1``: 347.9) and the
  worst slew on the tree at 116.1 ps, at the inputs of moved quantizer buffers, now at the end of long nets;
* 936 gcells were full against 705 in ``full-2`` (877.9 mm of wire against 844.9).

The leaf moves, the M3 estimate and the density were taken back (f6ed058); the slew margin stays. ``full-4``, a fresh
clone of the same commit, repeated these figures exactly (-32.8 ps at global route). Run on at the lowest priority, it
routed clean (0 violations) and its Vt repair (the path-based version of e2a012c) left -23.9 ps of setup and -1.6 ps
of hold at FF. Its sign-off run (``SIGNOFF FAIL ... 24 passed; failed: routing, lvs; open: slack, clocks, electrical``,
routing and lvs failing on the stale pending rows of that commit) read a clock-pin slew of 243.7 ps at TT at
``u_scatter.u_occupancy.rows[2].bits_q[18]`` (33 of 7,637 pins over), a port skew of 46.3 ps (bar 44.5), and 52 pins over
the signal slew limit at SS; the project's clock report put the slowest port register at 391.5 ps. Moving the leaf
buffers made the routed clock slew worse, not better, on the very registers it was meant for.

Run ``full-6``: the run of record
---------------------------------

``git clone`` of the repository at ebff16e, ``build/`` a link to an empty folder, then ``make signoff RECORD=1``. The
run reached detailed routing and stopped in the leakage stage, whose Vt repair crashed the OpenROAD session (signal 11
in ``PathExpanded``, while reading the points of a path from ``find_timing_paths``) in its third setup round, after
-86.5, -39.3 and -15.1 ps. The Vt repair was changed to read the slack at each cell's own outputs instead (088dd4b), the
clone was brought to that commit with ``git pull --ff-only``, and ``make signoff RECORD=1`` ran again in it. The commits
between ebff16e and 088dd4b change only ``flow/vt_swap.tcl`` and the specification, so the content stamps kept every
stage before the leakage stage, and the leakage stage and all after it ran from 088dd4b. Wall time: 97 minutes to the
crash, then 34 minutes from the leakage stage through GDS, views, ``signoff run`` and the project's checks.

======================= ========= ================ ================= ==========================
Stage                   Run time  Setup SS (ps)    Hold SS / FF (ps) Instances, utilization
======================= ========= ================ ================= ==========================
global place            201 s     -114.5 (ideal)   +12.2 / -0.1      59,440, 55.9%
repair and detail place 165 s     +18.8 (ideal)    +31.0 / +10.0     59,718, 56.0%
scan stitch             84 s      +15.8            +19.0 / +3.6      59,742, 56.0%
clock tree              542 s     +10.4            +11.8 / +9.2      67,423, 58.7%
global route            939 s     +4.0             +21.9 / +10.0     68,048, 58.9%
detailed route          3,261 s   n/a              n/a               0 violations
leakage stage (extr.)   about 9 m -86.5, then +5.6 +19.8 / +2.9      652 cells to SLVT
ECO stage               137 s     +5.6             +19.8 / +2.9      passed on unchanged
final                   149 s     +5.6             +19.8 / +2.9      62,381 cells without fill
======================= ========= ================ ================= ==========================

Global placement differs from ``full-3`` because the constraints changed (the scan input delay), and repair now aims
20% below the slew limit. Hold repair after the tree added 6,101 buffers and leaf splitting 14. Global routing had no
overflow (831.0 mm of wire; 623 gcells full, 9,218 over 90%; ``runs/images/full-6_congestion.png``: yellow over 75%,
orange over 90%, red full). Detailed routing ended clean after 17 iterations in 50 minutes (13.1 GB at its peak); the
spot of ``full-2`` and ``full-3`` at x = 146.6 um did not recur with this placement. The Vt repair took setup from
-86.5 to +5.6 ps in one round (654 cells to SLVT, 2 taken back for hold); hold needed nothing. The leakage rounds were
all taken back, and TT cell leakage rose from 0.160 to 0.170 mW (1.190 to 1.200 mW with the macros). Vt mix after it:
SLVT 20.0%, LVT 24.2%, RVT 55.8% of 62,381 cells.

``signoff run`` at the end of ``make signoff`` gave ``SIGNOFF FAIL ... 24 passed; failed: routing, lvs, slack, rebuilt;
open: clocks, electrical``: routing, lvs and slack failed only on their pending rows, since each check itself passed, and
rebuilt compared the new views with those of ``full-2`` still committed. With the pending rows brought up to date and
this run's views committed (e64038b), ``signoff run -j 8 --record`` ran again on the same build folder:

    SIGNOFF OPEN upupa_rvb (not signed off): 28 passed; open: clocks, electrical; not applicable: frozen, antenna, levels, record

* routing: 0 violations; lvs: clean; drc: the deck clean, GDS and database agree.
* slack: setup +1.4 ps at SS (``bev_tready`` to ``u_egress.u_port_gate.u_icg/ENA``, a path that the flow's own report,
  timed with the flow SDC, put above its worst of +5.6 ps), hold +19.8 ps at SS and +2.9 ps at FF
  (``u_lane_queue1.slots[2].stored[6]`` to ``slots[1].stored[7]/SI``); shift-mode setup +7.66 ns, hold as in func.
* clocks: clock-pin slew 77.3 ps at TT (limit 60) at ``u_scatter.u_occupancy.rows[3].bits_q[25]``, 16 of 7,637 pins over;
  port skew passes. Open.
* electrical: 14 pins over the 0.32 ns slew limit at SS (worst 0.327 ns at ``_90796_/B1``), 7 at TT, 18 at FF; load
  capacitance and port buffers pass. Open.
* sdc and rebuilt pass; IR drop 1.10% (VDD) and 1.19% (VSS); power 52.41 mW on the workload at TT.

The project's checks: four-state simulation of the final netlist PASS, scan shift through all eight chains PASS (the
broken chain rejected), Vt mix PASS, utilization 53.0% at floorplan and 58.9% at the end, clock report FAIL: 354.3 ps of
insertion at the slowest port register (``u_egress.tile_started``, limit 350), 315.7 to 354.3 ps over the port registers
at SS (spread 38.6 ps).

Not done or not checked in this pass
------------------------------------

* The clock-pin slew of routed leaves: the cause is found (tree buffers far from their registers, leaves routed as
  signals on M2 to M4), but the fix tried (``leaf-1``, ``full-4``) cost 43 ps of setup at global route and made the
  routed slew worse (243.7 ps at TT); no other was tried.
* The routing spot at x = 146.6 um, y = 71 um under the M5 VDD strap: left with 2 violations in ``full-3``, not there in
  ``full-6``, whose placement differs; no placement blockage or strap change was tried, and the ECO reroute made it
  worse. Nothing in the flow keeps it from coming back with another placement.
* Insertion delay at the port registers (358.0 ps in ``full-3``, 354.3 ps in ``full-6``, limit 350): not worked on.
* Sign-off's setup slack in ``full-6`` is +1.4 ps where the flow's own report read +5.6 ps: the path from ``bev_tready``
  to the egress port gate was not read in the flow, and why the two differ there was not looked into.
* Leakage recovery: every round was taken back in every run.
