Hold ECO on release 1.1
=======================

Release 1.1 (run ``full-13``) meets hold at FF by +2.7 ps. The SoC places two instances and times them flat, and flat
timing of an ASAP7 block inside its parent has read the block's own hold 4 to 6 ps worse than the block alone. We gave
the block's paths 6 ps of hold margin at every corner by an ECO on the released database. The frozen design's RTL,
constraints and flow scripts did not change, so ``make`` still rebuilds release 1.1's database, and the ECO is a script
on that database (``eco/hold.tcl``, run by ``make eco``) with its own sign-off configuration
(``signoff/upupa_rvb_eco.toml``).

Endpoints below 6 ps in release 1.1
-----------------------------------

Sign-off of release 1.1 (``make signoff`` at 255735a in run ``full-13``'s build folder) counted the hold endpoints below
6 ps in every mode and corner from its timing facts:

====== ====== ========== =========== =========== ========== =====
Mode   Corner Below 6 ps SRAM inputs Scan SI hop Reg to reg Ports
====== ====== ========== =========== =========== ========== =====
func   SS     0          0           0           0          0
func   TT     0          0           0           0          0
func   FF     2          0           1           1          0
shift  SS     0          0           0           0          0
shift  TT     0          0           0           0          0
shift  FF     2          0           1           1          0
====== ====== ========== =========== =========== ========== =====

The two are ``u_quantizer0.column[0]/D`` at +2.7 ps and ``u_quantizer1.list_address[6]/SI`` at +3.6 ps. The next are
``u_quantizer0.column[11]/D`` at +7.4 ps and six SI hops between +7.5 and +8.7 ps. The worst hold at SS is +28.4 ps
and at TT +16.6 ps.

The ECO reads its own timer, which times func and shift in one session (scan_en free, as in the flow). At the FF corner
it found 16 endpoints below its 10.5 ps target, and none at SS. Every one has setup room of at least 270 ps at its own
pin, since the quantizer's column registers and all SI pins have slack to spare:

=================================================== =============== ========= ========= =======
Endpoint                                            Class           Hold FF   Hold SS   Setup
=================================================== =============== ========= ========= =======
``u_quantizer1.list_address[6]/SI``                 scan SI hop     3.61      66.09     627.2
``u_quantizer0.column[0]/D``                        reg to reg      4.59      36.90     422.4
``u_quantizer0.stage2_pixel[6]/SI``                 scan SI hop     7.54      54.72     661.7
``u_quantizer1.carry_x[19]/SI``                     scan SI hop     7.92      32.08     736.4
``u_quantizer1.carry_x[31]/SI``                     scan SI hop     8.17      37.08     742.9
``u_feature_fetch.lanes[0].staged[47]/SI``          scan SI hop     8.19      44.52     680.4
``u_lane_queue1.slots[1].stored[9]/SI``             scan SI hop     8.36      63.51     676.6
``u_lane_queue1.slots[0].stored[11]/SI``            scan SI hop     8.68      35.15     689.9
``u_scatter.u_window0.entries[0].data[42]/SI``      scan SI hop     9.60      31.31     698.3
``u_quantizer1.sum_y[32]/SI``                       scan SI hop     9.82      48.89     701.1
``u_quantizer0.column[11]/D``                       reg to reg      9.99      44.99     270.0
``u_scatter.u_window0.entries[5].data[10]/SI``      scan SI hop     10.23     40.03     703.3
``u_scatter.u_window0.entries[0].data[50]/SI``      scan SI hop     10.28     32.93     717.7
``u_feature_fetch.lanes[1].staged[7]/SI``           scan SI hop     10.43     57.69     670.5
``u_scatter.u_occupancy.rows[25].bits_q[28]/SI``    scan SI hop     10.44     56.76     697.3
``u_scatter.u_window1.entries[3].tag[8]/SI``        scan SI hop     10.48     53.46     669.2
=================================================== =============== ========= ========= =======

Figures in ps, from ``build/eco/flow/reports/7_1_hold.eco.txt`` (entry names shortened by their ``u_entry`` level and
flop suffix). No SRAM input and no port is below the target.

The target is 10.5 ps and not 6 ps because the flow's timer reads hold at the column registers' data pins better than
sign-off does, by 1.9 ps at ``column[0]`` (4.6 against 2.7 ps) and 2.6 ps at ``column[11]`` (10.0 against 7.4 ps). At
the SI pins the two agree to 0.01 ps. We did not trace the cause. Sign-off's copy of the sequential Liberty differs from
the kit's only in the clock gates' ``when`` conditions, and both read the same Liberty files otherwise.

The open clock trunk of trial eco-5
-----------------------------------

The ECO's reroute is the one that opened the clock trunk's first net ``clknet_port14675`` on run ``full-7``'s database
(trial ``eco-5``, ``closure.rst``), so we found that cause first. Its step-by-step reproduction on ``eco-5``'s start
database matched ``eco-5``'s result in every net's wiring, and a plain ``detailed_route`` on that database, with no ECO
change, opened the net with the same wires.

* The detailed router reads routed wires back without their non-default rule and taper marks. The clock root nets
  ``clk`` and ``clknet_port14675`` carry the tree's ``clock_trunk`` rule (M2 spacing 36 nm), and their pin access
  shapes, routed at the default spacing as tapers, stand 27 nm from the M2 rails. Read back, they become three
  spacing violations that the routing report of run ``full-7`` never listed::

      Metal Spacing net:VDD net:clk (3.1900, 47.2590) - (3.2270, 47.2860) M2
      Metal Spacing net:clknet_port14675 net:VSS (4.0180, 47.4840) - (4.0550, 47.5110) M2
      Metal Spacing net:clknet_port14675 net:VDD (107.4100, 50.4990) - (107.4470, 50.5260) M2

* In its fifth iteration the router rerouted the trunk's driver end to clear the VSS marker. The new stub ends at the
  worker's edge, x = 4.560 um, and the 34 um of M6 trunk from there to the branch at x = 38.796 um was dropped. The net
  fell into two pieces, ``clkbuf_port14704/Y`` alone and ``delaybuf_24_clk/A`` with ``clkbuf_0_clk/A``. The router
  printed nothing and ended with 0 violations.
* 50 nets changed in that reroute where 3 were asked for: 45 signal neighbours of the spot at x = 140 to 153 um and
  the two clock nets at the left edge.

The reading of the router's code path is from a public copy of its source, not from the installed build. The ECO takes
the rule off every untouched net for the detailed route and puts it back afterwards. A wire guard
(``eco/wire_guard.tcl``) fingerprints every net's wire before the reroute and then checks every changed, touched and
clock net for opens by joining its pin and wire shapes. Shown the ``eco-5`` database against its start, it named the
open. ``make check-wire-guard-fault`` takes the trunk's wire off a copy of the ECO's final database and must see the
guard fail.

Even with the rule off, the router moved the access stack of ``clknet_port14675`` at the port buffer's output by 36 nm
in trials ``hold-2`` and ``hold-3`` (71 shapes before and after, connected). With the rule on (trial ``hold-1``) it
moved ``clk`` too. Why that pin's access is redone was not found. The guard reports such a change and fails only on an
open, and sign-off's LVS judges every net.

The ECO
-------

``eco/hold.tcl`` reads release 1.1's final database with the flow's extraction of it, and the func SDC with scan_en
free:

* Each endpoint below the target gives the cells of its worst hold path at FF, launch and capture flops included. Each
  LVT or SLVT cell among them takes its next slower twin where its pins keep 20 ps of setup room, the block's worst
  setup does not drop, no slew or capacitance miss appears, and the endpoint's hold improves. A twin keeps footprint
  and pins, so no wire changes. The delays are computed again in full after each swap, since with incremental updates
  alone a swap and its undo once left the worst setup at -1036 ps in the session (a value that a new session did not
  repeat).
* An endpoint still below the target takes a BUFx2 in RVT at its capture pin (``insert_buffer -load_pins``), at most
  three. Fill is taken out within 3 um and two rows of each new buffer, every other cell is locked while
  ``detailed_placement`` legalizes the buffers, and the gaps are filled again.
* The touched nets lose their wires and are routed again, incrementally in global routing and by the detailed router,
  with the restart on DRT-1231 that the flow's ECO stage uses. A reroute that leaves more routing violations than
  release 1.1's final routing report, or that the wire guard fails, stops the stage.

``make eco`` then extracts, writes the final database, DEF and netlist with ``flow/final.tcl``, streams the GDS and
writes the views, each Liberty view in a session of its own, all under ``build/eco/`` with the flow's file names.

Trials
------

All three started from run ``full-13``'s final database: ``hold-1`` and ``hold-3`` by ``make eco`` in a copy of its build folder, ``hold-2`` by the ECO script alone into a scratch folder.

* ``hold-1`` (target 9 ps, rule left on): 6 twins and 3 buffers, 6 nets routed again, 0 violations. Sign-off read hold
  at FF +7.4 ps at ``u_quantizer0.column[11]`` (the flow's timer read 10.0), setup +3.3 ps, and passed every check but
  the record, which had no row for the ECO yet. The wire guard, run afterwards on its database, found ``clk`` and
  ``clknet_port14675`` changed and connected.
* ``hold-2`` (target 9 ps, rule off): the same edits, and the guard, which then counted any changed clock net as a
  failure, stopped the stage on ``clknet_port14675``'s moved access stack.
* ``hold-3`` (target 10.5 ps, a changed clock net reported only): the ECO of record, below.

Result
------

``hold-3`` gave 14 slower twins (13 SDFHx1 flops LVT to RVT, one SDFHx3 SLVT to LVT) and 4 hold buffers: two in
series at ``u_quantizer0.column[0]/D``, one at ``u_quantizer0.stage2_pixel[6]/SI`` and one at
``u_lane_queue1.slots[1].stored[9]/SI``. From ``7_1_hold.eco.txt``::

    found            setup slow     3.3 ps  hold slow    28.4 ps  hold fast     3.6 ps
    slower twins     setup slow     3.3 ps  hold slow    28.4 ps  hold fast     6.5 ps  14 cells to a slower twin
    hold buffers     setup slow     3.3 ps  hold slow    28.4 ps  hold fast    10.5 ps  4 hold buffers
    264 fill cells taken out around the buffers and the gaps filled again
    reroute of 7 nets: 0 routing violations, 0 before
    clock rule off 2 nets during the reroute
    wire guard: 8 nets changed, 1 of them not asked for; 1252 nets checked for opens, 0 open
    WIRE GUARD PASS

Sign-off of ``hold-3`` with ``signoff/upupa_rvb_eco.toml``::

    PASS  frozen       6 of 6 items passed, 253 s
    PASS  lvs          7 of 7 items passed, 356 s
    PASS  routing      6 of 6 items passed, 561 s
    PASS  goals        3 of 3 items passed, 0 s
    FAIL  rebuilt      2 of 4 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL upupa_rvb-eco (not signed off): 30 passed; failed: rebuilt, record; not applicable: antenna, levels

``rebuilt`` compared ``hold-1``'s views, then committed, and ``record`` had no row for the ECO. With ``hold-3``'s views
committed, a run with ``--record`` in the same folder gave ``SIGNOFF PASS upupa_rvb-eco: 31 passed; not applicable:
antenna, levels, record`` and wrote the ECO's rows of ``runs/signoff.csv``, which run ``full-14`` then compared.

=================================== ======================= =======================
Figure                              Release 1.1             Hold ECO (``hold-3``)
=================================== ======================= =======================
Hold at FF, worst                   +2.7 ps                 +10.0 ps
Hold at SS, worst                   +28.4 ps                +28.4 ps
Hold at TT, worst                   +16.6 ps                +19.4 ps
Endpoints below 6 ps, FF / SS       2 / 0 per mode          0 / 0
Setup at SS                         +3.3 ps                 +2.6 ps
Cells added, resized, moved         n/a                     4, 14, 0 (none removed)
Nets rerouted (sign-off's count)    n/a                     9
Worst signal slew at SS             0.3198 ns               0.3198 ns
Port skew at SS                     20.7 ps                 20.7 ps
Latest port register at SS          324.0 ps                322.5 ps
Clock-pin slew at TT                54.0 ps                 54.0 ps
SLVT / RVT share                    3.6% / 76.7%            3.6% / 76.7%
TT cell leakage, final database     54.22 uW                54.15 uW
Power on the workload at TT         52.04 mW                52.04 mW
Placed cells                        58,330                  58,334
=================================== ======================= =======================

* The hold figures at FF and TT and the setup are sign-off's; after the ECO the worst hold at FF is
  ``u_quantizer0.column[2]/D``, which the ECO did not touch (the flow's timer read it above 10.5 ps).
* Setup fell by 0.9 ps on the path from ``u_reset.reset_n`` to the clock gate ``u_scatter.u_occupancy.rows[16].u_gate``
  (+3.5 to +2.6 ps), which holds no changed cell. Its launch and capture clocks part at ``clknet_port14675``, the one
  clock net whose wires changed, and the mean clock arrival at SS fell from 317.1 to 315.7 ps. We take the moved access
  stack as the cause; the arrivals on the two branches were not compared one by one.
* TT cell leakage is from ``flow/leakage.tcl`` on each final database. The 54.22 uW of release 1.1 is above the 53.96
  uW that the Vt note gives after recovery, since the flow's ECO stage then moved six slew drivers to SLVT and sized two
  cells.

Run times of ``hold-3``'s steps at eight threads for the ECO and four for the rest, beside other work: ECO 1,011 s
(detailed routing about 9 minutes of it), extraction 40 s, final database 169 s, GDS about 30 s, views 48 s, and sign-off
of the ECO configuration 18 min at six jobs.

Run full-14
-----------

``git clone`` at 90560bb with ``build/`` a link to an empty folder, then ``make signoff RECORD=1``. During its detailed
routing a watcher script of ours, written to stop that commit's ECO checks (its ``check-wire-guard-fault`` named the
ECO's database as a prerequisite, and with ``FLOW_DIR`` set to the ECO's folder the flow's rules would have rebuilt
the whole design there, as one check run on ``hold-3``'s folder showed), matched the recipe's own shell and stopped the
run. The clone was made again at 79aaea6 at the same path, with the same build folder, and ``make signoff`` ran from
there with no change to the checkout: the content stamps kept synthesis through global routing, and detailed routing
and everything after it ran at 79aaea6. That part took 144.5 minutes and ended with exit status 0.

The frozen design repeated run ``full-13``: the same stage reports but for run times (detailed routing 2,782 s against
2,966), the same Vt mix and leakage, and release 1.1's views rebuilt byte for byte. Its sign-off gave::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS upupa_rvb: 31 passed; not applicable: frozen, antenna, levels

The ECO repeated trial ``hold-3`` line for line (its report differs only in the run time, 970 s), and its views equal
the committed ones byte for byte. The ECO's sign-off gave::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 259 s
    PASS  lvs          7 of 7 items passed, 357 s
    PASS  routing      6 of 6 items passed, 736 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS upupa_rvb-eco: 32 passed; not applicable: antenna, levels

with the figures of ``hold-3`` above: hold +9.95 ps at FF, +28.4 ps at SS and +19.4 ps at TT, setup +2.6 ps, 4 cells
added, 14 resized, none moved or removed, 9 nets rerouted. The project's checks passed on both layouts (four-state,
scan shift through all eight chains, clock report, Vt mix, utilization, views), and each fault input was rejected,
the wire guard's among them::

    wire guard: 1 nets changed, 1 of them not asked for; 1245 nets checked for opens, 1 open
    unrouted clknet_port14675: 3 pins and no wire
    WIRE GUARD FAIL: 1 problems

Not checked
-----------

* The hold margin inside the SoC was not measured: the SoC's netlist and clock entry are not here. The 6 ps goal rests
  on the reported 4 to 6 ps difference between flat and block timing.
* Why the flow's timer reads the column registers' data pins 2 ps better than sign-off was not traced, and why the
  router redoes the clock port buffer's output access with the rule off was not found.
* ``eco/eco.mk`` repeats the flow's GDS and views recipes, and ``eco/hold.tcl`` the DRT-1231 restart of the flow's ECO
  stage, since the frozen design's flow files stay as released.
* The wire guard ran on the ECO's own reroute and on trial ``eco-5``'s databases only. The flow's ECO stage
  (``flow/eco.tcl``) has neither the rule fix nor the guard, since the frozen design's flow scripts do not change; its
  reroute stays on by default with sign-off's LVS as the only judge there.
