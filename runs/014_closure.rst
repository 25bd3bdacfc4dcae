Closure at the causes
=====================

The whole sign-off of flow 589611a passed every check but the transmit
frame-rate goal, yet three of its fixes were thresholds in a stage after
routing: drive-1 outputs over 0.75 ns or 90 fF got a buffer, SRAM input
pins over 0.25 ns got a buffer, and every ECO pass routed all nets again.
This record follows each class of fault back to the stage that made it.
Placement and global routing were judged in a build folder of their own,
from the unchanged synthesized netlist of RTL b9f8e5b.

SRAM-side registers
-------------------

On the layout of flow 589611a, 201 of the 321 flip-flops that drive only
SRAM inputs stood away from their SRAM's channel, among them
``u_read_reply.rob_wr_data[36]`` in the channel of ``u_rxb_flag``, above
``u_rob_hi`` whose pin it drives. Such a net must go round one end of the
SRAM between them, because the SRAMs block Metal1 to Metal4 and Metal5
runs east to west. Placement had no rule for them: it anchored only the
read-port cells and ties.

The global placement stage now also places, before global placement:

- each flip-flop that writes or addresses one two-port SRAM alone, with
  the two or three gates of its hold logic, in the four rows of that
  SRAM's channel behind the read-port cells, at its pin;
- each flip-flop that writes a single-port retry SRAM, with its hold
  logic, outside the stack at the mouth of that SRAM's channel;
- each flip-flop shared by the SRAMs of one stack (addresses and enables)
  10 um out from the stack, level with the middle of the stack's SRAM
  nearest its pins;
- each SRAM port's clock gate under its clock pin.

Global routing judged each placement, from the same synthesized netlist:

.. list-table::
   :header-rows: 1

   * - Placement
     - Overflow
     - Where
   * - flip-flops in their channel, hold logic left to placement
     - 46
     - mouth of ``u_rtb_hi``'s channel
   * - hold logic placed with its flip-flop
     - 17
     - mouths of ``u_rtb_hi`` and ``u_txb_data_hi``
   * - shared flip-flops 10 um out from the stack, beside a memory
     - 1
     - corner of ``u_txb_data_hi``
   * - shared flip-flops level with the middle of a memory
     - 16
     - mouth of ``u_rtb_hi``
   * - the same, 50 congestion rounds instead of 30
     - 16
     - mouth of ``u_rtb_hi``
   * - the same, Metal3 adjustment 0.4 instead of 0.5
     - 3
     - mouth of ``u_rtb_hi``
   * - retry SRAM writers at the mouth of their channel, outside the stack
     - 0
     - (setup -0.695 ns before repair, +0.292 after, hold +0.122)

Hold logic left outside the channel took each bit out through the
channel's open end and back in. The mouth of ``u_rtb_hi``'s channel, a
single-port SRAM whose 36 read and 36 write bits both pass there, in the
busiest column of the east stack, carried 189 nets against 144 on the
layout of flow 589611a (100 signal, 75 buffer and 14 clock nets, against
75, 62 and 7). More congestion rounds did not move it, and a smaller
Metal3 reserve only shrank it, so neither was kept. The write-side
flip-flops of the two retry SRAMs now stand outside the stack at the mouth
of their channel, level with it, where placement had put most of them in
flow 589611a, and their nets still run straight into the channel.

The floorplan check now requires every write-side register in its
channel or within 200 um of the channel's mouth and level with it, or
within 100 um of its stack's open end when it drives several SRAMs. On the placed design of flow 589611a it reports 201 of 321 away;
on the new placement, 0 of 321.

The final stage writes ``reports/sram_nets.txt``: every SRAM net whose
routed length exceeds 1.5 times the Manhattan distance between its pins
(the half perimeter for more than two pins). The layout of flow 589611a
has 9 of 1,015, four of them clock nets of the transmit-buffer SRAMs and
two shared address nets of the reorder buffer.

Estimates against extraction
----------------------------

``scripts/rc_compare.tcl`` reads the global-route database of flow
589611a, writes the placement and global-route estimates as SPEF, and
compares each net's capacitance with the extraction of the same netlist
after detailed routing (unscaled). Ratios are extracted over estimated:

.. code-block:: text

   class    nets ext/pl_50 ext/pl_90 ext/pl_99 ext/gr_50 ext/gr_90 ext/gr_99
   clock    2249      0.94      1.17      1.49      0.67      0.86      1.25
   sram      954      0.84      1.23      3.15      0.55      1.06      2.01
   long      958      1.00      1.45      2.41      1.25      2.04      2.78
   other   46585      0.97      1.29      1.81      0.64      0.96      1.65

Long nets have a half perimeter over 400 um. The placement estimate is
right on the median for every class, so the layer RC stays as the
platform gives it. Its tail is the detour: nine in ten long nets are
within 1.45 times their estimate and SRAM nets within 1.23, and sign-off
reads the slow corner at 1.12 times the extracted value. The placement
stage's repair therefore runs with slew and capacitance margins of 40%,
with slew held to 1.0 ns, and the ECO fix stage no longer buffers weak
drivers or SRAM pins by threshold. Every repair before detailed routing
may now change a cell's footprint: with ``-match_cell_footprint`` a
drive-1 flip-flop could never be sized up, and the worst paths of the
earlier runs started at such flip-flops. Global routing overestimates
most nets (median 0.55 to 0.67) but underestimates long ones (1.25), so
its repair margins stay as they were.

Incremental ECO routing
-----------------------

Extraction rewrites the wires of the database in memory. On the routed
database of flow 589611a, six nets (two SRAM nets, a clock net of an SRAM
and three port nets) lost their wires and were routed again. Without
extraction in the session, detailed routing kept every other net and
ended clean (11 violations in its first pass, none after the second, 11
minutes at eight threads). After ``extract_parasitics`` in the same
session it stopped on nets that it had not been asked to route:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.96, 317.94)
     end=(16.8, 318.36), layer Metal3 on net reg_rdata[8]
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(21.12, 415.93)
     end=(21.6, 415.38), layer Metal2 on net tie_low_117_net

Both ECO stages extracted first, in the session that then routed, so the
jogs came from the ECO stage itself. Each stage now extracts only after it
has written its database, and the next stage reads that SPEF
(``flow/extract.tcl``). The ECO stages route again only the nets of new,
resized or moved cells and the nets whose pins changed
(``flow/eco_route.tcl``). The decaps fill every free slot of eight sites,
so they leave before legalization and each goes back to its old place
unless a new or moved cell stands there. A decap that the router saw
needs no new routing, while one put beside routed Metal1 that the router
never saw breaks M1.b. A first trial on the routed database of flow
589611a kept every other decap in place and failed to legalize 19 resized
flip-flops (DPL-0036), since the holes were eight sites wide.

Tie cells
---------

Every constant output port now has a tie cell of its own at the
floorplan, on a net named after the port (20 ports, eight of them the scan
outputs until scan stitching). The floorplan check fails a port whose tie
net has other pins or whose tie stands over 40 um from the pin.

Bench survivors and the restart-delay seeds
-------------------------------------------

The mutant draw of commit ``a3b6c9d`` left three survivors. Each now has a
bench step that kills it, and a copy of the RTL with that mutant's change
in ``tests/cases/`` whose make target requires the step's own message on
12 of 12 seeds:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Bench step
     - Target
   * - ``sfb_axi_master.sv`` line 160, only ``write_flushed`` blocks a VC
     - run ``qos``: far-end reads and writes on each VC while ``m_axi``
       answers late, each behind an unanswered one of its VC
     - ``bench-blocked-planted``
   * - ``sfb_axi_slave.sv`` line 577, a restart marks the answered writes
     - run ``core_reset``: a restart with all 32 writes awaiting B, their
       responses held at the far end
     - ``bench-flush-planted``
   * - ``sfb_axi_slave.sv`` line 380, a 33rd write taken
     - run ``core_reset``: 32 writes on the link with every response held,
       the 33rd only after the first B
     - ``bench-places-planted``

Writes whose far-end responses had arrived before a restart, but whose B
was still queued behind older writes, came back OKAY. The specification
now says so (Link start and restart), the bench requires it, and a copy
that marks every place SLVERR fails (``bench-answered-planted``). The
mutant group of the uncommitted bench on the RTL of ``a3b6c9d`` then
killed 30 of 30 and 20 of 20 in control.

Bench run ``case_restart_delay`` failed on seeds 3, 7, 8 and 15 ("new
frame seq N on vc 3 without credit"). The far end's copy of the block's
credit took every FCT that reached the block, also one from the old link
that arrived while the block was in INIT and dropped it, as the
specification says. When the new link's first FCT came with the same
count, the copy saw no change and gave no credit, and the block's next
frame on that credit was reported. The far end now clears its copy at each
of the block's restarts and takes an FCT only while its model of the block
is in RUN. Seeds 1 to 40 pass, and a copy of the RTL that keeps its FCT
count over a restart fails the check on seeds 1, 3 and 4. The RTL is
unchanged.

Whole run of flow 25c36f4
-------------------------

``make signoff`` rebuilt the block from an empty build folder on a clean
checkout of commit ``25c36f4`` (RTL ``a3b6c9d``), at eight threads. Every
figure below is from the stage logs of that build.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup, hold (ns)
     - Result
   * - global placement
     - 5 min
     -
     - 576 read-path cells and ties, 456 write-side cells in channels,
       216 at channel mouths, 53 shared flip-flops at their stack
   * - clock tree
     - 2 min
     - +0.091, +0.055 (placement)
     -
   * - global route, before repair
     - 12 min
     - -1.061, -0.118
     - no overflow
   * - global route, after repair
     -
     - +0.247, +0.120
     - 69 repair and setup buffers, 366 hold buffers
   * - detailed route
     - 55 min
     - -0.209, +0.066 (extracted)
     - no violation after one antenna pass (17 nets); slew over the
       kit's 2.51 ns on three receive-buffer write data pins (up to 2.86
       ns), 20 SRAM pins over their 0.6 ns limit
   * - ECO
     - 60 min
     - +0.195, +0.085 (extracted)
     - 593 nets changed, 482 routed again, two antenna passes
   * - ECO fix
     - 44 min
     - +0.190, +0.150 (extracted)
     - 643 nets changed, 328 routed again; the 20 SRAM pins still over
       their limit (0.60 to 0.67 ns)

Only the changed nets were routed again, and no stage met DRT-1010. The
ECO stages now take most of their time in antenna passes, each of which
runs the router's passes over the whole die again.

Sign-off of flow 25c36f4
------------------------

The whole ``signoff run`` of that layout gave SIGNOFF FAIL, 26 checks
passed and four failed:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
     fail slew/func/slow_1p08V_125C: 20 pins over; worst
       u_rxb_data_lo.u_macro/A_ADDR[6] 0.6719 ns (at most 0.5952)
   PASS  drc          3 of 3 items passed, 4159 s
   FAIL  goals        4 of 5 items passed
     fail die_area_um2/max: 3.0212e+06 (at most 3e+06)
   FAIL  record       15 of 21 items passed
   SIGNOFF FAIL sfb_bridge (not signed off): 26 passed; failed:
     electrical, rebuilt, goals, record

Worst paths at every corner in both modes, from the same run (no margin,
uncertainty or derate taken out):

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ns)
     - Path
   * - setup, func, slow
     - +0.190
     - ``u_tx_engine.link_flush`` to ``u_axi_master.header_state[1]``
   * - setup, func, typical
     - +1.672
     - ``s_axi_rready`` to ``u_read_reply.u_r_queue.store[3][34]``
   * - setup, func, fast
     - +2.229
     - ``s_axi_rready`` to ``u_read_reply.u_r_queue.store[3][23]``
   * - setup, shift, slow
     - +2.266
     - (register to register; worst item ``rst_n`` to an antenna diode at +4.895)
   * - hold, func and shift, slow
     - +0.250
     - ``u_rx_engine.rxb_wr_data[35]`` to ``u_rxb_data_hi.u_macro/A_DIN[3]``
   * - hold, func and shift, typical
     - +0.217
     - ``s_axi_wdata[29]`` to ``u_axi_slave.u_w_buffer.spare_data[37]``
   * - hold, func and shift, fast
     - +0.150
     - ``u_axi_master.read_fifo_data[14][44]`` to the scan input of
       ``read_fifo_data[2][45]``

The project's own scripts on the same layout: ``make scan-shift`` returned
the pattern of every chain at its length (eight chains of 1,025), and
``make clock-tree`` read ``clk`` from 1.859 to 2.372 ns with 0.513 ns of
skew at slow and from 0.858 to 1.147 ns with 0.289 ns at fast, extracted,
over 8,105 register and SRAM clock pins.

The views failed ``rebuilt``, since ``views/`` still held those of flow
``589611a``. They are now written again from this layout.

``record`` found six figures moved from those of flow ``589611a``:
synthesized cells (52,399 against 50,189), timed and excepted endpoints,
power (105.0 against 102.2 mW), the transmit frame rate now measured on
alternating VCs, and the new long-burst figure. They were not recorded
again for a layout that does not pass.

``goals`` found the die at 3,021,212 um2. The floorplan drew the outline
again from the netlist that the 32 write places had grown by 1.8%, and it
now keeps the outline of the frozen netlist (2,969,451 um2, starting
utilization 52.9%).

``electrical`` found 20 SRAM input pins over their slew limit in both
modes at the slow corner, the worst ``u_rxb_data_lo.u_macro/A_ADDR[6]`` at
0.672 ns against 0.595.

Each of the 20 pins hangs on an address or enable net that one driver
takes to two memories of a stack. The driver's buffer stands in the
channel of one memory, and the net reaches the other only round the
memory between: ``reports/sram_nets.txt`` lists 61 of 967 SRAM nets over
1.5 times their pin distance, most of them such nets at four to five
times. Placement estimates them at the straight distance, so its repair
with 40% margin did not see them, and neither ECO stage's repair could
mend a net that its new buffers lengthen in the same way.

At detailed routing, before the ECO stages, two of the three slews over
the kit's limit came from gates left behind.
``u_rx_engine.rxb_wr_data[53]`` stood in its memory's channel, but its
synchronous-reset gate stayed 230 um away in the channel below, and the
net went round the memory between (199 fF extracted).

Gates and pin buffers at the memories
-------------------------------------

Global placement now also places, in a memory's channel:

- the gates that feed a write-side flip-flop alone, up to two deep, with
  the flip-flop;
- one buffer for each memory on every net that reaches the input pins of
  several memories, three rows behind the write-side cells, at the pins.

The floorplan check fails a net that still reaches several memories and a
pin buffer outside its memory's channel; on the placement of flow
``25c36f4`` it reports 53 such nets, and on the new placement none, with
166 pin buffers in their channels. Judged at global route in a build
folder of its own:

.. list-table::
   :header-rows: 1

   * - Placement
     - Write-side D drivers over 100 um
     - SRAM pins over 0.5 ns at global route
     - Setup, hold after repair (ns)
   * - flow ``25c36f4``
     - 35 of 213
     - 6, worst 0.674 ns
     - +0.247, +0.120
   * - with the feeding gates
     - 6 of 212
     -
     - +0.291, +0.120
   * - and pin buffers for the nets of shared flip-flops (133)
     -
     - 0, worst 0.500 ns
     - +0.158, +0.118

The SRAM pin slews come from ``scripts/sram_pin_slew.tcl``, which routes
the database globally again and reads the estimate, which follows the
routes round the memories. On the head's placement (every shared net
buffered, 166 buffers, frozen outline) it reads no pin over 0.5 ns, the
worst ``u_rtb_lo.u_macro/A_DIN[35]`` at 0.474 ns. The remaining six far D drivers are two flag
SRAM inputs and four receive-buffer write data bits whose inputs come from
other flip-flops. The last row left six shared nets whose driver is a
gate, not a flip-flop; the flow buffers every such net.

With every net to several memories buffered (166 buffers) on the outline
of flow ``25c36f4``, global routing had no overflow but stopped during
hold repair with GRT-0232 (congestion too high in its incremental
routing), after setup repair had left violations. On the frozen outline,
the head's floorplan, the same placement rules routed:

.. list-table::
   :header-rows: 1

   * - Build
     - Placed utilization
     - Setup, hold before repair (ns)
     - Setup, hold after repair (ns)
     - Overflow
   * - every shared net buffered, outline of ``25c36f4``
     - 58.0%
     - -0.932, -0.158
     - stopped in hold repair (GRT-0232)
     - 0 before repair
   * - the same on the frozen outline (head)
     - 59.1%
     - -2.778, -0.069
     - +0.239, +0.120
     - 0

The head's build was then routed in detail (0 violations after one
antenna pass of 11 nets, 56 minutes with the antenna pass) and extracted,
before any ECO stage. Read with the scaled SPEF at slow:

.. list-table::
   :header-rows: 1

   * - After detailed routing, before the ECO stages
     - Flow ``25c36f4``
     - Head
   * - setup, hold (ns)
     - -0.209, +0.066
     - -0.224, +0.083
   * - SRAM input pins over 0.595 ns
     - 20 (worst 0.74 ns)
     - 3 (worst ``u_rtb_hi.u_macro/A_DIN[35]`` at 0.619 ns)
   * - pins over the kit's 2.51 ns
     - 3 flip-flop D pins (up to 2.86 ns)
     - 2 pin buffer inputs and their driver ``_53623_`` (2.80 ns)

The three SRAM pins left are write data of the single-port retry SRAM,
whose writers stand at its channel's mouth, and the slow net is one that a
gate takes to the pin buffers of both retry SRAMs: the buffers moved the
long net ahead of themselves, where only the kit's limit applies, and its
driver is weak. The ECO stages, extraction of their result and sign-off
were not run on the head.

The stop in the first build is not understood yet. Hold repair at global
route puts its buffers at the SRAM write inputs, in the same channels that
now also hold the feeding gates and pin buffers, so the head may stop the
same way on another netlist.
