Digest of the release 1.0 layout
================================

Release 1.1 is made by a script on the routed database of release 1.0, which ``make`` rebuilds from commit
14c529d. Before the script changes anything, the rebuilt layout must be the released one.
``scripts/layout_digest.py`` writes a digest of a routed layout, and ``eco/eco1/release_1_0.digest`` holds the
digest of release 1.0, written from the work tree's ``6_final.def`` and ``6_final.gds``. ``layout_digest.py
compare DIGEST DEF GDS`` recomputes every item and prints one PASS or FAIL line. It exits with 1 when an item
differs and with 2 when a file, a DEF section or a GDSII record cannot be read. A comparison takes about 7 s.

Contents of the digest
----------------------

Each item is a sha256 and a count. The DEF is hashed line by line, each line as its words joined by single
spaces. A section's count must equal the number of its entries, or the DEF is refused.

.. list-table::
   :header-rows: 1

   * - Item
     - What is hashed
     - Release 1.0
   * - ``components``
     - the COMPONENTS section, with every placement and orientation
     - 106,968 components
   * - ``pins``
     - the PINS section, with the pin shapes and their placement
     - 458 pins
   * - ``specialnets``
     - the SPECIALNETS section, the power grid of VDD and VSS with its stripes, rails and vias
     - 2 nets
   * - ``nets``
     - the NETS section with all routing
     - 39,354 nets
   * - ``def_rest``
     - every other line up to END DESIGN: VERSION, units, DIEAREA, ROW, TRACKS, GCELLGRID, VIAS,
       NONDEFAULTRULES and BLOCKAGES
     - 3,065 lines
   * - ``gds``
     - every GDSII record, with the 24 date bytes of BGNLIB and of each BGNSTR set to zero
     - 243 structures, 5,816,715 records

The power grid is part of the layout, so SPECIALNETS is in the digest. Left out are the DEF's comment lines,
blank lines and the width of the white space, because the writer's first line names its own version and
source stamp, which are not layout. In the GDS the modification and access dates and any zero padding after
ENDLIB are left out, since every build writes new dates. Every GDSII record is parsed, and a record of an
unknown or unused type, a wrong data type or a bad length stops the comparison.

The digest does not read the routed database (``6_final.odb``), which only the router reads. A DEF that the
router wrote from that database (``read_db``, then ``write_def``) differed from ``6_final.def`` only in its
comment line and matched the digest::

    PASS layout_digest: build/hB/start_from_odb.def and build/flow/results/asap7/dpd_adapt/base/6_final.gds match eco/eco1/release_1_0.digest (106968 components, 39354 nets, 243 GDS structures)

Three builds of release 1.0
---------------------------

The digest was compared with three builds of commit 14c529d: the work tree's build and two builds of clean
checkouts of the release, one of them the build of run ``release_1_0``. All three passed.

.. list-table::
   :header-rows: 1

   * - Build
     - ``6_final.def`` sha256
     - ``6_final.gds`` sha256
     - Digest
   * - work tree
     - ``f2590a5567b3715e...``
     - ``23d37aa02f5f3546...``
     - PASS
   * - clean checkout, run ``release_1_0``
     - ``f2590a5567b3715e...``
     - ``1a6b1eadb21305ee...``
     - PASS
   * - second clean checkout
     - ``f2590a5567b3715e...``
     - ``a89c14fc483e69dc...``
     - PASS

The three DEF files are the same byte for byte. The three GDS files have the same size (52,988,228 bytes) and
the same 5,816,715 records, each of the same type and length. A record-level comparison found only the
BGNLIB record and the 243 BGNSTR records different, and those records hold nothing but their dates, which are
the times at which each build wrote the file. Between the work tree's build and either clean build 1,464
bytes differ, all of them inside those dates.

Bad starts
----------

Each altered copy was compared with the committed digest, and none of the copies is kept. The comparison failed
on every one, and named the item that had changed.

.. list-table::
   :header-rows: 1

   * - Altered copy
     - Item named
     - Exit code
   * - DEF with ``_34476_`` (``INVx1_ASAP7_75t_R``) moved by one site, x from 133272 to 133326
     - ``components``
     - 1
   * - DEF with one M3 segment of net ``_00001_`` shortened by 36 nm, y from 167517 to 167553
     - ``nets``
     - 1
   * - DEF with ``_34476_`` removed and the COMPONENTS count lowered to match
     - ``components``, 106968 entries in the digest and 106967 now
     - 1
   * - GDS with one M7 strap of the top cell (layer 70) moved 54 nm east
     - ``gds``
     - 1
   * - DEF without its NETS section
     - ``no NETS section``
     - 2
   * - DEF cut at 30 MB
     - ``NETS never ends``
     - 2
   * - GDS with one record's type byte set to the unused type 0x18
     - ``unknown record type 0x18 at byte 26334990``
     - 2
   * - GDS that does not exist
     - ``no file build/hB/none.gds``
     - 2

The moved component, the changed wire and the moved shape printed::

    FAIL layout_digest: build/hB/moved_component.def and build/flow/results/asap7/dpd_adapt/base/6_final.gds differ from eco/eco1/release_1_0.digest in components (other content, 106968 entries as in the digest)
    FAIL layout_digest: build/hB/changed_wire.def and build/flow/results/asap7/dpd_adapt/base/6_final.gds differ from eco/eco1/release_1_0.digest in nets (other content, 39354 entries as in the digest)
    FAIL layout_digest: build/flow/results/asap7/dpd_adapt/base/6_final.def and build/hB/moved_shape.gds differ from eco/eco1/release_1_0.digest in gds (other content, 243 structures as in the digest)

Later rebuilds
--------------

Every build of the ECO compares its start first (``make eco1-start``). Two later rebuilds from an empty flow
folder, at 8 threads as every build here, matched too: the work tree's, after a fresh checkout left the memory
views older than their scripts, and the clean checkout of ``release_1_1``. So at a pinned thread count the
flow's rebuilds are exact, and nothing had to be explained::

    PASS layout_digest: build/flow/results/asap7/dpd_adapt/base/6_final.def and build/flow/results/asap7/dpd_adapt/base/6_final.gds match eco/eco1/release_1_0.digest (106968 components, 39354 nets, 243 GDS structures)

Limits
------

The DEF is hashed as text and the GDS as bytes, so the same layout written by another writer, with other
number formats or another order of entries or records, fails the comparison. That error is on the safe side.
The digest says that a layout differs, not where inside an item it differs. To find the change, compare the
two DEF files section by section. The digest does not cover the SPEF, the netlist or the constraints.
