Releases
========

Each release of Upupa-RVB is one commit of the repository: the flow, and the hand-off views of one layout run. The
newest release comes first.

Release 1.2
-----------

Release 1.2 of Upupa-RVB is commit 79aaea6: release 1.1's frozen design, whose RTL, constraints and flow files are
unchanged since 5331c4c, with the hold ECO on its final database (``eco/``) and the ECO's views in ``eco/views/``.
It was made by run ``full-14`` and signed off with the ECO's own configuration (``signoff/upupa_rvb_eco.toml``).
Release 1.1's views stay in ``views/``, compared by the base configuration.

How it was made
~~~~~~~~~~~~~~~

* ``full-14``: ``git clone`` at 90560bb with ``build/`` a link to an empty folder, then ``make signoff RECORD=1``. At
  11:54, during detailed routing, a watcher script of ours, meant to stop only that commit's ECO checks (whose
  ``check-wire-guard-fault`` prerequisite would have rebuilt the design under ``build/eco/flow``), matched the
  recipe's shell and stopped the whole run. The clone was removed and made again at 79aaea6, at the same path and
  with the same build folder, and ``make signoff`` ran from there with no change to the checkout. The content stamps
  kept synthesis through global routing, which had run at 90560bb with the same flow files; detailed routing and
  every later stage, the ECO, both sign-off runs and the project's checks ran at 79aaea6.
* 79aaea6 holds the ECO's views and ``runs/signoff.csv`` rows of trial ``hold-3``, which ran the same ECO script on a
  copy of run ``full-13``'s build folder (``hold_eco.rst``).
* ``signoff run signoff/upupa_rvb_eco.toml --release`` ran in the same folder once ``make signoff`` had written the
  ECO's views, beside the ECO's sign-off run.

Results
~~~~~~~

``make signoff`` at 79aaea6 in run ``full-14``'s build folder, from detailed routing on: 144.5 minutes, exit status 0.
The frozen design's sign-off::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS upupa_rvb: 31 passed; not applicable: frozen, antenna, levels

The ECO's sign-off::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 259 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS upupa_rvb-eco: 32 passed; not applicable: antenna, levels

The project's checks passed on both layouts, and each fault input was rejected, the wire guard's among them.

``signoff run signoff/upupa_rvb_eco.toml --release`` in the same folder, 25 min 6 s at four jobs::

    PASS  frozen       6 of 6 items passed, 258 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS upupa_rvb-eco: 32 passed; not applicable: antenna, levels

Its report gives the release bars as met with nothing left out (``"release": true``, ``"not_run": []``).

Changes from 1.1 to 1.2
~~~~~~~~~~~~~~~~~~~~~~~

Only the hold ECO, which runs after the frozen design's stages (``hold_eco.rst``):

* 14 cells to their next slower twin (13 SDFHx1 flops LVT to RVT, one SDFHx3 SLVT to LVT) and 4 BUFx2 in RVT at
  capture pins, legalized with every start cell locked, 264 fill cells taken out around them and the gaps filled
  again.
* 7 nets routed again with 0 violations, the clock trunk's rule off during the detailed route, and a wire guard
  after it. Sign-off's frozen check found logic, placement, clock tree, pins, pin order and outline unchanged.

=================================== ======================== =======================
Figure                              1.1 (``full-13``)        1.2 (``full-14``)
=================================== ======================== =======================
Hold at FF, worst                   +2.7 ps                  +9.95 ps
Hold at SS / TT, worst              +28.4 / +16.6 ps         +28.4 / +19.4 ps
Endpoints below 6 ps                2 at FF in each mode     none
Setup at SS                         +3.3 ps                  +2.6 ps
Worst signal slew at SS             0.3198 ns                0.3198 ns
Port skew at SS                     20.7 ps                  20.7 ps
Latest port register at SS          324.0 ps                 322.5 ps
Clock-pin slew at TT                54.0 ps                  54.0 ps
SLVT / RVT share                    3.6% / 76.7%             3.6% / 76.7%
TT cell leakage, final              54.22 uW                 54.15 uW
Power on the workload at TT         52.04 mW                 52.04 mW
Placed cells                        58,330                   58,334
=================================== ======================== =======================

Setup fell by 0.7 ps because the ECO's reroute moved the access of the clock port buffer's output, which moved every
clock arrival by about 1.4 ps and cost 0.9 ps on a path from ``u_reset.reset_n`` to an occupancy-row clock gate. The
weak points of release 1.1 stand, but for hold at FF; the cause of trial ``eco-5``'s open trunk is now known
(``hold_eco.rst``), while the flow's own ECO stage still has the reroute on without the ECO's fix or guard.

Release 1.1
-----------

Release 1.1 of Upupa-RVB is commit 255735a: the layout of run ``full-13`` with its views and its sign-off figures
committed. The flow files are those of 5331c4c. Run ``full-13`` gave SIGNOFF PASS in both modes with no pending item,
and the four items that release 1.0 left open are closed (``closure_2.rst`` and ``closure_3.rst``).

How it was made
~~~~~~~~~~~~~~~

* ``full-13``: ``git clone`` at 5331c4c with ``build/`` a link to an empty folder, then ``make signoff RECORD=1``, with no
  change to the checkout during the run. It gave SIGNOFF PASS with 30 checks passed. The record check was not
  applicable, since ``RECORD=1`` writes ``runs/signoff.csv`` instead of comparing it. The rebuilt check found the views
  committed at 5331c4c (from trial ``eco-6``) equal to the ones that the run built.
* 5836805 commits the run's sign-off figures in ``runs/signoff.csv``, and c19e72e the documents from the run. Their flow
  files equal those of 5331c4c. ``make signoff`` at c19e72e in the same build folder rebuilt nothing and gave SIGNOFF
  PASS with 31 passed, the record check passing 21 of 21 items.
* For the release, a clone at the same path was brought to 255735a and used with ``full-13``'s build folder, made
  by ``make signoff RECORD=1`` from the fresh clone of 5331c4c. The flow files have not changed since. ``make signoff``
  ran in that folder, and ``signoff run signoff/upupa_rvb.toml --release`` ran in the same folder.

Results
~~~~~~~

``make signoff`` at 255735a in run ``full-13``'s build folder::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS upupa_rvb: 31 passed; not applicable: frozen, antenna, levels

It took 20 min 51 s at eight sign-off jobs and ended with exit status 0. The flow's stages and the views were not run
again, since every content stamp was unchanged. Every project check passed: four-state, scan shift through all eight
chains, the clock report (latest port register 324.0 ps), Vt mix (SLVT 3.6%, RVT 76.7%), utilization (53.0% to 58.1%)
and the views, and each of the three fault inputs was rejected.

``signoff run signoff/upupa_rvb.toml --release`` in the same folder::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       1 of 1 items passed, 20 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS upupa_rvb: 31 passed; not applicable: frozen, antenna, levels

It took 23 min 16 s at four jobs beside the run above, and its report gives the release bars as met with nothing left
out (``"release": true``, ``"not_run": []``).

Sign-off in run ``full-13`` itself gave::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 224 s
    PASS  slack        36 of 36 items passed, 225 s
    PASS  lvs          7 of 7 items passed, 235 s
    PASS  clocks       10 of 10 items passed, 460 s
    PASS  routing      6 of 6 items passed, 516 s
    PASS  drc          3 of 3 items passed, 715 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS upupa_rvb: 30 passed; not applicable: frozen, antenna, levels, record

The project's checks in that run: four-state PASS (a netlist with an unreset flag rejected), scan shift PASS through
all eight chains (a broken chain rejected), clock report PASS (latest port register 324.0 ps at SS), Vt mix PASS,
utilization 53.0% to 58.1%, views PASS (a LEF with a pin on the wrong edge rejected).

Changes from 1.0 to 1.1
~~~~~~~~~~~~~~~~~~~~~~~

The RTL is that of the freeze (e5d78b5) in both releases, and the changes are in the flow. Trials ran on the databases
of earlier runs and are recorded in ``closure_2.rst`` and ``closure_3.rst``.

Clock leaves and port leaves
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Leaf clustering is as in release 1.0. Register leaves are clustered at 16 within 35 um, and a register leaf whose
farthest load lies over 35 um from its driver takes one repeater at its registers. The changes concern the port
registers.

* The tree stage takes its list of port registers from sign-off's definition (5a5f3cf). These are 436 flops: those
  behind every input but clk and scan_en and those ahead of every output but scan_out, with the eight scan chain heads
  and the reset's first stage among them. In release 1.0 the stage listed the 427 flops on ``rv_`` and ``bev_`` paths,
  so a long-leaf repeater stood above the scan head ``u_scatter.u_occupancy.rows[3].bits_q[8]``, which sign-off read
  56.2 ps after the mean arrival in run ``full-7``.
* The delay buffers taken off the port registers' clock paths are chosen together (5a5f3cf). Release 1.0 took the two
  nearest clk off every path. The ingress port gate's branch had two to lose and the egress one only one, and in run
  ``full-7`` the 42 ``u_ingress.port_beat`` flops ended 44.6 to 46.4 ps before the mean. The stage now tries every subset
  of the first three buffers of each port register's chain. Within 5 ps of the latest insertion that taking all of them
  off would give, it keeps the subset whose port registers lie closest to the mean arrival at all flops, and a second
  round starts from the arrivals that the first one left.
* Port registers' leaves are left as built by the leaf splitting as well as by the repeater rule (7406067, first made in
  e8bbca9). In run ``full-8`` an egress port leaf over the 58 ps slew target was halved, and its repeater took
  ``u_egress.bev_tdata[104]`` to 352.3 ps at sign-off. Run ``full-9``, whose tree still split them, signed off with its
  latest port register at 349.8 ps, 0.2 ps inside the specification's 350 ps. Run ``full-10`` left them as built and had
  25 ps more room there, but missed setup by 1.08 ps, which the ECO stage's sizing closes (below).
* The project's clock report takes the same list and judges each port register against 5% of the period around the mean
  at every corner.

On run ``full-7``'s stitched placement, trial ``cts-1`` (the new choice of buffers, first round only) took the port
registers over the window at global route from 82 of 436 to 0, and the latest from 385.7 to 340.7 ps. Trial ``cts-2``
(port leaves as built, same placement) took the latest port register at global route from run ``full-8``'s 341.9 ps to
321.3 ps. Run ``full-13`` repeated run ``full-10``'s tree, which took 7 of 10 candidate delay buffers off.

=============================== ======================= =======================
Clock figure, sign-off          ``full-7`` (1.0)        ``full-13`` (1.1)
=============================== ======================= =======================
Port skew at SS / TT / FF       56.2 / 41.8 / 33.4 ps   20.7 / 18.2 / 17.1 ps
Latest port register at SS      375.3 ps                324.0 ps
Clock-pin slew at TT            48.0 ps                 54.0 ps
=============================== ======================= =======================

Run ``full-7``'s latest port register is sign-off's, on the 436 flops. Its own clock report, on the flow's 427, read
347.5 ps. Run ``full-13``'s figure is from the project's clock report, which counts sign-off's 436. The clock-pin slew
rose by 6.0 ps and stays within the 60 ps bar.

Scan order
^^^^^^^^^^

The scan order is unchanged from release 1.0. After the tree each chain keeps its flops and course but takes the flops
of each leaf together, in the order in which it first reaches the leaf, and in release 1.1 this runs on the new port
leaves. In run ``full-7`` the chains crossed leaves 1,179 times (5,596 in run ``full-6``) and hold repair after the tree
added 2,145 buffers (6,101 in ``full-6``). The records give neither count for run ``full-13``, whose eight chains hold
7,637 flops, 954 or 955 each.

Slew repair at global route
^^^^^^^^^^^^^^^^^^^^^^^^^^^

In release 1.0 the global route stage repaired slew 30% below the limit once, ahead of timing repair. The setup and hold
repair that followed pushed 19 pins outside the SRAMs back over that margin in run ``full-7``. Among them were the loads
of net10764, a BUFx5 driving 12 loads over 114 by 22 um, at 237 ps at global route. Its routed wire extracted 25% more
capacitance and 24% more resistance than the estimate, which took its far loads to 0.331 ns at sign-off. The stage now
runs the slew repair once more after the timing repair (c72f921).

In run ``full-9`` the second repair added five cells, and sign-off found no pin over 0.32 ns. Run ``full-13`` read 0 pins
over at sign-off with the worst at 0.3198 ns (``_94357_/A``). Its ECO stage found 25 pins over the limit by the flow's
timer and gave the SLVT twin to their 6 drivers.

Vt repair and leakage recovery
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Both stages read a cell's slack at every signal pin, not at its outputs alone. A flop's slower twin has a longer setup
time, which only the paths ending at its data and scan pins show.

* Leakage recovery (4498a22). Run ``full-7`` undid all four LVT-to-RVT rounds, since setup stayed under the 3 ps margin
  with nothing that the take-back could find. On ``full-7``'s database, trial ``vt-4`` kept every round: RVT 51.9% to
  76.6%, TT cell leakage 182.75 to 48.91 uW, setup +3.1 ps at the end.
* Vt repair (9ae1ccb). Run ``full-8``'s repair stopped at -0.9 ps on a path that was SLVT throughout but for the flop at
  its end. On that database trial ``vt-5`` moved 1,025 cells to SLVT and reached +1.5 ps.

================================== ============================ ============================
Figure                             ``full-7`` (1.0)             ``full-13`` (1.1)
================================== ============================ ============================
Setup at SS through the Vt repair  -66.1 to +5.1 ps             -77.1 to -2.1 ps
Cells moved to SLVT                1,418                        983
Recovery rounds kept               4 of 8 (SLVT to LVT only)    8 of 8
TT cell leakage through recovery   182.75 to 72.96 uW (-60.1%)  176.36 to 53.96 uW (-69.4%)
SLVT / RVT share after recovery    2.7% / 51.9%                 3.6% / 76.7%
================================== ============================ ============================

In run ``full-13`` the Vt repair stopped at -2.1 ps at the enable of the clock gate
``u_feature_fetch.lanes[1].entries[1].u_skid_gate.u_icg``, whose path was SLVT already, and recovery kept -2.1 ps as its
setup limit (*Vt mix and leakage*, section *Results of run full-13*).

ECO stage: sizing and reroute
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In release 1.0 the ECO stage gave Vt twins only, and its reroute was off by default. On run ``full-7``'s database the
reroute had cleared the two routing violations (trial ``eco-5``). When ``full-7`` ran again from the ECO stage with it
(25af556), sign-off found the clock trunk's first net ``clknet_port14675`` open, that net without parasitics, and setup
at -0.2 ps.

In release 1.1 the stage works as follows (7406067):

* ``ECO_REROUTE`` is 1 by default. ``make ECO_REROUTE=0`` keeps the stage to Vt twins.
* After the Vt twins, if setup at SS is still negative, ``repair_timing -setup`` sizes drivers and buffers with a 2 ps
  margin, buffer removal and gate cloning left out. A hold repair follows if hold has gone negative.
* Cells that kept their master and place are locked during legalization. The nets of new, resized or moved cells lose
  their wires and are routed again, incrementally in global routing, then by the detailed router.
* When the detailed router stops with DRT-1231 on a pin of an untouched net, that net loses its wires and the router
  starts again.
* A reroute that leaves more routing violations than it found is refused, and the stage runs again with the Vt twins
  only.

Run ``full-10``, with the new port leaves, stopped 1.08 ps short of setup at sign-off on the clock gate's path above.
Trial ``eco-6`` ran the new stage on its routed database, and run ``full-13`` repeated the trial line for line::

    RSZ-0051 Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
    2 new, resized or moved cells, 6 nets to route again
    DRT-1231 on ...data\[40\]$_DFF_P_/SI: net _01657_ loses its wires, attempt 2
    reroute of 6 nets: 0 routing violations, 0 before

The two cells are the launch flop ``u_feature_fetch.lanes[0].staged[136]`` (SDFHx2 to SDFHx3) and the buffer
``place13638`` (BUFx2 to BUFx3). Sign-off of run ``full-13`` read setup +3.3 ps at SS, as the flow's final report does,
with LVS clean. The stage took 967 s in run ``full-13``.

M5 straps on M3 tracks
^^^^^^^^^^^^^^^^^^^^^^

Runs ``full-2``, ``full-3`` and ``full-7`` left routing violations under the M5 strap pair at x = 146.4 um. In run
``full-7`` these were a short on M2 between ``_47112_`` and ``_47147_`` and an M3 spacing of ``_47479_`` to VSS, both at
x = 146.5 um. Each M5 strap leaves an M3 landing pad on every M2 rail of its net. With the strap centres on M5 tracks,
the VSS pads stood 3 nm off the M3 grid and left the track beside them 15 nm away, where the rule wants 18 nm. Only one
of the nine M3 tracks under the pair could cross the rail rows legally, and at this pair 10 of the 19 pins between the
pads stood on it.

The straps now have both centres on M3 tracks, with an offset of 0.297 um and a spacing of 0.096 um (3179199). This
leaves three clean M3 tracks under each pair. Trial ``pdn-1`` reached global route with 543 full gcells where run
``full-7`` had 656. Run ``full-8`` was the first to route clean: 0 violations after 33 minutes, and 129 markers in the
whole block after the fifth iteration, where ``full-7`` had 357 around the strap pair alone. Run ``full-13`` left 0
violations after detailed routing and after the ECO reroute.

Release 1.0 against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off figures of each run unless noted. Power and IR drop rest on the SRAMs' typical views and are estimates.

==================================== ========================== ==========================
Figure                               1.0 (``full-7``)           1.1 (``full-13``)
==================================== ========================== ==========================
Setup at SS                          +3.8 ps                    +3.3 ps
Hold at SS / FF                      +14.6 / +1.5 ps            +28.4 / +2.7 ps
Port skew at SS (bar 44.45 ps)       56.2 ps, open              20.7 ps
Latest port register at SS           375.3 ps                   324.0 ps
Worst signal slew at SS, pins over   0.331 ns, 3 (open)         0.3198 ns, 0
Clock-pin slew at TT (bar 60 ps)     48.0 ps                    54.0 ps
Routing violations                   2 (open)                   0
LVS                                  one short (open)           clean
SLVT / LVT / RVT share               2.7 / 45.4 / 51.9%         3.6 / 19.7 / 76.7%
TT cell leakage after recovery       72.96 uW                   53.96 uW
Power on the workload at TT          52.22 mW                   52.04 mW
Static IR drop, VDD / VSS            1.10 / 1.19%               1.10 / 1.19%
Utilization, floorplan to end        53.0% to 58.0%             53.0% to 58.1%
Placed cells, taps and fill aside    58,228                     58,330
Detailed route, twelve threads       45 min                     2,966 s
==================================== ========================== ==========================

* The Vt shares are those after recovery for ``full-7`` and those of the final database for ``full-13`` (after recovery
  its LVT share was 19.8%).
* The latest port register of ``full-7`` is sign-off's, that of ``full-13`` the project's clock report's, both on
  sign-off's 436 port registers. Utilization is from the project's utilization check.
* Run ``full-13``'s detailed routing ran beside run ``full-12``'s sign-off, so its time is not a fair comparison.

Open items of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The pending rows for all four items were removed in e8bbca9, after runs ``full-8`` and ``full-9`` had passed each check.
At release 1.1, ``signoff/pending`` holds no row.

========== ================================ ========================================= ======================
Item       Release 1.0 (``full-7``)         Closed by                                 Release 1.1
========== ================================ ========================================= ======================
routing    2 violations at x = 146.5 um     M5 straps on M3 tracks (3179199), clean   0 violations
                                            from run ``full-8`` on
lvs        the short of the routing item    the same fix, clean from ``full-8`` on    clean
clocks     port skew 56.2 ps at SS          sign-off's port registers and the buffer  20.7 ps at SS
                                            cut chosen together (5a5f3cf, ``full-8``:
                                            30.6 ps), port leaves left as built
                                            (7406067)
electrical 3 pins over 0.32 ns at SS        slew repair after timing repair           0 pins over, worst
                                            (c72f921), 0 pins from ``full-9`` on      0.3198 ns
========== ================================ ========================================= ======================

Weak points and checks not made
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The worst signal slew is 0.3198 ns against 0.32 ns, setup +3.3 ps and hold at FF +2.7 ps (the flow's final report
  reads +3.6 ps), so a small change of the layout can break any of them.
* The ECO reroute is on by default, and why it opened the clock trunk in run ``full-7``'s pass at 25af556 was not found.
  Only sign-off's LVS would show such an open.
* The setup sizing ran on one miss of one database (trial ``eco-6``, repeated by run ``full-13``). A database with many
  misses, where ``repair_timing`` may add buffers, was not tried.
* Leakage recovery started from -2.1 ps of setup, not from a timing-clean database, and the ECO stage closed the path
  afterwards. TT cell leakage after recovery is 3.05 uW above run ``full-9``'s 50.91 uW, and the cause was not studied.
* In the slow view the egress outputs meet their budget up to 27.9 fF (``bev_tkeep``), against 39.9 fF in release 1.0.
  The SoC's egress loads were not checked (*Upupa-RVB integration notes*, section *View tables*).

Release 1.0
-----------

Release 1.0 of Upupa-RVB is commit 41295cb: the flow of 176393d with the views of run ``full-7`` committed. It is not
signed off. Four sign-off items are open and listed in ``signoff/pending``, and the release bars of ``signoff`` fail on
them.

How it was made
~~~~~~~~~~~~~~~

* ``full-7``: ``git clone`` at 49c25ed with ``build/`` a link to an empty folder, then ``make signoff RECORD=1``. The
  clone was brought forward twice with ``git pull --ff-only`` and ``make signoff RECORD=1`` ran again; each time the
  content stamps kept every stage before the ECO stage, which with everything after it ran from 25af556 and then from
  176393d (``closure.rst``).
* 41295cb adds the Liberty views of that run (the LEF and the views SDC did not change). In the same clone, brought to
  41295cb with a clean working tree, ``make signoff RECORD=1`` rebuilt nothing, ran ``signoff run`` and the project's
  checks, and renewed ``runs/signoff.csv``.
* ``signoff run signoff/upupa_rvb.toml --release`` ran beside it on the same build folder at 41295cb.

Results
~~~~~~~

``make signoff RECORD=1`` at 41295cb::

    SIGNOFF OPEN upupa_rvb (not signed off): 26 passed; open: routing, lvs, clocks, electrical; not applicable: frozen, antenna, levels, record

``signoff run --release`` at 41295cb::

    SIGNOFF FAIL upupa_rvb (not signed off): 26 passed; failed: routing, lvs, clocks, electrical, record; not applicable: frozen, antenna, levels

* The release bars accept no open item, so the four pending items fail there.
* record failed because ``runs/signoff.csv`` at 41295cb still held run ``full-6``'s figures (cell area 8,793.5 um2 and
  wire length 717,480 um against this layout's 8,515.3 and 741,024). The run beside it renewed the file, which is
  committed after the release.

The project's checks in the same run: four-state PASS, scan shift PASS (a broken chain rejected), clock report PASS,
Vt mix PASS, utilization 53.0% to 58.0%, views PASS (a LEF with a pin on the wrong edge rejected).

Open at release
~~~~~~~~~~~~~~~

========== =======================================================================================================
Item       Figure and cause
========== =======================================================================================================
routing    2 violations at x = 146.5 um under the M5 VDD strap (a short on M2, an M3 spacing to VSS); the ECO
           reroute cleared them but opened the clock trunk, so it is off
lvs        the short of the routing item
clocks     port skew 56.2 ps at SS against 44.45 ps: repeaters at long register leaves delay occupancy-row registers
           that sign-off counts as port registers
electrical 3 pins over 0.32 ns at SS (worst 0.331 ns) on long nets that need a repeater
========== =======================================================================================================
