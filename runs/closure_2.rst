Second closure pass: port registers, the strap pair and the RVT rounds
======================================================================

Run ``full-7`` (release 1.0) left four sign-off items open: port skew at SS, two routing violations at x = 146.5 um
with the LVS short of one of them, and three pins over the slew limit at SS. Its leakage recovery also undid every
LVT-to-RVT round. This pass read the cause of each from ``full-7``'s own databases and reports, tried each fix on
those databases (trials ``cts-1``, ``pdn-1`` and ``vt-4``), and ran the result from fresh clones (``full-8`` to
``full-10``). Run ``full-9`` signs off and was the run of record until run ``full-13`` of the next pass
(``closure_3.rst``). The RTL is that of the freeze (e5d78b5).

Port skew
---------

Sign-off holds every port register within 5% of the period (44.45 ps) of the mean clock arrival at all 7,637 flops,
not of the port registers' own mean. Its 436 port registers in func mode are the flops behind every input but clk and
scan_en and ahead of every output but scan_out, so they include the eight scan chain heads and the reset's first
stage. The flow's list held only the 427 on ``rv_`` and ``bev_`` paths. Sign-off's figures for ``full-7`` at SS:

=========================================== ================= =========================================
Port registers                              Offset            Cause
=========================================== ================= =========================================
``u_scatter.u_occupancy.rows[3].bits_q[8]`` +56.2 ps          scan head behind ``scan_in[4]``, repeater
``u_ingress.port_beat[*]`` (42 flops)       -44.6 to -46.4 ps two delay buffers taken off their path
``u_egress.bev_tdata[*]``                   up to +28.4 ps    one delay buffer taken off, the only one
=========================================== ================= =========================================

The clock tree stage had taken the two delay buffers nearest clk off every port register's path. The ingress port
gate's branch had two to lose and the egress one only one, so the ingress registers ended 60 ps ahead of the egress
ones, and the cut on the register tree's own chain moved the mean with them. The scan heads were not on the list, so
the repeater rule for long register leaves put a buffer above ``rows[3].bits_q[8]``.

The fix (5a5f3cf) takes sign-off's definition for the list, which keeps repeaters off every port register's leaf,
and chooses the buffers to take off together. After leaf splitting the stage reads each flop's clock arrival (midway
between early and late at SS), groups the flops by their chain of delay buffers, and tries every subset of the first
three buffers of each port register's chain. Within 5 ps of the latest port register's insertion that taking all of
them off would give, it keeps the subset whose port registers lie closest to the mean. A second round starts from the
arrivals that the first one left, since taking a buffer off makes the stage above it drive the buffer's load. The
project's clock report now judges each port register against the same window at every corner.

Trial ``cts-1`` ran the new stage (its first round only) and global route on ``full-7``'s stitched placement in a
scratch folder, four threads:

============================================ =================== ====================
Clock report, SS (func)                      ``full-7``          ``cts-1``
============================================ =================== ====================
Delay buffers taken off                      9 (two a path)      5 of 10 candidates
Tree stage: port registers from the mean     -42.5 to +45.0 ps   -21.1 to +29.2 ps
Global route: port registers from the mean   -47.5 to +72.5 ps   -25.6 to +27.7 ps
Global route: mean arrival                   313.1 ps            313.1 ps
Global route: latest port register           385.7 ps            340.7 ps
Global route: port registers over the window 82 of 436           0 of 436
Global route: clock-pin slew at TT           44.5 ps             52.4 ps
Global route: setup, hold SS / FF            +10.2, +26.7 / +7.9 +10.8, +29.4 / +10.0
============================================ =================== ====================

The stage's own estimate expected -22.0 to +22.2 ps and found -21.8 to +28.2 ps once the buffers were off. A second
round on the same database found no subset better than none. The latest port register is the egress port gate's
branch (``u_egress.bev_tdata[104]``), which has a single delay buffer to give, so the insertion bar of 350 ps keeps only
about 9 ps at global route, as in ``full-7``. The worst clock pin at TT rose to 52.4 ps (``rows[25].bits_q[26]``), under
the bar of 60.

Routing spot at x = 146.5 um
----------------------------

Every run since ``full-2`` left violations under the M5 strap pair at x = 146.4 um. The router's reports of ``full-7``
show 357 markers around the spot after its fifth iteration and an M3 spacing marker to VSS at x = 146.505 to 146.520 um
in every report. Each M5 strap drops a via stack to every M2 rail of its net, leaving a 0.090 um M3 pad on the rail.
The strap centres stood on the M5 tracks, which are not M3 tracks (0.048 um against 0.036 um of pitch), so the VSS
pads ended 3 nm off the M3 grid and left the track at 146.529 um 15 nm from them, where the rule wants 18 nm. Only
one of the nine M3 tracks under the pair could cross the rail rows legally. The 3.6 um strap pitch is 66.7 placement
sites, so cell pins line up with the track in three phases; at this pair 10 of the 19 pins between the pads stood on
it, against 0 to 3 at the neighbouring pairs, and both of ``full-7``'s last violations start from such pins
(``_92878_/A2`` and ``_92993_/A``, both in the write-data multiplexers).

The fix (3179199) moves the M5 pair so that both centres sit on M3 tracks (offset 0.297 um, spacing 0.096 um). A pdngen
session with it on ``full-7``'s pin database connected both nets with no grid warning and put the VSS pads at 146.412
to 146.502 um, which leaves three clean M3 tracks under each pair. The placer does not see M5, and the tree stage of
``full-8``, on the new grid, later matched trial ``cts-1`` on ``full-7``'s placement to the last digit. Trial ``pdn-1``
ran the flow with the new grid to global route, which read +10.4 ps of setup and +27.2 / +7.9 ps of hold (``full-7``: +10.2,
+26.7 / +7.9), no overflow, 543 full gcells against 656.

Leakage recovery: the RVT rounds
--------------------------------

In ``full-7`` each LVT-to-RVT round left setup under its 3 ps margin with nothing that the take-back could find. The
take-back read each swapped cell's slack at its outputs. A flop swapped to RVT keeps the slack of the paths that start
at it but lengthens its setup time, which the paths ending at its data and scan pins pay, and those pins were not read.
The RVT twins' input capacitance is slightly lower than LVT's (0.925 against 0.957 fF at a NAND2x1's A pin at SS), so
the side-load explanation that ``doc/vt_leakage.rst`` gave for ``full-7`` does not hold.

With the slack read at every signal pin (4498a22), trial ``vt-4`` ran the recovery stage on ``full-7``'s database after
the Vt repair:

================ ======= ========== ======== ===== =====
Round            Swapped Taken back Setup SS RVT   SLVT
================ ======= ========== ======== ===== =====
start                               +5.1 ps  51.9% 22.4%
SLVT to LVT, 150 4,150   0          +5.4 ps  51.9% 15.2%
LVT to RVT, 150  10,160  2          +4.8 ps  69.3% 15.2%
SLVT to LVT, 80  5,541   86         +4.9 ps  69.3% 5.9%
LVT to RVT, 80   5,681   2,022      +3.0 ps  75.6% 5.9%
SLVT to LVT, 40  2,106   653        +3.2 ps  75.6% 3.4%
LVT to RVT, 40   6,284   5,745      +3.2 ps  76.5% 3.4%
SLVT to LVT, 20  1,321   1,011      +3.1 ps  76.5% 2.8%
LVT to RVT, 20   8,729   8,696      +3.1 ps  76.6% 2.8%
================ ======= ========== ======== ===== =====

Every round was kept; hold stayed at +15.0 / +1.2 ps. TT cell leakage fell from 182.75 uW to 48.91 uW (-73.2%), where
``full-7`` reached 72.96 uW (-60.1%).

Run ``full-8``
--------------

``git clone`` at 5a5f3cf (the strap pair and the port-register fix), ``build/`` a link to an empty folder, ``make
signoff RECORD=1``. During its detailed routing the clone was pulled to 4498a22, so the Vt stages and everything after
them ran with the recovery of trial ``vt-4``. Synthesis, placement and the tree came out as in ``full-7`` and trial
``cts-1`` to the last digit.

* Global route: +6.0 ps of setup, +18.7 / +8.7 ps of hold, no overflow, 663 gcells full. The clock report on its
  estimate: port registers -26.0 to +28.3 ps from a mean of 313.6 ps, latest 341.9 ps, clock-pin slew 54.2 ps at TT.
* Detailed routing: 0 violations after 33 minutes at twelve threads (13.9 GB at its peak). The strap pair at x = 146.4
  um came out clean; ``full-7`` had 357 markers around it after the fifth iteration, ``full-8`` 129 in the whole block.
* The Vt repair stopped at -0.9 ps on one endpoint, ``u_scatter.u_occupancy.held_occupied_q[0]``, whose path was SLVT
  throughout but for that flop. The repair picked cells by the slack at their outputs, so the flop at the end was never
  chosen. With the worst slack below the recovery's margin, most recovery rounds were undone (RVT 52.2%, TT cell leakage
  175.95 to 76.63 uW).

Sign-off (``SIGNOFF FAIL``, 24 passed): routing, LVS and clocks passed their checks and failed only on their stale
pending rows; port skew 30.6 ps at SS (``u_egress.bev_tdata[104]`` at 352.3 ps against a mean of 321.7), clock-pin slew
54.3 ps at TT. Setup missed by 0.4 ps on the path above, and the three slew pins of net10764 stayed over (0.327 ns). The
project's clock report failed on the latest port register, 352.3 ps against the specification's 350 ps of insertion.

Vt repair by pin slack (trial ``vt-5``)
---------------------------------------

The repair now reads slack at every signal pin too (9ae1ccb). On ``full-8``'s routed database it moved 1,025 cells to
SLVT and reached +1.5 ps, where the path's cells are all SLVT. The recovery then kept every round (RVT 76.9%, SLVT 3.3%,
setup +2.4 ps). A variant whose take-back also returned swapped flops on the clock leaf of a failing flop was started
and stopped unfinished, since the plain rule kept every round.

Slew repair after timing repair
-------------------------------

The three slew pins of ``full-7`` and ``full-8`` are loads of one net, net10764, a BUFx5 placed by the placement repair
that drives 12 loads over 114 by 22 um. At global route they read 237 ps against the 224 ps that the 30% margin asks
for, among 19 such pins outside the SRAMs: the setup and hold repair that follows the slew repair in the stage had
pushed them back over. The routed net had the same layers and 7% less wire than its global route, but extracted 25% more
capacitance and 24% more resistance than the estimate, which took the far loads to 331 ps. The global route stage now
runs the slew repair once more after the timing repair (c72f921).

Run ``full-9``
--------------

``git clone`` at c72f921, empty build folder, ``make signoff RECORD=1``; pulled to 9ae1ccb during detailed routing, so
the Vt stages and later ran with the repair of trial ``vt-5``. Placement and the tree matched ``full-8``; the second slew
repair added five cells.

================ ============= =============== ==============================
Stage            Setup (ps)    Hold SS/FF (ps) Notes
================ ============= =============== ==============================
clock tree       +10.8         +18.3 / +9.8    63,536 instances
global route     +6.0          +18.7 / +8.7    63,909 instances
detailed route   n/a           n/a             0 violations, 33 min
Vt repair        -64.3 to +5.4 +11.6 / +2.6    1,009 cells to SLVT
leakage recovery +3.2          +12.1 / +2.4    every round kept
ECO stage, final +3.2          +12.1 / +2.4    19 slew pins found, 0 left
================ ============= =============== ==============================

Its sign-off, with ``full-7``'s views still committed, was ``SIGNOFF FAIL`` on rebuilt (the committed views were ``full-7``'s) and on the pending
rows of routing, LVS, clocks and electrical, whose checks all passed: setup +3.2 ps at SS, hold +12.1 ps at SS and
+3.4 ps at FF, 0 slew pins (worst 0.3198 ns at ``_94351_/A1``), port skew 29.0 ps at SS, clock-pin slew 53.1 ps at TT,
DRC and LVS clean. TT cell leakage 177.86 uW before recovery and 50.91 uW after it (-71.4%), RVT 77.1%, SLVT 3.2%. The
project's checks all passed, the clock report with 349.8 ps at the latest port register, 0.2 ps inside the bar.

Port leaves as built (trial ``cts-2``)
--------------------------------------

``full-8``'s latest port register sat below a leaf repeater: the egress leaf of ``u_egress.bev_tdata[104]`` read over
the 58 ps target on the M2 estimate and was halved, and the buffer (``clkleaf_11414820``, 37 ps) came on top of a
branch that has no delay buffer to give. Trial ``cts-2`` left every port register's leaf as built, on ``full-7``'s
stitched placement (the strap pair as in ``full-7``) with the flow of e8bbca9:

========================================== ================== ==================
Clock report, SS                           ``full-8``         ``cts-2``
========================================== ================== ==================
Tree stage: latest port register           352.3 ps           325.4 ps
Tree stage: port registers from the mean   -21.1 to +29.2 ps  -21.7 to +4.4 ps
Global route: latest port register         341.9 ps           321.3 ps
Global route: port registers from the mean -26.0 to +28.3 ps  -22.0 to +10.5 ps
Global route: clock-pin slew at TT         54.2 ps            45.4 ps
Global route: setup, hold SS / FF          +6.0, +18.7 / +8.7 +9.6, +25.3 / +9.9
========================================== ================== ==================

Leaf splitting added 145 buffers instead of 147, and the cut took 7 of 10 candidate delay buffers off.

Run ``full-10``
---------------

``git clone`` at e8bbca9 (``cts-2``'s rule and no pending rows), empty build folder, ``make signoff RECORD=1``, with no
change during the run. The tree took 7 of 10 candidate delay buffers off and left the port registers at -21.3 to +3.5
ps from the mean by its own estimate. Global route read +10.8 ps of setup and +25.2 / +10.0 ps of hold, and detailed
routing left no violation. The Vt repair stopped at -2.1 ps: the endpoint is the enable of the clock gate
``u_feature_fetch.lanes[1].entries[1].u_skid_gate.u_icg``, whose path is SLVT throughout and ends in a NOR2x2 driving
16.6 fF at 101 ps of slew. The clock gates keep their flavour by the Vt plan, so only new or resized cells could help,
and the ECO stage adds none by default. Recovery kept its rounds against that start (-1.1 ps after them).

Sign-off (``SIGNOFF FAIL``, 28 passed) failed only on that path (setup -1.08 ps at SS, 1 of 16,244 endpoints) and on
rebuilt, since ``full-9``'s views were to be committed instead. Its clocks were the best of the pass: port skew 20.7 ps
at SS (``u_ingress.port_beat[83]`` at 297.0 ps, mean 317.7 ps), 18.2 ps at TT and 17.1 ps at FF, clock-pin slew 54.0
ps at TT. Routing, LVS, electrical (worst 0.3198 ns at SS) and DRC passed.

Since ``full-9`` signed off and ``full-10`` did not, the flow went back to ``full-9``'s leaf rule (63fa669). Leaving the
port leaves as built is sound for the clocks, and what stopped ``full-10`` is a path that placement and routing moved,
not the tree; it needs a sizing step in the ECO stage, which was not tried here.

Run of record
-------------

``full-9``'s views and figures were committed (20128f9, whose flow files equal those of 9ae1ccb), and ``make signoff``
ran again in ``full-9``'s build folder at that commit. It rebuilt nothing, and gave::

    PASS  rebuilt      4 of 4 items passed
    PASS  clocks       10 of 10 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    SIGNOFF PASS upupa_rvb: 31 passed; not applicable: frozen, antenna, levels

The record check compared ``runs/signoff.csv`` item by item and passed. The project's checks in the same run: four-state
PASS (the netlist with an unreset flag rejected), scan shift PASS through all eight chains (a broken chain rejected),
clock report PASS (latest port register 349.8 ps, port registers -22.0 to +29.0 ps from the mean at SS, clock-pin slew
51.6 ps at TT), Vt mix PASS (SLVT 3.2%, RVT 77.1%), utilization 53.0% to 58.0%, views PASS (a LEF with a pin on the
wrong edge rejected).

============================== ======================== ===================
Item                           ``full-7`` (release 1.0) ``full-9``
============================== ======================== ===================
Setup at SS                    +3.8 ps                  +3.2 ps
Hold at SS / FF                +14.6 / +1.5 ps          +12.1 / +3.4 ps
Port skew at SS                56.2 ps (open)           29.0 ps
Latest port register at SS     375.3 ps                 349.8 ps
Clock-pin slew at TT           48.0 ps                  53.1 ps
Pins over the slew limit at SS 3 (open)                 0 (worst 0.3198 ns)
Routing violations, LVS        2, one short (open)      0, clean
RVT / SLVT share               51.9% / 2.7%             77.1% / 3.2%
TT cell leakage after recovery 72.96 uW                 50.91 uW
Power on the workload at TT    52.22 mW                 52.03 mW
============================== ======================== ===================

Run ``full-12``: ``make signoff`` from a clean checkout
-------------------------------------------------------

``git clone`` at b5d64e4 (whose flow files equal those of 20128f9), ``build/`` a link to an empty folder, ``make
signoff``, with no change to the checkout during the run. It ran from 03:22 to 05:22 on 2026-12-26 (1 h 59 min, from
most of that time with the trial ``eco-6`` and run ``full-13`` of the next pass beside it), and gave::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 233 s
    PASS  slack        36 of 36 items passed, 236 s
    PASS  lvs          7 of 7 items passed, 297 s
    PASS  clocks       10 of 10 items passed, 520 s
    PASS  routing      6 of 6 items passed, 740 s
    PASS  drc          3 of 3 items passed, 994 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS upupa_rvb: 31 passed; not applicable: frozen, antenna, levels

Every project check passed in the same run, with the figures of ``full-9`` (latest port register 349.8 ps, port
registers -22.0 to +29.0 ps from the mean at SS, clock-pin slew 51.6 ps at TT, SLVT 3.2%, RVT 77.1%, utilization 53.0%
to 58.0%), and each fault input was rejected. Its LEF, both Liberty models and the views SDC are byte for byte the
committed ones; the stage reports from floorplan to final differ from ``full-9``'s only in their run times; and its GDS
has ``full-9``'s 14,323,817 records, equal except the dates in the library and structure headers (compared record by
record). ``full-12`` is the clean-checkout run that ``full-9``'s layout lacked.

Not done or not checked
-----------------------

* The margins are thin. The latest port register is 0.2 ps inside the specification's 350 ps, the worst slew pin
  0.2 ps inside 0.32 ns, and setup +3.2 ps. ``full-10``'s leaf rule gives the insertion 25 ps of room, but needs the
  ECO stage to size a driver for the path that stopped it, which was not written.
* The egress outputs hold their budget in the slow view only up to 14.0 fF (39.9 fF in ``full-7``), after recovery
  took ``u_egress`` to 98.8% RVT. The recovery does not protect output ports beyond their timing at the SDC's 10 fF;
  whether the SoC's loads stay within that was not checked.
* Runs ``full-8`` and ``full-9`` were pulled to a later commit while they ran, so their Vt stages ran at another commit
  than their placement. ``full-10`` was the only run of this pass without a change during the run, and it is not the
  run of record. Between c72f921 and 9ae1ccb only ``flow/vt_common.tcl`` changed, which no stage before the Vt repair
  reads, and ``make signoff`` at 20128f9 rebuilt nothing in ``full-9``'s folder. Run ``full-11``, a fresh clone of
  9a8a3f3 (the flow files of 20128f9) with an empty folder and no change during the run, ``make signoff``, reproduced
  ``full-9`` through GDS: its LEF, both Liberty models and the views SDC are byte for byte the committed ones, and its
  final stage report, global route and tree reports match. Its sign-off run had only started when the session ended,
  so no sign-off result of ``full-11`` exists. Run ``full-12`` (above) then gave SIGNOFF PASS from a clean checkout.
* The ECO reroute that opened the clock trunk in ``full-7`` (trial ``eco-5``) was not investigated further; the trunk
  does not pass the strap pair at x = 146.4 um (it runs at y = 47 to 50 um), so the two were separate problems.
* The variant of the recovery that also takes back flops on a failing flop's clock leaf was stopped before it ended.
