Closure pass: clock leaves, port latency, hold buffers, Vt recovery, ECO
========================================================================

The second pass ended with run ``full-6`` at SIGNOFF OPEN: clock-pin slew and signal slew open, the port registers
4.3 ps over the specification's insertion limit, and no leakage round kept. This pass read that layout and the flow,
tried each fix to global route on ``full-6``'s stitched placement (trials ``leaf-a`` to ``leaf-h``) or on its routed
database (``vt-3``, ``eco-2``, ``eco-3``), and then ran the result from a fresh clone (``full-7``). The RTL is that of the
freeze (e5d78b5) in every run.

Trials
------

Each ``leaf`` trial copied ``full-6``'s build up to the stitched placement (``3_3_stitch.odb``, same stage inputs as
the commit it ran from) and ran the tree and global route with four threads. Figures at global route come from the
stage report and from the project's clock report on the global route's own parasitic estimate
(``5_1_grt.slow.spef``, written by the stage since 0166fb3). The clock report read ``full-6``'s final layout as 76.2 ps at
the worst clock pin at TT with 12 pins over, where sign-off read 77.3 ps with 16, so it is a fair stand-in.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change (cumulative from the row named)
     - Setup (ps)
     - Hold FF (ps)
     - Clock pin TT: worst, over
     - Port regs SS (ps)
     - Hold buffers
   * - full-6
     - reference, at global route (clock: final layout)
     - +4.0
     - +10.0
     - 76.2, 12
     - 315.7-354.3
     - 6,101
   * - leaf-a
     - register leaves clustered 10 within 25 um
     - -2.8
     - +9.9
     - 101.8, 20
     - 310.5-366.4
     - 6,409
   * - leaf-b
     - register leaves clustered 16 within 35 um
     - +9.2
     - +9.6
     - 72.0, 30
     - 310.2-352.9
     - 6,063
   * - leaf-d
     - a, leaves estimated on M2, split at 45 um
     - +6.6
     - +9.2
     - 112.4, 14
     - 310.6-367.9
     - 6,580
   * - leaf-e
     - b, leaves reaching over 35 um halved at 30 um, two delay buffers off each port register's path
     - +10.4
     - +8.2
     - 76.8, 8
     - 265.6-385.9
     - 7,271
   * - leaf-f
     - e, scan chains in leaf order after the tree
     - +9.9
     - +7.9
     - 84.1, 8
     - 265.5-385.9
     - 2,335
   * - leaf-g
     - f, long leaves take one repeater at their registers, dummy loads no longer exempt a leaf
     - -0.4
     - +7.9
     - 44.2, 0
     - 249.6-322.4
     - 2,146
   * - leaf-h
     - g, port registers' leaves left as built (= full-7)
     - +10.2
     - +7.9
     - 44.5, 0
     - 265.7-338.1
     - 2,145

Cause and fix, finding by finding:

* Clock leaves. With ``-sink_clustering_enable`` and no size or diameter, the tree builder clusters the register tree
  by the buffer's max cap (CTS-0090), and gated nets (32 to 138 sinks) take no clustering at all: CTS-0019 appears for
  ``clk_regs`` alone. A gated net's leaf buffers stand at the H-tree's branch points, up to 72 um from registers that
  sit in two groups at the ends of an occupancy row (``rows[3]`` registers at x = 93 to 103 um, their buffer at
  x = 64.6 um). The global router routes a net that drives register clock pins as a signal (the global router's
  ``isNonLeafClock`` test), so ``-clock M5-M7`` applies only between buffers, and leaves run on M2 to M4. Setting the
  register clusters to 16 within 35 um helped setup and the register tree, estimating leaves on M2 (``leaf-d``) did not
  catch the occupancy rows, and only a rule on reach (farthest load over 35 um from its driver) reached them.
* Port registers. Their insertion follows the slowest branch: the tree builder balances the register tree and the
  clock gates' branches with chains of delay buffers of about 20 ps each (CTS-0036, 30 in all). Two come off every
  port register's path, which took the earliest port registers from 310 to 266 ps, but the egress port gate's branch
  is itself the slowest and carries none. Halving its long leaves at 30 um stacked three buffers on it
  (``u_egress.bev_tdata[104]``: 386 ps). One repeater at the registers instead (``leaf-g``) gave 322.4 ps at global
  route, within the 330 ps aimed at. The flow of ``full-7`` goes one step further and leaves port registers' leaves as
  built (``leaf-h``), on the reasoning that a repeater adds its delay; the tree stage's estimate read 350.6 ps for both,
  but at global route ``full-7`` read 338.1 ps, 15.7 ps later than ``leaf-g``: the repeater's shorter leaf wire saved
  more than its delay. That step was a mistake and ``leaf-g``'s rule is the better one; it was found after ``full-7``
  had started.
* Hold buffers. Of the 6,101 buffers that hold repair added after the tree in ``full-6``, 5,547 served scan SI hops
  and none an SRAM pin. Every buffered hop ran between two leaves: on-chip variation below the common point gives such
  a hop 10 to 30 ps of hold skew (median 19.1 ps after CRPR), while the 2,068 hops inside one leaf took none. The
  chains now keep their flops and course but take each leaf's flops together, in the order that the chain first
  reaches the leaf: hops between leaves fell from 5,597 to 1,219 and hold buffers from 6,101 to 2,335 (``leaf-f``).

Vt repair and leakage recovery (trial ``vt-3``)
-----------------------------------------------

On ``full-6``'s routed database, with the new stages: the Vt repair took setup from -86.5 to +5.6 ps (652 cells to
SLVT), TT leakage of the cells read 173.2 uW there, and the recovery rounds (one Vt step at a time, by each cell's own
slack, taking back only swapped cells on paths below 3 ps) were all kept:

================ ============ ========== ========= ======= ======
Round            Swapped      Taken back Setup SS  RVT     SLVT
================ ============ ========== ========= ======= ======
SLVT to LVT, 150 4,814        0          +5.7      55.8%   12.3%
LVT to RVT, 150  13,207       35         +4.4      76.9%   12.3%
SLVT to LVT, 80  3,421        19         +4.6      76.9%   6.8%
LVT to RVT, 80   4,397        1,394      +3.4      81.7%   6.8%
SLVT to LVT, 40  2,591        806        +3.5      81.7%   4.0%
LVT to RVT, 40   4,929        4,320      +3.5      82.7%   4.0%
SLVT to LVT, 20  1,769        1,272      +3.2      82.7%   3.2%
LVT to RVT, 20   6,395        6,369      +3.2      82.8%   3.2%
================ ============ ========== ========= ======= ======

TT cell leakage 173.2 uW before recovery, 47.8 uW after (-72%); the macros' 1,031.2 uW rest on their typical view and
are an estimate. The old rounds had gone straight to RVT and undone a round whole when four passes of take-backs did not
restore the worst slack, which with +5.6 ps to start was every round.

Flow against sign-off
---------------------

Sign-off's worst setup in ``full-6`` was +1.4 ps on ``bev_tready`` into ``u_egress.u_port_gate.u_icg/ENA``; the flow's
final report put that path at +9.8 ps and its worst at +5.6 ps (an SRAM input, which sign-off also read at +5.6). Point
by point the two agree on derates, the capture clock at the gate (1,066.8 ps), the gate's 56.6 ps setup and the data
path (227.1 ps). The difference is the input delay's reference: the port budgets count from the register whose clock
arrival is nearest the mean when the SDC is read, and the flow read its SDC before the extraction
(``u_parser.rv_write_data[27]``, 346.2 ps) where sign-off reads it after (``u_window0.entries[4].data[49]``, 354.6 ps).
The scan_en treatment, the fakeram derate and sign-off's own Liberty copy changed nothing. The routed stages now read
the extraction first: on ``full-6``'s final database the flow then reads +1.55 ps (both corners loaded) where sign-off
reads +1.42 ps, and the Vt stages' 3 ps margin covers the rest.

ECO stage (trials ``eco-2`` and ``eco-3``)
------------------------------------------

On ``full-6``'s leakage database the flow's timer found 25 pins over the slew limit at SS (sign-off: 14) on four nets:
a NAND2x1 and an AND2x2 in RVT (weak drivers, one running 107 um on M6 over ``bev_bank1``), a BUFx5 in SLVT on a 184 um
east-west net and a BUFx10 with 76 loads. ``eco-3`` (Vt twins only) fixed the two weak drivers' pins, left 20 and took
the one setup path read at +1.6 ps back to +5.6. ``eco-2`` added ``repair_design`` (4 buffers in 4 nets, EST-0027 for
the new nets) and routed those nets again: detailed routing stopped twice with DRT-1231 on pins of untouched nets
(``_01657_``, then the scan-enable branch ``net14285``), restarted after their wires were removed, and ended with 118
violations where it found none, so the stage refused it. The two long nets are left to repair at global route, now 30%
below the limit.

``full-7``'s detailed routing left two violations at x = 146.5 um (the spot of ``full-2`` and ``full-3``): a short on M2
between ``_47112_`` and ``_47147_`` and an M3 spacing of ``_47479_`` to VSS. Routing those three nets again, with no
other change, came out clean on the routed database (``eco-4``, nine iterations, 15 minutes at four threads) and on
the database after the Vt stages (``eco-5``, 14 minutes at eight). The ECO stage took that reroute (25af556) and
``full-7`` ran again from it, but sign-off then found the clock trunk's first net ``clknet_port14675`` open
(``clkbuf_port14704/Y`` on M1 no longer reaching ``clkbuf_0_clk/A``), that net without parasitics, and setup at
-0.2 ps at an occupancy-row clock gate. The reroute went back off (176393d) and ``full-7`` ran once more from the ECO
stage. Why the router opened a net that it was not asked to route was not found.

Run ``full-7``: the closure run and release 1.0
-----------------------------------------------

``git clone`` at 49c25ed, ``build/`` a link to an empty folder, ``make signoff RECORD=1``. The clone repeated ``full-6``'s
synthesis and placement and trial ``leaf-h``'s tree to the last digit. The run reached GDS and sign-off in 1 h 53 min;
the ECO stage and everything after it then ran twice more in the same folder, at 25af556 (the reroute, above) and at
176393d (Vt twins only), each time from the ECO stage, since the content stamps kept every stage before it. Figures
are from that last pass. Stage figures from ``build/flow/reports/STAGE.txt``, setup at SS, hold at SS and FF:

======================= ======== ============== ============= =========================
Stage                   Run time Setup (ps)     Hold (ps)     Instances, utilization
======================= ======== ============== ============= =========================
global place            174 s    -114.5 (ideal) +12.2 / -0.1  59,440, 55.9%
repair and detail place 120 s    +18.8 (ideal)  +31.0 / +10.0 59,718, 56.0%
scan stitch             64 s     +15.8          +19.0 / +3.6  59,742, 56.0%
clock tree              358 s    +10.1          +19.3 / +9.8  63,550, 57.9%
global route            592 s    +10.2          +26.7 / +7.9  63,895, 58.0%
detailed route          45 min   n/a            n/a           2 violations
Vt repair (extracted)   94 s     -66.1 to +5.1  +14.5 / +1.6  1,418 cells to SLVT
leakage recovery        382 s    +3.8           +14.6 / +1.5  11,465 cells to LVT
ECO stage               n/r      +3.8           +14.6 / +1.5  3 slew drivers to SLVT
final                   139 s    +3.8           +14.6 / +1.5  58,228 cells without fill
======================= ======== ============== ============= =========================

* The tree added 148 leaf buffers and took four delay buffers off the port registers' paths; the scan chains crossed
  leaves 1,179 times instead of 5,596, and hold repair after the tree added 2,145 buffers (6,101 in ``full-6``).
* Global route: no overflow, 852.4 mm of wire, 656 gcells full and 9,427 over 90%
  (``runs/images/full-7_congestion.png``). The project's clock report on its estimate: port registers 265.7 to
  338.1 ps at SS, clock-pin slew 44.5 ps at TT with no pin over 60.
* Detailed routing took 45 minutes at twelve threads (13.8 GB at its peak) and left 2 violations at x = 146.5 um.
* Leakage recovery and the mix are in ``doc/vt_leakage.rst``: TT cell leakage 182.75 uW before recovery and 72.96 uW
  after it; SLVT 22.4% to 2.7%, RVT 51.9% throughout.

``signoff run`` at 176393d gave ``SIGNOFF FAIL ... 25 passed; failed: rebuilt; open: routing, lvs, clocks,
electrical``; rebuilt compared the views of ``full-6`` still committed. With this run's views committed (41295cb, the
release commit) the results are in ``runs/release.rst``:

* slack: setup +3.8 ps at SS (``u_scatter.u_crossbar.returns[0].data_q[80]`` to ``u_window0.entries[0].data[82]``),
  hold +14.6 ps at SS and +1.5 ps at FF; shift mode +7.61 ns setup. The flow's final report reads the same +3.8 ps.
* clocks: clock-pin slew 48.0 ps at TT, 0 of 7,637 pins over (77.3 ps and 16 in ``full-6``). Port skew 56.2 ps at SS
  against 44.45 (41.8 at TT and 33.4 at FF pass): open.
* electrical: 3 pins over 0.32 ns at SS (worst 0.331 ns at ``_90788_/B1``), none at TT or FF (14, 7 and 18 in
  ``full-6``): open.
* routing: the two violations; lvs: the short between ``_47112_`` and ``_47147_`` that one of them makes. Open.
* DRC clean, IR drop 1.10% and 1.19%, power 52.22 mW on the workload at TT.

The project's checks: four-state PASS, scan shift PASS through all eight chains (broken chain rejected), clock report
PASS (port registers 272.6 to 347.5 ps at SS by its own list of 427, clock-pin slew 47.9 ps at TT), Vt mix PASS,
utilization 53.0% to 58.0%, views PASS (faulty LEF rejected).

Not done or not checked
-----------------------

* Port skew: the flow's list of port registers (``rv_`` and ``bev_`` paths, 427 flops) is not sign-off's (436); the
  repeaters at long leaves were kept off the flow's list but not off the occupancy-row registers that sign-off counts.
* The routing spot at x = 146.5 um recurs with this placement; no blockage or padding there was tried, and why the ECO
  reroute opened the clock trunk was not found.
* Leakage recovery's LVT-to-RVT rounds were all undone in ``full-7``; the cause given in ``doc/vt_leakage.rst`` is not
  confirmed.
* The port registers' leaves were left as built on a reasoning that ``full-7`` proved wrong (338.1 against 322.4 ps at
  global route); the flow was not changed back after the run.
* The three slew pins need a repeater on long nets, which only the ECO stage's new cells (off) would add.
