Regfile LEF for layout and sign-off
===================================

The kit's fakeregfile_128x64 LEF starts its M4 obstruction 0.1 um inside the pin edge, which let
the router short pin vias to the supply stripes (``floorplan_regfile_pins``). The floorplan script
used to extend the obstruction in the database, so the layout was made with a master that no LEF
file described, while sign-off's macros check asks for the LEF that the layout was made with.

``scripts/regfile_lef.py`` now writes ``build/macros/fakeregfile_128x64.lef`` at build time
(``make macros``), a copy of the kit's LEF whose M4 obstruction starts at x = 0. It refuses a LEF
whose obstruction already starts at the pin edge, and checks that all 212 pin sections come through
unchanged. The flow reads the copy through ADDITIONAL_LEFS, and ``signoff/dpd_adapt.toml`` names it
under the regfile's ``[[macro]]``. The floorplan script no longer edits the master.

Sign-off's macros check passed on the routed layout with either LEF named. The DEF that it reads
carries no macro geometry of its own.

.. list-table::
   :header-rows: 1

   * - LEF named for sign-off
     - macros
     - routing
   * - the copy
     - 15 of 15 passed
     - 6 of 6 passed
   * - the kit's
     - 15 of 15 passed
     - not run

The copy stays named, since it is the LEF that the layout was made with, and the routing check
then holds the wires to the larger obstruction. Sign-off's drc and lvs decks, which read the GDS,
were not run on it.
