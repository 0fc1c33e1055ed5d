Port buffers
============

Sign-off wants a buffer or an inverter between every port that switches and the logic. The first
routed layout failed the electrical check on 13 scan_out ports. Scan stitching joins the last
flip-flop of each chain to its port, and where the port was tied low in the netlist there was no
buffer to join behind::

    FAIL  electrical   12 of 13 items passed, 82 s
            fail port_buffers: 13 ports meet logic with no buffer or pad between: scan_out[0], ...

The clock tree hook now gives every port that meets anything but a single buffer or inverter a
BUFx2 of its own. The next layout failed on one input, s_axi_wdata[26], whose only load after
placement was an AO32 gate, so the same step now covers inputs too. On the layout of
``route_first_layout`` it buffered 32 ports: 14 scan_out, 16 scan_in, scan_en and
s_axi_wdata[26].

.. list-table::
   :header-rows: 1

   * - Layout
     - Ports without a buffer
     - Electrical check
   * - no port step
     - 13 (scan_out)
     - fail
   * - outputs buffered
     - 1 (s_axi_wdata[26])
     - fail
   * - inputs and outputs buffered
     - 0
     - 13 of 13 passed

The first row is from a trial layout of the placement before the current one. Between the last two
layouts sign-off's setup slack at SS moved from +17.3 to +21.2 ps and its hold slack at FF from
+13.3 to +12.7 ps. The placement stage, where the ports lose their buffers, was not changed.
