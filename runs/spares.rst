Spare cells in the base layout
==============================

We put spare cells into the base flow so that a later functional fix can be made in the metal and via layers alone. A
flow stage after global placement (``flow/spares.tcl``, stage ``3_1_spares``) places logic islands at the medians of 24
equal-count groups of placed cells and edge islands wherever rows are left further than 32 um from an island, ties
every spare input through the island's own TIELO cells and leaves the outputs open. The gates and tie cells are
dont_touch, the flops are clocked from ``clk`` and join the scan chains. The specification's floorplan section gives
the mix and the 37 um distance rule, and ``make check-spares`` checks them on the final layout.

No release 1.3 was made in this pass. Five trials ran from run ``full-14``'s global placement, which the flow files
before the spare stage did not change. The base with spares met setup, routed clean and, in trial ``spare-4``, failed
sign-off only by 0.93 ps of hold at one chain head, with the committed views (still release 1.1's) open. The port
registers' clock latency is the hard part: the spare flops on ``clk`` leave the tree about 10 ps deeper, which trial
``spare-2`` paid in port skew and trial ``spare-4`` in the specification's 350 ps insertion limit.

Trials
------

All three are working folders with run ``full-14``'s build copied up to global placement (``spare-3``: up to the
stitched placement of ``spare-2``), driven by ``make`` in a clone of the commit named, with the stamps of the copied
stages renewed.

========= ======== ============================================================================================
Trial     Commit   What it tried and how far it went
========= ======== ============================================================================================
spare-1   cb87b36  first spare stage, through GDS and views; ECO stage of 4f8febf; sign-off on a renamed copy
spare-2   51eef74  spare stage as committed, through GDS, sign-off and project checks; ECO stage of c90499f
spare-3   (tree)   spare flops off ``clk`` during the tree, each island on its own buffer; stopped after CTS
spare-4   2e4f74b  port step allowed up to 335 ps for the latest port register; from ``spare-2``'s stitched
                   placement, through GDS, views and the frozen configuration's sign-off
spare-5   (tree)   the same at 328 ps; clock tree and global route only, in a scratch folder
========= ======== ============================================================================================

Trial spare-1
~~~~~~~~~~~~~

652 spares and 76 tie cells in 38 islands (24 logic, 14 edge). Legalization moved the spares by 0.33 um on average and
1.78 um at most. Global route read +3.4 ps of setup (run ``full-14``: +10.8 ps), and detailed routing ended at 0
violations after 17 iterations (``full-14``: 20). After the Vt stages the design missed setup by 3.5 ps and hold at FF
by 3.6 ps, and the ECO stage closed both (setup sizing, then hold buffers, 15 nets routed again with the clock rule off,
wire guard passed):

::

    sized            setup slow     3.7 ps  hold slow    16.0 ps  hold fast    -3.5 ps  0 pins over max slew  after setup sizing
    hold repair      setup slow     3.7 ps  hold slow    18.6 ps  hold fast     3.0 ps  0 pins over max slew  after hold repair
    reroute of 15 nets: 0 routing violations, 0 before
    WIRE GUARD PASS

Two faults of the first spare stage showed up here:

* Sign-off's netlist reader stopped on ``spare_edge0_tie_0``, which named both a tie cell and its net, so the written
  netlist declared it twice. The four-state and scan simulations failed to compile the netlist for the same reason.
  Tie nets are now ``spare_<island>_low_<n>``. On a copy with the nets renamed, sign-off passed every check but
  ``rebuilt`` and ``record`` (29 passed): setup +3.7 ps, hold +18.6 ps at SS, +13.5 ps at TT and +3.0 ps at FF.
* ``make check-spares`` found sites in the channel between BEV3 and RV1 40.6 um from the nearest spare of every type,
  against 37 um. Two edge islands planned there had been placed on the north strip, because a candidate at a segment's
  west end put the island's left edge outside the segment. Candidates now keep the whole island inside its segment.

Trial spare-2
~~~~~~~~~~~~~

With both fixes the stage placed 666 spares and 78 tie cells in 39 islands (24 logic, 15 edge). Global route read
+10.1 ps of setup, and detailed routing ended at 0 violations after 22 iterations. Once routed, the chain heads behind
``scan_in[6]`` and ``scan_in[4]`` read -11.9 ps of hold at FF (+10 ps at global route), on paths of RVT buffers that
have no slower twin, and the ECO stage did not repair hold unless setup needed sizing. It now repairs hold misses that
the twins leave, with a 3 ps margin for the flow timer's optimism at FF (c90499f). The stage was stopped before it
began and run again with that change:

::

    found            setup slow     3.0 ps  hold slow    16.9 ps  hold fast   -11.9 ps  22 pins over max slew  0 routing violations
    slew             setup slow     3.0 ps  hold slow    16.9 ps  hold fast   -11.9 ps  7 pins over max slew  4 slew drivers to SLVT
    hold repair      setup slow     3.0 ps  hold slow    19.3 ps  hold fast     3.2 ps  7 pins over max slew  after hold repair
    GATE MISS 5_4_eco: ... left setup 3.0 ps, hold 3.2 ps, 7 slew pins, 0 routing violations

.. image:: images/spare-2_routed.png
   :width: 100%

Routed layout of trial ``spare-2``, drawn by ``flow/picture.py`` from its final database: spare and tie cells in
magenta, enlarged, with the logic islands in the centre and at both ends and the edge islands in the pin channels and
along the north edge.

Sign-off of the frozen configuration failed three checks:

::

    FAIL  rebuilt      2 of 4 items passed
    FAIL  electrical   9 of 13 items passed
            fail slew/func/SS: 7 pins over; worst _80897_/B1 0.3264 ns (at most 0.32), _80774_/A2 0.326 ns (at most 0.32)
    FAIL  clocks       9 of 10 items passed
            fail port_skew/func/SS/clk: 0.056094 ns (at most 0.04445), u_ingress.port_valid$_SDFF_PN0_/CLK at 0.2721, mean 0.3282; 8 of 436 port registers over

Every other check passed, equiv, structure, crossings, LVS and DRC among them. The project's checks agreed: the clock
report failed the same port skew, and the views check failed hold of ``scan_in`` in the fast view by 0.7 ps (166.8 ps
needed, 166.1 allowed). The spare check, the four-state and scan simulations (7,700 flops in the chains), the Vt mix
and every fault target passed. The hold ECO then stopped on a hold path from ``scan_in[6]``, whose data path starts at
a port.

* **Slew.** The seven pins are far loads of ``net9916`` (a BUFx5 with 25 loads), at 326 ps where its driver reads
  93 ps. ``repair_design`` does not act on a net whose driver meets the limit, and its two buffers went to other nets.
  The ECO stage now puts a buffer halfway between the driver and such loads. Run on trial ``spare-2``'s database, it
  added one buffer and, in the flow's extraction after the reroute, left no pin over the limit (worst 318.9 ps),
  setup +2.9 ps and hold +3.2 ps at FF. This was not signed off.
* **Port skew.** The tree came out about 10 ps deeper than in run ``full-14`` (mean arrival 342.9 ps against 333.2 ps
  before the port step), and the latest port register at 371.5 ps. The port step took off all ten delay buffers to meet
  the 350 ps limit, and that left ``u_ingress.port_valid`` 51 ps before the mean. Trial ``spare-1`` had passed by
  0.6 ps in the project's clock report with the same method.
* **Hold ECO.** It now reads the data path of a path from an input port instead of stopping (f592f98); its rerun on
  trial ``spare-2``'s database is given under *Before and after*.

Trial spare-3 and the CTS experiments
-------------------------------------

To take the spare flops out of the tree's balance, their clock pins left ``clk`` before the tree was built and each
island's flops hung on a buffer of their own afterwards. Fed from the nearest free-running register's clock net
(trial ``spare-3``), one ``clk_regs`` leaf took 17 islands at up to 176 um, and the port registers read -12 to +145 ps
from the mean before the port step and -88 to +58 ps after it. Fed from the nearest clock gate's net, as the SRAMs are, the port registers came 79 ps early (CTS alone, on
trial ``spare-2``'s placement). Both were worse than trial ``spare-2``, and the flow went back to clocking the spare
flops from ``clk`` through the tree builder.

A third CTS experiment on the same placement left the spare flops off every clock net. The tree then came out as in run
``full-14`` to the picosecond (port registers -10.8 to +21.3 ps from a mean of 333.2 ps, latest 354.5 ps, before the
port step), against -11.1 to +28.6 ps from 342.9 ps and a latest of 371.5 ps with the spare flops on ``clk``. The
spare flops as clock sinks are therefore what deepens the tree, and the spare gates and the changed placement are not.
The experiment was stopped by the scan reordering after the port step, which needs a clock on every scan flop.

For the first of the ways left (below), a copy of trial ``spare-2``'s final database had each spare flop's clock, scan
enable and scan input moved to its island's tie net and the flop taken out of its chain. Sign-off passed structure,
equiv, crossings and rtl on it. Clocks and constrained could not run, because the extraction of that unrouted copy
gave a SPEF that the timer did not read, so whether sign-off accepts a register with its clock tied off is not known.

Trial spare-4
~~~~~~~~~~~~~

The port step chooses which delay buffers to take off the port registers' clock paths. It kept the latest port
register within 5 ps of the lowest that taking all of them off would give, and only then looked at the spread around
the mean. In trial ``spare-2`` that took off all ten and left the ingress port registers 51 ps early. The latest may
now come to 335 ps where that brings the port registers closer to the mean. From the same placement the step took off
7 of 10 buffers:

::

    port registers before: -11.1 to +28.6 ps from the mean arrival 342.9 ps, latest 371.5 ps
    round 1 expects -22.9 to +15.8 ps from the mean arrival 316.5 ps, latest 332.3 ps, 7 of 10 delay buffers off
    round 1 leaves -31.5 to +7.2 ps from the mean arrival 329.5 ps, latest 336.8 ps

At global route (setup +7.1 ps, hold +9.6 ps at FF) the project's clock report read the port registers within the
window, but the latest close to its limit and one spare flop's clock pin just over the slew limit:

::

    PASS func SS insertion delay at port registers 347.4 ps at most (limit 350), at u_ingress.rv_tready$_SDFF_PP0_/CLK
    PASS func_ss port registers -32.5 to +17.7 ps from the mean arrival 329.7 ps at 7700 flops (window 44.5), ...
    FAIL func TT clock-pin slew 60.1 ps at most at spare_edge1_dff_0/CLK (limit 60), 1 of 7708 sink pins over

The hold repair after the tree stopped early in this trial (4 hold buffers and RSZ-0064, where ``spare-2`` inserted
2,628), and the repair at global route closed hold with 133 buffers. This was not traced further.

Detailed routing left one violation after 30 iterations, which the ECO stage routed clean. The Vt twins cleared the
slew pins, so no far-load buffer was needed, and the stage left the flow's FF hold at +0.2 ps. Sign-off of the frozen
configuration then failed only hold, by less than a picosecond, with ``rebuilt`` open:

::

    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.000932 ns (at least 0), scan_in[0] to spare_edge2_dff_0/SI; 1 of 16307 endpoints miss
            fail hold/shift/FF: -0.000855 ns (at least 0), scan_in[0] to spare_edge2_dff_0/SI; 1 of 16291 endpoints miss
    SIGNOFF FAIL upupa_rvb (not signed off): 27 passed; failed: slack, clocks, electrical; open: rebuilt

Clocks and electrical failed only because their pending rows (port skew and slew) had nothing under them: sign-off's
port skew and slew passed. The project's clock report failed the specification's insertion limit instead:

::

    FAIL func SS insertion delay at port registers 357.8 ps at most (limit 350), at u_ingress.rv_tready$_SDFF_PP0_/CLK
    PASS func_ss port registers -41.5 to +25.0 ps from the mean arrival 332.8 ps at 7700 flops (window 44.5), ...
    PASS func TT clock-pin slew 55.6 ps at most at spare_edge1_dff_0/CLK (limit 60), 0 of 7708 sink pins over

From global route to the final layout the latest port register grew by 10.4 ps and the port registers' spread widened
from 50.2 to 66.5 ps. The ECO stage now repairs hold up to its 3 ps margin, not only below zero.

Trial spare-5
~~~~~~~~~~~~~

Allowed 328 ps, the step took off 8 of 10 buffers on the same placement, and global route read:

::

    round 1 leaves -33.3 to +5.9 ps from the mean arrival 329.8 ps, latest 335.7 ps
    PASS func SS insertion delay at port registers 332.5 ps at most (limit 350), at u_egress.bev_tdata\[95\]$_DFF_P_/CLK
    PASS func_ss port registers -36.1 to +5.3 ps from the mean arrival 327.2 ps at 7700 flops (window 44.5), ...
    PASS func TT clock-pin slew 59.5 ps at most at u_scatter.u_occupancy.rows\[25\].bits_q\[26\]$_SDFF_PP0_/CLK (limit 60), ...

Setup was +7.4 ps and hold +10.0 ps at FF, and the hold repair after the tree ran as usual. The flow now allows
328 ps. The margins left are 17.5 ps under the insertion limit, 8.4 ps inside the skew window and 0.5 ps of clock-pin
slew at TT, all before detailed routing. If the spread widens to the final layout as in trial ``spare-4`` (9 ps on the
early side), the earliest port register comes to about -45 ps, just outside the 44.45 ps window.

Before and after
----------------

Release 1.2 is run ``full-14``. The trials' figures are from their sign-off runs of the frozen configuration and from
the project's clock report and Vt check (port registers against the mean arrival at SS). Trial ``spare-2`` ran before
the ECO's slew and hold-margin changes, and trial ``spare-4`` before the hold-margin change.

=========================== ========================= ======================= =====================
Figure                      Release 1.2 (full-14)     Trial spare-2           Trial spare-4
=========================== ========================= ======================= =====================
Setup at SS                 +2.6 ps (frozen: +3.3 ps) +2.9 ps                 +3.1 ps
Hold at SS, TT, FF          +28.4, +19.4, +9.95 ps    +19.3, +10.3, +3.2 ps   +22.8, +14.1, -0.9 ps
Worst signal slew at SS     0.3198 ns                 0.3264 ns (7 pins over) within 0.32 ns
Clock-pin slew at TT        54.0 ps                   47.2 ps                 55.6 ps
Latest port register at SS  322.5 ps                  341.3 ps                357.8 ps
Earliest port register      -20.7 ps                  -56.1 ps                -41.5 ps
Vt shares (SLVT, RVT)       3.6%, 76.7%               3.2%, 77.3%             not read
Power on the workload at TT 52.04 mW                  52.55 mW                52.63 mW
Clock power                 4.07 mW                   4.48 mW                 4.55 mW
Utilization                 58.1%                     58.5%                   58.5%
Placed cells                58,334                    59,551                  59,440
Spare cells, tie cells      none                      666, 78                 666, 78
=========================== ========================= ======================= =====================

The hold ECO was run again by hand on trial ``spare-2``'s final database with the port-path change (f592f98). It found
34 endpoints below its 10.5 ps target, gave 21 cells a slower twin and added 18 hold buffers, routed 34 nets again with
no violation and passed the wire guard, leaving +10.5 ps at FF in the flow's timer. It was not signed off, so the
ECO's ``[frozen]`` figures on a base with spares are not known yet.

Not done and weak points
------------------------

* Release 1.3 was not made: there is no base with spares that passes sign-off yet, so no run of record was started,
  and release 1.2 stays the hand-off.
* The port-register clocks are the open closure item. The 63 spare flops on ``clk`` leave the tree about 10 ps deeper,
  and the port step can only take delay buffers off: in trial ``spare-2`` the early side missed the skew window, and in
  trial ``spare-4`` the latest port register came to 357.8 ps on the final layout against the specification's 350 ps.
  Trial ``spare-5`` (328 ps) met both at global route with small margins, and was not routed further. Two other ways remain to be tried:
  spare flops with their clock tied off and outside the chains, which a fix connects to a nearby leaf (the ECO's
  ``[frozen]`` table then lists that flop under its clock-tree exceptions), or spare flops hung on nearby clock nets
  after the port step instead of before it.
* One edge island's flop read 60.1 ps of clock-pin slew at TT at global route in trial ``spare-4`` (limit 60 ps), and
  55.6 ps on the final layout. Edge-island flops sit alone in the pin channels, far from any other clock sink.
* The ECO stage's hold repair up to its 3 ps margin has not run yet.
* The far-load buffer in the ECO stage was run on trial ``spare-2``'s database only, and judged by the flow's own
  extraction, not by sign-off (in trial ``spare-4`` the Vt twins cleared the slew pins first).
* Trial ``spare-2``'s clock power rose by 0.41 mW over run ``full-14``, for 63 spare flops and the deeper tree.
