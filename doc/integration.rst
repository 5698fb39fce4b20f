Upupa-RVB integration notes
===========================

Upupa-RVB is the range-view to bird's-eye-view scatter block of the lidar fusion SoC. It is a hard macro, ``upupa_rvb``, hardened flat on ASAP7 at 1.125 GHz (889 ps) with eight SRAM macros, and the SoC places two instances of it, one per sensor cluster. These notes give what the SoC team needs to place, connect, clock, reset, test and power it. The behaviour at the ports is specified in *Upupa-RVB interface*, and the budgets are derived in *Upupa-RVB specification*.

Every figure here comes from run full-9 unless it is marked otherwise. It was a fresh clone of commit c72f921, pulled to 9ae1ccb during detailed routing, so the Vt stages and everything after them ran at 9ae1ccb. Commit 20128f9 adds the run's views and sign-off figures, and ``signoff run`` at 20128f9 gave SIGNOFF PASS in both modes. The tables below are regenerated from the run's build folder by one command.

The SRAM macros have timing and power views at the typical corner only. A figure that rests on them is marked as an estimate.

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
SS     298.8 to 349.8      320.8                        29.0
TT     224.2 to 261.6      245.2                        21.0
FF     181.6 to 210.9      203.2                        16.3
====== =================== ============================ =======================

The port-register range is from our clock report (``make check-clock``), and the mean and the skew are from sign-off in functional mode. Both count the same 436 port registers: the flops behind every input but clk and scan_en, the scan chain heads and the reset's first stage among them, and the flops ahead of every output but scan_out. Sign-off's skew is the largest distance of a port register from the mean, and it is within the bar of 44.45 ps at every corner. The macros' clock pins load the tree with the capacitance of their typical views, so these figures are estimates to that extent.

* The port budgets count from the mean clock arrival. The neighbours' port registers must therefore see the clock at 320.8 ps at SS (245.2 ps at TT, 203.2 ps at FF) from the same source edge, within their own skew. This is the figure the SoC's clock tree must match.
* The specification allows at most 350 ps at SS at the port registers. The latest is ``u_egress.bev_tdata[104]`` at 349.8 ps, 0.2 ps inside.
* Clock-pin slew at the registers is 48.0 ps at TT in sign-off (47.9 ps in our clock report), within the specification's 60 ps.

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

Sign-off timed the block in its SDC context with extracted parasitics and 5% OCV. Inside the block, setup leaves +3.2 ps at SS, and hold +12.1 ps at SS and +3.4 ps at FF. The tightest port is bev_tready, whose path to the enable of the egress port clock gate leaves +11.2 ps at SS. The tightest output is ``bev_tkeep[15]`` at +40.8 ps at SS. Input hold is tightest at ``scan_in[2]`` with +3.5 ps at FF, and output hold at the neighbours is met by +47.5 ps at FF (``bev_tdata[241]``). None of these port paths touches an SRAM.

The view tables below give each port group's margin from the Liberty models. The models leave out the OCV derate. Against the mean arrival, the slow view's bev_tready constraint leaves 42.9 ps, where sign-off finds 11.2 ps with the derate. We read this from the figures and did not trace it in the tool. The SoC's timing of the block must apply its own derate to the block's arcs.

Reset
-----

rst_n is synchronous and active low, on the west edge with a budget of 400 ps in functional operation.

* rst_n must be held low for at least four rising edges of clk.
* rv_tready and bev_tvalid are low from the first edge that samples rst_n low, and stay low until the second rising edge after the first edge that samples it high. No port accepts or offers a beat in between.
* After a reset of this block, the range-view backbone must send a configuration packet, then a features packet, before any points. Until the first beat of a configuration packet arrives, every ingress beat is accepted and discarded, and the discards are counted in the status of the next unit that completes.
* An egress packet cut by reset has no tlast. The next packet starts with bev_tuser[2], so the BEV backbone must drop a fragment that ends that way.
* Reset does not clear the SRAM contents.

Scan
----

The block has eight scan chains, each from ``scan_in[i]`` to ``scan_out[i]`` on the west edge. They are stitched by placement, and after the clock tree each chain takes the flops of a clock leaf together. In run full-9 they hold 7,637 flip-flops.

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

Power
-----

VDD and VSS are pins on M9 only, 16 straps each, 1.6 um wide, on a pitch of 21.6 um and running north to south from y = 2.151 to 90.189 um. VSS straps start at x = 5.36 um and VDD straps at x = 8.56 um. The SoC's supply must land on these straps.

Inside, the grid has M1 and M2 rails, M5, M6 and M7 straps, macro grids on M4 and M5, and M8 and M9 straps. Static IR drop with ideal supplies at the M9 pins is 1.10% on VDD and 1.19% (8.33 mV) on VSS (estimate), with the workload's activity and each 256x128 macro counted at 2.0 mW and each 256x32 macro at 0.6 mW. Power on the workload at TT is 52.03 mW (estimate), of which the macros take 39.6 mW.

The specification allows 3% per rail and the drops of the SoC grid and the block add. We take the block's share as 1.2%, its measured worst (estimate), which leaves 1.8% (about 12.6 mV at 0.7 V) to the SoC grid down to the M9 pins. Our sign-off still holds the block to the whole 3%, since no split is set.

Hand-off views
--------------

``make views`` writes every view to ``build/views/`` from the final database. The LEF, the two Liberty models and the views' SDC are committed in ``views/``, and sign-off rebuilds them and compares them with the committed copies. The others are built only.

The committed views are those of run full-9, and sign-off's rebuilt check at 20128f9 found them identical to the views that it rebuilt. The LEF and the views' SDC did not change from run full-7.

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

The tables of this section were generated by ``scripts/view_table.py`` on the build folder of run full-9 (``python3 scripts/view_table.py BUILD``, where BUILD holds ``views/``, ``flow/6_final.def``, ``flow/libraries.tcl`` and ``checks/clock_report.txt``). They compare the LEF with the outline and the pin rule, and the Liberty models with the specification's port budgets at the load and input slew that the budgets assume and at the port-register insertion of the clock report. The script fails on any miss and on anything it cannot read.

The budgets assume 10 fF on every output (``set_load`` in the SDC) and a BUFx2_ASAP7_75t_R driving every input (``set_driving_cell``). Neither SDC gives clk an input transition, and the views SDC gives it no driving cell either. The script reads the models as follows.

* Clock-to-output is interpolated in each rising-edge arc's table at the budget's load. The tables of both models are indexed by output load alone (1.44 to 92.16 fF), so the clock slew is the one the model was written at, and the output says so. A table with a clock-slew index would be read at the input transition that the SDC gives clk, or else at the table's first index, and the output would state which.
* Setup and hold are read at the data slew that the SDC's driving cell gives at each pin. That slew is the driving cell's output transition at the pin's capacitance in the model, from the kit's Liberty of the view's corner, with 0 ps at the driving cell's input. The constraints of both models are single values with no slew index, because ``write_timing_model`` characterizes them with the views SDC's driving cell in place. Where a constraint table has a data-slew index and the slew cannot be derived, the script takes the table's worst entry and says so.
* Each row and each verdict line states the load and the slews it was read at. Not indexed marks a slew that the table has no index for.

Outline of the block (um), from views/upupa_rvb.lef and flow/6_final.def.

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

Port timing of the slow view (views/upupa_rvb_slow.lib, ps). Model is the group's worst value over its pins and both edges, with clock-to-output read at the budget's load (fF) and setup and hold at each pin's data slew. Data slew is the transition that the views SDC sets on the pin or that its driving cell gives at the pin's capacitance in the model, by the kit's Liberty of the view's corner, and clock slew is the input transition that the SDC gives clk. Not indexed marks a slew that the model's tables have no index for, so the value is the one the model was written at. The port registers' insertion is 298.8 to 349.8 ps (func_ss in checks/clock_report.txt). Setup needs the constraint plus the latest insertion, and clock-to-output needs the arc less the earliest insertion. Both are allowed the period less setup uncertainty and the budget outside. Hold needs the constraint plus hold uncertainty, and is allowed the earliest insertion plus the minimum input delay.

========== ==== ===== =============== ==== ========================= =========== ====== ====== ======= ======
Group      Pins Mode  Check           Load Data slew                 Clock slew  Model  Needed Allowed Margin
========== ==== ===== =============== ==== ========================= =========== ====== ====== ======= ======
rv_tdata   128  func  setup                11.9 to 64.4, not indexed not indexed -84.2  265.6  502.0   236.4
rv_tdata   128  func  hold                 11.9 to 64.4, not indexed not indexed 195.6  203.6  298.8   95.2
rv_tkeep   16   func  setup                13.6 to 23.9, not indexed not indexed -108.8 241.0  502.0   261.0
rv_tkeep   16   func  hold                 13.6 to 23.9, not indexed not indexed 183.7  191.7  298.8   107.1
rv_tlast   1    func  setup                16.7 to 19.2, not indexed not indexed 55.6   405.4  502.0   96.6
rv_tlast   1    func  hold                 16.7 to 19.2, not indexed not indexed 169.6  177.6  298.8   121.2
rv_tready  1    func  clock-to-output 10.0                           not indexed 585.1  286.3  502.0   215.7
rv_tuser   3    func  setup                19.3 to 35.0, not indexed not indexed 74.7   424.5  502.0   77.5
rv_tuser   3    func  hold                 19.3 to 35.0, not indexed not indexed 170.6  178.6  298.8   120.2
rv_tvalid  1    func  setup                12.5 to 13.2, not indexed not indexed 128.4  478.2  502.0   23.8
rv_tvalid  1    func  hold                 12.5 to 13.2, not indexed not indexed 173.9  181.9  298.8   116.9
bev_tdata  256  func  clock-to-output 10.0                           not indexed 747.8  449.0  462.0   13.0
bev_tkeep  32   func  clock-to-output 10.0                           not indexed 743.4  444.6  462.0   17.4
bev_tlast  1    func  clock-to-output 10.0                           not indexed 680.6  381.8  462.0   80.2
bev_tready 1    func  setup                13.4 to 14.6, not indexed not indexed 98.3   448.1  462.0   13.9
bev_tready 1    func  hold                 13.4 to 14.6, not indexed not indexed 178.3  186.3  298.8   112.5
bev_tuser  3    func  clock-to-output 10.0                           not indexed 665.6  366.8  462.0   95.2
bev_tvalid 1    func  clock-to-output 10.0                           not indexed 707.2  408.4  462.0   53.6
rst_n      1    func  setup                13.7 to 15.0, not indexed not indexed 47.9   397.7  462.0   64.3
rst_n      1    func  hold                 13.7 to 15.0, not indexed not indexed 113.7  121.7  298.8   177.1
scan_in    8    shift setup                11.2 to 12.1, not indexed not indexed -98.7  251.1  7973.0  7721.9
scan_in    8    shift hold                 11.2 to 12.1, not indexed not indexed 227.0  235.0  298.8   63.8
========== ==== ===== =============== ==== ========================= =========== ====== ====== ======= ======

Port timing of the fast view (views/upupa_rvb_fast.lib, ps). Model is the group's worst value over its pins and both edges, with clock-to-output read at the budget's load (fF) and setup and hold at each pin's data slew. Data slew is the transition that the views SDC sets on the pin or that its driving cell gives at the pin's capacitance in the model, by the kit's Liberty of the view's corner, and clock slew is the input transition that the SDC gives clk. Not indexed marks a slew that the model's tables have no index for, so the value is the one the model was written at. The port registers' insertion is 181.6 to 210.9 ps (func_ff in checks/clock_report.txt). Setup needs the constraint plus the latest insertion, and clock-to-output needs the arc less the earliest insertion. Both are allowed the period less setup uncertainty and the budget outside. Hold needs the constraint plus hold uncertainty, and is allowed the earliest insertion plus the minimum input delay.

========== ==== ===== =============== ==== ======================== =========== ====== ====== ======= ======
Group      Pins Mode  Check           Load Data slew                Clock slew  Model  Needed Allowed Margin
========== ==== ===== =============== ==== ======================== =========== ====== ====== ======= ======
rv_tdata   128  func  setup                5.6 to 27.7, not indexed not indexed -89.6  121.3  502.0   380.7
rv_tdata   128  func  hold                 5.6 to 27.7, not indexed not indexed 145.2  153.2  181.6   28.4
rv_tkeep   16   func  setup                6.4 to 10.8, not indexed not indexed -100.2 110.7  502.0   391.3
rv_tkeep   16   func  hold                 6.4 to 10.8, not indexed not indexed 142.3  150.3  181.6   31.3
rv_tlast   1    func  setup                8.0 to 8.8, not indexed  not indexed -15.0  195.9  502.0   306.1
rv_tlast   1    func  hold                 8.0 to 8.8, not indexed  not indexed 136.3  144.3  181.6   37.3
rv_tready  1    func  clock-to-output 10.0                          not indexed 323.1  141.5  502.0   360.5
rv_tuser   3    func  setup                9.3 to 15.4, not indexed not indexed -5.1   205.8  502.0   296.2
rv_tuser   3    func  hold                 9.3 to 15.4, not indexed not indexed 135.7  143.7  181.6   37.9
rv_tvalid  1    func  setup                5.9 to 6.3, not indexed  not indexed 34.1   245.0  502.0   257.0
rv_tvalid  1    func  hold                 5.9 to 6.3, not indexed  not indexed 135.5  143.5  181.6   38.1
bev_tdata  256  func  clock-to-output 10.0                          not indexed 396.9  215.3  462.0   246.7
bev_tkeep  32   func  clock-to-output 10.0                          not indexed 394.1  212.5  462.0   249.5
bev_tlast  1    func  clock-to-output 10.0                          not indexed 370.8  189.2  462.0   272.8
bev_tready 1    func  setup                6.5 to 7.0, not indexed  not indexed 36.5   247.4  462.0   214.6
bev_tready 1    func  hold                 6.5 to 7.0, not indexed  not indexed 123.5  131.5  181.6   50.1
bev_tuser  3    func  clock-to-output 10.0                          not indexed 362.9  181.3  462.0   280.7
bev_tvalid 1    func  clock-to-output 10.0                          not indexed 385.4  203.8  462.0   258.2
rst_n      1    func  setup                6.5 to 7.1, not indexed  not indexed 0.6    211.5  462.0   250.5
rst_n      1    func  hold                 6.5 to 7.1, not indexed  not indexed 83.1   91.1   181.6   90.5
scan_in    8    shift setup                5.3 to 5.8, not indexed  not indexed -86.1  124.8  7973.0  7848.2
scan_in    8    shift hold                 5.3 to 5.8, not indexed  not indexed 156.7  164.7  181.6   16.9
========== ==== ===== =============== ==== ======================== =========== ====== ====== ======= ======

Clock insertion (ps): port registers and all sinks from checks/clock_report.txt (midway between early and late), and the views' clock tree paths on the rising edge.

======= =========== ========== =========== ========== ======== ========
Scene   Ports first Ports last Sinks first Sinks last View min View max
======= =========== ========== =========== ========== ======== ========
func_ss 298.8       349.8      264.3       504.1      244.9    498.9
func_ff 181.6       210.9      165.7       305.4      161.0    312.2
======= =========== ========== =========== ========== ======== ========

Clock-to-output against load, for the SoC's egress and rv_tready loads (not a check). Margin is the budget's margin at the table's largest load, and Holds to is the largest load at which the group still meets the budget (fF, ps).

==== ========== ============ ====== ===========
View Group      Largest load Margin Holds to
==== ========== ============ ====== ===========
slow rv_tready  92.2         -47.4  77.4
slow bev_tdata  92.2         -250.1 14.0
slow bev_tkeep  92.2         -238.3 17.1
slow bev_tlast  92.2         -182.9 35.0
slow bev_tuser  92.2         -167.9 39.7
slow bev_tvalid 92.2         -209.5 26.7
fast rv_tready  92.2         252.1  beyond 92.2
fast bev_tdata  92.2         138.2  beyond 92.2
fast bev_tkeep  92.2         141.1  beyond 92.2
fast bev_tlast  92.2         164.3  beyond 92.2
fast bev_tuser  92.2         172.8  beyond 92.2
fast bev_tvalid 92.2         151.0  beyond 92.2
==== ========== ============ ====== ===========

Its verdict lines:

::

    PASS LEF SIZE 352.998 x 92.340 um is the specification's outline
    PASS DEF die area 352.998 x 92.340 um from the origin is the specification's outline
    PASS pin layers: signal pins on M4, M5 (M7 at most), supply pins on M9
    PASS pin sides: 150 north, 294 south, 0 east, 19 west, each as the floorplan rule puts it
    PASS slow view and LEF carry the same 465 pins
    PASS slow view: clock-to-output of 6 port groups within budget, least margin 13.0 ps at bev_tdata (at 10.0 fF, clk slew not a table index, and neither SDC gives clk an input transition)
    PASS slow view: hold of 8 port groups within budget, least margin 63.8 ps at scan_in (data slew 11.2 to 64.4 ps from BUFx2_ASAP7_75t_R, which the tables do not index, clk slew not a table index, and neither SDC gives clk an input transition)
    PASS slow view: setup of 8 port groups within budget, least margin 13.9 ps at bev_tready (data slew 11.2 to 64.4 ps from BUFx2_ASAP7_75t_R, which the tables do not index, clk slew not a table index, and neither SDC gives clk an input transition)
    PASS fast view and LEF carry the same 465 pins
    PASS fast view: clock-to-output of 6 port groups within budget, least margin 246.7 ps at bev_tdata (at 10.0 fF, clk slew not a table index, and neither SDC gives clk an input transition)
    PASS fast view: hold of 8 port groups within budget, least margin 16.9 ps at scan_in (data slew 5.3 to 27.7 ps from BUFx2_ASAP7_75t_R, which the tables do not index, clk slew not a table index, and neither SDC gives clk an input transition)
    PASS fast view: setup of 8 port groups within budget, least margin 214.6 ps at bev_tready (data slew 5.3 to 27.7 ps from BUFx2_ASAP7_75t_R, which the tables do not index, clk slew not a table index, and neither SDC gives clk an input transition)
    VIEWS PASS

What the tables show in run full-9:

* The outline, the pin sides and the pin layers match the specification's floorplan, and both models carry the LEF's 465 pins.
* At the budget's 10 fF every output meets its budget in both views, so the script passes on run full-9. The tightest is bev_tdata, with 13.0 ps in the slow view, then bev_tkeep with 17.4 ps. In run full-7 they had 75.9 and 76.9 ps. The leakage recovery took ``u_egress`` from 61.1% to 98.8% RVT in run full-9, which we take to be the cause; the egress cells were not inspected one by one.
* bev_tready is the tightest input, with 13.9 ps at the latest port-register insertion in the slow view, and +11.2 ps in sign-off with the OCV derate.
* Hold at the inputs leaves at least 16.9 ps in the fast view (scan_in, then rv_tdata with 28.4 ps). Sign-off finds +3.5 ps at ``scan_in[2]`` at FF with the derate.
* The data slews that a BUFx2_ASAP7_75t_R gives at the pins are 11.2 to 64.4 ps at SS and 5.3 to 27.7 ps at FF. The model's constraints already include these slews.

.. note::

   The SoC must keep the egress load close to the budget's 10 fF. In the slow view bev_tdata meets its budget up to 14.0 fF only, bev_tkeep up to 17.1 fF, and bev_tvalid, bev_tlast and bev_tuser up to 26.7, 35.0 and 39.7 fF. At the table's largest load of 92.16 fF bev_tdata would miss by 250.1 ps. rv_tready meets its budget up to 77.4 fF, and every group in the fast view over the whole table.

Open items
----------

None in sign-off. The margins that are small enough to watch are the latest port register's insertion (349.8 ps against 350 ps at SS), the worst signal slew (0.3198 ns against 0.32 ns at SS) and the egress load above.

Not checked
-----------

* No parent-level placement, routing or DRC of the block was made, in either orientation. Sign-off's DRC deck ran on 72 of the die's 360 windows, on the unmirrored GDS, with the SRAMs as black boxes.
* Whether the SoC's M9 straps can land on our supply pins without a violation against the LEF's M9 obstruction, which covers the whole block.
* The neighbours' own insertion, pin places and loads. The budgets hold only if the neighbours match the mean arrival above.
* Shift-mode timing from the views, and output hold at the neighbours from the views. Sign-off covered both in the block's own SDC context.
* Static IR drop with the SoC's grid in place of ideal supplies at the M9 pins, and electromigration.
* Antenna effects at the pins, since the kit has no antenna rules.
* Crosstalk, since the flow has no signal-integrity analysis.
* Input and clock slews other than those of the views SDC. The models' constraints and clock tree arcs are single values and their clock-to-output tables have no slew index, so the view tables cannot show how the block's timing moves with the SoC's drivers or its clock slew at clk.
* The data slews of the view tables against the timer's own slews at the ports. The script takes the pin's whole capacitance as the driving cell's load and extrapolates below the kit table's first entries (5 ps, 1.44 fF), where the timer works from the extracted net.
