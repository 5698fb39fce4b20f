Vt mix and leakage
==================

Upupa-RVB uses the three threshold-voltage flavours of the ASAP7 library. The specification sets the mix: SLVT on at most
35% of the standard cells, RVT on at least 30%, LVT on the rest, with every timing check met after leakage recovery.
This note gives the mix and the leakage of release 1.1, whose layout is that of run ``full-13``, the run of record (run record *Third closure pass: setup
sizing in the ECO stage, port leaves left as built*, section *Run full-13*). That run was ``make signoff RECORD=1`` from
a fresh clone of commit 5331c4c with an empty build folder, and the checkout did not change while it ran.

How the mix is made
-------------------

* Synthesis maps with LVT first, so flops and clock buffers are LVT, and hold buffers come from the RVT library.
* After detailed routing the Vt repair (``flow/vt_repair.tcl``) gives the SLVT twin to every cell that has a pin on a
  path below 5 ps of setup at SS with the extracted parasitics, the flop at the path's end included. A twin keeps the
  footprint and the pins, so no routing changes.
* Leakage recovery (``flow/vt_swap.tcl``) then moves cells one step slower, SLVT to LVT and LVT to RVT, in rounds at
  150, 80, 40 and 20 ps of slack at the cell's pins. Setup must hold the lower of 3 ps and the setup that recovery
  started from, and hold must stay at or above the lower of zero and its starting value. After each round, while either
  falls short, the swapped cells with a pin below 3 ps of setup, or below zero hold, go back. A round that still misses
  after eight passes is undone whole.
* Slack is read at every signal pin of a cell. A flop's slower twin has a longer setup time, which only the paths ending
  at its data and scan pins show. Read at the outputs alone, as in run ``full-7``, it left every LVT-to-RVT round short of
  the margin with nothing to take back, and all four were undone.
* The ECO stage (``flow/eco.tcl``) gives the SLVT twin to the cells on paths still below 3 ps of setup and to the
  drivers of pins over the slew limit, and the next slower twin to cells on paths missing hold. If setup at SS is still
  negative after that, it sizes drivers and buffers on the failing paths and routes their nets again.
* The clock network and the clock gates keep their flavour. Taps, fill and decap are not counted.

TT leakage is read in a session with the typical libraries alone, on the database after the Vt repair (before
recovery) and after recovery (``build/flow/reports/leakage.txt``).

Results of run full-13
----------------------

================================= ================ ===============
Figure                            Before recovery  After recovery
================================= ================ ===============
SLVT share of 58,330 cells        21.8%            3.6%
LVT share                         26.0%            19.8%
RVT share                         52.3%            76.7%
TT leakage of the standard cells  176.36 uW        53.96 uW
TT leakage of the SRAM macros     1,031.2 uW       1,031.2 uW
Worst setup at SS (flow's timer)  -2.1 ps          -1.1 ps
Worst hold at SS and FF           +24.3 / +2.2 ps  +28.4 / +3.6 ps
================================= ================ ===============

* The Vt repair took setup from -77.1 to -2.1 ps at SS by moving 983 cells to SLVT. Its third round found no cell left
  to move, since every cell below 5 ps of setup that has an SLVT twin was SLVT already.
* Recovery kept all eight rounds, with -2.1 ps, the setup it started from, as its setup limit. Cell leakage at TT fell
  by 69.4%. In run ``full-9`` it fell by 71.4% (177.86 to 50.91 uW), and in ``full-7``, with slack read at the outputs,
  by 60.1% (182.75 to 72.96 uW) with RVT staying at 51.9%. We have not studied why run ``full-13`` ends 3.05 uW above
  run ``full-9``.
* The ECO stage found setup at -1.1 ps, on a path into the enable of the clock gate
  ``u_feature_fetch.lanes[1].entries[1].u_skid_gate.u_icg``. It gave the SLVT twin to 15 cells, which left setup at
  -1.1 ps, and to 6 drivers of the 25 pins over the slew limit. It then sized the launch flop
  ``u_feature_fetch.lanes[0].staged[136]`` (SDFHx2 to SDFHx3) and the buffer ``place13638`` (BUFx2 to BUFx3), both SLVT,
  and routed their 6 nets again with no violation. The flow's final report reads setup +3.3 ps at SS, as sign-off does.
* The shares after recovery come from the recovery's own report (``build/flow/reports/vt_mix.txt``), and those before
  it from the table by unit below. After the ECO stage the final database holds 3.6% SLVT, 19.7% LVT and 76.7% RVT.
* Release 1.2's hold ECO (run record *Hold ECO on release 1.1*) moved 13 flops from LVT to RVT and one from SLVT to LVT,
  and added four RVT buffers. The shares stay 3.6% SLVT and 76.7% RVT (``make check-vt`` on the ECO's database, trial
  ``hold-3``), and TT cell leakage of the final database fell from 54.22 to 54.15 uW (``flow/leakage.tcl`` on each final
  database). Both figures are above the 53.96 uW after recovery, since the flow's ECO stage then gave six slew drivers
  their SLVT twins and sized two cells.

================ ======= ========== ========= ======= ======
Round            Swapped Taken back Setup SS  RVT     SLVT
================ ======= ========== ========= ======= ======
SLVT to LVT, 150 4,124   0          -1.8 ps   52.3%   14.7%
LVT to RVT, 150  10,029  0          -1.4 ps   69.5%   14.7%
SLVT to LVT, 80  4,740   75         -1.4 ps   69.5%   6.7%
LVT to RVT, 80   5,753   2,155      -1.9 ps   75.6%   6.7%
SLVT to LVT, 40  2,431   874        -1.4 ps   75.6%   4.0%
LVT to RVT, 40   6,751   6,152      -1.4 ps   76.7%   4.0%
SLVT to LVT, 20  1,660   1,381      -1.1 ps   76.7%   3.6%
LVT to RVT, 20   8,608   8,596      -1.1 ps   76.7%   3.6%
================ ======= ========== ========= ======= ======

* The macro figure rests on the fakeram views, which exist at the typical corner only, and is an estimate. It is 95% of
  the block's leakage at TT.
* Sign-off's own timing of the final layout is in the README and in the run record *Third closure pass: setup sizing in
  the ECO stage, port leaves left as built*, section *Run full-13*.

Shares by unit
--------------

Units follow ``scripts/vt_mix.tcl``: a cell belongs to the unit of the registers that it feeds. Cells of the clock tree,
port buffers and ties belong to no unit.

=================== ===== =========== ============ =============
Unit                Cells SLVT (%)    LVT (%)      RVT (%)
=================== ===== =========== ============ =============
whole block         58330 21.8 to 3.6 26.0 to 19.7 52.3 to 76.7
(no unit)           2247  8.1 to 0.0  77.4 to 57.8 14.5 to 42.2
``u_egress``        6311  0.3 to 0.1  38.6 to 0.7  61.1 to 99.2
``u_feature_fetch`` 3237  4.9 to 2.8  33.2 to 6.1  61.9 to 91.1
``u_gather_dump``   588   19.9 to 3.4 27.7 to 12.9 52.4 to 83.7
``u_ingress``       1630  0.9 to 0.4  38.8 to 0.7  60.2 to 99.0
``u_lane_queue0``   220   13.6 to 0.0 46.4 to 15.0 40.0 to 85.0
``u_lane_queue1``   171   8.8 to 2.9  62.0 to 9.9  29.2 to 87.1
``u_parser``        1093  14.2 to 0.9 26.1 to 8.6  59.7 to 90.5
``u_point_bank0``   54    1.9 to 0.0  59.3 to 1.9  38.9 to 98.1
``u_point_bank1``   105   12.4 to 2.9 39.0 to 9.5  48.6 to 87.6
``u_quantizer0``    3573  33.4 to 5.3 13.5 to 24.2 53.1 to 70.6
``u_quantizer1``    3624  31.9 to 4.2 14.9 to 24.4 53.1 to 71.4
``u_reset``         4     0.0 to 0.0  75.0 to 25.0 25.0 to 75.0
``u_rv_bank0``      415   0.2 to 0.0  35.7 to 0.0  64.1 to 100.0
``u_rv_bank1``      210   1.0 to 0.0  78.6 to 1.9  20.5 to 98.1
``u_scatter``       34289 27.8 to 4.7 20.6 to 23.0 51.6 to 72.3
``u_status``        559   19.5 to 0.0 22.7 to 15.2 57.8 to 84.8
=================== ===== =========== ============ =============

The specification's bars apply to the whole block. On the final database every unit has at least 30% RVT. Before
recovery ``u_rv_bank1`` (20.5%), ``u_reset`` (25.0%, four cells) and ``u_lane_queue1`` (29.2%) were below. The table
comes from ``scripts/vt_mix.tcl`` on two databases of run ``full-13``. The second figure of each pair is that of the
run's own Vt check (``make check-vt``) on the final database. The first comes from the same script, run afterwards on
the run's database after the Vt repair, since the run itself does not report the mix by unit there.
