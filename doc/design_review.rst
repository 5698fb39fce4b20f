Upupa-RVB design review
=======================

The plan was reviewed before design work by reviewers who had no part in it and had only the requirements and the plan. They worked concrete cases through it by hand, with no flow or simulation, and reported faults that they could show. A second set of cases came from a later reading of the plan. Each row gives the failing case, its severity, the fix, and the test or run that covers it. Bench runs are named by their plusargs in ``design.json``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Back to back, the next unit's configuration and features were accepted once the current points had passed L1, so its points waited for the current tile packet: about 1,820 cycles a unit before any stall.
     - The next unit's first beat is accepted only once the first beat of the current tile packet has transferred. A unit then counts about 1,560 cycles with no stall.
     - bench ``test=workload`` (four or more back-to-back units, largest ``unit_cycles``); the model prints the zero-stall figure.
   * - R2
     - high
     - Eight points hit an occupied cell, the two largest features in the cycle in which the entry's write data was formed. The entry wrote the smaller value and retired clean.
     - The L5 write data includes the features that hit in that cycle. A point that matches an entry in its write cycle allocates a new entry, which reads the written word.
     - Murphi cycle model (hit allowed every cycle); bench ``test=merge`` (largest feature at each position 0 to 7).
   * - R3
     - high
     - A 17 x 16 multiply in one stage came to about 1,040 ps at SS, 150 ps over the period.
     - Four quantizer stages: subtract, carry-save reduction, carry-propagate add and floor, bounds and point-list write.
     - Placed timing at SS in the trial run; bench ``test=quantizer`` (x - x0 = -65,536 and 65,535, r = 65,535).
   * - R4
     - high
     - A reset at features beat 200 cleared the port flops one cycle late, and after release the parser took a feature beat as a first beat and loaded the configuration from it.
     - rv_tready and bev_tvalid are cleared from the port sample of rst_n, and rise only when every stage is out of reset. rv_tuser[2] and bev_tuser[2] mark first beats, and after reset ingress discards until a configuration packet.
     - bench ``test=reset`` (reset at sampled offsets of each packet type, no handshake in reset, access in the first cycle after reset).
   * - R5
     - medium
     - Both lanes at L2 with one new cell while lane 0's window was full: lane 1's feature found no entry.
     - A lane that can allocate does so and the other merges into it. With both unable, both hold.
     - Murphi cycle model at depth 2; bench ``test=merge`` (same new cell in both lanes).
   * - R6
     - medium
     - With bank = {row[0], column[0]}, lane 0 saw only even columns along a row, and a stride-2 run queued writes for eight cycles.
     - Bank = {row[0] ^ column[1], column[0] ^ row[1]}, address unchanged, and write slots reserved at issue.
     - bench ``test=row``, ``test=column``, ``test=stride2`` with their cycle counts; RTL assertion of the six-cycle bound.
   * - R7
     - medium
     - With empty-cell writes requested at allocation, beats (A,A), (B,A), (C,B) ... made lane 0 write twice a cycle and filled its window.
     - Every entry writes once, in a slot at least four cycles after issue, so hits in the first cycles merge before the write.
     - bench ``test=merge`` (that pattern).
   * - R8
     - medium
     - With every flop and clock buffer LVT, only about 20 to 24% of cells could reach RVT, against the 30% floor.
     - Hold buffers of the clock-tree and global-route stages are RVT. Flops start LVT, and leakage recovery by the slack at every signal pin takes them and other cells to RVT (76.7% of cells in run full-13).
     - Vt-mix report on every placed run (first pass onwards).
   * - R9
     - medium
     - An egress FIFO of four credits behind a five-cycle credit loop sent four beats every five cycles, 640 cycles for the tile.
     - The FIFO depth is the credit loop plus one, derived in the specification.
     - bench ``test=workload`` (no bubble in the tile packet); ``test=backpressure`` (bev_tready low with reads in flight).
   * - R10
     - low
     - A long features packet or a reserved packet between units could be counted in either unit's status.
     - Discards belong to the unit whose points packet follows, latched at its last beat.
     - bench ``test=units``.
   * - R11
     - low
     - A points packet of one beat with tkeep clear gave a gather packet of no beats.
     - N = 0 gives one gather beat with tkeep clear and tlast.
     - bench ``test=errors`` (N = 0, 1 and 511).

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - A points packet cut short by a new first beat left its points in the banks, occupancy and point list, so the next unit's tile held them.
     - The new beat is held until the scatter drains. The cut unit's cells, point count and dropped and stall counts are then cleared, its present records are counted as discarded, and nothing is sent for it.
     - bench ``test=errors`` (points packet cut after 100 beats).
   * - S2
     - high
     - After a reset of this block alone at feature beat 200, the rest of the broken unit was processed as a valid one with stale pixels and a lost configuration.
     - After reset every packet is discarded until a configuration packet arrives, and points until a complete features packet has followed. The source must send a configuration after this block is reset.
     - bench ``test=reset`` (the rest of the broken unit sends nothing).
   * - S3
     - high
     - With all cells empty, four beats to one bank issued eight writes before the two-queued-writes hold could act. The last was written eight cycles after issue.
     - Writes reserve a bank slot at issue, at t + 4 to t + 6, or the point holds.
     - bench ``test=merge`` (row 0, columns (0,4), (8,12), (16,20), (24,28)); RTL assertion of the six-cycle bound.
   * - S4
     - medium
     - The skid buffer took the next unit's first beat in the cycle after the last points beat, which added the current drain and gather, about 276 cycles, to the next unit's count.
     - rv_tready falls in the cycle after the last points beat transfers, from the incoming tlast of a points packet.
     - bench assertion on rv_tready after a points packet's last beat; ``test=workload`` count.

Review of the specification
---------------------------

The merge-window protocol changed from the plan (write slots reserved at issue, a new entry for a point that meets an entry in its write cycle), so the specification and the interface note were given to a reviewer who had no part in them, with the requirements. The reviewer modelled the issue rules cycle by cycle in 3,000 random runs and found no lost update, no write-back later than six cycles and no deadlock. The findings below were on the documents.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - V1
     - high
     - The interface said a waiting first beat is held with rv_tready low. rv_tready comes from a flip-flop, so a points first beat that follows a features packet, or a beat that cuts a points packet, transfers before rv_tready can fall.
     - The interface now states what the port does: rv_tready falls in the cycle after such a beat, which waits in the two-entry input buffer until it may be processed.
     - bench ``test=units``, ``test=errors`` and ``test=backpressure`` (all beats compared against the model).
   * - V2
     - medium
     - The specification cleared rv_tready and bev_tvalid from the registered reset, one edge after the interface's edge, so a beat could transfer at the second edge of reset.
     - Both flip-flops take rst_n itself as their reset, as the interface states; the specification now says so.
     - bench ``test=reset`` (no handshake from the first edge of reset).
   * - V3
     - high
     - The specification said whole-word writes make the platform's OR-on-write model harmless. They do not: a cell written 0x05 in one unit and 0x0A in the next would read 0x0F.
     - The sentence is corrected. Sign-off's simulations and the assertion bench run a copy of the model whose write replaces the word.
     - every bench run (cells are written over stale words from earlier units).
   * - V4
     - medium
     - The discard counts of a points packet discarded whole (no configuration, or invalid features) could go to no unit or to the next one.
     - They carry over to the next unit that completes, as for a cut unit.
     - bench ``test=errors`` (discarded points packets, then a unit whose status is compared).
   * - V5
     - low
     - A points packet of 257 beats whose last beat holds record 0 alone gave N = 513, so the gather packet's beat count was 257 by one rule and 256 by another.
     - A unit has at most 512 points, and N is capped at 512.
     - bench ``test=errors`` (513 points).
   * - V6
     - low
     - After a points packet that was discarded whole, rv_tready waited for a tile packet that never comes.
     - A discarded points packet releases ingress within two cycles of its last beat.
     - bench ``test=errors`` (runs on past discarded points packets).
