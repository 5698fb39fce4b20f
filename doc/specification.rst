Upupa-RVB specification
=======================

Upupa-RVB is the range-view to bird's-eye-view cross-projection unit of a multi-view lidar fusion SoC. It takes a work unit of 512 range-view pixels (16 signed INT8 channels each) and up to 512 lidar points, places each point in a cell of a 32 x 32 BEV tile, merges the point's pixel feature into that cell with a channel-wise signed max, and streams out the feature of every point's cell, the whole tile and a status beat. The SoC carries two instances, one per sensor cluster. The block is hardened flat on ASAP7 as one level, ``upupa_rvb``, at 1.125 GHz (889 ps).

What is seen at the ports (packets, phases, error cases, reset) is specified in the interface note (*Upupa-RVB interface*). This document covers the implementation: pipeline, memories, the merge-window protocol, clocking, floorplan, power and the main sizes and margins.

Names
-----

============================== ==========================================
Item                           Name
============================== ==========================================
level, top module              ``upupa_rvb``
clock                          ``clk``, one domain
reset                          ``rst_n``, synchronous, active low
modes                          ``func`` (889 ps), ``shift`` (scan shift, 10 ns)
ingress port prefix            ``rv_`` (AXI4-Stream slave, north edge)
egress port prefix             ``bev_`` (AXI4-Stream master, south edge)
scan ports                     ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]`` (west edge)
merge window depth             ``WINDOW_DEPTH`` (planned 8, legal 6 to 12)
============================== ==========================================

Units
-----

=================== ======================================================================
Module              Function
=================== ======================================================================
upupa_rvb           top, port registers for the egress side, scan ports
upupa_reset         rst_n port register and distribution register
upupa_ingress       I0 port registers, two-entry skid buffer, rv_tready flop
upupa_parser        I1 packet parser, configuration, range-view writes, discards, phases
upupa_quantizer     Q1 to Q4 for one lane, both axes
upupa_lane_queue    four-entry queue of kept points for one lane
upupa_feature_fetch L0 range-view read arbitration and L1 feature register
upupa_scatter       L2 to L6: merge windows, occupancy, bank reservations, crossbars
upupa_gather_dump   point-list and BEV reads for the gather and tile packets
upupa_egress        egress FIFO with credits, packet former, ``bev_`` port register
upupa_status        dropped, stall and discard counts
upupa_bev_bank      BEV tile bank wrapper
upupa_rv_bank       range-view tile bank wrapper
upupa_point_bank    point-list bank wrapper
clock_gate          integrated clock gate wrapper
=================== ======================================================================

Pipeline
--------

Lane k takes record k of each points beat. The two lanes run apart from each other between the lane queues and the scatter, so a stall in one lane does not stop the other at once.

======== ==================================================================================
Stage    Work
======== ==================================================================================
I0       port registers, two-entry skid buffer on ``rv_``
I1       packet parser, configuration registers, range-view writes
Q1       subtract the origin (17-bit signed difference), per lane and axis
Q2       partial products of the 17 x 16 multiply reduced to a carry-save pair
Q3       carry-propagate add, arithmetic shift by 16 (floor)
Q4       bounds compare, cell index, point-list write
queue    four entries per lane; ingress is held when either queue is full
L0       range-view read request; lane 0 wins a bank that both lanes want
L1       feature register
L2       issue: occupancy (looked up a cycle ahead) and both windows are read, hit merges, miss allocates
L3       SRAM read, crossbar to the bank within the cycle
L4       read return register, return crossbar within the cycle
L5       write data = max(entry, read data, features that hit in this cycle)
L6       SRAM write; the entry retires
======== ==================================================================================

A 17 x 16 multiply does not fit one stage at the slow corner: about six reduction levels (510 ps), a 33-bit prefix adder (290 ps), fan-out and register overhead come to about 1,040 ps with OCV and uncertainty. Four quantizer stages leave each part well inside the period.

Memories
--------

All eight macros are the ASAP7 platform's, each behind a wrapper, single port, with the read word registered inside the macro (one cycle). A wrapper holds its macro's enables low while ``scan_en`` is high.

================= ================ ===== ===========================================================
Function          Macro            Count Organisation
================= ================ ===== ===========================================================
BEV tile          fakeram_256x128  4     bank = {row[0] ^ column[1], column[0] ^ row[1]}, address = {row[4:1], column[4:1]}
range-view tile   fakeram_256x128  2     bank = pixel[0], address = pixel[8:1]
point list        fakeram7_256x32  2     bank = point index[0] (its lane), address = index[8:1]; pixel (9), cell (10), dropped (1)
cell occupancy    flip-flops       1,024 one bit a cell, set at allocation, cleared in one cycle after the tile packet and by reset
================= ================ ===== ===========================================================

The BEV bank map keeps the four neighbours of a cell in other banks, puts cells 2j and 2j+1 of the tile packet in different banks, and spreads any run along a row or a column over all four banks. The map is one-to-one: the bank and the address together give back the row and the column.

The platform's behavioural SRAM model ORs a written word into the old one, which the macro does not do, so sign-off's simulations and the assertion bench (``make bench-assert``) run a copy whose write replaces the word. The model's read word is undefined in the cycle after a cycle without an enable, and the design takes read data only in the cycle after the read.

Merge-window protocol
---------------------

This is the block's memory-ordering protocol. Each lane has a window of ``WINDOW_DEPTH`` entries: valid, cell tag, 128-bit data, a read flag, the reserved write cycle and a WRITING state. An entry is allocated at L2 in cycle t and written back in its reserved cycle w, at most t + 6.

Issue rules at L2:

1. **Hit.** A cell that matches a valid entry of either window that is not WRITING merges in that cycle: entry data = max(entry data, feature). One entry can take both lanes' features in one cycle. A hit needs no bank access and never stalls.
2. **Same new cell in both lanes.** When both lanes present one cell that hits nothing, one lane allocates and the other merges into the new entry in the same cycle. Lane 0 allocates if it can; otherwise lane 1 allocates if it can; if neither can, both hold.
3. **Miss.** The lane allocates a free entry of its own window with the feature as data, and sets the cell's occupancy bit. It reserves, in its bank, a read at t + 1 if the cell was occupied, and always a write at the earliest of t + 4, t + 5 and t + 6 at which the bank has no access reserved and the lane's own write register is free. Lane 0 reserves first in a cycle.
4. **Hold.** A miss with no free entry or without the slots of rule 3 stays at L2 and tries again in the next cycle. Each such cycle is a stall cycle.
5. **Written cell.** A cell that matches a WRITING entry is a miss on an occupied cell. Its read at t + 1 comes after the write was taken at the end of t, so it returns the written word.

After issue, a read returns at L4 and is merged at t + 3 together with the hits of that cycle. In the cycle before w (L5) the lane's write register takes max(entry data, features that hit in this cycle), and the entry takes the same value. In cycle w (L6) the bank writes that register, the entry is WRITING, and it retires at the end of the cycle.

Consequences:

* Issue to write-back is at most six cycles by construction, and an RTL assertion checks it. An entry holds its place in the window from the cycle after issue to its write cycle, at most six cycles, and a lane allocates at most one entry a cycle. A window of seven entries would therefore never fill, and an eighth entry could never be used.
* At most one entry that is not WRITING holds a given cell across both windows, so every point merges into that entry or reads the written cell.
* Writes never queue behind each other, because slots are reserved at issue. A held lane is freed as the reservation table shifts. When lane 1 loses slots to lane 0 cycle after cycle, lane 0's queue runs dry, because ingress stops when either lane queue is full.
* Gather and dump read the banks only when both windows are empty and no point is in the scatter pipeline.
* The RTL reads occupancy from registers loaded one cycle before L2, for both cells that can stand at L2 next (the held one and the incoming one), and sets a bit one cycle after allocation. The value at L2 can therefore miss an allocation made up to three cycles earlier. That entry is still a hit target then, because its write is at least four cycles after issue, so the stale bit is never used. The Murphi models read and set occupancy in the issue cycle itself.

Window depth
~~~~~~~~~~~~

``WINDOW_DEPTH`` is 6. Synthesis at the slow corner (``make synth``) gave these counts for the whole block, with the eight macros among the cells and left out of the area. The requirement's estimate is 50,000 cells.

============ ======== ========================
Depth        Cells    Standard-cell area (um2)
============ ======== ========================
8 (planned)  57,927   7,720
7            55,103   7,319
6            51,748   6,952
============ ======== ========================

Six entries come nearest the estimate. The occupancy lookup a cycle ahead and the reset of the egress sideband fields, added after the first global route, bring the count at depth 6 to 53,515. A window of six can fill only under a sustained run of misses into one bank, and the lane then holds, so the bench's figures are the same at six, seven and eight.

This protocol differs from the plan's first draft in two places, both found while working cases through it. Queued writes with a hold at two queued writes per bank did not bound the loop to six cycles (eight empty-cell writes to one bank in four beats ended eight cycles after issue), so writes now reserve a slot at issue. A hit in the write cycle set a dirty bit that needed an unscheduled second write, so such a point now allocates a new entry that reads the written word. The Murphi models (*Merge-window models*) check the protocol as written here.

Phases and unit sequencing
--------------------------

The phase rules are stated at the ports in the interface note. Internally:

* After the last point of a unit has passed L2 and the scatter is idle, gather reads the point list two entries a cycle and then both points' cells. Two points in one bank and different cells take two cycles, two points in one cell share one read, and a dropped point needs no read.
* Dump then reads cells 2j and 2j+1 each cycle, with their occupancy bits, and substitutes zero for an empty cell.
* Occupancy is cleared in the second cycle after the tile packet's last beat transfers at the egress port, so a sink that holds bev_tready low at the end of the tile delays the clear.
* Reads are issued only against free egress FIFO credits, since read data arrives two cycles after the request whatever bev_tready does.

Egress FIFO depth
~~~~~~~~~~~~~~~~~

The credit loop is: request registered (1), SRAM read (2), return register (3), FIFO write (4), pop at the port register (5), credit returned to the requester (6). A FIFO of five entries would let five beats leave every six cycles, so the FIFO holds six entries, and the tile packet leaves without a bubble while bev_tready is high.

Throughput
----------

A unit needs 1 + 512 + 256 ingress beats, a drain of about 20 cycles (L6, point-list read, bank read, FIFO and port register), then 256 + 512 + 1 egress beats: about 1,560 cycles with no stall. The specification's limit is 2,000 cycles, so scatter and gather stalls together may cost about 440 cycles. Back to back, the next unit's 513 configuration and feature beats overlap the current tile packet, so a unit leaves every 1,045 cycles or so with no stall, and its own count is unchanged.

rv_tready falls in the cycle after the last points beat transfers. Without that, the skid buffer would take the next unit's first beat one cycle later, and that unit's count would include the current unit's drain and gather, about 276 cycles more.

Reset
-----

rst_n is sampled by a port register and distributed through one more register, so every unit sees its reset two edges after the port. The rv_tready and bev_tvalid flip-flops also take rst_n itself as a synchronous reset, so they are low from the first edge that samples it, and they rise only once the distributed reset has ended. Clock gates are forced open while reset is asserted, so registers behind them take their reset. The minimum reset length is therefore four cycles: port register, distribution register, clock gate, and one of margin.

Clocking
--------

There is one clock, ``clk``, at 889 ps in ``func`` and 10 ns in ``shift``. Setup is met at SS (0.63 V, 100 C) with 5% OCV and 27 ps uncertainty, and hold at SS and FF with 8 ps.

* The insertion delay at the port registers is at most 350 ps at SS, to match both neighbours' port registers.
* The clock enters mid-way up the west edge and runs east on a trunk to a root at the centre of the strip. The trunk uses M5 to M7 with a double-width rule.
* SRAM clock pins hang on the register tree, not a separate macro tree, so the banks and their request registers see the same latency.
* Clock gates are the platform's ICG behind ``clock_gate``, with SE tied to ``scan_en``: window entries, wide pipeline registers, occupancy rows of 32 bits, FIFOs and configuration.
* Clock-pin slew is at most 60 ps at TT (the sign-off bar for ASAP7). The global router routes a net that drives register clock pins as a signal, on M2 to M4 (31 to 46 ohm a micron), and only the nets between the tree's buffers on M5 to M7, so a leaf's slew grows with the square of its reach. Register leaves are clustered at 16 within 35 um. Gated nets are not clustered by the tree builder, and after the tree every net into clock pins whose loads see more than 58 ps at SS is split into halves with an LVT buffer at the centre of each, while a register leaf whose farthest register lies more than 35 um from its buffer takes one LVT repeater at its registers (``flow/clock_tree.tcl``). Leaves of port registers and nets between the tree's own buffers are left as built, since a buffer there would add its delay to the port registers.
* The tree builder balances the gated branches and the register tree with delay buffers. The clock-tree stage then takes off, from the first three delay buffers on each port register's clock path, the set that brings the port registers nearest the mean arrival of all flops, from which the port budgets count, while the latest port register stays under a cap below the 350 ps limit: 5 ps above the latest with all of them off, or 328 ps at placement if that is more.
* The block is hardened flat as one level, with no hardened partition inside it, so there is no flat timing across a hierarchy to check: the block's own timing is its whole timing.

Port budgets
~~~~~~~~~~~~

=============== ========= ========================= =======================================================
Port group      Mode      Budget outside the block  Left inside at 889 ps
=============== ========= ========================= =======================================================
``rv_`` inputs  func      360 ps                    502 ps less setup, for the port pin to the I0 register
rv_tready       func      360 ps                    502 ps less clock-to-output
``bev_`` output  func      400 ps                    462 ps less clock-to-output, from the port register
bev_tready      func      400 ps                    462 ps less setup
rst_n           func      400 ps                    462 ps less setup
scan ports      shift     2 ns                      8 ns
=============== ========= ========================= =======================================================

Every figure counts from the mean clock arrival at the port registers, after 27 ps of uncertainty.

Floorplan
---------

The block is a long strip between the two backbones, about 4:1, at 53% starting utilization.

* The macros are 84 um tall (the 256x128 banks) and 42 um (the 256x32 banks), with every pin on M4 along one long side, so they stand upright (R0 or MY). Turned by 90 degrees, their M4 pins would lie along M4's own direction and lose router access.
* The core is 88.02 um tall (326 rows of 0.27 um), with the macros flush with its south edge, which leaves about 4 um of rows along the north edge.
* The width follows from area: (standard-cell area + macro area) / 0.53 / 88.02 um. The macro area is 6 x 16.72 x 84 + 2 x 8.36 x 42 = 9,129 um2. The synthesized cell area fixes the rest, and the layout run records the width and the ratio.

West to east (R = pins facing east, L = pins facing west), each macro with an 8 um pin channel on its pin side and a 2 um halo:

=========== ===== ===== ====== ====== ======= ====== ====== ===== =====
west end    PL0 R RV0 R BEV0 R BEV1 R centre  BEV2 L BEV3 L RV1 L PL1 L
=========== ===== ===== ====== ====== ======= ====== ====== ===== =====

* The centre holds the parser and quantizers under the ingress pins, both lanes, the windows, occupancy and bank reservations in the middle, and gather, dump and egress over the egress pins.
* Ingress pins are centred on the north edge (150 pins), egress pins on the south edge (294 pins), and clock, reset and scan mid-way up the west edge (19 pins).
* Banks nearest the centre carry the most wires. Each BEV bank has 266 (128 write, 128 read, 8 address, 2 control). East-west wires cross the macros on M6.
* Cells are kept out of the pin channels, except buffers and the spare islands below.

Spare cells
~~~~~~~~~~~

The base layout carries spare cells, so that a late functional fix of a few gates and a few registers can be made in the metal and via layers alone. They are placed in islands by a flow step after global placement (``flow/spares.tcl``), which finds the rows and the macros by query, and they are named ``spare_<island>_<type>_<n>``, with the island's tie cells ``spare_<island>_tie_<n>``.

================ ====================== ================= =================
Type             Cell (RVT)             Logic island      Edge island
================ ====================== ================= =================
inv              INVx2                  2                 1
buf              BUFx2                  2                 1
nand2, nor2      NAND2x1, NOR2x1        2 each            1 each
and2, or2        AND2x2, OR2x2          1 each            1 each
aoi21, oai21     AOI21x1, OAI21x1       1 each            1 each
aoi22, oai22     AOI22x1, OAI22x1       1 each            1 each
xor2, xnor2      XOR2x1, XNOR2x1        1 each            1 each
ao22             AO22x1                 1                 1
dff              SDFHx2                 2                 1
cells                                   19                14
================ ====================== ================= =================

ASAP7 has no MUX2, so AO22 with a spare inverter serves as one. Every spare is RVT at a middle drive strength and outside the flow's dont-use list. Their inputs are tied low through the island's own TIELO cells (at most 20 inputs a tie cell) and their outputs are left open. The gates and tie cells are dont_touch, so no repair stage sizes, buffers or removes them, and the Vt stages leave every spare at RVT.

The spare flops are clocked and scanned like the design's own. Each is an SDFH on the free-running ``clk`` net before the tree is built, so the tree builder balances it with the other leaves, and it joins a scan chain like any other scan flop, with its D tied low. A fix that uses one therefore changes neither the clock tree nor the chain order, only D and the loads of QN, and the new register is shifted and captured with its chain. The flops cannot be dont_touch, because the tree builder stops on a dont_touch sink. The cost is one clock sink and one chain position for each spare flop, and the scan counts and the scan shift check include them. The 63 spare flops also leave the tree about 10 ps deeper (trial spare-2, against the same placement with them off the clock), and the port registers' clock latency must absorb that.

Logic islands follow the placed logic. The placed cells are cut by recursive bisection, across the longer side, into 24 groups of equal count, and each group gets a logic island at its median cell, named after the unit that owns most of its flops (``scatter3``, ``egress5``, ``quant0``). A group spans about 25 x 25 um in the centre, so the islands are densest where the registers and control logic are. Edge islands then cover the rest of the rows, the pin channels, the strip along the north edge and the ends beside PL0 and PL1: the rows are sampled every um on every other row, and the candidate site that covers most of the uncovered samples within 32 um becomes an edge island (``edge0`` and on) until every sample is covered.

The distance rule comes from the wire that a fix adds. A spare at Manhattan distance d from the point of the fix adds about d of wire into its input and d out of its output. Each of these is driven by a middle-strength RVT gate (NAND2x1 at SS: 6.4 ps/fF) on the platform's signal wire (32.3 ohm/um, 0.173 fF/um), and costs 1.11 d + 0.0028 d^2 ps. We allow a fix a tenth of the period, 89 ps, for its added wire, so d may be at most 37 um. Every core site must therefore have a spare of each type within 37 um (Manhattan, to the cell's centre). The islands are planned to 32 um to leave room for the island's own width and for legalization.

The size follows from the islands. With 24 logic islands of 19 cells and the edge islands that the cover needs (15 on this floorplan in trial spare-2, of 14 cells), the block carries 666 spares and 78 tie cells, about 1% of the placed cells. ``make check-spares`` checks the final layout for the mix and count of each island, the ties, the open outputs, the masters and dont_touch marks, and the distance rule, and ``doc/spare_islands.rst`` lists the islands as placed.

Power
-----

* M1 and M2 rails, M5 and M6 straps, macro grids on M4 to M5, and M7, M8 and M9 straps with the block's supply pins on M9. Signals use M1 to M7.
* Static IR drop stays within 3% on each rail. For the analysis each 256x128 macro counts 2.0 mW and each 256x32 macro 0.6 mW.

Threshold voltages
------------------

The product's leakage budget sets the mix: SLVT at most 35% of cells, RVT at least 30%, LVT the rest, with all timing still met after leakage recovery.

* Timing is closed with LVT cells and SLVT on critical paths. Clock buffers and the flops of critical paths are LVT.
* The flow lists LVT first, so synthesis maps every flop to LVT, and flops reach RVT only in leakage recovery. Hold buffers of the clock-tree and global-route stages are RVT.
* After detailed routing, timing is repaired on the extracted database by Vt swaps, which keep each cell's footprint and pins and so need no new routing: every cell on a path that misses setup takes its SLVT twin, and a cell on a path that misses hold takes its next slower twin where its setup slack is 40 ps or more, one cell at a time and kept only if neither setup nor hold gets worse.
* Leakage recovery then moves cells one Vt slower (SLVT to LVT, LVT to RVT) in rounds, by the slack at every signal pin of a cell, and takes back the swapped cells on any path that falls below its setup floor or below zero hold. The floor is the smaller of 3 ps and the setup slack that recovery starts from (-2.1 ps in run full-13). TT leakage is reported on the database after the Vt repair, before recovery, and again after it.

Scan
----

Eight chains of about equal length, stitched by placement, start and end on the west edge. After the clock tree each chain takes the flops of one clock leaf together, in the order in which it first reaches the leaf, because a hop between two leaves carries 10 to 30 ps of hold skew from on-chip variation below their common point and needs hold buffers. Flops are swapped to the platform's SDFH scan flops in the stage before global placement. These have QN only, so the chains invert. No lockup latches are needed with one clock. In shift mode every clock gate is open and every SRAM is disabled. Each ``scan_out`` is the last flop's QN ANDed with ``scan_en``, so that it is 0 in ``func`` mode even where the chain's last flop has no reset, and a buffer drives the port.

Verification
------------

The reference model (``model/upupa_model.py``) gives the egress packets bit-exact for any ingress stream, with the stall count compared only where the interface note fixes it, and prints the zero-stall cycle count of a unit. The testbench is self-checking against the model and was written from the interface note by a different author than the RTL. Its runs are listed in ``design.json``: the sustained workload (which prints ``FIGURE unit_cycles``), uniform random, row, column and stride-2 runs, back-pressure on both ports, unit sequencing, error cases, reset, merge cases, quantizer corners and bank conflicts. The design review's findings and the test or run covering each are in *Upupa-RVB design review*.

Two mutants of the default draw survive, and neither can change an output. Forcing the point-list write enable of bank 1 on during gather reads overwrites only words that the gather has just read, and every word a unit reads was written by that unit first. Forcing the lane-0 take on an entry of lane 1's window only loads its data register while the entry is invalid or reloads the same value, and an invalid entry's data reaches nothing. The sign-off tool's proof did not settle either in its time, so both stay listed as survivors.
