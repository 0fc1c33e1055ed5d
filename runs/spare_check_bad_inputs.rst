Spare-cell check on bad inputs
==============================

The spare-cell check (``scripts/check_spares.py``) reads the routed DEF of release 1.3 and judges the spare
clusters that its placement ECO adds. The routed 1.3 layout did not exist when the check was written, so it was
run on copies of the routed 1.2 layout (``6_final.def`` of ``dpd_adapt_eco2``, sha256 ``709d1c25b848b53e...``)
into which ``tests/spare_check/make_spare_def.py`` packs spare clusters. The helper lays cluster targets on a
checkerboard of 18 um, adds one at the worst site until every row site is within 19 um of a cluster, and packs
each cluster's 14 gates, scan flip-flop and two tie cells into the nearest fill. It then writes one good copy and
one copy for each damage, all from the same clusters, and ``tests/spare_check/run.sh`` runs the check on each.
The copies stay in the build folder and are not kept.

The whole run took 81 s: about 45 s for the helper to write the eight copies, and 5 to 7 s for each check.

Good case
---------

On the good copy the check passed::

    spares: 88 clusters (88 complete), 1144 gates, 88 flip-flops, 176 tie cells
    spares: gates 3.82% of the design's 29920 logic cells, flip-flops 1.63% of its 5385 flip-flops
    spares: flip-flop D, SI and SE tied in 88 of 88 clusters
    skip dont_touch: a DEF does not hold it, the ECO checks it in the database
    coverage: 1158409 sites, 88 complete clusters, limit 20 um
    coverage: worst site (104.139 125.145) um, 18.93 um from c36; mean 9.12 um
    PASS spares: 88 clusters, 1144 gates, 88 flip-flops, worst site 18.93 um from a cluster (5 s)

These clusters are a test arrangement and not a proposal for the ECO. Some are spread over several rows, and up to
34 um wide where the fill near the target was short.

Failures
--------

Each damage is made in cluster c44. Every copy ended with exit code 1.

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
     - ``tie_nets: net spare_c00_tie_gates of spare_c00_tie_gates also holds spare_c44_nand2/B`` and
       ``inputs_tied: spare_c44_nand2/B is on net spare_c00_tie_gates, which no tie of c44 drives``
   * - ``off_row``
     - ``spare_c44_buf`` moved up by half a row
     - ``placement: spare_c44_buf at (2.430 155.385) is on no row site``
   * - ``truncated``
     - the good copy cut off after 20 MB
     - ``FAIL spares: cannot read the layout: ...truncated.def: no END NETS``

Three more inputs were run outside the script. The 1.2 layout itself, without spares, failed with ``clusters: no spare cell in
the DEF`` and ``coverage: no complete cluster``. A DEF that does not exist failed with ``cannot read``. The good
copy read without the regfile's LEF failed with ``masters: fakeregfile_128x64 is in no LEF``.

Not checked
-----------

The check does not see ``dont_touch``, which a DEF does not hold, and says so in its output. Overlaps and the
legality of the whole placement are left to the sign-off placement check. The check reads only the DEF, not the
Verilog netlist written beside it. The real 1.3 layout has not been run yet.
