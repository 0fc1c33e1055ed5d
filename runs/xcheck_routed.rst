Four-state check of the routed netlists
=======================================

The four-state check now runs on the routed netlist (``6_final.v``) of each release, as it already did on the
RTL and the synthesized netlist. ``make xcheck-routed`` runs it on 1.0 and ``make eco1-xcheck-routed`` on 1.1 with
the patched copy's bench. Both use the rule ``xcheck-routed-netlist``, which takes the netlist, its folder and the
bench as ``XCHECK_ROUTED_NETLIST``, ``XCHECK_ROUTED_DIR`` and ``XCHECK_BENCH``.

The routed netlists contain scan flip-flops (``SDFH*``), clock tree buffers, hold and repair buffers and the
router's port buffers. Every one of these kinds is translated from the kit's Liberty files by
``scripts/cell_models.py``, so the generator needed no new cell. The netlists written by the router hold no tap or
fill cells. The generator still stops on a cell that it can't model::

    cell_models: no model for SDFHx9_ASAP7_75t_SL

Scan enable
-----------

The bench drives ``scan_en`` to 0 from time 0 and never changes it. In both netlists every ``SE`` pin (5,350 scan
flip-flops and 4 clock gates in 1.0, 5,379 and 4 in 1.1) is reached from the ``scan_en`` port through buffers and
pairs of inverters, up to 14 cells deep. With ``--scan-held`` the generator adds a check to each scan flip-flop
and clock gate model that ends the run at the first rising clock edge where its ``SE`` is not 0. A pass therefore
shows that the port drive alone holds every scan enable at 0. The scan shift simulation keeps the plain models.

Results
-------

The netlists were taken from a build of both releases in which the rebuilt 1.0 layout matched its digest and the
ECO repeated the recorded changes::

    PASS layout_digest: build/flow/results/asap7/dpd_adapt/base/6_final.def and build/flow/results/asap7/dpd_adapt/base/6_final.gds match eco/eco1/release_1_0.digest (106968 components, 39354 nets, 243 GDS structures)
    eco1: 617 cells added, 551 removed, 13 resized, 1 moved; 1426 nets rerouted, 102 others rewired

They were copied to the flow's own paths in ``build/``, and each target was run with make's ``-o`` on the layout
that it would otherwise build (``-o build/flow/results/asap7/dpd_adapt/base/6_final.gds`` and
``-o build/flow/results/asap7/dpd_adapt/eco1/6_final.v``). Both passed::

    cell_models: 14 models end the run on a scan enable that is not 0
    8474 cycles judged, 0 unknown control outputs
    XCHECK PASS

    cell_models: 14 models end the run on a scan enable that is not 0
    8484 cycles judged, 0 unknown control outputs
    XCHECK PASS

.. list-table::
   :header-rows: 1

   * - Release
     - Routed netlist (SHA-256)
     - Cycles judged
     - Result
     - Time
   * - 1.0
     - ``789db8db51dd...``
     - 8,474
     - XCHECK PASS
     - 10.4 s (16.8 s on the first run), 0.9 GB
   * - 1.1
     - ``ec3b348df26a...``
     - 8,484
     - XCHECK PASS
     - 15.4 s, 1.4 GB

The times are wall times of the whole target on one thread, the cell models included. The synthesized netlist
of 1.0 took 4.3 s in ``make xcheck-netlist``.

Bad inputs
----------

Two damaged copies of the 1.0 routed netlist were run with ``make xcheck-routed-netlist``. Neither is kept.

With the ``D`` pin of ``u_axi_slave.write_valid`` moved to an undriven net, ``s_axi_bvalid`` stayed unknown after
reset and the run failed with exit code 2::

    ERROR cycle 19: s_axi_bvalid x
    ...
    160126 cycles judged, 160125 unknown control outputs
    XCHECK FAIL
    xcheck: build/planted/bvalid_x.v failed, see build/planted/xcheck_bvalid_x/routed.log

With the ``SE`` pin of the same flip-flop moved to an undriven net, the run ended at the first clock edge::

    FATAL: build/planted/xcheck_scan_enable_x/cells.v:4283: tb_xcheck.dut.u_axi_slave.write_valid$_DFFE_PP_: scan enable is z at a rising clock edge, not held at 0
    xcheck: build/planted/scan_enable_x.v failed, see build/planted/xcheck_scan_enable_x/routed.log

A missing netlist ends the target with ``xcheck: no routed netlist``.

Not run
-------

- The targets were not run after a layout build in the same build folder, so the step from the layouts to the
  check inside one make call is untested.
- The RTL and synthesized runs of ``make xcheck`` and ``make eco1-xcheck`` were not repeated. The generator
  writes the same models as before for them, which was compared on both netlists of 1.0.
- Neither target is part of ``make signoff`` or ``make check``.
