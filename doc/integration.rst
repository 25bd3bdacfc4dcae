Integration notes
=================

``sfb_bridge`` is one flat hard block of the payload processor, used twice
(nominal and redundant link). It is built in IHP SG13G2 and timed at the slow
corner (1.08 V, 125 C), with the fast corner for hold.

Outline and pins
----------------

The core is 2,148.0 by 1,345.7 um (1.6:1) and the die 2,168.6 by
1,368.4 um. The ten SRAMs stand in two stacks against the west and east
edges, each facing south into a channel of its own. Every wide interface leaves on the
south edge, on Metal2 at about 3 um pitch, west to east in the interface
hub's order: ``lrx_*``, ``s_axi_*``, ``ltx_*``, ``m_axi_*``, each in the
port order of the RTL and each bus least significant bit first. Clocks,
resets, ``test_mode``, ``scan_*`` and ``reg_*`` leave on the west edge, on
Metal3, below the west stack. Every port has a register next to its pin,
and each output is driven by a buffer.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``clk``
     - core clock, 140 MHz (7.142 ns), 25 MHz in shift
   * - ``reg_clk``
     - register port clock, 25 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - core reset, and ARESETn of both AXI4 ports
   * - ``reg_rst_n``
     - register port reset

``rst_n`` is the ARESETn of ``s_axi`` and ``m_axi``, so the fabric ports on
both interfaces must be reset with it. A core reset alone would otherwise cut
a burst in half. The clock tree is to be built with at most 3.0 ns of
insertion delay and 0.6 ns of skew, to balance with the interface hub.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Input and output delay, against the mean clock arrival
   * - ``lrx_*``, ``ltx_*``
     - 2.5 ns (the neighbour abuts the block)
   * - ``s_axi_*``, ``m_axi_*``
     - 3.6 ns, with 20 fF of load
   * - ``reg_*``
     - 18 ns on ``reg_clk``
   * - ``scan_in``, ``scan_out``
     - 10 ns in shift

Drivers are taken as ``sg13g2_buf_4`` on data inputs and ``sg13g2_buf_8`` on
the clocks, with 10 fF on every output unless stated.

Power
-----

The block's grid uses Metal1 rails, Metal5 straps over the SRAMs that join
their Metal4 supply pins, and TopMetal1 straps 2.2 um wide every 75.6 um,
which are the block's supply pins. TopMetal2 is left free over the whole
block for the processor's grid, which feeds the block where its straps cross
the TopMetal1 straps. The block's own static IR drop is held to 3% of the
supply per rail, measured from those crossings, with TopMetal2 straps
assumed horizontal, VDD and VSS alternating, at a pitch of 150 um for each
net. The processor's grid above TopMetal1 has its own budget, and the two
drops add.

Views
-----

The block is handed over with its GDS, netlist, LEF abstract, Liberty timing
model for each corner, SPEF and SDC, which ``make handoff`` writes from the
final database into ``build/handoff/``. Each timing model is written in a
session of its own corner, without the clock ports' driving cell or source
latency, which the processor's constraints supply. No database has been
signed off yet, so no release of these views has been made.
