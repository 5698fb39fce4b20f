Third closure pass: setup sizing in the ECO stage, port leaves left as built
============================================================================

Run ``full-9`` signed off (confirmed from a clean checkout by ``full-12``, ``closure_2.rst``), but with its latest port
register 0.2 ps inside the specification's 350 ps and the egress outputs meeting their budget in the slow view only up
to 14.0 fF. Run ``full-10``, whose tree leaves the port registers' leaves as built, had 25 ps more room at the port
registers and 20.7 ps of port skew at SS, and failed sign-off only on one setup path (-1.08 ps) into the enable of the
clock gate ``u_feature_fetch.lanes[1].entries[1].u_skid_gate.u_icg``, whose cells were all SLVT already. The ECO stage
could only swap Vt twins there. This pass gave the ECO stage the sizing that the closure's ECO finding asked for
(stronger drivers and buffers for a setup miss that the Vt twins leave, with the touched nets routed again), tried it
on ``full-10``'s database (trial ``eco-6``) and ran the result from a clean checkout (run ``full-13``). The RTL is that
of the freeze (e5d78b5).

The change
----------

``flow/eco.tcl``: after the Vt twins, if the worst setup at SS is still negative, ``repair_timing -setup`` with a 2 ps
margin, buffer removal and gate cloning left out, then ``repair_timing -hold`` should hold have gone negative. The
existing reroute follows: cells that kept master and place are locked during legalization, the nets of new, resized or
moved cells lose their wires, global routing runs incrementally and detailed routing routes them, restarting when it
stops with DRT-1231 on an untouched net. A reroute that leaves more routing violations than it found is refused, and
``flow/flow.mk`` then runs the stage again with the Vt twins only. ``ECO_REROUTE`` is now 1 by default.
``flow/clock_tree.tcl``: the port leaves are left as built by the leaf splitting again, as in ``full-10`` (e8bbca9).

Trial ``eco-6``
---------------

A copy of ``full-10``'s build folder, in the checkout of ``full-10`` with the two files above; the content stamps kept
every stage before the ECO stage. ``make build/flow/5_4_eco.odb ECO_REROUTE=1``, then ``make signoff``. The ECO stage
(980 s at eight threads) found the one setup miss that ``full-10`` had, and its own lines were::

    RSZ-0094 Found 1 endpoints with setup violations.
        0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -1.081 | ... | u_feature_fetch.lanes\[1\].entries\[1\].u_skid_gate.u_icg/ENA
        3* | 0 | 2 | 0 | 0 | 0 | +0.0% |  2.341 | ...
    RSZ-0051 Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
    2 new, resized or moved cells, 6 nets to route again
    [ERROR DRT-1231] Pin u_scatter.u_window0.entries\[3\].u_entry.data\[40\]$_DFF_P_/SI does not have access point
    DRT-1231 on ...data\[40\]$_DFF_P_/SI: net _01657_ loses its wires, attempt 2
    Number of violations = 96, then 4, 3 and 0
    reroute of 6 nets: 0 routing violations, 0 before

The two cells are the launch flop ``u_feature_fetch.lanes[0].staged[136]`` (SDFHx2 to SDFHx3) and the buffer
``place13638`` after it (BUFx2 to BUFx3), both SLVT; the legalizer moved neither. The untouched net ``_01657_`` is the
one that stopped the router in trial ``eco-2`` on ``full-6``'s database too. Sign-off on that folder: 30 checks passed
and ``rebuilt`` failed, as it had to, since the committed Liberty views were still ``full-9``'s. Setup at SS read +3.3
ps (the flow's final report +3.3 ps), LVS and routing passed, and the clock trunk stayed connected: the open of trial
``eco-5`` did not appear. The Liberty views of ``eco-6`` were committed (5331c4c) so that a clean run could be compared
with them.

Run ``full-13``
---------------

``git clone`` at 5331c4c, ``build/`` a link to an empty folder, ``make signoff RECORD=1``, with no change to the
checkout during the run (2026-12-26, 04:21 to 06:34, 2 h 13 min). Its stage reports up to the leakage recovery equal
``full-10``'s but for their run times, and its ECO stage repeated ``eco-6`` line for line. Stage run times: tree 403 s,
global route 749 s, detailed route 2,966 s (twelve threads, beside ``full-12``'s sign-off), Vt repair 143 s, recovery
353 s, ECO 967 s, final 149 s.

Sign-off in the same run::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 224 s
    PASS  slack        36 of 36 items passed, 225 s
    PASS  lvs          7 of 7 items passed, 235 s
    PASS  clocks       10 of 10 items passed, 460 s
    PASS  routing      6 of 6 items passed, 516 s
    PASS  drc          3 of 3 items passed, 715 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS upupa_rvb: 30 passed; not applicable: frozen, antenna, levels, record

The rebuilt check compared the views committed from ``eco-6`` with those of the clean run and found them equal. Every
project check passed in the same run, and each fault input was rejected (the netlist with an unreset flag, the broken
chain, the LEF with a pin on the wrong edge). The clock report on the final layout::

    scene     all sinks (ps)              port registers (ps)         worst clock slew (ps)
              earliest   latest   spread  earliest   latest   spread
    func_ss      264.4    504.7    240.3     296.4    324.0     27.6  111.6 at clkbuf_leaf_0_clk/A
    PASS func SS insertion delay at port registers 324.0 ps at most (limit 350)
    PASS func_ss port registers -20.7 to +6.9 ps from the mean arrival 317.1 ps at 7637 flops (window 44.5)

============================== ===================== =====================
Item                           ``full-9``            ``full-13``
============================== ===================== =====================
Setup at SS                    +3.2 ps               +3.3 ps
Hold at SS / FF                +12.1 / +3.4 ps       +28.4 / +2.7 ps
Port skew at SS / TT / FF      29.0 / 21.0 / 16.3 ps 20.7 / 18.2 / 17.1 ps
Latest port register at SS     349.8 ps              324.0 ps
Clock-pin slew at TT           53.1 ps               54.0 ps
Worst signal slew at SS        0.3198 ns             0.3198 ns
Routing violations, LVS        0, clean              0, clean
RVT / SLVT share               77.1% / 3.2%          76.7% / 3.6%
TT cell leakage after recovery 50.91 uW              53.96 uW
Power on the workload at TT    52.03 mW              52.04 mW
Egress load held, slow view    14.0 fF (bev_tdata)   27.9 fF (bev_tkeep)
============================== ===================== =====================

Run ``full-13`` is the run of record. Its views and ``runs/signoff.csv`` are committed, and ``doc/images/routed.png``
and ``runs/images/full-13_congestion.png`` are its pictures. With those and the documents committed (c19e72e, whose
flow files equal those of 5331c4c), ``make signoff`` ran again in ``full-13``'s build folder. It rebuilt no stage, ran
sign-off and the project's checks, and gave::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS upupa_rvb: 31 passed; not applicable: frozen, antenna, levels

Not done or not checked
-----------------------

* The margins that remain thin are the worst signal slew (0.3198 ns against 0.32 ns at ``_94357_/A``; ``full-9``:
  0.3198 ns at ``_94351_/A1``), setup +3.3 ps and hold at FF +2.7 ps. The flow's final report reads FF hold 0.9 ps better than sign-off.
* Why the reroute of trial ``eco-5`` opened the clock trunk was not found. The reroute is now on by default, so a
  later database that needs it is exposed to the same fault, which only sign-off's LVS would show.
* The setup sizing ran on one miss of one database. It was not tried on a database with many misses, where
  ``repair_timing`` may add buffers and the reroute grows.
* Leakage recovery started from -2.1 ps of setup, since the Vt repair could not close the clock-gate path, and kept
  that figure as its limit; the database before recovery was not timing-clean, as the closure asked. The ECO stage
  closed the path afterwards.
* The ECO stage took 967 s, most of it in the detailed router's pass over the whole block for 6 nets.
* TT cell leakage after recovery is 3.05 uW above ``full-9``'s; the cause was not studied.
* The egress loads of the SoC were not checked against the slow view's figures.
