One channel for each SRAM
=========================

Global routing of the first floorplan overflowed by 3,010 in run *Global
route on the first floorplan*, within and around the stacks of facing SRAM
pairs. That run's congested database was read gcell by gcell, and the flow
was run again on the RTL of commit 3d8ee8e, which is that of 9061bec.

Cause
-----

The global router blocks every signal layer over an SRAM. Metal2 to Metal4
carry the macro's obstructions, which the router merges into one box per
layer, so Metal4 is closed over the whole macro although its LEF leaves
tracks between the supply stripes. Metal5 has no obstruction in the LEF and
only the 1.6 um straps every 20 um of the memory grid, yet the router counts
all of its 17 or 18 tracks per gcell as blocked. With TopMetal1 allowed as
a signal layer, which it is not here, the same gcells lose 8 of 18 Metal5
tracks instead, so the block follows from Metal5 being the top signal layer.
A gcell inside ``u_rxb_data_lo``, with every net but one removed::

   Metal2 15/15  Metal3 18/18  Metal4 15/15  Metal5 18/18    (capacity/blocked)

No net can therefore cross an SRAM, and the channel between a facing pair
(MX below, R0 above) is a pocket with one open end, on the centre side. The
channel between ``u_rxb_data_lo`` and ``u_rxb_data_hi`` held the 172 signal
pins and 508 tied pins of the two SRAMs and 943 cells, because the
placer fills a placeable channel:

.. list-table::
   :header-rows: 1

   * - Channel, first floorplan
     - Cells
     - Read-port registers
     - Tie cells
     - Other flip-flops, gates, buffers
     - Nets leaving
   * - RX data low and high
     - 943
     - 62
     - 96
     - 159, 326, 300
     - 379
   * - reorder low and high
     - 450
     - 0 (behind a gate)
     - 74
     - 63, 205, 108
     - 183
   * - retry high and TX flags
     - 389
     - 29
     - 46
     - 44, 152, 118
     - 211
   * - TX data low and high
     - 216
     - 32
     - 70
     - 0, 4, 110
     - 165

The open end of a 63 um channel holds about 200 tracks on Metal3 and Metal5
after the layer adjustments. In the RX data channel, 285 horizontal
global-route segments crossed it (137 on Metal3, 148 on Metal5), and the
rest went through the SRAMs at zero capacity, which is what the congestion
report lists (``capacity:0 usage:1`` at gcells such as (640.8, 705.6)).
Only 172 of the 379 nets belong to the SRAMs. The rest are the placer's
fill. Of an SRAM's pins, 86 carry logic (32 data in, 32 data out, two
addresses, clocks and enables) and about 254 are tied (bit masks, BIST
inputs, the unused port's data in).

Fix
---

Every SRAM is R0 with a channel of its own, 60 um tall, over the back of the
SRAM below it, so that each channel carries the nets of one SRAM. Before
global placement, the register at each read data output, any gate between
them (the read enable of the reorder buffer), and the tie cells are placed
in the three rows at the SRAM's pins. Each channel between two SRAMs is a
soft blockage, so global placement leaves it to those cells, and repair can
still place a buffer there. The flag SRAMs move to the top of each stack.
The global route stage repairs setup and hold once more on global-route
parasitics and routes the touched nets again.

Each channel between two SRAMs now holds its SRAM's read-port cells and
ties, the clock, hold and repair buffers, and three stray flip-flops under
the RX flag SRAM, and 33 to 107 nets leave it after detailed placement:

.. list-table::
   :header-rows: 1

   * - Channel under
     - Cells, detailed placement
     - Nets leaving
     - Cells, global route
     - Nets leaving
   * - RX data high
     - 111
     - 98
     - 180
     - 123
   * - reorder low, high
     - 190, 190
     - 106, 107
     - 247, 237
     - 140, 132
   * - RX flags
     - 35
     - 35
     - 45
     - 40
   * - retry high
     - 87
     - 96
     - 144
     - 150
   * - TX data low, high
     - 94, 101
     - 102, 96
     - 116, 127
     - 137, 117
   * - TX flags
     - 31
     - 33
     - 40
     - 37

Global routing then had no overflow, before and after the clock tree:

.. list-table::
   :header-rows: 1

   * - Figure
     - first floorplan
     - one channel per SRAM
   * - global-route overflow, detailed placement, no clock tree
     - 1,854
     - 0
   * - global-route overflow, after the clock tree
     - 3,010 (earlier RTL)
     - 0
   * - setup WNS, detailed placement (ns)
     - +0.009
     - +0.117
   * - setup and hold WNS after the clock tree (ns)
     - +0.023, +0.050 (earlier RTL)
     - +0.011, +0.051
   * - setup and hold WNS on global-route parasitics, before repair (ns)
     - not reached
     - -0.237, -0.148
   * - setup and hold WNS on global-route parasitics, after repair (ns)
     - not reached
     - +0.021, +0.051
   * - south band under the west and east stacks (um)
     - 420, 458
     - 337, 375
   * - placed cells, cell area (um2)
     - not measured
     - 43,885, 802,467
   * - detailed route violations by iteration
     - not run
     - 17,879, 2,475, 2,100, 44, 1, 1, 0
   * - antenna violations after routing, diodes added
     - not run
     - 11, 11, then 2, 2, then 0
   * - setup and hold WNS extracted, slow corner (ns)
     - not run
     - -0.334, -0.262

Figures marked "earlier RTL" are those of run *Global route on the first
floorplan*, on an RTL between f3d32f6 and 9061bec, and every other figure
comes from commit 3d8ee8e.

Detailed routing (Metal1 to Metal5, 75,959 decap cells placed before it)
took 32 minutes on eight threads, and each of the two rounds of antenna
repair took about 22 more. The final fill uses only sg13g2_fill_1 and
sg13g2_fill_2.

Extracted timing is not met. Setup misses by 0.334 ns on one receive-engine
path (``rxc_word0[8]`` to ``commit_words_q[1]``), with 0.383 ns of TNS, and
hold misses by up to 0.262 ns at the slow corner on the write inputs of
``u_rob_lo`` and ``u_txb_data_lo``, whose hold time there is about 1 ns
(TNS 0.976 ns). The flow has no repair after routing yet.

``signoff run --only placement,macros,grid,routing,antenna`` passed all five
checks on the final database: no router rule violation, open or short, and
no signal above Metal5. Its note says that the router's checker skips some
LEF58_ENCLOSURE rules. Sign-off timing, power, IR drop, DRC and LVS were not
run on this layout.
