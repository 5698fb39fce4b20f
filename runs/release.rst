Release 1.0
===========

Release 1.0 of Upupa-RVB is commit 41295cb: the flow of 176393d with the views of run ``full-7`` committed. It is not
signed off. Four sign-off items are open and listed in ``signoff/pending``, and the release bars of ``signoff`` fail on
them.

How it was made
---------------

* ``full-7``: ``git clone`` at 49c25ed with ``build/`` a link to an empty folder, then ``make signoff RECORD=1``. The
  clone was brought forward twice with ``git pull --ff-only`` and ``make signoff RECORD=1`` ran again; each time the
  content stamps kept every stage before the ECO stage, which with everything after it ran from 25af556 and then from
  176393d (``closure.rst``).
* 41295cb adds the Liberty views of that run (the LEF and the views SDC did not change). In the same clone, brought to
  41295cb with a clean working tree, ``make signoff RECORD=1`` rebuilt nothing, ran ``signoff run`` and the project's
  checks, and renewed ``runs/signoff.csv``.
* ``signoff run signoff/upupa_rvb.toml --release`` ran beside it on the same build folder at 41295cb.

Results
-------

``make signoff RECORD=1`` at 41295cb::

    SIGNOFF OPEN upupa_rvb (not signed off): 26 passed; open: routing, lvs, clocks, electrical; not applicable: frozen, antenna, levels, record

``signoff run --release`` at 41295cb::

    SIGNOFF FAIL upupa_rvb (not signed off): 26 passed; failed: routing, lvs, clocks, electrical, record; not applicable: frozen, antenna, levels

* The release bars accept no open item, so the four pending items fail there.
* record failed because ``runs/signoff.csv`` at 41295cb still held run ``full-6``'s figures (cell area 8,793.5 um2 and
  wire length 717,480 um against this layout's 8,515.3 and 741,024). The run beside it renewed the file, which is
  committed after the release.

The project's checks in the same run: four-state PASS, scan shift PASS (a broken chain rejected), clock report PASS,
Vt mix PASS, utilization 53.0% to 58.0%, views PASS (a LEF with a pin on the wrong edge rejected).

Open at release
---------------

========== =======================================================================================================
Item       Figure and cause
========== =======================================================================================================
routing    2 violations at x = 146.5 um under the M5 VDD strap (a short on M2, an M3 spacing to VSS); the ECO
           reroute cleared them but opened the clock trunk, so it is off
lvs        the short of the routing item
clocks     port skew 56.2 ps at SS against 44.45 ps: repeaters at long register leaves delay occupancy-row registers
           that sign-off counts as port registers
electrical 3 pins over 0.32 ns at SS (worst 0.331 ns) on long nets that need a repeater
========== =======================================================================================================
