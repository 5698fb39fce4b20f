Vt mix and leakage
==================

Upupa-RVB uses the three threshold-voltage flavours of the ASAP7 library. The specification sets the mix: SLVT on at most
35% of the standard cells, RVT on at least 30%, LVT on the rest, with every timing check met after leakage recovery.
This note gives the mix and the leakage of run ``full-7``, the closure run (``runs/closure.rst``): a fresh clone at
49c25ed through the leakage stage, and the ECO stage and later from 25af556.

How the mix is made
-------------------

* Synthesis maps with LVT first, so flops and clock buffers are LVT, and hold buffers come from the RVT library.
* After detailed routing the Vt repair (``flow/vt_repair.tcl``) gives the SLVT twin to every cell on a path that misses
  setup at SS with the extracted parasitics. A twin keeps the footprint and the pins, so no routing changes.
* Leakage recovery (``flow/vt_swap.tcl``) then moves cells one step slower, SLVT to LVT and LVT to RVT, in rounds at
  150, 80, 40 and 20 ps of slack at the cell's own outputs. After each round the swapped cells on paths below 3 ps of
  setup, or below zero hold, go back; a round that still misses after eight passes is undone whole.
* The clock network and the clock gates keep their flavour. Taps, fill and decap are not counted.

TT leakage is read in a session with the typical libraries alone, on the database after the Vt repair (before
recovery) and after recovery (``build/flow/reports/leakage.txt``).

Results of run full-7
---------------------

================================= ================ ===============
Figure                            Before recovery  After recovery
================================= ================ ===============
SLVT share of 58,228 cells        22.4%            2.7%
LVT share                         25.7%            45.4%
RVT share                         51.9%            51.9%
TT leakage of the standard cells  182.75 uW        72.96 uW
TT leakage of the SRAM macros     1,031.2 uW       1,031.2 uW
Worst setup at SS (flow's timer)  +5.1 ps          +3.8 ps
Worst hold at SS and FF           +14.5 / +1.6 ps  +14.6 / +1.5 ps
================================= ================ ===============

* The Vt repair took setup from -66.1 to +5.1 ps at SS by moving 1,418 cells to SLVT in one round.
* Recovery kept all four SLVT-to-LVT rounds: 11,465 cells moved (13,991 swapped, 2,526 taken back). Cell leakage at TT
  fell by 60.1%.
* All four LVT-to-RVT rounds were undone, since setup stayed below 3 ps after the take-backs. The take-back looks only
  at the swapped cells on the failing paths; a swapped cell that only loads a net of such a path, and slows its driver
  through a larger input capacitance, is never taken back. We think this is the cause, but it was not confirmed. On
  run ``full-6``'s database, where setup started at +5.6 ps, every round was kept (trial ``vt-3``, 173.2 to 47.8 uW).
* The macro figure rests on the fakeram views, which exist at the typical corner only, and is an estimate. It is 93% of
  the block's leakage at TT.
* Sign-off's own timing of the final layout is in the README and ``runs/closure.rst``.

Shares by unit
--------------

Units follow ``scripts/vt_mix.tcl``: a cell belongs to the unit of the registers that it feeds. Cells of the clock tree,
port buffers and ties belong to no unit.

===================== ====== ============ ============ ============
Unit                   Cells SLVT (%)     LVT (%)      RVT (%)     
===================== ====== ============ ============ ============
whole block            58228 22.4 to 2.7  25.7 to 45.4 51.9 to 51.9
(no unit)               2252 8.0 to 0.0   77.5 to 85.6 14.4 to 14.4
``u_egress``            6219 0.3 to 0.0   39.2 to 39.4 60.5 to 60.5
``u_feature_fetch``     3223 4.7 to 2.8   33.4 to 35.4 61.8 to 61.8
``u_gather_dump``        586 18.8 to 2.9  28.7 to 44.5 52.6 to 52.6
``u_ingress``           1561 1.1 to 0.5   40.4 to 41.0 58.5 to 58.5
``u_lane_queue0``        221 10.9 to 0.5  46.6 to 57.0 42.5 to 42.5
``u_lane_queue1``        172 8.1 to 4.7   61.6 to 65.1 30.2 to 30.2
``u_parser``            1135 13.7 to 2.0  24.9 to 36.7 61.3 to 61.3
``u_point_bank0``         54 1.9 to 0.0   59.3 to 61.1 38.9 to 38.9
``u_point_bank1``        105 12.4 to 1.9  39.0 to 49.5 48.6 to 48.6
``u_quantizer0``        3585 33.5 to 1.4  13.5 to 45.6 53.0 to 53.0
``u_quantizer1``        3651 31.7 to 4.0  14.8 to 42.5 53.5 to 53.5
``u_reset``                4 0.0 to 0.0   75.0 to 75.0 25.0 to 25.0
``u_rv_bank0``           414 0.2 to 0.0   35.7 to 36.0 64.0 to 64.0
``u_rv_bank1``           210 1.0 to 0.0   78.6 to 79.5 20.5 to 20.5
``u_scatter``          34288 28.8 to 3.5  20.1 to 45.4 51.1 to 51.1
``u_status``             548 19.9 to 0.0  22.8 to 42.7 57.3 to 57.3
===================== ====== ============ ============ ============

The specification's bars apply to the whole block. By unit, ``u_rv_bank1`` (20.5%) and ``u_reset`` (25.0%, four
cells) are below 30% RVT, both before and after recovery, since recovery moved no cell to RVT.
