Release 1.2: power recovery as an ECO on the 1.1 layout
=======================================================

Release 1.2 takes back the timing surplus of the routed 1.1 layout as power, without a change of function, RTL,
testbench or pins. ``make eco2-route`` compares the rebuilt 1.1 layout with the committed digest of the release
(``eco/eco2/release_1_1.digest``), then runs two steps on its routed database into the flow's variant ``eco2``:
``eco/eco2/clock.tcl`` resizes the clock trees and saves ``eco2_clock.odb``, and ``eco/eco2/data.tcl`` resizes and
removes data cells, routes the changed nets and writes ``5_route.odb``, which the flow's finishing stage turns
into the final database, DEF, netlist and GDS. A change to the data step alone starts from the saved clock step.

Where the power goes in 1.1
---------------------------

Sign-off's power check of 1.1 (``dpd_adapt_eco1`` in run ``rebuild_683a2f5``, a ``make signoff`` of commit 683a2f5,
the rebuild of the release) gives 23.94 mW at SS on the workload run. The memories take 15.04 mW, fixed by the
specification's figure per macro, so 8.90 mW is logic. ``scripts/power_breakdown.py`` sorts sign-off's
per-instance table (``power/instances.tsv``) by cell class, by unit and by threshold voltage, reading the routed
netlist for the clock trees and the connections. Synthesis flattens the design, so only registers keep their
unit in their names; a gate takes the unit that most of its neighbours have.

.. list-table:: Power of 1.1 by class, mW at SS on the workload run
   :header-rows: 1

   * - Class
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - flip-flops
     - 5,385
     - 2.715
     - 0.399
     - 0.079
     - 3.193
   * - other logic
     - 18,999
     - 0.941
     - 0.794
     - 0.101
     - 1.836
   * - clock leaves (every one a BUFx12f in SLVT)
     - 198
     - 0.609
     - 0.558
     - 0.080
     - 1.247
   * - inverters
     - 8,077
     - 0.107
     - 0.754
     - 0.032
     - 0.892
   * - clock trunk
     - 67
     - 0.403
     - 0.295
     - 0.022
     - 0.721
   * - repair buffers (rebuffer, hold, ports, slew)
     - 2,662
     - 0.240
     - 0.571
     - 0.016
     - 0.826
   * - clock buffers at the memories
     - 7
     - 0.052
     - 0.123
     - 0.001
     - 0.176
   * - clock gates
     - 4
     - 0.008
     - 0.003
     - 0.001
     - 0.012

By unit, the seven lanes take 3.22 mW, the clock trees 2.14 mW, the sample bus (``u_sample_pipe``, 1,364 cells)
1.40 mW, the bin accumulation 0.60 mW, the register file 0.47 mW and the adder tree 0.40 mW. By threshold voltage,
the SLVT clock cells take 2.15 mW, the other SLVT cells 0.59 mW (0.11 mW of it leakage) and the LVT cells
1.61 mW. The flip-flops' 3.2 mW is mostly the internal power of their clock pins, which a threshold swap moves
by about 5% (the kit's SDFHx1 from LVT to RVT), and it is left as it is.

Estimates of what each step can recover came from trials on the 1.0 layout with sign-off's parasitics. Replacing
the BUFx12f SLVT of a leaf by 24 other buffers, one at a time, on 58 leaves gave the power of each at its leaf
(with the clock's own activity, which the workload keeps) and its shift of the leaf's arrival at SS and FF. At
a common shift of 12 ps at SS and 5 ps at FF, every one of those leaves had a buffer within 3 ps of it, and their
power fell to 0.64 of the start, about 0.45 mW over all leaves. The trunk then drives a lighter load and can
shrink by as much as keeps its arrivals, perhaps 0.1 to 0.2 mW. Moving every LVT and SLVT data cell to RVT would
save at most about 0.3 mW (a tenth of the LVT cells' internal power and most of their leakage, a quarter of the
SLVT cells' internal power), of which the slack allows about half. Buffers and inverters resized down and
removed were estimated at under 0.1 mW. The total, about 0.7 to 0.9 mW, meets the goal of 23.40 mW with room.

Margins
-------

The margins come from the gap between the stage's own timing and sign-off's on the 1.1 start, as for the timing
ECO of 1.0. The stage extracts the routed layout itself and times both corners in one session.

.. list-table:: The 1.1 start in the stage and in sign-off
   :header-rows: 1

   * - Figure
     - Stage (``build/eco2/clock.log``)
     - Sign-off or own check (``rebuild_683a2f5``)
     - Gap
   * - setup at SS
     - +7.7 ps
     - +19.7 ps
     - stage 12.0 ps lower
   * - hold at FF
     - +14.6 ps
     - +14.3 ps
     - stage 0.3 ps higher
   * - ``bin_loop`` setup at SS
     - +57.1 ps
     - +59.8 ps
     - stage 2.7 ps lower

The stage reads setup on the safe side, so a setup margin of 10 ps in the stage keeps sign-off near 20 ps before
the wires of the changed nets are known. Hold reads 0.3 ps high in the stage, so a hold margin of 5 ps keeps
sign-off at 4.7 ps or more. ``bin_loop`` keeps 30 ps more than the setup margin (40 ps in the stage), which with
its gap leaves the own check above its 30 ps. The clock's edges stay within 45 ps at SS against the limit of
60 ps, which leaves room for the wires to the far sinks of a leaf. A memory must lead its feeding flip-flops by
30 ps (25 ps asked for), the two clocks' mean insertion must agree within 10 ps (half the 20 ps pin-to-pin
budget of the integration notes), and the port registers must lie within 25 ps of their mean (30 ps asked for).
The ECO stops when a resized tree misses any of these. All margins are make variables in ``eco/eco2/eco2.mk``
and count as inputs of the step.

Start
-----

``eco/eco2/release_1_1.digest`` was written by ``scripts/layout_digest.py`` from the 1.1 layout that ``make
signoff`` rebuilt in the work tree at commit 683a2f5, whose 1.1 inputs are those of the release commit
7dbdb6c (only the picture target changed since). Builds at 8 threads repeat exactly (``runs/eco1_start_digest.rst``),
and the sign-off figures of that rebuild equal the recorded ones of 1.1. ``make eco2-route`` compares the
rebuilt start with the digest and stops on a difference. The comparison passed on the work tree's rebuild and on
the clean checkout of ``release_1_2``. On a copy of the 1.1 DEF with one clock buffer moved by 54 nm it failed::

    layout_digest: components differs, 106832 entries (106832 entries in the digest)
    FAIL layout_digest: .../moved.def and build/flow/results/asap7/dpd_adapt/eco1/6_final.gds differ from
    eco/eco2/release_1_1.digest in components (other content, 106832 entries as in the digest)

The clock step
--------------

The clock trees have 205 leaves (198 at flip-flops and 7 at the memories) and 67 trunk buffers. Each buffer takes
the first cell of a list ordered by the power measured at the leaves of 1.0, from BUFx3 RVT to BUFx12f SLVT,
whose arrivals at the leaf's first sink land within 3 ps of the leaf's target at both SS and FF and whose edge
stays within the slew margin. The target is the start's arrival plus 12 ps at SS and 5 ps at FF, so every leaf
moves by the same amount and the skew and the memories' leads stay as built. The trunk then shrinks as far as
its own arrivals stay within 4 ps of the start, and a second pass of the leaves adds the trunk's mean change to
each target, so that a leaf makes up only for its own part. No cell grows, so every buffer stays in its place.
The resized buffers' nets are then routed again and the trees are checked on the extracted wires::

    eco2: leaves, pass 1: trunk shift 0.0 ps at SS and 0.0 ps at FF, 7 of 205 leaves off their target by more than 3.0 ps, worst 12.0 ps
    eco2: trunk: 5 of 67 off their start arrival by more than 4 ps
    eco2: leaves, pass 2: trunk shift -0.7 ps at SS and -5.2 ps at FF, 22 of 205 leaves off their target by more than 3.0 ps, worst 9.2 ps
    eco2: 250 of 272 clock buffers resized
    eco2: clock: 269 nets routed again, 105 other nets rewired by the router, 0 router violations
    eco2_clock: slow core_clk latency mean  206.4 min  192.7 max  216.8 skew  24.1 ports within  13.7 of the mean
    eco2_clock: fast core_clk latency mean  125.3 min  117.7 max  134.4 skew  16.7 ports within   9.0 of the mean
    eco2: trees within the memory lead of 30 ps, the insertion match of 10 ps and the port spread of 25 ps

250 of the 272 buffers changed. The leaves are now mostly BUFx6f and BUFx8 in LVT and BUFx4f, BUFx5 and BUFx8 in
SLVT: 66 BUFx6f LVT, 34 BUFx8 SLVT, 29 BUFx4f SLVT, 26 BUFx8 LVT, 20 BUFx5 SLVT, 19 BUFx10 LVT and fewer of
the rest. Before routing, the skew of ``core_clk`` at SS was 15.9 ps (14.8 ps at the start). The new wires of
the 269 rerouted clock nets took it to 24.1 ps. The growth lies between the sinks of a leaf (see the trial of a
third pass below), which the step does not see because it measures each leaf at one sink. The port registers and the memories stayed well
inside their limits.

The data step
-------------

The data step keeps the clock trees as they are and works in three passes, each on the cells with the most slack
first. A cell is kept in its new form only if its own pins and the pins of every load on its outputs keep the
setup margin (the ``bin_loop`` margin for the 731 cells on ``bin_loop`` paths) and the hold margin, and if the
count of slew and capacitance violations does not grow. The loads are checked because the timer takes the
slowest edge at a pin over all its inputs, so a slower edge into a load slows paths that do not pass the
changed cell at all.

1. LVT and SLVT cells move to RVT, or SLVT to LVT: a swap that keeps the footprint, the pins and the wires.
2. Buffers and inverters take a smaller size of the same flavour, in the same place.
3. Repair buffers (``rebuffer``, ``split``, ``load_slew``, ``wire``, ``max_cap``) and pairs of inverters in series
   are removed where their loads can take the input net, with 10 ps more setup margin, because the estimate has
   no wire for the new connection.

The changed nets are then routed, the layout is extracted, and one round of the flow's repairs takes back what the
new wires left under a margin. Hold at FF needed no repair::

    eco2: 5500 of 10159 data cells moved to a higher threshold voltage
    eco2: 1441 of 10702 buffers and inverters resized down
    eco2: removed 42 repair buffers and 26 inverter pairs of 1120 tried
    eco2: routed: 2226 nets routed again, 302 other nets rewired by the router, 0 router violations
    eco2: routed   SS setup -6.3, FF hold 5.1, bin_loop SS setup 31.7
    eco2: repaired: 639 nets routed again, 212 other nets rewired by the router, 0 router violations
    eco2: repaired SS setup 5.5, FF hold 5.1, bin_loop SS setup 31.8
    eco2: 0 cells added, 94 removed, 7064 resized, 0 moved; 2996 nets rerouted, 554 others rewired

The stage prints its power by group after each step at the timer's default activity, which only the clock group
shares with the workload. There the clock step took the clock group from 4.17 to 2.94 mW, the threshold swaps
took the total from 126.8 to 124.4 mW, and resizing down and the removals 0.13 mW more.

``make eco2-image`` draws the resized cells on the final layout (``doc/images/eco2_cells.png``): clock buffers in
green, threshold swaps in yellow and smaller sizes in cyan. The swaps lie in the lanes and the adder tree, where
most paths have slack to give, and the smaller sizes along the sample bus in the west.

.. image:: ../doc/images/eco2_cells.png

Result
------

.. list-table:: Sign-off of 1.1 (``rebuild_683a2f5``) and of 1.2 (``signoff_eco2``), and the own checks
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
     - Asked for
   * - power at SS, workload run
     - 23.94 mW
     - 22.95 mW
     - at most 23.40 mW
   * - clock network power
     - 2.16 mW
     - 1.47 mW
     - at most 1.80 mW
   * - internal, switching, leakage power
     - 5.08, 3.53, 0.33 mW
     - 4.37, 3.38, 0.20 mW
     -
   * - setup slack at SS
     - +19.7 ps
     - +13.8 ps
     - 0 or more
   * - hold slack at FF
     - +14.3 ps
     - +5.7 ps
     - 0 or more
   * - ``bin_loop`` setup slack at SS (own check)
     - +59.8 ps
     - +45.9 ps
     - at least 30 ps
   * - clock slew
     - 25.8 ps
     - 36.5 ps
     - at most 60 ps
   * - clock skew (sign-off's figure)
     - 16.4 ps
     - 21.8 ps
     -
   * - insertion core_clk / axi_clk at SS
     - 192.0 / 190.2 ps
     - 206.5 / 202.5 ps
     - within 20 ps of each other
   * - insertion core_clk / axi_clk at FF
     - 123.1 / 124.6 ps
     - 126.0 / 123.4 ps
     - within 20 ps of each other
   * - least memory lead, FF and SS (own check)
     - 32.2 ps
     - 35.1 ps
     - at least 25 ps
   * - port registers from the mean arrival
     - 9.9 ps
     - 12.7 ps
     - within 30 ps
   * - SLVT share (own check)
     - 5.5%
     - 3.6%
     - at most 32%
   * - static IR drop
     - 0.33%
     - 0.22%
     - at most 3%
   * - placed cells, utilization
     - 35,399, 56.4%
     - 35,305, 56.1%
     -
   * - cells added / removed / resized / moved
     -
     - 0 / 94 / 7,064 / 0
     - at most 50 / 141 / - / 10
   * - nets rerouted (sign-off's count)
     -
     - 3,395
     -

By class, on sign-off's per-instance table, the clock leaves went from 1.247 to 0.815 mW and the trunk from 0.721
to 0.471 mW, while the buffers at the memories stayed at 0.17 mW: 0.69 mW from the clock step, more than its
estimate, because the trunk shrank further than expected. The other logic fell from 1.836 to 1.748 mW, the
inverters from 0.892 to 0.800 mW and the repair buffers from 0.826 to 0.711 mW, and the flip-flops stayed at
3.19 mW: 0.30 mW from the data step, close to its estimate. The memories' 15.04 mW is unchanged. The energy of
the workload run fell from 2,660 to 2,550 nJ.

The power goals are met with 0.45 mW and 0.33 mW to spare. The price is timing margin: hold at FF fell from
+14.3 to +5.7 ps and setup at SS from +19.7 to +13.8 ps, both still passing, and ``bin_loop`` keeps +45.9 ps.

What failed on the way
----------------------

- The first data step (``eco2_first_data``) checked the margins only at the cell it changed. On a replay of its changes the lanes'
  accumulator paths came out at -21.4 ps before routing: an inverter resized down on a side branch slowed the
  edge into a full adder of the path, and the timer takes the slowest edge at a pin for every path through it.
  The step now checks every load of the changed cell too. On the same start (a trial with the clock step left
  out), the routed result then came to +0.1 ps in the stage before its repair round, against -20.3 ps.
- The first complete data step ran on the unrouted clock step, whose resized buffers had moved pins. Extraction
  refused the open clock nets (249 faults). The clock step now routes its own nets and is checked on its routed
  wires, so its saved database extracts.
- A third pass of the leaves on the routed wires, by threshold voltage only so that no wire changes, was tried on
  the saved clock step to take the skew back. It took the skew of ``core_clk`` at SS only from 24.1 to 23.4 ps
  and raised that of ``axi_clk`` from 3.1 to 6.8 ps, because the skew sits between the sinks of a leaf, which
  one sink per leaf does not see. It was left out.
- Before routing, the data step expected every path at 10 ps or more. After routing, 58 ends were under the
  margin and the worst at -6.3 ps in the stage, mostly behind removed buffers, whose loads' new wires the
  estimate lacked. The repair round took the worst back to +5.5 ps in the stage (+13.8 ps in sign-off).

Not checked
-----------

- The power of each step on the workload was not measured one step at a time. The split above comes from the
  classes of cells, and the stage's own figures use the timer's default activity.
- The clock step measures each leaf at its first sink. The skew between the sinks of a leaf is what grew, and it
  is checked only by the slack and clock checks of sign-off, which pass.
- The memories' timing is typical only, with sign-off's 10% derate, so the leads and ``bin_loop`` are estimates,
  as in 1.0 and 1.1.
