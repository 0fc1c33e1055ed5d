Release 1.3: spare cells as a placement ECO on the 1.2 layout
=============================================================

Release 1.3 adds spare gates and spare flip-flops to the routed 1.2 layout, so that a later fix of a few dozen
gates and a few flip-flops can be made in the metal layers alone. Function, RTL, testbench, ports, pins and
outline stay those of 1.2, and no cell of 1.2 moves, changes size or goes. ``make eco3-route`` compares the
rebuilt 1.2 layout with the committed digest of the release (``eco/eco3/release_1_2.digest``), then runs
``eco/eco3/spares.tcl`` on its routed database in the flow's variant ``eco3``, and the flow's finishing stage
writes the final database, DEF, netlist and GDS. The ECO takes about seven minutes on 8 threads, most of it in
the two extractions and the finishing stage.

Start
-----

The digest of 1.2 was written from the rebuild of the release in the work tree, and it equals the layout of
run ``release_1_2`` in every item::

    PASS layout_digest: .../eco2/6_final.def and .../eco2/6_final.gds match eco/eco3/release_1_2.digest
    (107699 components, 39326 nets, 241 GDS structures)

A copy of the 1.2 DEF with one inverter (``_34476_``) moved by one site (54 nm) failed the comparison::

    FAIL layout_digest: .../digest_bad/moved.def and .../eco2/6_final.gds differ from
    eco/eco3/release_1_2.digest in components (other content, 107699 entries as in the digest)

Mix
---

The mix follows the kinds of cell that the 1.1 patch added (AO32 as multiplexers, inverters, AND, OR, OAI22 and
two-input gates, and 29 scan flip-flops), in the kinds that the plan names. Each cluster holds one cell of each
kind, so every cluster is complete:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Inputs
   * - inv, buf
     - ``INVx1``, ``BUFx2``
     - 1 each
   * - nand2, nor2, and2, or2, xor2, xnor2
     - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``XOR2x1``, ``XNOR2x1``
     - 2 each
   * - aoi21, oai21
     - ``AOI21x1``, ``OAI21x1``
     - 3 each
   * - aoi22, oai22
     - ``AOI22x1``, ``OAI22x1``
     - 4 each
   * - mux2
     - ``AO22x1``, with the cluster's inverter on the select (the kit has no 2:1 multiplexer cell)
     - 4
   * - flop
     - ``SDFHx1``, the design's scan flip-flop
     - D, SI, SE and CLK
   * - tie_gates, tie_flop
     - ``TIELOx1_ASAP7_75t_L``, the flow's own tie cell
     - none

Every gate is the smallest drive of its function that the flow may use (the ``xp`` and ``x1p`` drives are on the
don't-use list, so AND2 and OR2 start at x2). The spares are SLVT, the fastest threshold voltage, so that a spare
can serve on a path with little slack, and a metal-only change cannot swap the threshold voltage later. Their
leakage is the price: sign-off's power table gives the 832 new cells 48.4 uW together, all of it leakage, at SS.
The SLVT share rises from 3.6% to 5.5%, against the limit of 32%.

Every input of a gate is on the cluster's ``tie_gates`` net and the flip-flop's D, SI, SE and CLK are on its
``tie_flop`` net, so every output is a constant and no spare input floats. A tie's net is named after it with
``_net``, because a netlist cannot hold a cell and a net of one name (the first sign-off run failed on that, see
below). Outputs are left open. Spare cells and tie nets are dont_touch in the database, and the ECO stops if any
is not.

Spare flip-flop clocks
----------------------

The clock pins are tied, not joined to a leaf now. A tied clock takes no clock power, changes no clock net and
leaves the 1.2 trees, whose hold at FF is only +5.7 ps, exactly as they were. A later fix joins the one flip-flop
that it needs to the nearest ``core_clk`` leaf and measures that leaf at every sink (hand-off notes). Sign-off's
clock checks passed with the tied pins: ``tree/func pass 5392 clock pins`` counts the design's 5,385 registers
and the memories' clock pins and not the spares, and every port-skew and slew item passed. Its structure check
passed in all seven items, with no constant output or undriven net reported, and its ``frozen`` logic item
needed the spares under ``except`` (``logic: frozen.except allows 52 changes``, the 52 new registers).

Cluster grid
------------

The coverage distance of 20 um (Manhattan) sets the grid. Between two rows of clusters a distance ``d`` apart,
with the clusters of alternate rows shifted by half the pitch ``p``, a site lies at most ``p/4 + d/2`` from a
cluster inside the grid and ``p/2 + e`` at the top and bottom edge, where ``e`` is the distance of the outer rows
from the core's edge. Eight rows with ``e`` = 6 um are 22.3 um apart, and ``p`` = 24 um gives 17.2 um inside
and 18 um at the edges, which leaves about 2 um for the spread of a cluster around its place and for the places
that move out of a macro halo. The strips of rows left of the main area (6.7 um beside u_ref and 11.2 um between
u_ref and u_obs) get a cluster at their middle in each row, 3.4 and 5.6 um from their edges. A place inside a
halo moves to the nearest row that is at least 6 um long. This gives 52 places: 16 in the strips and 36 in the
main area.

The ECO puts each cluster's 16 cells in four rows around its place and legalizes them into the nearest free
sites, with fill removed and every cell of 1.2 locked::

    eco3: main area from 87.966 um, strips centred at 5.508 36.963 um
    eco3: 52 cluster places in 8 rows
    eco3: created 832 spare and tie cells in 52 clusters
    eco3: cluster centres at most 1.49 um from their places, largest cluster 7.67 um wide plus high
    eco3: tied 1872 spare inputs

The spare check (``make check-spares``) measures every one of the 1,158,409 row sites against the centre of the
nearest complete cluster::

    coverage: worst site (65.259 84.915) um, 38.21 um from c21; mean 10.03 um
    coverage: the far sites lie in x 65.097 to 65.421 um, y 2.295 to 169.965 um
    coverage: worst site outside that box 19.47 um

The far sites are the 4,354 sites of the column seven sites wide between u_obs and u_res. Both memories and
their halos stand between it and any row that can hold a cluster, so no complete cluster can be nearer than
22.6 um, and no spare of the mix except the inverter fits in the column itself. The miss is listed as
``spare_coverage`` in ``signoff/pending``. Every other site is within 19.47 um.

The picture shows the clusters (gates, flip-flops and ties highlighted) over the placed cells
(``doc/images/eco3_spares.png``, ``make eco3-image``).

.. image:: ../doc/images/eco3_spares.png
   :width: 500

Bounds of the ECO's changes
---------------------------

The goals of ``dpd_adapt_eco3`` were written from the grid before the first sign-off run. No cell of 1.2 may
move, change size or go (``cells_moved``, ``cells_resized`` and ``cells_removed`` at most 0). The grid gives 52
clusters of 16 cells, so ``cells_added`` is at most 832. The 104 tie nets are new, and in the 1.1 and 1.2 ECOs the
router reworked between 0.07 and 0.39 neighbouring nets for each net that it routed, so one neighbour for each
new net bounds ``nets_rerouted`` at 208.

Results
-------

The ECO routed the 104 tie nets without a violation after four passes of the detailed router, and the
router reworked the wires of 36 other nets, two of them leaf nets of ``core_clk``. The ECO measures the clock
arrival at every register sink before and after, at SS and FF::

    eco3: 2 clock nets rerouted, 63 register sinks on them, largest arrival change 0.24 ps
    (g_lane[5].u_lane.result_re[15]$_DFFE_PP_/CLK at slow)
    eco3: largest arrival change over all 5385 register sinks 0.24 ps
    eco3: 832 cells added, 0 removed, 0 resized, 0 moved; 104 nets routed new, 36 rerouted

Run ``signoff_eco3`` is the whole sign-off of ``dpd_adapt_eco3`` on this layout in the work tree at commit
e84d107, recorded. It ended with ``SIGNOFF PASS dpd_adapt_eco3: 30 passed; not applicable: antenna, levels,
faults, record`` (the record check had no row to compare yet).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (``signoff_eco2``)
     - 1.3 (``signoff_eco3``)
   * - Setup slack at SS
     - +13.8 ps
     - +13.8 ps
   * - Hold slack at FF
     - +5.7 ps
     - +5.7 ps
   * - ``bin_loop`` setup slack at SS (own check)
     - +45.9 ps
     - +45.9 ps
   * - Clock skew (sign-off)
     - 21.8 ps
     - 21.8 ps
   * - Clock insertion at SS, ``core_clk`` / ``axi_clk``
     - 206.5 / 202.5 ps
     - 206.5 / 202.5 ps
   * - Port registers from the mean arrival
     - 12.7 ps
     - 12.7 ps
   * - Power at SS, workload run
     - 22.95 mW
     - 23.00 mW (goal 23.40)
   * - Clock network power
     - 1.47 mW
     - 1.47 mW (goal 1.80)
   * - Leakage
     - 0.197 mW
     - 0.245 mW
   * - SLVT share (own check)
     - 3.6%
     - 5.5%
   * - Cells added, removed, resized, moved
     - 0, 94, 7,064, 0
     - 832, 0, 0, 0 (goals 832, 0, 0, 0)
   * - Nets rerouted
     - 3,395
     - 140 (goal 208)
   * - Static IR drop
     - 0.22%
     - 0.22%

Sign-off counts the 104 new nets and the 36 reworked ones as rerouted. The frozen check passed in all seven items,
with placement unchanged for every cell of 1.2 and the fill not counted. The scan shift of the 1.3 routed netlist
passed on all 16 chains, whose trace now requires the 52 spare flip-flops to stay off every chain with SE off
``scan_en``. The four-state check of the routed netlist passed, and the equivalence checker proved it equal to the
patched RTL of 1.1. The hand-off views were written and read back, and the LEF equals that of 1.0 in all 14
items.

What failed on the way
----------------------

- The first run named each tie net as its tie cell. The layout was clean, but sign-off's netlist reader stopped on
  ``Cannot add cell `\spare_c00_tie_flop' because a signal with the same name was already created``, so the rtl,
  structure, crossings, equiv, power, ir and frozen checks could not run, and the parasitics check found the 104
  tie nets without parasitics. The nets are now named ``<tie>_net``, and the spare check expects that name.
- The first ECO run set each tie net dont_touch before connecting the inputs, which the database refuses
  (ODB-0373). The nets are now marked after the connections.
- The scan trace of the 1.3 netlist failed on the 52 spares (``SE does not follow scan_en``, ``is on no chain``),
  as it should for a design flip-flop. It now takes a name pattern for spares, which must stay off every chain,
  and was seen to fail when the pattern named chain flip-flops (``spare core_reset$_DFF_P_ is on chain 5``).

Not checked
-----------

The spares' use in a metal-only change was not tried: no fix has been routed through a spare yet. Coverage is
measured to a cluster's centre, not to the spare cell that a fix would use. Power is that of sign-off's workload
run, in which the spares only leak.
