Upupa-RVB integration notes
===========================

Upupa-RVB is the range-view to bird's-eye-view scatter block of the lidar fusion SoC. It is a hard macro, ``upupa_rvb``, hardened flat on ASAP7 at 1.125 GHz (889 ps) with eight SRAM macros, and the SoC places two instances of it, one per sensor cluster. These notes give what the SoC team needs to place, connect, clock, reset, test and power it. The behaviour at the ports is specified in *Upupa-RVB interface*, and the budgets are derived in *Upupa-RVB specification*.

These notes describe release 1.2: the layout of release 1.1 (run full-13) with a hold ECO on its final database, signed off in run full-14. Every figure here comes from run full-13 unless it is marked otherwise, and the figures that the ECO moved are given for release 1.2 from run full-14. That run was ``make signoff RECORD=1`` from a fresh clone with an empty build folder, and the checkout did not change while it ran. Sign-off at commit 5331c4c (run full-13) gave SIGNOFF PASS in both modes. Its flow differs from that of run full-9, the previous run of record, in two ways. The clock-tree stage leaves the port registers' clock leaves as built, and the ECO stage sized two cells on the one setup miss that the Vt twins left. The tables below are regenerated from the run's build folder by one command.

The SRAM macros have timing and power views at the typical corner only. A figure that rests on them is marked as an estimate. The constraints derate the macros' cell delays, but their setup and hold times are the typical views' at every corner, so a setup or hold slack that is the worst over all endpoints, the macro pins among them, is an estimate.

Outline and pins
----------------

The block is a strip of 352.998 x 92.340 um (32,595.8 um2), with a core of 348.678 x 88.020 um and 2.16 um between core and die on every side. The outline is fixed since the RTL freeze. The width is 6,537 sites of 0.054 um and the height 342 rows of 0.27 um, so the outline lies on the ASAP7 placement grid.

================== ===== ===== ===== ===================== ==================================
Ports              Side  Layer Pins  Pin centres (um)      Pitch
================== ===== ===== ===== ===================== ==================================
``rv_*``           north M5    150   x 147.900 to 205.116  0.384 um, centred on the edge
``bev_*``          south M5    294   x 120.252 to 232.764  0.384 um, centred on the edge
clk, rst_n, scan   west  M4    19    y 47.148 to 55.788    0.48 um, mid-way up, above PL0
VDD, VSS           top   M9    16+16 straps over the core  21.6 um
================== ===== ===== ===== ===================== ==================================

* Each signal pin is a 0.024 x 0.24 um shape on the die edge, on a routing track of its layer (M5 at x = 0.012 + k x 0.048 um, M4 at y = 0.012 + k x 0.048 um from the block's origin). Along each edge the pins follow the dictionary order of their names. The exact places are in the LEF.
* Signals use M1 to M7 inside the block. The LEF obstructs every layer from M1 to M9 over x = 0 to 351.056 um at the full height, so nothing of the SoC can be routed across the block. The last 1.942 um strip along the east edge holds no shape of the block and is not obstructed.
* The LEF carries no antenna figures for the pins, since the kit has no antenna rules.

Neighbours
----------

The range-view backbone abuts the north edge and the BEV backbone sits across a channel from the south edge. Neither the width of that channel nor the backbones' pin places are set, so the block assumes the following.

* The backbone's 150 ingress pins face ours at the same x on M5, so each connection is a straight M5 wire of a few microns. A backbone whose pins lie elsewhere must make up the difference inside its own budget of 360 ps.
* The 294 egress wires cross the channel straight south on M5. The port budgets assume 10 fF on every output, the channel wire and the backbone's input pin together. At the specification's 0.17 fF a micron for M5, that is about 50 um of channel with a 1 fF pin.
* Every input is assumed driven by a BUFx2_ASAP7_75t_R.

Mirrored placement
------------------

The second instance can be placed in R0 like the first, which we recommend. Of the mirrored orientations only MY (mirrored about the vertical axis) is usable, and it needs three changes from the SoC.

* MX and R180 put the ingress pins on the south edge and the egress pins on the north edge, facing the wrong backbones. We rule them out, and the turned orientations do not fit the strip.
* MY keeps ingress north and egress south, but moves clk, rst_n and scan to the east edge. The specification puts them on the west edge, so the SoC's clock, reset and test routing must reach the other end of the second instance.
* Rows are not affected by MY, but the M5 track phase is. The width is 7,354 M5 pitches of 0.048 um plus 0.006 um, so the mirrored pins lie 0.030 um off the unmirrored track phase. The mirrored instance must therefore be placed at an x origin 0.018 um away from a multiple of 0.048 um (in the parent's track frame), where the unmirrored one sits on a multiple. On the 0.054 um site grid that means x = 0.162 + k x 0.432 um for MY against x = k x 0.432 um for R0.
* The M9 supply straps come in pairs 3.2 um apart, VSS west of VDD. Under MY the order turns round, so the SoC's M9 straps over the second instance must follow the mirrored order. One strap pattern cannot serve both orientations.

Mirroring changes no netlist or parasitic, so the timing views hold for both orientations. We have not placed the block mirrored in any parent, and sign-off's DRC ran on the unmirrored GDS only.

Clock
-----

clk is the only clock, at 889 ps in functional operation and 10 ns in scan shift. It enters mid-way up the west edge and runs east on a trunk to a root at the centre of the strip. The SRAM clock pins hang on the register tree. Insertion delay is the clock's arrival at a register, midway between early and late, so the 5% OCV derate cancels.

====== =================== ============================ =======================
Corner Port registers (ps) Mean over all registers (ps) Port-register skew (ps)
====== =================== ============================ =======================
SS     296.4 to 324.0      317.1                        20.7
TT     219.6 to 245.6      242.3                        18.2
FF     177.0 to 200.8      200.7                        17.1
====== =================== ============================ =======================

The port-register range is from our clock report (``make check-clock``), and the mean and the skew are from sign-off in functional mode. Both count the same 436 port registers: the flops behind every input but clk and scan_en, the scan chain heads and the reset's first stage among them, and the flops ahead of every output but scan_out. Sign-off's skew is the largest distance of a port register from the mean, and it is within the bar of 44.45 ps at every corner. The macros' clock pins load the tree with the capacitance of their typical views, so these figures are estimates to that extent.

* The port budgets count from the mean clock arrival. The neighbours' port registers must therefore see the clock at 317.1 ps at SS (242.3 ps at TT, 200.7 ps at FF) from the same source edge, within their own skew. This is the figure the SoC's clock tree must match.
* The specification allows at most 350 ps at SS at the port registers. The latest is ``u_scatter.u_occupancy.rows[30].bits_q[4]`` at 324.0 ps, 26.0 ps inside. In run full-9, whose tree split the port registers' leaves, the latest was ``u_egress.bev_tdata[104]`` at 349.8 ps.
* Clock-pin slew at the registers is 54.0 ps at TT in sign-off (52.1 ps in our clock report), within the specification's 60 ps.
* In release 1.2 the ECO's reroute moved the access of the clock port buffer's output, and every arrival fell by about 1.4 ps. Sign-off's mean is 315.7 ps at SS (241.1 ps at TT, 199.6 ps at FF), the port-register skew stays 20.7, 18.2 and 17.1 ps, and the latest port register is at 322.5 ps at SS in our clock report.

Hold inside the block
~~~~~~~~~~~~~~~~~~~~~

The SoC times the two instances flat, with its own clock entry in place of the SDC's driving cell, and flat timing of an ASAP7 block inside its parent has read the block's internal hold 4 to 6 ps worse than the block alone. Release 1.2 therefore leaves at least 6 ps of hold inside the block at every corner, and sign-off (run full-14) finds these worst slacks over all endpoints, the macro pins among them (estimates):

====== ============ ============ ===============================================
Corner Release 1.1  Release 1.2  Worst endpoint in release 1.2
====== ============ ============ ===============================================
SS     +28.4 ps     +28.4 ps     ``u_scatter.u_window1.entries[0].data[8]/SI``
TT     +16.6 ps     +19.4 ps     ``u_feature_fetch.skid_count[0]/SI``
FF     +2.7 ps      +9.95 ps     ``u_quantizer0.column[2]/D``
====== ============ ============ ===============================================

The same figures hold in the shift mode. In release 1.2 the SoC's flat timing therefore has about 3.9 ps of hold left at FF after the 6 ps allowance. The SoC's own netlist was not timed with the block, so that allowance is not measured here. Release 1.1 would not keep hold in flat timing by this allowance.

Port budgets
------------

The budgets of the specification leave each side of a boundary a fixed share of the cycle. They count from the mean clock arrival, after 27 ps of setup uncertainty.

================ ===== ============= ================================================
Ports            Mode  Outside (max) Left inside
================ ===== ============= ================================================
``rv_`` inputs   func  360 ps        502 ps, pin to the I0 register, setup included
rv_tready        func  360 ps        502 ps, clock-to-output from its flip-flop
``bev_`` outputs func  400 ps        462 ps, clock-to-output from the port register
bev_tready       func  400 ps        462 ps, setup included
rst_n            func  400 ps        462 ps, setup included
scan ports       shift 2 ns          8 ns
================ ===== ============= ================================================

The minimum external delay is 0 on every port. An input may therefore change from the mean clock arrival on, and an output changes no earlier than 8 ps after it, so a neighbour's register must need no more hold than that. Every port is registered inside, and no path runs combinationally from an input to an output.

Sign-off timed the block in its SDC context with extracted parasitics and 5% OCV. In release 1.2 (run full-14) setup inside the block leaves +2.6 ps at SS, and hold +28.4 ps at SS, +19.4 ps at TT and +9.95 ps at FF (estimates, since these endpoints include the macro pins). The tightest port is rst_n, whose path to the rv_tready register leaves +17.7 ps at SS. Next comes bev_tready, whose path to the enable of the egress port clock gate leaves +26.8 ps. Input hold is tightest at ``scan_in[2]`` with +17.5 ps at FF. The output figures are from run full-13 (release 1.1), whose layout the hold ECO kept: the tightest output is ``bev_tkeep[13]`` at +72.2 ps at SS, and output hold at the neighbours is met by +47.0 ps at FF (``bev_tdata[69]``). In release 1.1 the same paths left +18.7 ps (rst_n) and +28.9 ps (bev_tready), with setup +3.3 ps and hold +2.7 ps at FF inside the block (estimates). None of these port paths touches an SRAM.

The view tables below give each port group's margin from the Liberty models. The models leave out the OCV derate. In release 1.2's slow view the bev_tready constraint leaves 50.7 ps and the rst_n constraint 55.7 ps against the latest port-register insertion (the table below), where sign-off finds 26.8 ps and 17.7 ps with the derate. We read this from the figures and did not trace it in the tool. The SoC's timing of the block must apply its own derate to the block's arcs.

Reset
-----

rst_n is synchronous and active low, on the west edge with a budget of 400 ps in functional operation.

* rst_n must be held low for at least four rising edges of clk.
* rv_tready and bev_tvalid are low from the first edge that samples rst_n low, and stay low until the second rising edge after the first edge that samples it high. rv_tready rises at that edge. No port accepts or offers a beat in between.
* After a reset of this block, the range-view backbone must send a configuration packet, then a features packet, before any points. Until the first beat of a configuration packet arrives, every ingress beat is accepted and discarded, and the discards are counted in the status of the next unit that completes.
* An egress packet cut by reset has no tlast. The next packet starts with bev_tuser[2], so the BEV backbone must drop a fragment that ends that way.
* Reset does not clear the SRAM contents.

Scan
----

The block has eight scan chains, each from ``scan_in[i]`` to ``scan_out[i]`` on the west edge. They are stitched by placement, and after the clock tree each chain takes the flops of a clock leaf together. In run full-13 they hold 7,637 flip-flops.

===== ====== ===== ====== ===== ====== ===== ======
Chain Length Chain Length Chain Length Chain Length
===== ====== ===== ====== ===== ====== ===== ======
0     954    2     954    4     955    6     955
1     955    3     955    5     954    7     955
===== ====== ===== ====== ===== ====== ===== ======

* Shift runs at up to 100 MHz with scan_en held high through the whole load and unload. Capture cycles run at the functional clock and are timed in functional mode.
* scan_en must be held low in functional operation. While it is high, every clock gate passes the clock and every SRAM enable is held low.
* The scan flip-flops have only an inverted output, so the data inverts at every flop of a chain. The chain order is in ``build/flow/reports/scan_chains.txt`` of each layout run.
* Each scan_out is the last flop's output ANDed with scan_en and buffered, so it is low in functional operation.
* The scan ports have 2 ns outside in shift. In functional mode the scan inputs reach only the deselected scan inputs of the flops and have no budget.

Spare cells
-----------

Releases 1.1 and 1.2 carry no spare cells. The base flow places them from release 1.3 on, which is not made yet, and the figures below are from trial spare-2 (``runs/spares.rst``). The specification's floorplan section gives the mix, the placement and the distance rule.

* 666 spares and 78 tie cells in 39 islands, about 1% of the placed cells. The 24 logic islands sit among the registers and gates of the centre and the two ends, and 15 edge islands cover the pin channels, the strip along the north edge and the rows beside PL0 and PL1.
* Each logic island has two each of INVx2, BUFx2, NAND2x1 and NOR2x1, one each of AND2x2, OR2x2, AOI21x1, OAI21x1, AOI22x1, OAI22x1, XOR2x1, XNOR2x1 and AO22x1, and two SDFHx2 flops, all RVT. An edge island has one of each type.
* Every core site has a spare of each type within 37 um (Manhattan), which keeps the wire that a fix adds within about 89 ps at SS. The island table is ``doc/spare_islands.rst``, and ``make check-spares`` checks the final layout.
* Spares are named ``spare_<island>_<type>_<n>``. Their inputs are on the island's tie nets ``spare_<island>_low_<n>`` (TIELOx1) and their outputs are open. The gates and tie cells are dont_touch.
* The spare flops are on the clock tree and in the scan chains like the design's own, with D tied low.

A metal-only ECO changes wires and vias only, and every instance keeps its master and place:

* Pick the nearest spare of each type that the fix needs, by name or from the island table.
* Cut each input that the fix uses from its tie net and route it to the logic, and route the output to its loads. Inputs that the fix does not use stay tied. A spare flop keeps its clock, scan enable and chain, so only D and the loads of QN change.
* Take the dont_touch mark off the gates that the fix uses, route the touched nets again on the final database, and sign off with the base layers held (``[frozen]``).

Power
-----

VDD and VSS are pins on M9 only, 16 straps each, 1.6 um wide, on a pitch of 21.6 um and running north to south from y = 2.151 to 90.189 um. VSS straps start at x = 5.36 um and VDD straps at x = 8.56 um. The SoC's supply must land on these straps.

Inside, the grid has M1 and M2 rails, M5, M6 and M7 straps, macro grids on M4 and M5, and M8 and M9 straps. Static IR drop with ideal supplies at the M9 pins is 1.10% on VDD and 1.19% (8.33 mV) on VSS (estimate), with the workload's activity and each 256x128 macro counted at 2.0 mW and each 256x32 macro at 0.6 mW. Power on the workload at TT is 52.04 mW (estimate), of which the macros take 39.6 mW.

The specification allows 3% per rail and the drops of the SoC grid and the block add. We take the block's share as 1.2%, its measured worst (estimate), which leaves 1.8% (about 12.6 mV at 0.7 V) to the SoC grid down to the M9 pins. Our sign-off still holds the block to the whole 3%, since no split is set.

Hand-off views
--------------

``make views`` writes every view to ``build/views/`` from the final database. The LEF, the two Liberty models and the views' SDC are committed in ``views/``, and sign-off rebuilds them and compares them with the committed copies. The others are built only.

Release 1.2's views are written the same way by ``make eco`` from the hold ECO's database into ``build/eco/views/`` and committed in ``eco/views/``, where the ECO's sign-off configuration rebuilds and compares them. Its LEF and views SDC equal release 1.1's, and its Liberty models differ from release 1.1's by at most 1.6 ps. The views in ``views/`` are those of release 1.1, made by run full-13. Sign-off at commit 5331c4c (run full-13) rebuilt all four and found each identical to the committed copy. The LEF and the views' SDC did not change from runs full-9 and full-7, and both Liberty models did.

======================================== ========= ==================================================================
View                                     Kept      Made by
======================================== ========= ==================================================================
``upupa_rvb.lef``                        committed ``write_abstract_lef -bloat_occupied_layers``
``upupa_rvb_slow.lib``                   committed ``write_timing_model`` in a session with the SS corner alone (estimate)
``upupa_rvb_fast.lib``                   committed ``write_timing_model`` in a session with the FF corner alone (estimate)
``upupa_rvb_views.sdc``                  committed the func SDC that the models were written from, with clk left out of ``set_driving_cell``
``upupa_rvb.gds``                        built     the final DEF merged with the cell layouts by KLayout, with the SRAMs as empty cells
``upupa_rvb.v``                          built     ``write_verilog`` of the final database, fill and taps left out
``upupa_rvb.slow.spef``, ``.fast.spef``  built     ``extract_parasitics`` with the kit's one set of rules, so both are the same
``upupa_rvb.func.sdc``, ``.shift.sdc``   built     copies of the constraints of each mode
======================================== ========= ==================================================================

A model written with both corners loaded took the slow clock-to-output at the fast corner too, so each corner has a session of its own. The driving cell on clk is left out because the model would count it into every arc (about 25 ps) and flatter hold at the top. The models are written in functional mode, so scan_en and scan_out carry no arcs, and the shift mode must be timed from the netlist and SPEF. The models give the late clock-to-output only.

View tables
-----------

The tables of this section were generated by ``scripts/view_table.py`` on the hold ECO's folder of release 1.2 (``python3 scripts/view_table.py build/eco``, which holds ``views/``, ``flow/6_final.def``, ``flow/libraries.tcl`` and ``checks/clock_report.txt`` of the ECO's layout) of run full-14. The captions name the files read, under that folder. The ECO's views are committed in ``eco/views/``. They compare the LEF with the outline and the pin rule, and the Liberty models with the specification's port budgets at the load and input slew that the budgets assume and at the port-register insertion of the clock report. The script fails on any miss and on anything it cannot read.

The budgets assume 10 fF on every output (``set_load`` in the SDC) and a BUFx2_ASAP7_75t_R driving every input (``set_driving_cell``). Neither SDC gives clk an input transition, and the views SDC gives it no driving cell either. The script reads the models as follows.

* Clock-to-output is interpolated in each rising-edge arc's table at the budget's load. The tables of both models are indexed by output load alone (1.44 to 92.16 fF), so the clock slew is the one the model was written at, and the output says so. A table with a clock-slew index would be read at the input transition that the SDC gives clk, or else at the table's first index, and the output would state which.
* Setup and hold are read at the data slew that the SDC's driving cell gives at each pin. That slew is the driving cell's output transition at the pin's capacitance in the model, from the kit's Liberty of the view's corner, with 0 ps at the driving cell's input. The constraints of both models are single values with no slew index, because ``write_timing_model`` characterizes them with the views SDC's driving cell in place. Where a constraint table has a data-slew index and the slew cannot be derived, the script takes the table's worst entry and says so.
* Each row and each verdict line states the load and the slews it was read at. Not indexed marks a slew that the table has no index for.

Outline of the block (um), from build/eco/views/upupa_rvb.lef and build/eco/flow/6_final.def.

======================= ======= ======
Source                  Width   Height
======================= ======= ======
specification's outline 352.998 92.340
LEF SIZE                352.998 92.340
DEF DIEAREA             352.998 92.340
======================= ======= ======

Signal pins by side, judged from each pin's rectangle against the LEF SIZE, with the count that the floorplan rule gives (um).

===== ==== ======= ================== ====== ====================
Side  Pins By rule Ports by rule      Layers Pin centres
===== ==== ======= ================== ====== ====================
north 150  150     rv_*               M5     x 147.900 to 205.116
south 294  294     bev_*              M5     x 120.252 to 232.764
east  0    0
west  19   19      clk, rst_n, scan_* M4     y 47.148 to 55.788
===== ==== ======= ================== ====== ====================

Pins by layer.

===== =========== ============ ============================
Layer Signal pins Sides        Supply pins
===== =========== ============ ============================
M4    19          west
M5    444         north, south
M9                             VDD 16 shapes, VSS 16 shapes
===== =========== ============ ============================

Port timing of the slow view (build/eco/views/upupa_rvb_slow.lib, ps). Model is the group's worst value over its pins and both edges, with clock-to-output read at the budget's load (fF) and setup and hold at each pin's data slew. Data slew is the transition that the views SDC sets on the pin or that its driving cell gives at the pin's capacitance in the model, by the kit's Liberty of the view's corner, and clock slew is the input transition that the SDC gives clk. Not indexed marks a slew that the model's tables have no index for, so the value is the one the model was written at. The port registers' insertion is 294.9 to 322.5 ps (func_ss in build/eco/checks/clock_report.txt). Setup needs the constraint plus the latest insertion, and clock-to-output needs the arc less the earliest insertion. Both are allowed the period less setup uncertainty and the budget outside. Hold needs the constraint plus hold uncertainty, and is allowed the earliest insertion plus the minimum input delay.

========== ==== ===== =============== ==== ========================= =========== ===== ====== ======= ======
Group      Pins Mode  Check           Load Data slew                 Clock slew  Model Needed Allowed Margin
========== ==== ===== =============== ==== ========================= =========== ===== ====== ======= ======
rv_tdata   128  func  setup                12.0 to 61.4, not indexed not indexed -72.3 250.2  502.0   251.8
rv_tdata   128  func  hold                 12.0 to 61.4, not indexed not indexed 168.3 176.3  294.9   118.6
rv_tkeep   16   func  setup                14.2 to 23.9, not indexed not indexed -76.3 246.2  502.0   255.8
rv_tkeep   16   func  hold                 14.2 to 23.9, not indexed not indexed 149.8 157.8  294.9   137.1
rv_tlast   1    func  setup                14.7 to 16.4, not indexed not indexed 102.1 424.6  502.0   77.4
rv_tlast   1    func  hold                 14.7 to 16.4, not indexed not indexed 140.1 148.1  294.9   146.8
rv_tready  1    func  clock-to-output 10.0                           not indexed 569.1 274.2  502.0   227.8
rv_tuser   3    func  setup                13.6 to 23.8, not indexed not indexed 113.7 436.2  502.0   65.8
rv_tuser   3    func  hold                 13.6 to 23.8, not indexed not indexed 145.5 153.5  294.9   141.4
rv_tvalid  1    func  setup                13.3 to 14.4, not indexed not indexed 100.0 422.5  502.0   79.5
rv_tvalid  1    func  hold                 13.3 to 14.4, not indexed not indexed 142.0 150.0  294.9   144.9
bev_tdata  256  func  clock-to-output 10.0                           not indexed 688.5 393.6  462.0   68.4
bev_tkeep  32   func  clock-to-output 10.0                           not indexed 706.5 411.6  462.0   50.4
bev_tlast  1    func  clock-to-output 10.0                           not indexed 673.1 378.2  462.0   83.8
bev_tready 1    func  setup                13.0 to 14.0, not indexed not indexed 88.8  411.3  462.0   50.7
bev_tready 1    func  hold                 13.0 to 14.0, not indexed not indexed 150.5 158.5  294.9   136.4
bev_tuser  3    func  clock-to-output 10.0                           not indexed 674.4 379.5  462.0   82.5
bev_tvalid 1    func  clock-to-output 10.0                           not indexed 691.6 396.7  462.0   65.3
rst_n      1    func  setup                13.7 to 15.0, not indexed not indexed 83.8  406.3  462.0   55.7
rst_n      1    func  hold                 13.7 to 15.0, not indexed not indexed 81.2  89.2   294.9   205.7
scan_in    8    shift setup                11.2 to 12.1, not indexed not indexed -82.8 239.7  7973.0  7733.3
scan_in    8    shift hold                 11.2 to 12.1, not indexed not indexed 173.3 181.3  294.9   113.6
========== ==== ===== =============== ==== ========================= =========== ===== ====== ======= ======

Port timing of the fast view (build/eco/views/upupa_rvb_fast.lib, ps). Model is the group's worst value over its pins and both edges, with clock-to-output read at the budget's load (fF) and setup and hold at each pin's data slew. Data slew is the transition that the views SDC sets on the pin or that its driving cell gives at the pin's capacitance in the model, by the kit's Liberty of the view's corner, and clock slew is the input transition that the SDC gives clk. Not indexed marks a slew that the model's tables have no index for, so the value is the one the model was written at. The port registers' insertion is 175.8 to 199.6 ps (func_ff in build/eco/checks/clock_report.txt). Setup needs the constraint plus the latest insertion, and clock-to-output needs the arc less the earliest insertion. Both are allowed the period less setup uncertainty and the budget outside. Hold needs the constraint plus hold uncertainty, and is allowed the earliest insertion plus the minimum input delay.

========== ==== ===== =============== ==== ======================== =========== ===== ====== ======= ======
Group      Pins Mode  Check           Load Data slew                Clock slew  Model Needed Allowed Margin
========== ==== ===== =============== ==== ======================== =========== ===== ====== ======= ======
rv_tdata   128  func  setup                5.7 to 26.5, not indexed not indexed -83.6 116.0  502.0   386.0
rv_tdata   128  func  hold                 5.7 to 26.5, not indexed not indexed 136.2 144.2  175.8   31.6
rv_tkeep   16   func  setup                6.7 to 10.8, not indexed not indexed -84.1 115.5  502.0   386.5
rv_tkeep   16   func  hold                 6.7 to 10.8, not indexed not indexed 124.8 132.8  175.8   43.0
rv_tlast   1    func  setup                7.0 to 7.7, not indexed  not indexed 8.3   207.9  502.0   294.1
rv_tlast   1    func  hold                 7.0 to 7.7, not indexed  not indexed 122.6 130.6  175.8   45.2
rv_tready  1    func  clock-to-output 10.0                          not indexed 312.2 136.4  502.0   365.6
rv_tuser   3    func  setup                6.4 to 10.8, not indexed not indexed 16.9  216.5  502.0   285.5
rv_tuser   3    func  hold                 6.4 to 10.8, not indexed not indexed 124.9 132.9  175.8   42.9
rv_tvalid  1    func  setup                6.3 to 6.8, not indexed  not indexed 16.6  216.2  502.0   285.8
rv_tvalid  1    func  hold                 6.3 to 6.8, not indexed  not indexed 116.4 124.4  175.8   51.4
bev_tdata  256  func  clock-to-output 10.0                          not indexed 361.3 185.5  462.0   276.5
bev_tkeep  32   func  clock-to-output 10.0                          not indexed 370.3 194.5  462.0   267.5
bev_tlast  1    func  clock-to-output 10.0                          not indexed 367.2 191.4  462.0   270.6
bev_tready 1    func  setup                6.2 to 6.7, not indexed  not indexed 32.3  231.9  462.0   230.1
bev_tready 1    func  hold                 6.2 to 6.7, not indexed  not indexed 111.9 119.9  175.8   55.9
bev_tuser  3    func  clock-to-output 10.0                          not indexed 369.4 193.6  462.0   268.4
bev_tvalid 1    func  clock-to-output 10.0                          not indexed 377.0 201.2  462.0   260.8
rst_n      1    func  setup                6.5 to 7.0, not indexed  not indexed 25.2  224.8  462.0   237.2
rst_n      1    func  hold                 6.5 to 7.0, not indexed  not indexed 62.3  70.3   175.8   105.5
scan_in    8    shift setup                5.3 to 5.8, not indexed  not indexed -85.5 114.1  7973.0  7858.9
scan_in    8    shift hold                 5.3 to 5.8, not indexed  not indexed 136.0 144.0  175.8   31.8
========== ==== ===== =============== ==== ======================== =========== ===== ====== ======= ======

Clock insertion (ps): port registers and all sinks from build/eco/checks/clock_report.txt (midway between early and late), and the views' clock tree paths on the rising edge.

======= =========== ========== =========== ========== ======== ========
Scene   Ports first Ports last Sinks first Sinks last View min View max
======= =========== ========== =========== ========== ======== ========
func_ss 294.9       322.5      262.9       503.2      244.6    498.4
func_ff 175.8       199.6      160.9       298.9      155.6    305.7
======= =========== ========== =========== ========== ======== ========

Clock-to-output against load, for the SoC's egress and rv_tready loads (not a check). Margin is the budget's margin at the table's largest load, and Holds to is the largest load at which the group still meets the budget (fF, ps).

==== ========== ============ ====== ===========
View Group      Largest load Margin Holds to
==== ========== ============ ====== ===========
slow rv_tready  92.2         -35.3  81.1
slow bev_tdata  92.2         -194.7 31.3
slow bev_tkeep  92.2         -205.8 27.9
slow bev_tlast  92.2         -179.4 36.1
slow bev_tuser  92.2         -180.7 35.7
slow bev_tvalid 92.2         -197.8 30.4
fast rv_tready  92.2         257.2  beyond 92.2
fast bev_tdata  92.2         168.0  beyond 92.2
fast bev_tkeep  92.2         159.0  beyond 92.2
fast bev_tlast  92.2         162.1  beyond 92.2
fast bev_tuser  92.2         161.3  beyond 92.2
fast bev_tvalid 92.2         153.5  beyond 92.2
==== ========== ============ ====== ===========

Its verdict lines:

::

    PASS LEF SIZE 352.998 x 92.340 um is the specification's outline
    PASS DEF die area 352.998 x 92.340 um from the origin is the specification's outline
    PASS pin layers: signal pins on M4, M5 (M7 at most), supply pins on M9
    PASS pin sides: 150 north, 294 south, 0 east, 19 west, each as the floorplan rule puts it
    PASS slow view and LEF carry the same 465 pins
    PASS slow view: clock-to-output of 6 port groups within budget, least margin 50.4 ps at bev_tkeep (at 10.0 fF, clk slew not a table index, and neither SDC gives clk an input transition)
    PASS slow view: hold of 8 port groups within budget, least margin 113.6 ps at scan_in (data slew 11.2 to 61.4 ps from BUFx2_ASAP7_75t_R, which the tables do not index, clk slew not a table index, and neither SDC gives clk an input transition)
    PASS slow view: setup of 8 port groups within budget, least margin 50.7 ps at bev_tready (data slew 11.2 to 61.4 ps from BUFx2_ASAP7_75t_R, which the tables do not index, clk slew not a table index, and neither SDC gives clk an input transition)
    PASS fast view and LEF carry the same 465 pins
    PASS fast view: clock-to-output of 6 port groups within budget, least margin 260.8 ps at bev_tvalid (at 10.0 fF, clk slew not a table index, and neither SDC gives clk an input transition)
    PASS fast view: hold of 8 port groups within budget, least margin 31.6 ps at rv_tdata (data slew 5.3 to 26.5 ps from BUFx2_ASAP7_75t_R, which the tables do not index, clk slew not a table index, and neither SDC gives clk an input transition)
    PASS fast view: setup of 8 port groups within budget, least margin 230.1 ps at bev_tready (data slew 5.3 to 26.5 ps from BUFx2_ASAP7_75t_R, which the tables do not index, clk slew not a table index, and neither SDC gives clk an input transition)
    VIEWS PASS

What the tables show for release 1.2 (release 1.1's figures from run full-13 where they differ):

* The outline, the pin sides and the pin layers match the specification's floorplan, and both models carry the LEF's 465 pins.
* At the budget's 10 fF every output meets its budget in both views, so the script passes on release 1.2 as on run full-13. The tightest is bev_tkeep, with 50.4 ps in the slow view (50.5 ps in release 1.1), then bev_tvalid with 65.3 ps (66.4) and bev_tdata with 68.4 ps. In run full-9 bev_tdata and bev_tkeep had 13.0 and 17.4 ps, and in run full-7 75.9 and 76.9 ps.
* The leakage recovery took ``u_egress`` to 99.2% RVT in run full-13, against 98.8% in run full-9, so it does not explain the gain over run full-9. Run full-10, whose tree also left the port registers' leaves as built, had 68.8 ps at bev_tdata and 50.9 ps at bev_tkeep in the slow view. We therefore take the egress registers' earlier clock to be the cause. The egress paths were not traced one by one.
* bev_tready is the tightest input in the slow view, with 50.7 ps at the latest port-register insertion. In run full-13 sign-off found +28.9 ps there with the OCV derate, and +18.7 ps at rst_n, whose view margin is 54.6 ps.
* Hold at the inputs leaves at least 31.6 ps in the fast view (rv_tdata, then scan_in with 31.8 ps; 31.7 ps in release 1.1). Run full-13's sign-off found +17.5 ps at ``scan_in[2]`` at FF with the derate.
* The data slews that a BUFx2_ASAP7_75t_R gives at the pins are 11.2 to 61.4 ps at SS and 5.3 to 26.5 ps at FF. The model's constraints already include these slews.

.. note::

   The SoC must keep each egress load within 27.9 fF. In release 1.2's slow view bev_tkeep meets its budget up to 27.9 fF, bev_tvalid up to 30.4 fF, bev_tdata up to 31.3 fF (31.4 fF in release 1.1, 14.0 fF in run full-9), and bev_tuser and bev_tlast up to 35.7 and 36.1 fF. At the table's largest load of 92.16 fF bev_tkeep would miss by 205.8 ps. rv_tready meets its budget up to 81.1 fF, and every group in the fast view over the whole table.

Open items
----------

None in sign-off. The margins that are small enough to watch are the worst signal slew (0.3198 ns against 0.32 ns at SS), setup (+2.6 ps at SS in release 1.2, +3.3 ps in release 1.1, estimates), hold at FF in release 1.1 (+2.7 ps; +9.95 ps in release 1.2, estimates) and the egress load above.

Not checked
-----------

* Flat timing of the block inside the SoC, so the hold allowance above rests on the reported difference, not on a measurement.
* No parent-level placement, routing or DRC of the block was made, in either orientation. Sign-off's DRC deck ran on 72 of the die's 360 windows, on the unmirrored GDS, with the SRAMs as black boxes.
* Whether the SoC's M9 straps can land on our supply pins without a violation against the LEF's M9 obstruction, which covers the whole block.
* The neighbours' own insertion, pin places and loads. The budgets hold only if the neighbours match the mean arrival above.
* Shift-mode timing from the views, and output hold at the neighbours from the views. Sign-off covered both in the block's own SDC context.
* Static IR drop with the SoC's grid in place of ideal supplies at the M9 pins, and electromigration.
* Antenna effects at the pins, since the kit has no antenna rules.
* Crosstalk, since the flow has no signal-integrity analysis.
* Input and clock slews other than those of the views SDC. The models' constraints and clock tree arcs are single values and their clock-to-output tables have no slew index, so the view tables cannot show how the block's timing moves with the SoC's drivers or its clock slew at clk.
* The data slews of the view tables against the timer's own slews at the ports. The script takes the pin's whole capacitance as the driving cell's load and extrapolates below the kit table's first entries (5 ps, 1.44 fF), where the timer works from the extracted net.
