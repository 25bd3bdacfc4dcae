Global route on the first floorplan
===================================

The flow was carried past placement on an RTL between commits f3d32f6 and
9061bec, which differs from 9061bec only in the transmit engine's link
rules. Scan stitching gave eight chains of 954 or 955 flip-flops with two
lockup latches where a chain leaves ``reg_clk``. The clock tree met its
targets at placement parasitics, after repair of setup at the slow corner and
hold at the fast corner:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion delay (ns)
     - Skew (ns)
   * - ``clk``
     - slow
     - 2.133 to 2.695
     - 0.562
   * - ``clk``
     - fast
     - 1.121 to 1.528
     - 0.407
   * - ``reg_clk``
     - slow
     - 0.516 to 0.602
     - 0.085
   * - ``reg_clk``
     - fast
     - 0.226 to 0.285
     - 0.059

Setup slack after the tree was +0.023 ns and hold slack +0.050 ns, with 451
hold buffers. Global routing then failed::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          186951         88555           47.37%             1 /  2 / 684
   Metal3          324307        161682           49.85%             3 /  1 / 208
   Metal4          460727         91124           19.78%             1 /  3 / 1806
   Metal5          570287        100978           17.71%             3 /  1 / 312
   Total          1542272        442339           28.68%             8 /  7 / 3010
   [ERROR GRT-0116] Global routing finished with congestion.

Usage is low overall, so the overflow is local. It sits in the channel
between ``u_rxb_data_lo`` (MX) and ``u_rxb_data_hi`` (R0), whose two macros
face each other there. About 393 nets must leave that channel, and its only
exit is its 63 um mouth on the east side, which holds about 190 tracks on
the layers the SRAMs leave free. The router sends the rest upright through
the SRAMs on Metal4, where the macros leave no track. A trial with 110 um
channels between facing pairs lowered the overflow to 745, still across the
RX flag and RX data SRAMs.

The facing-pair stack of the floorplan therefore cannot carry the receive
buffer's 80 read and write bits plus addresses and enables through one
channel mouth. The next floorplan must give the receive and transmit
buffers pins that face the south band or a wider mouth, for example by
placing the buffer SRAMs lowest in each stack with their pins south and the
reorder and retry SRAMs in the pair above. This changes the plan's floorplan
and goes through review first. Detailed routing, GDS and every routed check
wait for it.
