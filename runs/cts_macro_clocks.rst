Macro clocks
============

Each memory's clock leads the registers that feed it by 40 ps at the fast corner, for the 55 ps of
hold at its inputs, and has a clock buffer of its own on the ungated core_clk tree. The tree builder
would put the memories on a tree of their own, so the clock tree hook takes their clock pins off
before the tree is built and hangs them on it afterwards. The registers that feed a memory are
found by tracing its input pins back through up to eight levels of logic.

A buffer of the memory's own beside the driver of a tree net did not serve. The regfiles have two
clock pins of 25 fF each, and that load at the end of 23 um of wire took 32 ps more::

    pb/Y                         (core_clk ^) r 87.77:102.72
    u_bin.u_energy.u_macro/wclk  (core_clk ^) r 117.95:136.08

With the buffer beside the pins instead and the tree net's wire run out to it, the wires on the
level-one nets slowed every register by 12 ps at the fast corner (mean 122.9 ps to 134.5 ps).

The hook now tries the ungated tree nets that clock registers, latest first. From beside a net's
driver it runs BUFx16f repeaters every 80 um along an L that keeps them off the macros, to the
memory's own buffer beside its pins, and keeps the first net that does not bring the clock more
than 5 ps late. Buffers go in front of the pins while the clock is more than 5 ps early, each step
taking the size that comes nearest. Within 25 um of a driver a single buffer beside the pins is
tried first. The seven memories took 18 buffers.

.. list-table:: Lead over the registers that feed each memory, in ps (``make route``, ``route_first_layout``)
   :header-rows: 1

   * - Memory
     - Buffers
     - After the tree, FF
     - After the tree, SS
     - Routed, FF
     - Routed, SS
     - Routed hold at its inputs, FF
   * - REF
     - 4
     - 35.3
     - 43.6
     - 33.0
     - 39.6
     - +31.0
   * - OBS
     - 3
     - 38.0
     - 69.6
     - 38.7
     - 69.2
     - +30.8
   * - RES
     - 2
     - 39.2
     - 62.8
     - 38.6
     - 60.8
     - +32.2
   * - TABLE
     - 2
     - 41.0
     - 54.6
     - 37.1
     - 49.1
     - +33.2
   * - BIN_XRE
     - 2
     - 40.5
     - 68.5
     - 38.5
     - 64.2
     - +34.2
   * - BIN_XIM
     - 2
     - 42.1
     - 71.3
     - 39.4
     - 66.1
     - +32.9
   * - BIN_EN
     - 3
     - 39.1
     - 70.6
     - 39.1
     - 68.1
     - +30.4

The routed figures come from the flow's own extraction. The hold slack at the inputs is about
15 ps above what a 40 ps lead gives with the flip-flops' own delay alone. The repairs put no buffer
on a memory's input net, and the rest of the difference was not traced. REF hangs nearest the
clock root, through four buffers, and its lead grows least from FF to SS. The lead was not
measured at TT, and sign-off reports no lead of its own.
