Upupa-RVB interface
===================

Upupa-RVB takes one work unit of range-view features and lidar points on its ingress stream, scatters each point's feature into a 32 x 32-cell bird's-eye-view (BEV) tile with a channel-wise signed INT8 max, and sends the result on its egress stream. This note gives everything that can be seen at the ports, in enough detail to verify the block from. Internal stages are named only where they decide an outcome.

Ports
-----

Every port is registered inside the block, and no path runs combinationally from an input to an output.

============== ===== ===== ====== =====================================================
Port           Dir   Width Edge   Function
============== ===== ===== ====== =====================================================
clk            in    1     west   the only clock, 1.125 GHz (889 ps)
rst_n          in    1     west   synchronous reset, active low
scan_en        in    1     west   scan shift enable, test enable of every clock gate
scan_in        in    8     west   scan chain inputs
scan_out       out   8     west   scan chain outputs (low until the chains are stitched)
rv_tvalid      in    1     north  ingress beat valid
rv_tready      out   1     north  ingress beat accepted, driven from a flip-flop
rv_tdata       in    128   north  ingress data
rv_tkeep       in    16    north  byte enables, read for point records only
rv_tlast       in    1     north  last beat of a packet
rv_tuser       in    3     north  [1:0] packet type, [2] first beat of a packet
bev_tvalid     out   1     south  egress beat valid
bev_tready     in    1     south  egress beat accepted
bev_tdata      out   256   south  egress data
bev_tkeep      out   32    south  byte enables
bev_tlast      out   1     south  last beat of a packet
bev_tuser      out   3     south  [1:0] packet type, [2] first beat of a packet
============== ===== ===== ====== =====================================================

Both streams follow the AXI4-Stream rules. A beat transfers on a rising edge of clk at which tvalid and tready are both high, as in the valid/ready handshake of the reference document *Protocole Avalon*, section "Avalon-ST (Streaming)", subsection "Handshake valid/ready". Once bev_tvalid is high it stays high, with bev_tdata, bev_tkeep, bev_tlast and bev_tuser unchanged, until the beat transfers. The block never waits for rv_tvalid before raising rv_tready, and bev_tready may be low for any number of cycles.

scan_en must be held low in functional operation. While it is high every clock gate passes the clock and every SRAM enable is held low.

Ingress packets
---------------

A beat with rv_tuser[2] set starts a new packet, and rv_tuser[1:0] on that beat gives its type. The type bits of later beats are ignored. A packet ends at its rv_tlast beat. A beat that starts a new packet while another packet is still open cuts the open packet short, and the cut packet is handled as described under `Error cases`_.

==== ============= =================================================
Type Packet        Contents
==== ============= =================================================
0    configuration one beat: tile origin, reciprocal cell size, bounds
1    features      512 beats, beat i is pixel i
2    points        up to 256 beats, two point records a beat
3    reserved      discarded and counted
==== ============= =================================================

Configuration beat
~~~~~~~~~~~~~~~~~~

========== ====== ===================================================
Bits       Field  Meaning
========== ====== ===================================================
15:0       x0     tile origin x, signed, 1 cm units
31:16      y0     tile origin y, signed, 1 cm units
47:32      r      reciprocal of the cell size, unsigned, 2^16 / cm
52:48      c0     first column kept, unsigned, 0 to 31
60:56      c1     last column kept, unsigned, 0 to 31
68:64      q0     first row kept, unsigned, 0 to 31
76:72      q1     last row kept, unsigned, 0 to 31
========== ====== ===================================================

The other bits and rv_tkeep are ignored. The configuration stays in force for every later unit until the next configuration packet or a reset.

Features packet
~~~~~~~~~~~~~~~

Beat i carries pixel i of the range-view tile, channel c in bits 8c+7..8c, as signed INT8. rv_tkeep is ignored. A unit has 512 pixels.

Points packet
~~~~~~~~~~~~~

Each beat carries two point records. Record k lies in bits 64k+63..64k:

========== ====== ==================================
Bits       Field  Meaning
========== ====== ==================================
15:0       x      signed, 1 cm units
31:16      y      signed, 1 cm units
40:32      pixel  range-view pixel of the point
========== ====== ==================================

Bits 63:41 are ignored. Record k is present when all eight of its rv_tkeep bits (8k+7..8k) are set. Point j is record j mod 2 of beat j div 2, so lane k of the scatter takes record k. The packet holds N points, where N is twice its beat count less the absent records at the end of its last beat (record 1, then record 0). A source sends absent records only there. An absent record before the last present one is still a point, and it is dropped (see below). A packet of one beat with rv_tkeep clear has N = 0. A unit takes at most 512 points: present records from point 512 on are discarded, and the unit then has N = 512.

Quantizer
---------

Each point is placed in a cell:

* column = floor((x - x0) * r / 2^16), from a 17-bit signed difference and a 33-bit signed product, shifted right arithmetically by 16 with no rounding;
* row = floor((y - y0) * r / 2^16), in the same way;
* the point is kept when c0 <= column <= c1 and q0 <= row <= q1, compared as signed numbers, and it is then scattered into cell = row * 32 + column;
* any other point, and an absent record counted in N, is dropped. A dropped point reads zero in the gather packet and adds one to the dropped-points count.

With c0 > c1 or q0 > q1 every point is dropped.

Scatter
-------

Every kept point's pixel feature is merged into its cell. An empty cell takes the feature as is, and an occupied cell takes the channel-wise signed maximum of its value and the feature. A cell's value at the end of the unit is therefore the channel-wise maximum of the features of all its points, and cells with no point are empty. The result does not depend on the order in which points are scattered, on which lane carries them or on stalls. Cells are empty at the start of every unit.

Egress packets
--------------

Each unit that completes sends three packets, in this order. bev_tuser[2] is set on the first beat of each packet, and bev_tlast on its last.

==== ======= ================ =================================================
Type Packet  Beats            Contents
==== ======= ================ =================================================
0    gather  ceil(N/2), or 1  point 2j in bits 127..0, point 2j+1 in 255..128
1    tile    512              cell 2j in bits 127..0, cell 2j+1 in 255..128
2    status  1                counts of the unit
==== ======= ================ =================================================

Gather
  For each point in order, the final value of its cell, or zero for a dropped point. bev_tkeep[15:0] is set when point 2j exists and bev_tkeep[31:16] when point 2j+1 exists. A missing half is zero with its bev_tkeep bits clear. A unit with N = 0 sends one beat with bev_tkeep and bev_tdata clear.

Tile
  Every cell in index order, zero for an empty cell. bev_tkeep is all ones.

Status
  bev_tkeep[7:0] set, all other bits of bev_tdata and bev_tkeep clear. Each count saturates at 65,535.

======= ================ ==================================================================
Bits    Count            What it counts
======= ================ ==================================================================
15:0    dropped points   points of the unit outside the bounds, and absent records within N
31:16   stall cycles     cycles in which a scatter lane held a point for a bank conflict or a full merge window
47:32   discarded points present records that make no gather entry (see `Error cases`_)
63:48   discarded beats  beats discarded outside points packets (see `Error cases`_)
======= ================ ==================================================================

The stall count is a measurement of the implementation. It is zero for a unit in which every point is kept, all cells are distinct, the two points of every beat use different range-view banks (pixels of unlike parity) and different BEV banks (a last beat of one point meets this), and no BEV bank is used by two consecutive beats. Beyond that case the reference model does not predict it, and the testbench does not compare it.

Work units and phases
---------------------

A work unit is an optional configuration packet, a features packet and a points packet. The points packet's last beat ends the unit's input. The block then scatters the remaining points, reads the point list, and sends the unit's gather, tile and status packets.

The phases of consecutive units overlap under these rules:

* rv_tready falls in the cycle after the last beat of a points packet transfers, so no beat of the next unit is taken before the rule below allows it.
* The first beat of the next unit is accepted only once the first beat of the current unit's tile packet has transferred. Its configuration and feature beats then overlap the tile packet.
* A points packet of the next unit is processed only after the current unit's tile packet has been sent and its cells cleared. While they are not cleared, rv_tready falls in the cycle after the last beat of a features packet transfers, and in the cycle after the first beat of a points packet transfers, and it rises again once the cells are cleared, by the third rising edge after the tile packet's last beat transfers.
* A configuration beat is accepted only when the quantizers and lane queues hold no point. In practice this only delays a configuration packet that follows points of the same unit.
* The discard counts of every packet sent since the last completed unit, including points packets that were discarded whole or cut, belong to the next unit that completes, and are latched into its status at its last points beat.
* A points packet that is discarded whole does not wait for a tile packet: rv_tready rises again within two cycles of its last beat, unless that beat waits in the input buffer under the rule for uncleared cells or for a cut. rv_tready then rises when that wait ends.

rv_tready is driven from a flip-flop, so it can fall only in the cycle after the beat that calls for it. A first beat that arrives while a rule above holds it back (for example a points packet sent without a features packet, or a beat that cuts a points packet) therefore transfers, and waits in the block's two-entry input buffer until the rule allows it to be processed. The source sees this only as rv_tready low for the following beats.

With no stall a unit takes about 1,560 cycles from its first ingress transfer to its status transfer, and back-to-back units leave about every 1,045 cycles. The specification's limit is 2,000 cycles for a unit of 512 pixels and 512 points on the sustained workload. That workload is the testbench's run ``workload``: four units of 512 points each on a random walk over the tile, one to eight points a cell and about 10% outside the bounds, point j on pixel j, with no gaps on the ingress and bev_tready held high. It measures 1,561 cycles (sign-off's bench check on the RTL frozen at e5d78b5).

Error cases
-----------

=============================================== ==================================================================================
Case                                            Outcome
=============================================== ==================================================================================
reserved packet (type 3)                        every beat discarded, counted in discarded beats
configuration packet longer than one beat       first beat taken, later beats counted in discarded beats
features packet longer than 512 beats           pixels 0 to 511 taken, later beats counted in discarded beats
features packet shorter than 512 beats          every beat counted in discarded beats; the features are invalid
features packet cut short                       every beat counted in discarded beats; the features are invalid
beat without rv_tuser[2] outside a packet       discarded, counted in discarded beats
points packet with more than 512 points         points 512 and up counted in discarded points
points packet with no valid configuration       every present record counted in discarded points, nothing sent
points packet with invalid features             every present record counted in discarded points, nothing sent
points packet cut short                         see below
=============================================== ==================================================================================

Features are valid once a features packet of at least 512 beats has ended, and they stay valid until the points packet that follows ends, is cut or is discarded. Every unit therefore needs its own features packet.

When a points packet is cut short by a new first beat, the new beat transfers, rv_tready falls in the next cycle, and the beat waits in the input buffer until the scatter has drained. The wait lasts as long as the scatter needs for the points already taken, which depends on their bank conflicts, so it has no fixed length. The cut unit's cells, point count, dropped count and stall count are then cleared, its features become invalid, and its present records are added to the discarded-points count. The held beat is then accepted as the start of a new packet. Nothing is sent for the cut unit, and its discards are reported with the next unit that completes.

Reset
-----

rst_n is synchronous. The block is in reset from the first rising edge that samples rst_n low. rv_tready and bev_tvalid are reset by rst_n itself at that edge, so they are low from that edge on, and they stay low until the second rising edge after the first one that samples rst_n high. rv_tready rises at that edge. No port accepts or offers a beat while any logic behind it is in reset. A beat that transfers at the edge that first samples rst_n low is the last one before reset: on ingress it is lost with the rest of the open packet, and on egress it counts as sent. rst_n must be held low for at least four rising edges: one for the port register, one for the reset distribution register, one for the clock gates to open, and one of margin.

Reset clears every valid bit, the merge windows, cell occupancy, every count, the configuration and the phase state. It does not clear the SRAM contents. After reset:

* ingress beats are accepted and discarded until the first beat of a configuration packet, since a configuration must be sent again after this block is reset. Beats of a points packet count as discarded points (its present records), all others as discarded beats. The rest of a packet that was open at the reset counts as beats outside a packet (discarded beats);
* points are then discarded until a complete features packet has followed;
* an egress packet cut by reset has no tlast. The next egress packet starts with bev_tuser[2], so the BEV backbone can drop the fragment.

Test mode
---------

With scan_en high every flip-flop shifts along one of eight scan chains from scan_in to scan_out at up to 100 MHz, every clock gate is open and every SRAM is disabled. Functional outputs are not defined in shift. The chains are stitched after placement, and their order is in the scan report of each layout run.
