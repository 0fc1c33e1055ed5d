Comparison of the block's LEF abstracts
=======================================

A functional ECO must leave the block's abstract as the chip knows it. ``scripts/compare_lef.py OLD.lef
NEW.lef`` reads two LEF abstracts of ``dpd_adapt`` and prints a PASS or FAIL line for each item below, with a
``fail:`` line for each difference, and a summary line at the end. It exits with 1 when an item differs and
with 2 when a file is missing or empty, holds other than one macro or a macro without pins, or has a statement
that the script does not read.

.. list-table::
   :header-rows: 1

   * - Item
     - What must agree
   * - ``header``
     - VERSION, BUSBITCHARS, DIVIDERCHAR and the UNITS statements
   * - ``outline``
     - macro name, SIZE, ORIGIN (0 0 where it is not given), CLASS, FOREIGN and any SYMMETRY, SITE, SOURCE, EEQ
       or PROPERTY
   * - ``pin names``
     - the set of pins
   * - ``pin direction``, ``pin use``
     - DIRECTION, and USE with SHAPE, of every pin
   * - ``pin shapes``
     - every port shape of every pin, with its layer, mask and exact coordinates
   * - ``pin order north``, ``south``, ``east``, ``west``
     - the pins along each edge, sorted by the centre of each shape that touches that side of the outline
   * - ``pins off the edges``
     - the pins that touch no side
   * - ``pin layers``, ``obstruction layers``
     - the layers that pins and obstructions use
   * - ``obstruction shapes``
     - every OBS shape

A shape belongs to every side that it touches, so the VDD and VSS straps, which run the full height, take
places on the north and the south edge between the signal pins. Coordinates are compared as exact decimals,
with no tolerance.

Trials
------

The reference is the abstract of release 1.0, ``build/handoff/dpd_adapt.lef`` (sha256
``03cbffcd633996a9fb70...``), which ``make handoff`` writes into ``build/views/6_final/`` and copies. It is the
same file, byte for byte, as the hand-off LEF of the release run. Compared with a copy of itself, all 14 items
passed, of which these lines are a part::

    PASS outline: MACRO dpd_adapt, CLASS BLOCK, FOREIGN dpd_adapt 0 0, SIZE 181.872 BY 172.26, ORIGIN 0 0 (not given)
    PASS pin shapes: 654 port shapes of 458 pins agree
    PASS pin order north: 154 pins at 218 places in the same order, VSS to VDD
    PASS pin order south: 42 pins at 106 places in the same order, VSS to VDD
    PASS pin order east: 132 pins at 132 places in the same order, tx_out_data[0] to tx_out_valid[3]
    PASS pin order west: 132 pins at 132 places in the same order, tx_in_data[0] to tx_in_valid[3]
    PASS pin layers: M4 M5 M6 M7
    PASS obstruction layers: LVTN LVTP M1 M2 M3 M4 M5 M6 M7 RVTN RVTP SLVTN SLVTP
    PASS compare_lef: build/hB/copy.lef matches build/handoff/dpd_adapt.lef in all 14 items

Altered copies failed as follows.

.. list-table::
   :header-rows: 1

   * - Copy
     - Items that failed
     - Exit code
   * - ``axi_clk`` moved by one M5 track (48 nm) east along the north edge
     - ``pin shapes``
     - 1
   * - ``irq`` renamed ``irq_out``
     - ``pin names``, ``pin order north``
     - 1
   * - the shapes of ``axi_clk`` and ``core_clk`` swapped
     - ``pin shapes``, ``pin order north``
     - 1
   * - an ANTENNAGATEAREA statement added to ``axi_clk``
     - none, the file is refused (``cannot read ANTENNAGATEAREA``)
     - 2
   * - the file cut after 40,000 bytes
     - none, the file is refused (``file ends early``)
     - 2
   * - an empty file, and a file that does not exist
     - none, the file is refused
     - 2

The moved pin and the renamed pin printed::

    fail: pin shapes: axi_clk has M5 RECT 98.592 172.176 98.616 172.26 in OLD, M5 RECT 98.64 172.176 98.664 172.26 in NEW
    FAIL pin shapes: 1 pin with changed port shapes
    FAIL compare_lef: build/hB/moved_pin.lef differs from build/handoff/dpd_adapt.lef in 1 of 14 items

    fail: pin names: irq only in OLD
    fail: pin names: irq_out only in NEW
    FAIL pin names: 2 pins in one file only
    fail: pin order north: 218 places in OLD, 218 in NEW, first difference at place 216: irq in OLD, irq_out in NEW
    FAIL pin order north: the order along the north edge differs
    FAIL compare_lef: build/hB/renamed_pin.lef differs from build/handoff/dpd_adapt.lef in 2 of 14 items

A pin moved along its edge without passing a neighbour keeps the order, so only its shape fails.

Release 1.1 against release 1.0
-------------------------------

``make handoff`` writes the views of both releases and then compares the abstracts (``make check-lef``). In the
work tree at commit 85e4037, the abstract written from the ECO's final database matched release 1.0's in every
item, so the chip's top can take 1.1 in place of 1.0 without a change::

    PASS outline: MACRO dpd_adapt, CLASS BLOCK, FOREIGN dpd_adapt 0 0, SIZE 181.872 BY 172.26, ORIGIN 0 0 (not given)
    PASS pin names: the same 458 pins
    PASS pin shapes: 654 port shapes of 458 pins agree
    PASS pin order north: 154 pins at 218 places in the same order, VSS to VDD
    PASS pin order south: 42 pins at 106 places in the same order, VSS to VDD
    PASS pin order east: 132 pins at 132 places in the same order, tx_out_data[0] to tx_out_valid[3]
    PASS pin order west: 132 pins at 132 places in the same order, tx_in_data[0] to tx_in_valid[3]
    PASS pin layers: M4 M5 M6 M7
    PASS obstruction layers: LVTN LVTP M1 M2 M3 M4 M5 M6 M7 RVTN RVTP SLVTN SLVTP
    PASS obstruction shapes: 13 shapes agree
    PASS compare_lef: build/eco1/handoff/dpd_adapt.lef matches build/handoff/dpd_adapt.lef in all 14 items

Both abstracts were read back as the views of each release are (``PASS views read-back of build/handoff`` and
``PASS views read-back of build/eco1/handoff``).

Limits
------

The script reads the statements that the block's abstract uses and a few more (POLYGON, MASK, SYMMETRY, SITE,
PROPERTY). Antenna data, VIA shapes in ports, PORT CLASS and library-level definitions are refused rather than
compared, so an abstract that carries them needs the script extended first.
