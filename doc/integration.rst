Integration notes
=================

``sfb_bridge`` is one flat hard block of the payload processor, used twice
(nominal and redundant link). It is built in IHP SG13G2 with ten SRAMs and
is timed at 140 MHz at the slow corner (1.08 V, 125 C). Setup and hold are
checked at the slow, typical and fast corners in the functional and shift
modes.

These notes describe release 1.1. Unless a figure names another source, it
comes from the rebuild of commit ``795d326`` from an empty build folder by
``make signoff`` and from the whole sign-off in that run (report
``build/signoff/sfb_bridge/report.json``), which gave SIGNOFF PASS (run
*limits renewed for 1.1* in the run table). The rebuild gave the same views
byte for byte as the fourth 1.1 build (run *port faults mended*), whose small
views were committed in ``c378d42`` and stand in ``views/``.

Release 1.1 keeps the ports, pin order, clocks and modes of release 1.0. Its
outline, pin centres, supply straps, scan chain lengths and timing are new,
so a top level built on 1.0 must read every view again. The release notes of
1.1 (section *What a top level and the interface hub must change*) set the
1.0 outline, pins and straps against 1.1's. Release 1.0 and its views stay
at the tag ``v1.0``.

Outline and pins
----------------

The die is 2,126.40 by 1,341.90 um (2,853,416 um2) with its origin at the
lower left corner, and the core spans (10.08, 11.34) to (2,116.32, 1,330.56)
um, 2,106.24 by 1,319.22 um (floorplan log of the run). The LEF abstract
obstructs Metal1 to TopMetal1 from (0, 0) to (2,123.185, 1,331.19) um. The
ten SRAMs stand in two stacks against the west and east edges, and the logic
fills the south band and the centre.

The block has 808 signal pins, all on the south and west edges. Each south
pin is a Metal2 rectangle 0.2 um wide reaching 1.0 um into the block, and
each west pin a Metal3 rectangle 0.2 um tall reaching 1.0 um in. Pins stand
on the routing grid, so the south pins are 2.88 or 3.36 um apart (2.962 um
on average) and the west pins 3.78 um apart, with some steps of 4.20 um
(3.894 um on average). Within a group the pins follow the port order of the
RTL (for the AXI4 ports AW, W, B, AR, then R), each bus least significant
bit first.
The positions below are pin centres, x on the south edge and y on the west
edge, as read from ``sfb_bridge.lef``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
     - Edge, layer
     - First pin (um)
     - Last pin (um)
   * - ``lrx_*``
     - 73
     - south, Metal2
     - ``lrx_data[0]`` at 11.52
     - ``lrx_valid`` at 224.64
   * - ``s_axi_*``
     - 282
     - south, Metal2
     - ``s_axi_awid[0]`` at 228.00
     - ``s_axi_rready`` at 1,060.32
   * - ``ltx_*``
     - 74
     - south, Metal2
     - ``ltx_data[0]`` at 1,063.20
     - ``ltx_ready`` at 1,279.68
   * - ``m_axi_*``
     - 282
     - south, Metal2
     - ``m_axi_awid[0]`` at 1,282.56
     - ``m_axi_rready`` at 2,114.88
   * - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, ``test_mode``,
       ``scan_en``
     - 6
     - west, Metal3
     - ``clk`` at 13.44
     - ``scan_en`` at 32.76
   * - ``scan_in``, ``scan_out``
     - 16
     - west, Metal3
     - ``scan_in[0]`` at 36.54
     - ``scan_out[7]`` at 94.92
   * - ``reg_req``, ``reg_ack``, ``reg_we``, ``reg_addr``, ``reg_wdata``,
       ``reg_rdata``
     - 75
     - west, Metal3
     - ``reg_req`` at 99.12
     - ``reg_rdata[31]`` at 387.24

Every data and control input goes first into a register, and every output
except the twelve constant ones below comes from a register. The readies of
the outgoing channels (``ltx_ready``, ``s_axi_bready``, ``s_axi_rready``,
``m_axi_awready``, ``m_axi_wready`` and ``m_axi_arready``) also steer the
load of their output registers in the same cycle, as AXI4 transfers need.
Twelve outputs are constant zero: ``m_axi_awlen[7:5]``, ``m_axi_arlen[7:5]``,
``m_axi_awsize[2]``, ``m_axi_arsize[2]`` and ``reg_rdata`` bits 19, 23, 27
and 31. Each has a tie cell of its own beside its pin, on a net named
after the port. The top level must neither drive them nor join them to
another net. ``s_axi_wlast`` and ``reg_wdata[31]`` are not read, because the
slave counts W beats from AWLEN and no register has a bit 31.

Layers
------

Signals are routed on Metal1 to Metal5 only, and the sign-off found no signal
wire on TopMetal1 or TopMetal2. The supply grid uses Metal1 rails (0.44 um),
Metal5 straps 1.6 um wide every 40 um over the SRAMs only, which join the
SRAMs' Metal4 supply pins, and TopMetal1 straps across the whole block. The
TopMetal1 straps are the block's supply pins in the LEF.

.. list-table::
   :header-rows: 1

   * - Net
     - TopMetal1 straps
     - Strap centres, x (um)
     - Extent, y (um)
   * - ``VDD``
     - 28, 2.2 um wide, every 75.6 um
     - 61.48 to 2,102.68
     - 11.12 to 1,331.19
   * - ``VSS``
     - 28, 2.2 um wide, every 75.6 um
     - 23.68 to 2,064.88
     - 10.71 to 1,330.78

VDD and VSS straps alternate 37.8 um apart. TopMetal2 is left free over the
whole block for the processor, both for its supply grid and for any signal it
takes over the block.

Power feed and IR drop
----------------------

The block is fed where the processor's TopMetal2 straps cross its TopMetal1
straps. Its IR drop was analysed with TopMetal2 straps assumed horizontal,
VDD and VSS alternating, 150 um apart for each net, the first VDD strap at
y = 37.5 um and the first VSS strap at y = 112.5 um. That gives nine straps
of each net and 252 feed points of each net, which are listed in
``signoff/sfb_bridge.power.toml`` as written by ``scripts/power_sources.tcl``
from the final database. Each feed point is taken as an ideal supply.

The block's own share of static IR drop is 3% of the supply per rail,
measured from those feed points. The whole sign-off read 0.174% on VDD
(2.09 mV of the 1.2 V typical supply) and 0.214% on VSS (2.57 mV). The
processor's grid above TopMetal1 has its own budget, and the two drops add
at every cell. A processor grid with wider spacing or other strap positions
does not match the analysis, and the feed points and the IR check must then
be made again from its real straps.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Insertion delay and skew, slow
     - Insertion delay and skew, fast
     - Clock pins
   * - ``clk``
     - 7.142 ns (140 MHz), 40 ns in shift
     - 2.430 to 2.997 ns, 0.567 ns
     - 1.097 to 1.497 ns, 0.400 ns
     - 8,117, of which 18 are SRAM pins
   * - ``reg_clk``
     - 40 ns (25 MHz), asynchronous to ``clk``
     - 0.827 to 0.875 ns, 0.049 ns
     - 0.358 to 0.380 ns, 0.022 ns
     - 115

The insertion delays and skews were measured by ``make clock-tree`` on the
final database of the run, with extracted parasitics, over every register
and SRAM clock pin. It measures the slow and fast corners only, so no
typical figure is given. The targets on ``clk`` are 3.0 ns of insertion
delay and 0.6 ns of skew, and the latest pin at slow stands 3 ps under the
insertion target.

For balancing, the port budgets below count from the mean clock arrival at
the block's port registers. The whole sign-off read that mean as follows,
with every one of the 1,140 port registers of ``clk`` within 0.151 ns of it
at slow.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
   * - ``clk``
     - 2.573 ns
     - 1.631 ns
     - 1.097 ns
   * - ``reg_clk``
     - 0.827 ns
     - 0.518 ns
     - 0.349 ns

The neighbour's registers that launch and capture port data must see their
clock that much later than the block's ``clk`` pin, or the block's pin must
be fed that much earlier.

Port budgets
------------

The budgets are the delays outside the block, against the mean clock arrival
above. The sign-off timed the block with them, with 0.2 ns of setup and
0.05 ns of hold uncertainty and 5% derate each way.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
   * - ``lrx_*``, ``ltx_ready``, ``ltx_data``, ``ltx_flag``, ``ltx_valid``
     - ``clk``
     - 2.5 ns, 0.1 ns
     - 2.5 ns, 0.0 ns
   * - ``s_axi_*``, ``m_axi_*``
     - ``clk``
     - 3.6 ns, 0.1 ns
     - 3.6 ns, 0.0 ns
   * - ``reg_*``
     - ``reg_clk``
     - 18.0 ns, 0.1 ns
     - 18.0 ns, 0.0 ns
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 10.0 ns in shift, 1.7855 ns in functional mode; min 0.1 ns
     - 10.0 ns in shift, 1.7855 ns in functional mode; min 0.0 ns

The link neighbour abuts the block, and the AXI4 fabric switch lies across
the spine. Inputs were driven by ``sg13g2_buf_4`` and the clock pins by
``sg13g2_buf_8``. Outputs were loaded with 10 fF, and the AXI4 outputs with
20 fF. ``rst_n``, ``reg_rst_n`` and ``test_mode`` are asynchronous, and each
path from them to its first register is bounded at 7.0 ns.

Resets
------

``rst_n`` is the core reset and also ARESETn of both AXI4 ports, so the
fabric's ports on both interfaces (the master that drives ``s_axi`` and the
slave that ``m_axi`` drives) must be reset with it. A fabric port that stays
out of reset would see a burst cut off in the middle and wait for the rest.
``reg_rst_n`` resets the register port's handshake on both clocks. Both are
asserted asynchronously and released through two-flop synchronizers. The
interface description (Resets) gives the edge at which the first AXI4
request after a core reset is taken.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Outcome
   * - ``rst_n``
     - Every AXI4 ready and valid and ``ltx_valid`` are low while it lasts,
       and a register access that the core has not yet acknowledged waits
       without ``reg_ack``. Every register returns to its reset value. The
       link restarts, and the far end ends its outstanding transactions
       with SLVERR.
   * - ``reg_rst_n``
     - ``reg_ack`` is low while it lasts. The access in progress is done once
       with its own address and data or not at all, no other register
       changes, and traffic goes on.

After a core reset the link starts with the role mask ``0F``, the reset
value of ROLE. The two ends of a link need complementary masks, so at one end
software must write ROLE and then restart the link through CTRL, and until
then the link stays in INIT. TIMEOUT, IDMAP and QOS must likewise be written
again after a core reset wherever values other than the reset values are
used.

``test_mode`` bypasses the reset synchronizers and opens the clock gates of
the SRAM ports, and ``scan_en`` opens the clock gates that synthesis put on
the register banks. Both must be held at 0 in functional operation.

Link round trip
---------------

After every entry to INIT the block drops every received word for 256
cycles, so that words of the previous link still on their way cannot start
the new one. The specification (Link start and restart) therefore requires
the link's round trip, both directions between the two blocks' link ports,
to stay below 256 ``clk`` cycles (1.83 us at 140 MHz). Nothing in the block
measures the link, so the top level must hold that bound. In run *restart
and link delay* the bench passed at 100, 120 and 130 cycles of delay each
way, the last old start word reaching the block 249 cycles after its restart
at 130. From 132 cycles each way (a round trip of 264) an old READY moved a
restarted block to READY, and at 300 cycles each way an old write frame was
performed on ``m_axi``. That sweep was made on the RTL of commit
``8c2c7e9``, before release 1.0, and has not been repeated on 1.1. On the
1.1 RTL the run at 100 cycles each way (``case_restart_delay``) passes in
``make bench`` (run *port faults mended*).

Throughput
----------

A largest frame carries 27 write beats (216 bytes) in 33 cycles, and the
specification's bound is 33 cycles a largest frame each way in one-way
traffic, with consecutive frames on different VCs. The figures come from
bench runs ``workload`` and ``reads`` on the RTL in the whole sign-off of
the run, and payload rates are derived at 7.142 ns with 27 beats of 8 bytes
in a largest write frame.

.. list-table::
   :header-rows: 1

   * - Workload
     - Bench figure
     - Measured
     - Payload
     - Limit
   * - Transmit, single-frame write bursts on two VCs in turn, write
       responses held
     - ``tx_frame_cycles``
     - 33.00 cycles a frame
     - 916 MB/s
     - the link, 33 cycles
   * - Transmit, long write bursts on IDs 0 to 3 in turn (one VC at a time)
     - ``tx_long_burst_frame_cycles``
     - 41.54 cycles a frame
     - 728 MB/s
     - credit round trip on one VC (below)
   * - Transmit, one-frame bursts on four VCs, write responses returned
     - ``tx_single_frame_burst_cycles``
     - 34.03 cycles a frame
     - 889 MB/s
     - an ACK and an FCT for each write response
   * - Receive, frames from the far end on VCs in turn
     - ``rx_frame_cycles``
     - 33.00 cycles a frame
     - 916 MB/s
     - the link, 33 cycles
   * - Both ways at once, transmit side
     - ``twoway_frame_cycles``
     - 46.28 cycles a frame
     - 653 MB/s
     - an ACK and an FCT for each received frame
   * - Reads, mixed lengths, random far-end latency
     - ``read_beats_per_kcycle``
     - 434 beats per 1,000 cycles
     - 486 MB/s
     - ``READ_TRACKERS`` = 8 pieces of up to 16 beats in flight

Long write bursts on one VC at a time run at 41.54 cycles a frame
(``tx_long_burst_frame_cycles``, 243-beat bursts on IDs 0 to 3 in turn, 69
frames). The far end of bench run ``workload`` returns each FCT 2 or 3
cycles after the EDF, drawn per frame, counted from the edge at which the
EDF leaves ``ltx`` to the edge at which the block samples the FCT at
``lrx``. A frame that follows one of its own VC starts 40 cycles plus that
latency after it (42 or 43 cycles), so each further cycle of latency adds
0.90 cycles a frame to the figure (62 of its 69 frames), and one cycle a
frame to a single-ID stream, whose frames all share one VC and which the
bench does not run. These frame spacings were read on the sign-off run of
commit ``93339ac``, whose bench and RTL are those of the run and which gave
the same figure. This misses the bound,
because a burst's frames share one VC and the receiver holds one frame per
VC. Against the four-lane link's 37 cycles a frame this stream still uses
89% of the link. Writes spread over IDs that map to two VCs or more reach
the link rate, and the slave keeps up to 32 writes awaiting B so that such a
stream never waits for responses on their way back. Run *READ_TRACKERS at 8*
measured 436 read beats per 1,000 cycles at 8 trackers and 518 at 16.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. The chains and
their order were taken from the scan stitching report
(``build/flow/reports/scan_chains.txt``), and ``make scan-shift`` on the
final database shifted a pattern through every chain at its length.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flip-flops
     - Clocks, from ``scan_in``
     - Lockup latch
   * - 0
     - 1,026
     - 924 on ``clk``, then 102 on ``reg_clk``
     - ``scan_lockup_0``, after flip-flop 924
   * - 1, 3, 5, 7
     - 1,027 each
     - all on ``clk``
     - none
   * - 2, 6
     - 1,026 each
     - all on ``clk``
     - none
   * - 4
     - 1,026
     - 1,013 on ``clk``, then 13 on ``reg_clk``
     - ``scan_lockup_4``, after flip-flop 1,013

.. list-table::
   :header-rows: 1

   * - Operation
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - Shift
     - 1
     - 1
     - ``clk`` and ``reg_clk`` at 40 ns (25 MHz)
   * - Functional
     - 0
     - 0
     - ``clk`` at 7.142 ns, ``reg_clk`` at 40 ns

In shift the reset synchronizers are bypassed, so ``rst_n`` and ``reg_rst_n``
act on the scan flip-flops directly and must be held high, as in the shift
simulation. ``scan_out`` is 0 in functional operation. For shift the whole
sign-off read +1.360 ns at slow over setup and recovery (the recovery from
``rst_n`` is the worst), +0.141 ns of hold at slow and +0.068 ns at fast,
and no pin over its slew or capacitance limit. No test patterns have been
generated for the block.

Power
-----

On bench run ``workload`` (157.5 us of traffic, ``clk`` at 7.142 ns) the
whole sign-off read 54.95 mW at the typical corner (1.20 V, 25 C), about
46 mA for each instance. Of that, 41.05 mW is internal, 13.83 mW switching
and 0.07 mW leakage power. The activity comes from a simulation without cell
delays, so glitch power is left out. Power at the slow and fast corners was
not computed.

.. list-table::
   :header-rows: 1

   * - Group
     - Power (mW)
   * - Clock network
     - 26.4
   * - Sequential cells
     - 16.2
   * - Combinational cells
     - 5.6
   * - SRAMs
     - 6.7

Views
-----

The views are written by ``make handoff`` from the final database, each
timing view in a session of its own with one corner loaded. GDS, netlist and
SPEF stay in ``build/handoff/``. The small views are copied into ``views/``
by ``make views`` and committed, and sign-off compares the committed copies
with those just built. The views in ``views/`` come from the final database
of the fourth 1.1 build and were committed in ``c378d42``, and the run's
rebuild wrote the same bytes.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - GDS
     - ``build/handoff/sfb_bridge.gds``
   * - Netlist, with the scan chains, without fill and decap cells
     - ``build/handoff/sfb_bridge.v``
   * - LEF abstract
     - ``views/sfb_bridge.lef``
   * - Liberty at slow, typical and fast
     - ``views/sfb_bridge.slow.lib``, ``sfb_bridge.typical.lib``,
       ``sfb_bridge.fast.lib``
   * - SPEF at slow, typical and fast
     - ``build/handoff/sfb_bridge.slow.spef``, ``sfb_bridge.typical.spef``,
       ``sfb_bridge.fast.spef``
   * - Integration SDC
     - ``views/sfb_bridge.sdc``
   * - Scan chain description
     - ``views/sfb_bridge.scan.txt``

Each SPEF is the one extraction with the wire capacitance scaled as
sign-off reads the corner: 1.12 at slow, 1.0 at typical and 0.88 at fast.
The integration SDC is plain SDC written by the timer from the functional
constraints: clocks, port budgets, drivers, loads and exceptions as numbers,
with no procedure and no path. It keeps the block's 5% derates, which a top
level applies to its own design. The eight crossing exceptions of the
register port name inner pins and are left out, since the block closes them
itself.

The Liberty models carry no derates, and their arcs start from a sharp edge
at each port, because they are written without the constraints' driving
cells. ``make handoff-check`` instantiates the block from its Liberty in a
top-level stand-in with the same port budgets and compares each port
group's worst setup and hold slack and clock-to-output delay with the
block's extracted timing at the same corner. In the run every figure agreed
within 42 ps at slow, 24 ps at typical and 13 ps at fast, against a
tolerance of 50 ps. The paths from ``rst_n``, ``reg_rst_n`` and
``test_mode`` are not compared, and on them the slow model gives 0.827 ns
more slack than the block (7.259 against 6.432 ns), so a top level should
time those paths on the netlist and SPEF. A top level must give the model's
clock pins the clock tree's insertion delay (``clk`` 2.330 to 3.002 ns over
the rise and fall arcs of the slow model), or it times the port paths as if
the block's registers had no clock tree ahead of them. The Liberty cell area
(2,696,956 um2) is not the die area (2,853,416 um2), so the LEF is the
reference for the outline.

The block's DRC and LVS took the three SRAM macros as black boxes, and the
DRC did not check density. Both are left to the processor's own checks.
