Runs
====

Each row is one run of the flow on the full design. Slack is at SS (0.63 V, 100 C) with 5% OCV and 27 ps setup uncertainty, hold at SS and FF with 8 ps, read by the flow's own stage reports (``build/flow/reports/STAGE.txt``). Placement-stage figures use ideal clocks and estimated wires. Area is standard cells, taps included, over the core with the macros.

========= ======== =============== ======== ========== ================ ========= ===== ======================
Run       Commit   Stage reached   WNS (ps) TNS (ps)   Hold SS/FF (ps)  Overflow  DRC   Area (um2), util
========= ======== =============== ======== ========== ================ ========= ===== ======================
trial-d7  (tree)   detailed place  +4.0     0          +29.2 / +10.2    n/a       n/a   8,232, 55.9%
trial-d6  78cfd7b  detailed place  +9.1     0          +29.8 / +10.1    n/a       n/a   7,870, 56.0%
first-1   b85df66  global route    -70.9    n/r        +9.5 (FF)        0         n/a   n/r, 59.5%
lookahead e5d78b5  detailed place  +9.4     0          +30.8 / +10.1    n/a       n/a   8,033, 55.9%
full-1    4dfa1a1  detailed route  +8.6     0          +25.4 / +10.0    0         6     9,013, 59.1%
full-2    6af4f5b  GDS, sign-off   -66.8    -1,192.6   +13.5 / -5.0     0         6     8,812, 59.0%
full-3    b8906d5  GDS, sign-off   -66.6    -1,090     +21.3 / -1.0     0         2     8,820, 59.0%
leaf-1    e2a012c  global route    -32.8    -139.8     +23.0 / +0.8     0         n/a   8,983, 59.0%
full-4    e2a012c  GDS, sign-off   -23.9    -24.6      +19.6 / -1.6     0         0     n/r
full-6    088dd4b  GDS, sign-off   +1.4     0          +19.8 / +2.9     0         0     8,794, 58.9%
leaf-a    (tree)   global route    -2.8     -2.8       +22.1 / +9.9     0         n/a   9,011, 59.1%
leaf-b    (tree)   global route    +9.2     0          +21.8 / +9.6     0         n/a   8,950, 58.9%
leaf-d    (tree)   global route    +6.6     0          +23.7 / +9.2     0         n/a   9,043, 59.2%
leaf-e    (tree)   global route    +10.4    0          +24.4 / +8.2     0         n/a   9,079, 59.3%
leaf-f    (tree)   global route    +9.9     0          +18.8 / +7.9     0         n/a   8,708, 58.1%
leaf-g    (tree)   global route    -0.4     -0.4       +19.0 / +7.9     0         n/a   8,681, 58.0%
full-7    49c25ed  GDS, sign-off   +3.8     0          +14.6 / +1.5     0         2     8,680, 58.0%
cts-1     (tree)   global route    +10.8    0          +29.4 / +10.0    0         n/a   8,685, 58.0%
pdn-1     (grid)   global route    +10.4    0          +27.2 / +7.9     0         n/a   8,687, 58.0%
full-8    5a5f3cf  GDS, sign-off   -0.4     -0.4       +23.3 / +3.3     0         0     8,685, 58.0%
cts-2     (tree)   global route    +9.6     0          +25.3 / +9.9     0         n/a   8,688, 58.1%
full-9    c72f921  GDS, sign-off   +3.2     0          +12.1 / +3.4     0         0     8,686, 58.0%
full-10   e8bbca9  GDS, sign-off   -1.1     -1.1       +28.4 / +2.7     0         0     8,688, 58.1%
full-11   9a8a3f3  GDS, views      +3.2     0          +12.1 / +2.4     0         0     n/r
full-12   b5d64e4  GDS, sign-off   +3.2     0          +12.1 / +3.4     0         0     8,686, 58.0%
eco-6     7406067  GDS, sign-off   +3.3     0          +28.4 / +2.7     0         0     8,688, 58.1%
full-13   5331c4c  GDS, sign-off   +3.3     0          +28.4 / +2.7     0         0     8,688, 58.1%
hold-1    (eco)    hold ECO, s-o   +3.3     0          +28.4 / +7.4     n/a       0     8,688, 58.1%
hold-3    90560bb  hold ECO, s-o   +2.6     0          +28.4 / +10.0    n/a       0     8,689, 58.1%
full-14   79aaea6  hold ECO, s-o   +2.6     0          +28.4 / +10.0    0         0     8,689, 58.1%
spare-1   cb87b36  GDS, sign-off   +3.7     0          +18.6 / +3.0     0         0     8,652, 58.5%
spare-2   51eef74  GDS, sign-off   +2.9     0          +19.3 / +3.2     0         0     8,658, 58.5%
spare-3   (tree)   clock tree      -1.1     -1.9       +29.4 / +9.9     n/a       n/a   n/r
spare-4   2e4f74b  GDS, sign-off   +3.1     0          +22.8 / -0.9     0         0     8,655, 58.5%
spare-5   (tree)   global route    +7.4     0          +19.9 / +10.0    0         n/a   n/r
full-15   8eb38ea  ECO stage       -0.0     -0.0       +20.9 / +0.7     0         1     n/r
spare-6   f01ec13  GDS, sign-off   +2.5     0          +20.9 / +3.2     n/a       0     n/r
spare-7   818cf73  second ECO      +2.5     0          +20.9 / +3.2     n/a       1     n/r
hold-4    f608220  hold ECO        -14.6    n/r        +20.9 / +10.5    n/a       0     n/r
hold-5    17a661e  hold ECO        +2.5     0          +20.9 / +5.95    n/a       0     n/r
full-16   818cf73  hold ECO, s-o   +2.5     0          +20.9 / +9.96    n/a       0     8,807, 58.4%
========= ======== =============== ======== ========== ================ ========= ===== ======================

Records:

* ``trial_placement.rst``: the first placements of the full design, the flow faults they showed, and the window depth.
* ``first_pass.rst``: scan stitching, the clock tree and the first global route, which stopped before detailed routing, and the RTL fix that followed.
* ``full_pass.rst``: the first full passes, ``full-1`` from a fresh clone (stopped at fill after detailed routing) and ``full-2`` through GDS and the full ``signoff`` run.
* ``second_pass.rst``: fresh-clone runs ``full-3`` to ``full-6``, the trials ``leaf-1`` (clock leaves and placement density, to global route), ``vt-1`` (Vt repair on the routed database of ``full-2``) and ``eco-1`` (the ECO reroute there).
* ``closure.rst``: the trials ``leaf-a`` to ``leaf-h`` (clock leaves, port-register latency and scan order, to global route on ``full-6``'s placement), ``vt-3`` and ``eco-2`` to ``eco-5`` (Vt stages and ECO on routed databases) and the closure run ``full-7``.
* ``closure_2.rst``: the trials ``cts-1``, ``cts-2`` (port registers and their leaves, to global route on ``full-7``'s placement), ``pdn-1`` (the M5 strap pair, to global route) and ``vt-4``, ``vt-5`` (Vt stages on routed databases), and the runs ``full-8`` to ``full-12``.
* ``closure_3.rst``: the trial ``eco-6`` (setup sizing in the ECO stage, on ``full-10``'s routed database) and the run ``full-13``, release 1.1.
* ``spares.rst``: spare cells in the base flow, the trials ``spare-1`` to ``spare-5`` and the CTS experiments on the spare flops' clocking.
* ``clean_run.rst``: the run ``full-15`` of 8eb38ea from a clean checkout, the routing short that it left under the M5 strap pair at x = 146.4 um, the hold ECO's setup miss at a skid gate's enable, the trials ``spare-6``, ``spare-7`` (the second ECO round), ``hold-4`` (the setup miss reproduced and its cause) and ``hold-5`` (the hold ECO's setup guard), and the run ``full-16``.
* ``hold_eco.rst``: the hold ECO on release 1.1's final database, the trials ``hold-1`` to ``hold-3``, the cause of trial ``eco-5``'s open clock trunk, and the run ``full-14``, release 1.2.

``full-4``: slack from its sign-off run, after the Vt repair of e2a012c (the path-based version); it ran at the lowest priority beside ``full-6``. ``full-1`` and ``leaf-1``: slack and area are at global route, DRC is the detailed router's count when the stage stopped. ``full-3`` and ``full-6``: as ``full-2``, but slack from the sign-off run (``full-6``: the flow's own extraction read +5.6 ps), with area from the project's utilization check (``full-6`` ran from ebff16e up to detailed routing and from 088dd4b after it) and TNS from the sign-off run (``full-3``: -1.09 ns over 68 endpoints). ``full-2``: slack is extracted at the final database, DRC is the router's count, and area is the sign-off figure without fill (the stage report counts fill: 19,031.8 um2).

``leaf-*``: working folders with ``full-6``'s build copied up to the stitched placement, to global route; (tree) marks flow changes that were not yet committed, recorded in ``closure.rst``. ``full-7``: fresh clone at 49c25ed, its ECO stage and later from 176393d (``closure.rst``); slack from its sign-off run, which the flow's final report matches, DRC the router's count, area from the project's utilization check. Release 1.0 is its layout with its views committed (41295cb, ``release.rst``).

``cts-1``, ``cts-2`` and ``pdn-1``: scratch folders with ``full-7``'s build (``pdn-1``: synthesis again, same netlist), figures from the global route stage's report; (grid) marks the strap change before it was committed. ``full-8`` to ``full-10``: fresh clones with empty build folders, slack from their sign-off runs, area from the project's utilization check with taps; ``full-8`` and ``full-9`` were pulled to a later commit during detailed routing (``closure_2.rst``). ``full-11``: fresh clone, figures from its final stage report, since its sign-off run did not finish. ``full-12``: fresh clone of b5d64e4 (the flow files of 20128f9), ``make signoff`` with no change during the run, figures from its sign-off run; it repeated ``full-9`` (``closure_2.rst``).

``eco-6``: a copy of ``full-10``'s build folder with the ECO stage and everything after it run again at the flow files of 7406067, figures from its sign-off run (which failed only ``rebuilt``, since the committed views were still ``full-9``'s). ``full-13``: fresh clone of 5331c4c, ``make signoff RECORD=1`` with no change during the run, figures from its sign-off run, area from the project's utilization check with taps (``closure_3.rst``).

``hold-1`` and ``hold-3``: a copy of ``full-13``'s build folder with ``make eco`` (``hold-1``: the ECO script before it was committed, at a 9 ps target) and the ECO's sign-off configuration; slack from that sign-off, area from sign-off's cell area with the taps. ``hold-2`` stopped in its own stage and is not a row (``hold_eco.rst``). ``full-14``: fresh clone of 90560bb, stopped in detailed routing by a script of ours and resumed from a fresh clone of 79aaea6 at the same path with the same build folder; ``make signoff`` with no change from there on, slack from the ECO's sign-off run (the frozen design's sign-off repeated ``full-13``), area as ``hold-3``; release 1.2 (``hold_eco.rst``, ``release.rst``).

``spare-1`` to ``spare-5``: working folders with ``full-14``'s build copied up to global placement (``spare-3`` to ``spare-5``: up to ``spare-2``'s stitched placement; ``spare-5`` in a scratch folder, its two stages run by hand), ``make`` in a clone of the commit named with the copied stages' stamps renewed; ``spare-1``'s ECO stage from 4f8febf and its sign-off on a copy with the tie nets renamed, ``spare-2``'s ECO stage from c90499f; ``spare-4``'s ECO stage from 2e4f74b; slack and area of ``spare-1``, ``spare-2`` and ``spare-4`` from their sign-off runs (all failed, ``spares.rst``), ``spare-3`` and ``spare-5`` from their last stage report (``runs/spares.rst``).

``full-15``: fresh clone of 8eb38ea with an empty build folder, ``make signoff``, stopped during the ECO stage's reroute; slack from the leakage stage's report, DRC the detailed router's count (``clean_run.rst``). ``spare-6``: a copy of ``full-15``'s build folder up to the leakage stage, its ECO stage and later from the change committed after 8eb38ea (with a hold ECO guard that was not committed); slack and DRC from the sign-off run of its final database (SIGNOFF FAIL: slew and a stale pending row, ``clean_run.rst``).

``spare-7``, ``hold-4`` and ``hold-5``: stages run by hand on trial ``spare-6``'s databases (``spare-7``: the second ECO round on its ECO database; ``hold-4`` and ``hold-5``: the hold ECO on its final database); slack from the stage's report (``spare-7``) or from the flow's timer on a new extraction of the stage's output (``hold-4``, ``hold-5``), DRC the router's count (``spare-7``: the marker at the moved cell's former place, which sign-off did not find). ``full-16``: ``make signoff`` at 818cf73 in ``full-15``'s build folder, redone from the ECO stage on, stopped during the hold ECO and continued at 4daf5c7 with the hold ECO, its sign-off and checks and a second sign-off of the frozen design; slack from the ECO's sign-off run, area from the project's utilization check with taps (``clean_run.rst``).

n/r: not reported by the stage, which stopped at its own gate or, for the trials, not read.
