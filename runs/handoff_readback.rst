Read-back of the hand-off views
===============================

``make handoff`` wrote the views of the routed layout of run ``signoff_first_full`` (die 229.824 x 177.660 um,
``6_final.def`` with sha256 ``452f1028faf3c52c...``), and ``make check-views`` read them back in clean OpenROAD
sessions. The read-back passed. At SS and FF every one of the 1,652 port values of the Liberty view lay within
the 2 ps tolerance of the routed netlist's, timed with the corner's SPEF and the functional constraints::

    PASS views read-back: 1652 port values at SS within 2.0 ps of the routed block (largest 1.17 ps)
    PASS views read-back: 1652 port values at FF within 2.0 ps of the routed block (largest 0.54 ps)
    PASS views read-back: LEF and Liberty at TT read and linked
    PASS views read-back of build/handoff

There are four values for each of 411 ports, the setup and hold of an input or the late and early
clock-to-output time of an output, each for a rising and a falling edge. The eight write data bits that no
register reads count once each, since they have no arc in the view and no connection in the netlist. Both
sides drive the pins ideally, as the views are written.

Parasitics
----------

The first views took their parasitics from the router's own extractor. That read-back also passed (1.17 ps at
SS, 0.53 ps at FF), because the Liberty view and the SPEF came from the same extraction. Timed with sign-off's
SPEF instead, the routed netlist's port values moved by up to 10.8 ps at SS (``s_axi_wready``, late) and 5.9 ps
at FF (``obs_bin[3]``, setup), so those views described a block slightly different from the one sign-off
judged. The final DEF is now extracted by OpenROAD with the kit's rules and via resistances, which gives a SPEF
equal to sign-off's apart from its date line, and the Liberty views, the constraints' reference register and
the SPEF files take it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Router's extraction
     - Open extraction
   * - SPEF equal to sign-off's
     - no, port values up to 10.8 ps apart
     - yes
   * - Largest difference, ideal pins, SS / FF (ps)
     - 1.17 / 0.53
     - 1.17 / 0.54
   * - Largest difference, BUFx2 drivers, SS / FF (ps, not judged)
     - 6.81 / 6.00
     - 8.70 / 7.49
   * - Reference register of the ``core_clk`` budgets
     - ``u_register_file.memory_word[20]``
     - ``g_lane[3].u_lane.operand_im[0]``

Input drivers
-------------

With the constraints' ``BUFx2_ASAP7_75t_R`` on every input the differences grow, and they are printed but not
judged. A Liberty pin has one lumped capacitance, so the driver sees the block's port net without its
resistance and is slower than in the routed netlist. The view then asks more setup and less hold than the
block needs, most at the south pins, whose nets run furthest::

    compare: driven  obs_*     hold       80     44.1..159.3       -7.53  obs_bin[3] hold_fall
    compare: driven  obs_*     setup      80    -81.9..38.7        +8.70  obs_bin[3] setup_fall
    compare: driven  tx_in_*   setup     264    -74.5..-7.7        +2.74  tx_in_valid[2] setup_fall
    compare: driven  s_axi_*   setup     130    -73.5..104.8       +2.98  s_axi_wdata[17] setup_fall

The hold side is optimistic by up to 7.5 ps, so *Hand-off views* (Using the views at the chip) asks the chip for
8 ps of hold margin at the inputs, or for flat timing. The clock port's driver moves the outputs'
clock-to-output by 6 ps at FF (``irq`` early, 202.6 ps ideal, 208.8 ps driven), so a view that counted it twice
would fail the 2 ps tolerance.

Bad views
---------

Each bad view was a copy of the good folder with one file changed, read back with ``make check-views
CHECK_VIEWS_DIR=<copy>``. Every run ended with ``FAIL views read-back`` and make's exit code 2.

.. list-table::
   :header-rows: 1

   * - Bad view
     - First lines of the failure
   * - ``dpd_adapt_FF.lib`` replaced by the SS view, renamed to ``dpd_adapt_FF``
     - ``fail: irq late_rise: Liberty 539.3 ps, routed block 301.2 ps, +238.2 ps``, 1,581 misses at FF
   * - ``dpd_adapt_SS.lib`` with every ``tx_out_data`` delay table raised by 3 ps
     - ``fail: tx_out_data[0] late_fall: Liberty 373.9 ps, routed block 370.1 ps, +3.7 ps``, 512 misses at SS
   * - ``dpd_adapt_func.sdc`` without the ``create_clock`` of ``axi_clk``
     - ``[WARNING STA-0351] clock 'axi_clk' not found. (252 times)`` and ``defines no clock axi_clk``
   * - ``dpd_adapt_func.sdc`` replaced by the source constraints, which source sign-off's helper
     - ``fail: dpd_adapt_func.sdc sources another file`` at SS, FF and TT
   * - ``dpd_adapt_FF.spef`` missing
     - ``FAIL views read-back: no view .../dpd_adapt_FF.spef``
   * - ``dpd_adapt.lef`` with the ``irq`` pin moved 1 um into the block
     - ``fail: LEF pin irq is not on the north edge`` at SS, FF and TT

The source constraints read without a warning on this machine, because sign-off's helper is installed here. Only
the check for a ``source`` command caught them. With the first version of the read-back the chip level stopped
on a Tcl error for that file, since its derates name a variable. Constraint commands now run one by one, and a
command that does not run is a miss.

A Liberty view written from the constraints with their ``set_driving_cell`` line came out byte for byte equal to
the one written without it, so the router's timing model leaves the drivers out. The line is still removed
before the views are written.

Not checked
-----------

The read-back does not open the GDS. Its memory cells were seen to be empty, and its outline to match the LEF
(229.824 x 177.660 um), in a separate look with KLayout. The TT view is read and linked but its timing is not
compared, the clock pins' insertion delay in the views is not compared with the routed trees, and the scan
shift mode has no Liberty view. The SDC files are checked to read, to source nothing and to define both clocks,
not to carry the source constraints' values. The bad views were tried on the views of the earlier layout only.

On the 53% outline
------------------

``make handoff`` was run again on the routed layout of the 53% outline (commit c398bb8's flow, the layout of run
``signoff_outline_53``), and the read-back passed in 3 minutes::

    PASS views read-back: 1652 port values at SS within 2.0 ps of the routed block (largest 1.69 ps)
    PASS views read-back: 1652 port values at FF within 2.0 ps of the routed block (largest 0.65 ps)
    PASS views read-back: LEF and Liberty at TT read and linked
    PASS views read-back of build/handoff

The LEF gives the new outline, 181.872 x 172.260 um, with 456 signal pins and the VDD and VSS straps on M7. With
the ``BUFx2_ASAP7_75t_R`` drivers the largest difference, not judged, is 9.04 ps at SS and 8.23 ps at FF.
