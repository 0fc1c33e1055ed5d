Survey of the paths at 678.1 ps
===============================

Before any RTL of release 2.0 was written, two netlists of the released design were timed at SS against the 2.0
constraints (core_clk 678.1 ps, axi_clk 1356.2 ps, 5% OCV, the requirements' uncertainties and port budgets), and
every failing endpoint was sorted into a class by its worst path (``make r2-survey``, which runs
``release2/survey.tcl`` and ``release2/survey_classes.py``):

- the routed layout of release 1.4, with its extracted parasitics and propagated clocks, the port budgets counted
  from the mean clock arrival;
- the synthesized netlist of 1.0, mapped for 813.8 ps, with ideal clocks and no wires.

Routed 1.4 at 678.1 ps
----------------------

Worst setup slack -130.2 ps, TNS -171.8 ns, 2,252 failing endpoints.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ps)
     - Worst path
   * - multipliers
     - 767
     - -130.2
     - lane 6 operand to the partial-product sum register
   * - register file read mux
     - 35
     - -128.6
     - AXI request address to ``u_register_file.response_data``
   * - adder tree
     - 94
     - -127.4
     - carry-save register to ``filter_re``
   * - lane accumulators
     - 266
     - -126.8
     - 40-bit carry chain of ``accumulator_im``
   * - bin accumulation, other than the loop
     - 208
     - -125.9
     - filter output into the energy increment
   * - capture
     - 48
     - -124.5
     - sample valid into the capture state
   * - resets
     - 93
     - -119.0
     - core reset synchronizer to ``tx_out_valid``
   * - register file, other
     - 104
     - -117.6
     - lane select into the lane read value
   * - lane control and operands
     - 272
     - -117.3
     - sequencer pass start into the lane operand enables
   * - AXI side
     - 192
     - -116.5
     - AXI write data into the error report registers
   * - replay
     - 62
     - -113.7
     - REF word into the lane operand
   * - bin loop
     - 74
     - -103.9
     - read data register through the 40-bit adder to ``loop_sum_energy``
   * - sequencer
     - 12
     - -100.6
     - bin select valid into ``datapath_busy``
   * - memory inputs (OBS, REF)
     - 12
     - -94.2
     - pass counter into the OBS address
   * - memory outputs
     - 1
     - -68.6
     - REF read data into the memory read-back word
   * - table unit
     - 10
     - -57.7
     - RES write data into the table multiplier's output register
   * - sample bus
     - 2
     - -26.8
     - scan input of a stage-1 valid

Every class misses by about the period difference (135.7 ps) less its own margin at 813.8 ps. No class stands
out, so the 1.4 layout shows that its paths were sized for the old clock, not which structure limits the new one.

Synthesized 1.0 at 678.1 ps
---------------------------

Worst setup slack -73.1 ps, TNS -17.6 ns, 661 failing endpoints, all in the deep arithmetic cones.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ps)
   * - multipliers
     - 490
     - -73.1
   * - lane accumulators
     - 98
     - -57.9
   * - bin accumulation, other than the loop
     - 45
     - -57.7
   * - adder tree
     - 28
     - -41.8

The bin loop, the register file's read mux, the memory paths, the sample bus, the AXI side and the resets pass
with ideal clocks, so their misses in the routed 1.4 come from sizing and wires, and the port classes from the
budgets against the clock insertion.

Decision for each class
-----------------------

The netlist was mapped for 813.8 ps, and the arithmetic classes miss by 42 to 73 ps with ideal clocks. Synthesis
at 678.1 ps picks faster structures and flavours for those cones itself, so the fix of every class is first the
flow's: synthesis at the new period with LVT, RVT and SLVT, and the layout's sizing and repair, with 1.0's floorplan
rules. Only a class that still misses the placed target after that gets an RTL change.

The unchanged 1.4 RTL, synthesized at 678.1 ps, gave 32,047 cells (31,598 for the 1.4 copy at 813.8 ps) and met
the clock by the synthesis estimate with 0 ps to spare. Placed with scan flip-flops, clock gates, 5% OCV and the
uncertainties, it reached -25.1 ps on 2 endpoints, both the capture tap's chain select into
``u_capture.sample_data``, with ``bin_loop`` at +25.3 ps and axi_clk at +141.2 ps. That meets the placed target
(-34 ps and -4 ps), so no class needed an RTL change, and the 2.0 patch on the 1.4 copy is empty. The placed and
routed figures are in ``runs/release2_first_pass.rst``.

The port classes were then judged on the routed 2.0: the reset path to ``tx_out_valid`` and the sample bus output
start at registers beside the east pins, with 247.1 ps after the output budget and the uncertainty, and pass there.

SLVT plan
---------

SLVT cells go where the survey's classes sit: the lane multipliers and accumulators, the adder tree and the bin
accumulation, about 2,000 endpoints' cones. Synthesis chooses them by slack at 678.1 ps, and the layout's repairs
by the same rule. The clock tree keeps 1.0's SLVT buffers (272 cells), and the spares are SLVT as in 1.3 (728
cells). The synthesized netlist has 5,943 SLVT cells of 32,047 (18.5%, against 9.9% in the 1.4 copy at 813.8 ps),
so the routed share is expected at about 20%, within the 32% limit, and the own SLVT check counts it on every
layout.

This plan was written after the first synthesis, the first placement and a routed trial without spares, which ran
with 1.0's flavour settings unchanged, and not before them as planned. Those runs set no flavour of their own.
