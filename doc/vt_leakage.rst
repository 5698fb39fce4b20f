Vt mix and leakage
==================

Upupa-RVB uses the three threshold-voltage flavours of the ASAP7 library. The specification sets the mix: SLVT on at most
35% of the standard cells, RVT on at least 30%, LVT on the rest, with every timing check met after leakage recovery.
This note gives the mix and the leakage of run ``full-9``, the run of record (``runs/closure_2.rst``): a fresh clone at
c72f921, pulled to 9ae1ccb during detailed routing, so the Vt stages and everything after them ran at 9ae1ccb.

How the mix is made
-------------------

* Synthesis maps with LVT first, so flops and clock buffers are LVT, and hold buffers come from the RVT library.
* After detailed routing the Vt repair (``flow/vt_repair.tcl``) gives the SLVT twin to every cell that has a pin on a
  path missing setup at SS with the extracted parasitics, the flop at the path's end included. A twin keeps the
  footprint and the pins, so no routing changes.
* Leakage recovery (``flow/vt_swap.tcl``) then moves cells one step slower, SLVT to LVT and LVT to RVT, in rounds at
  150, 80, 40 and 20 ps of slack at the cell's pins. After each round the swapped cells with a pin on a path below 3 ps
  of setup, or below zero hold, go back; a round that still misses after eight passes is undone whole.
* Slack is read at every signal pin of a cell. A flop's slower twin has a longer setup time, which only the paths ending
  at its data and scan pins show. Read at the outputs alone, as in run ``full-7``, it left every LVT-to-RVT round short of
  the margin with nothing to take back, and all four were undone.
* The clock network and the clock gates keep their flavour. Taps, fill and decap are not counted.

TT leakage is read in a session with the typical libraries alone, on the database after the Vt repair (before
recovery) and after recovery (``build/flow/reports/leakage.txt``).

Results of run full-9
---------------------

================================= ================ ===============
Figure                            Before recovery  After recovery
================================= ================ ===============
SLVT share of 58,242 cells        21.9%            3.2%
LVT share                         26.0%            19.8%
RVT share                         52.2%            77.1%
TT leakage of the standard cells  177.86 uW        50.91 uW
TT leakage of the SRAM macros     1,031.2 uW       1,031.2 uW
Worst setup at SS (flow's timer)  +5.4 ps          +3.2 ps
Worst hold at SS and FF           +11.6 / +2.6 ps  +12.1 / +2.4 ps
================================= ================ ===============

* The Vt repair took setup from -64.3 to +5.4 ps at SS by moving 1,009 cells to SLVT in one round.
* Recovery kept all eight rounds. Cell leakage at TT fell by 71.4%. In ``full-7``, with slack read at the outputs, it
  fell by 60.1% (182.75 to 72.96 uW) and RVT stayed at 51.9%.

================ ======= ========== ========= ======= ======
Round            Swapped Taken back Setup SS  RVT     SLVT
================ ======= ========== ========= ======= ======
SLVT to LVT, 150 4,222   0          +5.8 ps   52.2%   14.6%
LVT to RVT, 150  9,988   0          +5.2 ps   69.3%   14.6%
SLVT to LVT, 80  5,140   43         +5.7 ps   69.3%   5.9%
LVT to RVT, 80   5,754   1,865      +3.3 ps   76.0%   5.9%
SLVT to LVT, 40  1,978   615        +3.3 ps   76.0%   3.5%
LVT to RVT, 40   6,107   5,507      +3.2 ps   77.0%   3.5%
SLVT to LVT, 20  1,435   1,224      +3.2 ps   77.0%   3.2%
LVT to RVT, 20   8,537   8,511      +3.2 ps   77.1%   3.2%
================ ======= ========== ========= ======= ======

* The macro figure rests on the fakeram views, which exist at the typical corner only, and is an estimate. It is 95% of
  the block's leakage at TT.
* Sign-off's own timing of the final layout is in the README and ``runs/closure_2.rst``.

Shares by unit
--------------

Units follow ``scripts/vt_mix.tcl``: a cell belongs to the unit of the registers that it feeds. Cells of the clock tree,
port buffers and ties belong to no unit.

=================== ===== =========== ============ =============
Unit                Cells SLVT (%)    LVT (%)      RVT (%)
=================== ===== =========== ============ =============
whole block         58242 21.9 to 3.2 26.0 to 19.8 52.2 to 77.1
(no unit)           2250  8.0 to 0.0  77.5 to 57.9 14.5 to 42.1
``u_egress``        6305  0.2 to 0.0  38.7 to 1.2  61.1 to 98.8
``u_feature_fetch`` 3215  4.4 to 2.8  33.5 to 6.2  62.0 to 91.0
``u_gather_dump``   584   19.7 to 5.7 27.7 to 7.0  52.6 to 87.3
``u_ingress``       1537  1.0 to 0.4  41.2 to 0.8  57.8 to 98.8
``u_lane_queue0``   220   5.9 to 1.4  47.7 to 7.3  46.4 to 91.4
``u_lane_queue1``   173   6.9 to 2.3  62.4 to 9.2  30.6 to 88.4
``u_parser``        1102  13.7 to 3.0 25.7 to 5.8  60.6 to 91.2
``u_point_bank0``   54    1.9 to 0.0  59.3 to 3.7  38.9 to 96.3
``u_point_bank1``   105   12.4 to 1.9 39.0 to 6.7  48.6 to 91.4
``u_quantizer0``    3568  33.5 to 5.7 13.7 to 22.7 52.8 to 71.6
``u_quantizer1``    3617  32.0 to 3.4 15.0 to 22.9 53.1 to 73.7
``u_reset``         4     0.0 to 0.0  75.0 to 25.0 25.0 to 75.0
``u_rv_bank0``      413   0.2 to 0.0  35.8 to 0.0  63.9 to 100.0
``u_rv_bank1``      210   1.4 to 0.5  78.1 to 0.5  20.5 to 99.0
``u_scatter``       34319 28.0 to 3.9 20.5 to 23.5 51.5 to 72.6
``u_status``        566   19.3 to 0.2 22.1 to 14.5 58.7 to 85.3
=================== ===== =========== ============ =============

The specification's bars apply to the whole block. After recovery every unit has at least 30% RVT; before it ``u_rv_bank1`` (20.5%) and ``u_reset`` (25.0%, four cells) were below. The per-unit table comes from ``scripts/vt_mix.tcl`` on the database after the Vt repair and on the final database of run ``full-9``.
