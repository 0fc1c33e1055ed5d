Spare-cell check on bad inputs
==============================

The spare-cell check (``scripts/check_spares.py``) reads the routed DEF of release 1.3 and judges the spare
clusters that its placement ECO adds. It ends with two verdicts, ``spare_cells`` for the clusters, ties,
connections and placement, and ``spare_coverage`` for the distance of every row site from a cluster, so that
the listed coverage miss of 1.3 cannot hide another fault. The bad inputs are copies of the routed 1.2 layout
(``6_final.def`` of ``dpd_adapt_eco2``) into which ``tests/spare_check/make_spare_def.py`` packs spare clusters
(``make check-spares-bad-inputs``). The script lays cluster targets on a
checkerboard of 18 um, adds one at the worst site until every row site is within 19 um of a cluster, and packs
each cluster's 14 gates, scan flip-flop and two tie cells into the nearest fill. It then writes one good copy and
one copy for each damage, all from the same clusters, and ``tests/spare_check/run.sh`` runs the check on each.
The copies stay in the build folder and are not kept.

The whole run takes about 80 s: about 45 s to write the eight copies, and 5 to 7 s for each check.

Good case
---------

On the good copy both verdicts passed::

    spare_check: good (ok, exit 0): PASS spare_cells: 88 complete clusters, 1144 gates, 88 flip-flops, inputs
    tied, outputs unloaded, none on a scan chain (6 s) PASS spare_coverage: worst site 18.93 um from a cluster
    (at most 20 um)

These clusters are a test arrangement and not a proposal for the ECO. Some are spread over several rows, and up to
34 um wide where the fill near the target was short.

Failures
--------

Each damage is made in cluster c44. Every copy ended with exit code 1, with ``FAIL spare_cells`` naming the
checks below, or ``FAIL spare_coverage`` for the coverage cases.

.. list-table::
   :header-rows: 1

   * - Case
     - Damage
     - Failure lines
   * - ``input_open``
     - input B of ``spare_c44_nand2`` taken off its tie net
     - ``inputs_tied: spare_c44_nand2/B is on no net``
   * - ``output_loaded``
     - output Y of ``spare_c44_inv`` joined to input A of the design cell ``_34476_``
     - ``outputs_unloaded: spare_c44_inv/Y drives net spare_c44_inv_y with _34476_/A`` and
       ``scan_chain: spare_c44_inv/Y shares net spare_c44_inv_y with _34476_/A``
   * - ``flop_on_chain``
     - ``spare_c44_flop`` put into a scan chain between ``u_axi_slave.write_code[0]`` and ``[1]``
     - ``inputs_tied: spare_c44_flop/SI is on net _00001_, which no tie of c44 drives``,
       the same net under ``scan_chain``, its QN under ``outputs_unloaded`` and ``scan_chain``, and
       ``scan_chain: 1 spare flip-flops with D, SI or SE untied``
   * - ``missing_kind``
     - ``spare_c44_xor2`` removed
     - ``clusters: c44 has no xor2``, and ``coverage: 6288 sites farther than 20 um from a complete cluster,
       worst 33.78 um at (2.187 168.885)``, because an incomplete cluster does not count for coverage
   * - ``hole``
     - cluster c44 removed
     - ``coverage: 6288 sites farther than 20 um from a complete cluster, worst 33.78 um at (2.187 168.885)``
   * - ``other_tie``
     - input B of ``spare_c44_nand2`` moved to the gate tie net of c00
     - ``tie_nets: net spare_c00_tie_gates_net of spare_c00_tie_gates also holds spare_c44_nand2/B`` and
       ``inputs_tied: spare_c44_nand2/B is on net spare_c00_tie_gates_net, which no tie of c44 drives``
   * - ``off_row``
     - ``spare_c44_buf`` moved up by half a row
     - ``placement: spare_c44_buf at (2.430 155.385) is on no row site``
   * - ``truncated``
     - the good copy cut off after 20 MB
     - ``FAIL spares: cannot read the layout: ...truncated.def: no END NETS``

Three more inputs were run outside the script. The 1.2 layout itself, without spares, failed with ``clusters: no spare cell in
the DEF`` and ``coverage: no complete cluster``. A DEF that does not exist failed with ``cannot read``. The good
copy read without the regfile's LEF failed with ``masters: fakeregfile_128x64 is in no LEF``.

The release 1.3 layout
----------------------

On the routed 1.3 layout (``make check-spares``, run ``signoff_eco3``) the cells passed and the coverage failed
at one column of sites only, which ``signoff/pending`` lists as ``spare_coverage``::

    spares: 52 clusters (52 complete), 676 gates, 52 flip-flops, 104 tie cells
    spares: gates 2.26% of the design's 29920 logic cells, flip-flops 0.97% of its 5385 flip-flops
    coverage: worst site (65.259 84.915) um, 38.21 um from c21; mean 10.03 um
    coverage: the far sites lie in x 65.097 to 65.421 um, y 2.295 to 169.965 um
    coverage: worst site outside that box 19.47 um
    PASS spare_cells: 52 complete clusters, 676 gates, 52 flip-flops, inputs tied, outputs unloaded, none on a scan chain (6 s)
    FAIL spare_coverage: worst site 38.21 um from a cluster (at most 20 um)

Release 1.4: used spares
------------------------

From release 1.4 the check and the scan trace take the spares that a metal-only change uses from its spare map.
``make eco4-check-spares-bad-inputs`` runs the check on the 1.4 layout with two wrong maps, and it failed on both
(work tree, 2026-12-24):

.. code-block:: text

    bad input none_used: FAIL spare_cells: inputs_tied (33), outputs_unloaded (13), scan_chain (25) (3 s)
    bad input wrong_used: FAIL spare_cells: inputs_tied (33), outputs_unloaded (13), scan_chain (25) (2 s)

``none_used`` marks no spare as used, and ``wrong_used`` marks the free spares of clusters c41 and c42 used in place
of the ones that 1.4 uses. The scan trace of the routed 1.4 netlist with the spare pattern but without the list of
used flip-flops failed as well, on both flip-flops (``spare spare_c41_flop is on chain 5``, ``spare
spare_c41_flop: SE follows scan_en``, and the same for ``spare_c42_flop``). With the committed map, both pass
(``runs/eco4_metal_only.rst``).

Not checked
-----------

The check does not see ``dont_touch``, which a DEF does not hold, and says so in its output. The ECO checks it in
its database instead. Overlaps and the legality of the whole placement are left to the sign-off placement check.
The check reads only the DEF, not the Verilog netlist written beside it.
