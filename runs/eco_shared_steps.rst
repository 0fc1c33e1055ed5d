One copy of the ECO change steps
================================

Two steps of the routed ECOs were written out in more than one script. The search for the nets to route again
after a repair stood in the timing ECO (``flow/eco.tcl``) and in ``route_touched`` of the ECO of 1.1. The sort of
the cells into added, removed, resized and moved ones, with the changes file and its two summary lines, stood in
the ECO of 1.1 and in the data step of 1.2 and 2.1, and the sort of the cells alone stood in the spare ECO of 1.3.
Commit d634e6a moves them to ``flow/eco_changes.tcl`` as ``touched_nets``, ``sort_cells`` and ``write_changes``,
together with ``fill_master``, of which the ECO of 1.1 and ``eco/eco2/common.tcl`` each had a copy. Every script
that calls them sources the file, and the file is hashed among the inputs of each stage that runs such a script.
The Makefile lists it with the route scripts, so the placement hash of 1.0 and 2.0 leaves it out.

.. list-table::
   :header-rows: 1

   * - Script
     - Lines before
     - Lines after
   * - ``flow/eco.tcl``
     - 228
     - 203
   * - ``eco/eco1/eco.tcl``
     - 634
     - 558
   * - ``eco/eco2/data.tcl``
     - 571
     - 531
   * - ``eco/eco2/common.tcl``
     - 339
     - 330
   * - ``eco/eco3/spares.tcl``
     - 293
     - 270
   * - ``flow/eco_changes.tcl``
     - none
     - 100

Rebuild
-------

The build folder held the layouts of an earlier commit, so make redid 1.0 and 2.0 from synthesis and every ECO
after them. The rebuild ran in the work tree at a6fef50 with the change, on 4 threads, in three make calls:

.. list-table::
   :header-rows: 1

   * - Call
     - Stages run
     - Time
   * - ``make THREADS=4 eco4-release-compare``
     - 1.0 from synthesis to GDS with its timing ECO, the ECOs of 1.1, 1.2 (clock and data steps), 1.3 and 1.4,
       and the finishing of each
     - 14 min 20 s
   * - ``make THREADS=4 r2-route``
     - 2.0 from synthesis to GDS with its timing ECO
     - 2 min 5 s
   * - ``make THREADS=4 r21-release-compare``
     - the start and data steps of 2.1 and their finishing
     - 5 min 8 s

The run started at 06:38:23 and ended at 06:59:56, 21 minutes 33 seconds in all. Three commits for release 3.0
(24217a7, c05c8eb and 637fe06) landed in the checkout while 2.1 was rebuilt, after its make had read the rules.
They change documents, the settings of the own checks and the SLVT check. Of these, only the settings of the own
checks feed a layout stage, through the leakage table of 2.1, and that table was written at 06:55:23, before they
landed.

Every rebuilt layout matched its committed digest::

    PASS layout_digest: ... base/6_final.def ... match eco/eco1/release_1_0.digest (106968 components, 39354 nets, 243 GDS structures)
    PASS layout_digest: ... eco1/6_final.def ... match eco/eco2/release_1_1.digest (106832 components, 39420 nets, 246 GDS structures)
    PASS layout_digest: ... eco2/6_final.def ... match eco/eco3/release_1_2.digest (107699 components, 39326 nets, 241 GDS structures)
    PASS layout_digest: ... eco3/6_final.def ... match eco/eco4/release_1_3.digest (108340 components, 39430 nets, 242 GDS structures)
    PASS layout_digest: ... eco4/6_final.def ... match eco/eco4/release_1_4.digest (108340 components, 39443 nets, 242 GDS structures)
    PASS layout_digest: ... release2/.../base/6_final.def ... match release2/release_2_0.digest (110768 components, 40884 nets, 270 GDS structures)
    PASS layout_digest: ... release2/.../eco1/6_final.def ... match release21/release_2_1.digest (111522 components, 40860 nets, 269 GDS structures)

Log lines and changes files
---------------------------

Before the rebuild, the logs and changes files of the earlier build were copied aside. Every line that the
ECOs of 1.1 to 1.4 and 2.1 print under their own prefix is the same in both builds, and the changes files of 1.1
(2,710 lines), 1.2 (10,708 lines) and 2.1 are equal byte for byte. The summary lines that ``write_changes`` and
the spare ECO now print read::

    eco1: 617 cells added, 551 removed, 13 resized, 1 moved; 1426 nets rerouted, 102 others rewired
    eco2: 0 cells added, 94 removed, 7064 resized, 0 moved; 2996 nets rerouted, 554 others rewired
    eco3: 832 cells added, 0 removed, 0 resized, 0 moved; 104 nets routed new, 36 rerouted
    eco21: 1 cells added, 25 removed, 11636 resized, 0 moved; 3108 nets rerouted, 326 others rewired

The earlier build had no changes file of 1.3, so only its log lines were compared.

What this run does not show
---------------------------

The timing ECO of 1.0 and of 2.0 ends with ``eco: nothing to fix; no cell, net or wire changed`` before its
search for touched nets, so no release runs ``touched_nets`` from ``flow/eco.tcl``. The rebuild shows only that
the script still sources and runs there. The procedure itself runs in the ECO of 1.1. Outside the repository,
the old and the new code of the search and the sort were also run in the Tcl shell on a made-up database of 300
cells and 200 nets, and they gave the same nets in the same order and the same changes file.

The data steps of 1.2 and 2.1 route their changes with ``place_and_route`` of ``eco/eco2/common.tcl``, which
has a search of its own and stays there. It differs from ``touched_nets``: a cell that only changed its
threshold voltage keeps its pins, so its nets keep their wires, and the search counts the cells whose pins
changed.
