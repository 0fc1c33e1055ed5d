Release 3.0: spare coverage held at the lattice
===============================================

The 3.0 layout built again for the reset repair (``signoff_wide_resets``) left 25 sites around (145.5, 57.6) um up
to 20.12 um from the nearest complete spare cluster, against the plan's 20 um everywhere, which the first 3.0
layout had met with 19.84 um. This record gives the cause, the change to 3.0's tree stage, the runs that judged
it, and the sign-off of the layout that results.

Cause
-----

3.0's tree stage placed the clusters by the shared steps of 2.0 (``flow/dpd_adapt_1474/spares.tcl``): each cluster
starts at a lattice place, 24 um apart along eight rows of places, and its cells are then legalized among the
placed logic, which stays where it is. The cells move to the nearest free sites, and the cluster centres ended up
to 1.52 um from their places. The lattice itself left little room: a place that falls on a memory moves to the
nearest row beside it, so the sites just beyond that memory's edge lie farther from a cluster. Above TABLE the
lattice place at (146.2, 47.2) um moves east of the memory, and the sites at its top edge were 20.03 um from the
nearest cluster even with the drift held to 0.61 um (the trial below).

In the 3.0 flow at commit c47a22a, rebuilt in a scratch clone, the clusters did not move after the tree stage:
the coverage figure of the tree stage's database, of global routing's and of the routed layout were the same,
20.128 um, and one cluster centre of 63 moved, by 0.054 um.

Change
------

``flow/spares_in_place.tcl`` is now 3.0's tree stage hook (``PRE_CTS_TCL`` in ``flow/dpd_adapt_wide/cts.mk``). It
prepares the tree as 1.0 does and creates the clusters by the shared steps of 1.3, then:

- puts each spare on the sites nearest its start, in its own row or the nearest other, avoiding only the taps and
  the spares already put, whatever logic stands there;
- holds the spares, legalizes the logic around them (it moves aside) and places the spares again, as the logic is;
- measures each row site's distance to the nearest complete cluster (``flow/spare_coverage.tcl``, exact between
  site centres to half a site), and stops the stage when a site lies farther than ``SPARE_COVERAGE``, 20 um;
- ties the spares and marks them as before.

The clusters stand 22 um apart along their rows (``SPARE_PITCH``) where 2.0's stand 24 um apart. The new files
count among 3.0's tree inputs only, and ``ROUTE_SCRIPTS`` keeps them out of every placement's inputs, so 1.0 and
2.0 keep their inputs and layouts.

The tree stage's macro step (``flow/dpd_adapt_1474/cts_finish.tcl``) gained ``MACRO_LEAD_REMEASURE``, which only
3.0 sets, for the fault found below.

Trials at placement
-------------------

The hook ran in stand-alone sessions of the router on the placed 3.0 (``3_place.odb``, 2 threads), outside the
flow. There 573 to 717 placed cells moved aside, at most 1.62 um; in the flow's tree stage 998 moved, at most
8.26 um.

.. list-table::
   :header-rows: 1

   * - Cluster rows, pitch
     - Clusters
     - Spares from their start, centres from their places
     - Worst site
   * - 8 rows, 24 um
     - 63
     - 1.368 um, 0.61 um
     - 20.034 um: the stage stops
   * - 9 rows, 24 um
     - 71
     - 1.368 um, 0.61 um
     - 18.819 um
   * - 8 rows, 22 um
     - 64
     - 0.554 um, 0.48 um
     - 18.698 um
   * - 9 rows, 26 um
     - 62
     - 0.296 um, 0.47 um
     - 21.330 um: the stage stops

Eight rows at 22 um add one cluster (16 cells) and leave 1.3 um of margin; nine rows at 24 um add eight. The first
row is also the guard seen failing on a bad input: the placed 3.0 with 2.0's pitch stops the stage at 20.034 um.

Runs of the layout
------------------

Each ran ``make r3-recovery`` with 8 threads in the work tree: the tree stage, routing, the flow's timing ECO, the
power recovery and the finish. Placement was not redone, since its inputs did not change.

Spares held through the tree (commit ee1924d)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first version kept the spares locked in every later stage. In the flow, 998 placed cells moved aside, at most
8.26 um, the centres ended within 0.48 um of their places and every site within 18.70 um. The tree builder made
418 clock buffers (the stage's clock power estimate 2.135 mW). Sign-off (``signoff_wide_spares_locked``) passed 29
checks and failed ``goals``: clock network power 1.8253 mW against 1.80 mW. Setup was +7.8 ps and hold +8.6 ps,
and the own checks all passed (spare coverage 18.68 um).

To find the cause, the tree stage ran in scratch clones (6 threads) from the same placement:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Clock buffers
     - Clock power estimate at SS
   * - the flow at commit c47a22a (spares legalized among the logic, 24 um)
     - 399
     - 2.051 mW
   * - spares held through the tree (ee1924d)
     - 418
     - 2.135 mW
   * - spares placed again after the logic moves aside
     - 374
     - 2.037 mW
   * - spares legalized among the logic, 22 um (centres within 1.08 um)
     - 397
     - 2.026 mW

Holding the spares through the tree stage cost the extra buffers, so the hook now places them again once the
logic has moved aside.

Spares placed again (work tree at commit 8a1f593 with that change)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage reported ``u_bin.u_xim.u_macro`` clocked 37.1 ps at FF ahead of its earliest feeder, but the figures
after the stage gave -1.6 ps at SS and +0.6 ps at FF, and the power recovery stopped with one memory lead under
its floor. Timing the feeders again right after the macro step gave a lead of 0.2 ps at FF. The step had missed
its first aim (32 ps) three times. Each missed attempt removes the macro's clock buffers and leaves its clock pins
on the tree net that the attempt hung them from, and the wire to the macro slowed the feeders below that net. The
aim for the second lead (29 ps) and the lead checked against it then came from feeders later than they end, so
the check passed on a lead that was not there. With ``MACRO_LEAD_REMEASURE = 1`` a missed attempt takes the pins
off the tree, and each attempt times the feeders again. Without the setting the step runs as before, so 2.0's
layout is unchanged.

The layout (commit 29ba8d8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage put 998 placed cells aside, at most 8.26 um, left the cluster centres within 0.48 um of their places
and every site within 18.70 um by its own figure, and built 376 clock buffers (estimate 2.057 mW). Each memory led
its feeders by 33.4 ps or more at FF and 53.4 ps or more at SS after the macro step. The power recovery started
from +23.3 ps of setup at SS and +17.2 ps of hold at FF and ended at +9.8 ps and +7.8 ps by its own extraction (1
cell added, 60 removed, 8,000 resized, 2,640 nets rerouted). The flow's final report, with the router's own
parasitics, read -5.4 ps of setup at SS on 14 endpoints, as the first run's did (-5.8 ps) where sign-off read +7.8
ps; sign-off's figures below are the ones that count.

The recorded sign-off run ``signoff_wide_spares`` (work tree at commit 29ba8d8 with ``--record``) gave SIGNOFF
PASS with 30 checks, and every own check passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.0 of the reset repair (``signoff_wide_resets``)
     - 3.0 (``signoff_wide_spares``)
   * - setup at SS, hold at FF
     - +5.8 ps, +8.2 ps
     - +10.0 ps, +5.5 ps
   * - shift setup at SS, ``bin_loop`` at SS
     - +124.2 ps, +40.3 ps
     - +131.1 ps, +42.1 ps
   * - power, leakage, clock network
     - 24.28 mW, 0.27 mW, 1.705 mW
     - 24.34 mW, 0.27 mW, 1.773 mW
   * - clock slew, port registers
     - 58.3 ps, 20.2 ps
     - 57.0 ps, 11.3 ps
   * - clock insertion at SS, ``core_clk`` / ``axi_clk``
     - 207.7 / 204.9 ps
     - 205.5 / 201.1 ps
   * - memory lead, least
     - 33.0 ps at FF, 46.2 ps at SS
     - 36.8 ps at FF (TABLE), 57.2 ps at SS (BIN_XIM)
   * - edge hold, AXI handshake and ``obs_*``
     - 24.99 ps, 33.83 ps
     - 26.36 ps, 23.60 ps
   * - spare clusters, worst site
     - 63, 20.12 um (listed)
     - 64, 18.68 um
   * - SLVT share, IR drop, utilization routed
     - 5.7%, 0.41%, 56.9%
     - 5.7%, 0.41%, 56.9%

The same layout also passed:

- ``make r3-check-spares``: 64 clusters, 832 gates and 64 flip-flops, none used, every site within 18.68 um;
- ``make r3-scan-shift``: all 16 chains, 88 cycles on chain 0, 401 on chains 1 to 14 and 402 on chain 15;
- ``make r3-xcheck-routed``: 12,688 cycles, no unknown control output;
- ``make r3-equiv``: the routed netlist equivalent to the 3.0 RTL.

2.0's tree step now reads ``MACRO_LEAD_REMEASURE``, which 2.0 leaves unset. A clean clone of commit 13d24e7
rebuilt 2.0 with ``make r2-route`` and ``make r2-release-compare`` equal to its digest.

``make r3-digest`` wrote the new ``release3/release_3_0.digest``. A clean clone of commit 29ba8d8, with that digest
copied in, rebuilt 3.0 with ``make r3-recovery`` and ``make r3-release-compare`` (8 threads) and matched it.

What was not checked
--------------------

- The hold margin at FF is now +5.5 ps, 2.7 ps less than the layout it replaces, and 3.0 keeps 3.0 ps of clock
  slew and 0.027 mW of clock network power to spare.
- The spares are placed, not held, after the tree stage. The guard judges the clusters before the tree is built;
  where they end is judged by the spare check of the routed layout, which passed here.
- Release bars, hand-off views and the die-area lock of 3.0 were not part of this work.
