Design review
=============

The plan was reviewed once before design work, in three independent reads of
the requirements and the plan alone: ordinary operation, limits and mode
changes, and budgets. Each finding below was shown with a failing case. The
last column names the bench run (``+test=NAME`` of the top-level testbench),
protocol model property or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 31-beat write with WSTRB ``0F`` on one beat filled the frame with
       header and data, and the far end wrote all eight bytes.
     - high
     - A write frame carries up to 27 beats and one strobe word per four
       beats (2 + 54 + 7 = 63 words), so a 256-beat burst takes ten frames.
     - bench runs ``bursts`` and ``workload``: random sparse strobes in every
       burst kind, far memory checked byte by byte
   * - R2
     - An end reset alone sent INIT with no rule for the running end to
       answer, and stale INITs or reads from before the restart could act on
       the new link.
     - high
     - INIT then READY over the in-order link, READY answered once with the
       answer bit, and a restart that empties the buffers, ends slave
       transactions with SLVERR and drops the master's results.
     - protocol model ``sfb_link``, configurations ``link_restart`` and
       ``link_progress`` (a lost word, either end's core reset, the
       software restart); bench run ``core_reset`` (core reset with a read
       outstanding at the far end); bench run ``case_restart_delay`` (restarts
       of each kind over 100 cycles of link delay each way, no word of the
       old link after the block leaves INIT)
   * - R3
     - Equal role masks after a one-end reset or between two register writes
       left a VC with no target, and a tracker waited for ever.
     - high
     - Role masks travel in INIT and READY; the link stays in INIT, counting
       role errors, until the masks are complements; ROLE takes effect at a
       restart.
     - protocol model ``sfb_link``, configuration ``link_restart``, which
       starts with the ROLE reset value at both ends; bench run ``roles``
       (ROLE written during traffic, then a restart, and a mismatched far
       mask)
   * - R4
     - ``rst_n`` fell on beat 12 of a 31-beat write on ``m_axi``, and the
       fabric took the next write's beats as the rest of it.
     - high
     - ``rst_n`` is ARESETn of both AXI4 ports, and the fabric ports are
       reset with it, as the integration notes say.
     - bench run ``core_reset``: the bench resets its AXI4 models with the
       core in mid-traffic
   * - R5
     - The core wrote a register and ``reg_rst_n`` fell before the
       acknowledge crossed back; resetting the holding registers could then
       write zero to register 0.
     - medium
     - The holding registers are not reset by ``reg_rst_n``, so the access
       is done once with its own data or not at all.
     - bench run ``reg_reset``: a register port reset at every phase of an
       access, either outcome accepted and checked
   * - R6
     - Two 256-beat reads on two VCs with pieces sent alternately: space
       given out of order let the younger read hold all 256 beats while the
       older waited.
     - high
     - Reorder space is reserved per piece in AR order, and R drains the
       oldest piece first.
     - bench run ``reads``: two and three interleaved 256-beat reads with
       random far-end latency
   * - R7
     - IDs 3 and 11 on VC 3, issued by the far master with their own IDs:
       interleaved R beats stopped every R at that end.
     - high
     - A VC takes no further request while a read of it is outstanding, an
       ID is outstanding on one VC at a time, and a read is issued only when
       the VC's reply slot is free. (The first fix issued every request of a
       VC with the VC's number as its ID, which R12 replaced.)
     - bench run ``reads``: the memory on ``m_axi`` interleaves R beats of
       different IDs
   * - R8
     - Traffic both ways owes ACKs and FCTs, so 33 cycles a frame cannot hold
       both ways.
     - medium
     - 33 cycles stands for one-way traffic, measured in one-way windows;
       control words ride beside the EDF of an odd frame; the two-way figure
       is derived (34) and recorded.
     - bench run ``workload``: ``tx_frame_cycles``, ``rx_frame_cycles`` and
       the recorded two-way figure
   * - R9
     - Sixteen 16-beat pieces fill the reorder buffer, so trackers beyond 16
       help only shorter reads.
     - medium
     - No change: the requirements set the range (8 to 24) and the rule
       that sets it from the cell count.
     - README: read bandwidth at the chosen ``READ_TRACKERS`` from bench run
       ``reads`` with short and long reads
   * - R10
     - The processor's TopMetal2 grid adds its own drop to the block's.
     - medium
     - No change to the limit: 3% per rail is the block's own, measured from
       the assumed TopMetal2 crossings, which the integration notes state.
     - sign-off ``ir`` with feed points at the assumed crossings (the first
       full sign-off run)
   * - R11
     - The SRAM pins lie on the lower edge, so R0 faces south; one channel
       per macro left a 265 um south band.
     - medium
     - Lowest macro R0 facing the south band, the rest in MX/R0 pairs
       sharing a 60 um channel (replaced by R18).
     - CI floorplan check (orientation, channels, keep-outs) and the
       placement congestion map in runs/

Second review
-------------

A second read of the requirements and the plan found six more cases. Each
became a directed bench run, which was run on the design as it stood: R15
and R17 passed unchanged, and the other four failed and were fixed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12
     - IDs 1 and 2 share one VC and increment one counter by exclusive
       access. The far master issued both with the VC's number as ID, so its
       exclusive monitor saw one master, ID 1's stale exclusive write got
       EXOKAY and an increment was lost.
     - high
     - The request header carries the AXI ID (bits 31:28, with AxSIZE cut
       to two bits and the last-frame mark folded into the beat count), and
       the far master issues each request with it. A request waits while
       its ID is outstanding on another VC, so R and B are steered back by
       RID and BID.
     - bench run ``case_exclusive``: counter value and every EXOKAY and
       OKAY against per-ID monitors; the memory on ``m_axi`` checks that an
       outstanding ID belongs to one VC
   * - R13
     - A DMA on one ID gave AW for 32 beats and 16 W beats, then issued AR
       and waited for R before giving more W. The read request could not
       enter the VC's transmit slot, which the unfinished write frame held,
       so neither completed.
     - high
     - Read requests wait in one register outside the transmit buffer, and
       the transmitter sends them on their VC with its credit, taking turns
       with the slot.
     - bench run ``case_dma_read``
   * - R14
     - ID 2 wrote 1 to an address on VC 1, the ID map moved ID 2 to VC 5,
       and ID 2 wrote 2 there. The second write overtook the first on the
       other VC and the address ended at 1.
     - high
     - A write whose ID now maps to another VC than an earlier write of the
       same ID waits until that write's B has been returned. R already
       returns in AR order, so reads need no rule.
     - bench run ``case_id_remap``: the far end holds VC 1's requests, and
       the address must end at 2
   * - R15
     - Both ends entered READY together over a link with 40 cycles of delay
       each way. An end that answered every READY in RUN would keep READY
       words circulating for ever.
     - medium
     - No change: READY carries an answer bit, and a running end answers
       only a READY with answer 0, with answer 1.
     - bench run ``case_ready_echo``: READY words counted after both ends
       run
   * - R16
     - With complementary masks, ID 5 mapped to VC 5, on which this end is
       target. Each refused read still took a tracker, so sixteen of them
       behind one read waiting for its reply stopped reads on every ID.
     - medium
     - A refused read takes no tracker. Its SLVERR beats return on R between
       two whole bursts, after every older read of its own ID.
     - bench run ``case_target_vc``: 20 refused reads and writes, then 16
       refused reads and a read on another ID behind a held read
   * - R17
     - The far end restarted while the master held beat 11 of a 27-beat
       write with WREADY low for 300 cycles. Beats taken from the receive
       slot after the restart could carry a newer frame's data to the old
       address, or the burst could stop short of WLAST.
     - high
     - No change: the master ends the burst with WSTRB zero on the remaining
       beats, and the receive slot is not marked drained by a burst cut off
       by a restart.
     - bench run ``case_restart_wready``: strobes of beats 12 to 27, old
       bytes unchanged, WLAST, later frames on the VC performed once

Floorplan after routing
-----------------------

The flow found one more fault in the plan, when global routing failed on
the floorplan of R11. Its fix changes the plan's floorplan, and no second
independent read of the new floorplan has been made.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18
     - Global routing overflowed by 3,010. The router blocks Metal2 to
       Metal5 over every SRAM, so the channel of a facing pair empties only
       through its open end, about 200 tracks. The RX data pair's channel
       held 943 cells, of which 158 were read-port registers and ties, and
       379 nets left it, against the two SRAMs' 172 signal pins.
     - high
     - Every SRAM R0 with a 60 um channel of its own. The read-port cells
       and the SRAM's ties are placed at its pins before global placement,
       and each channel between SRAMs is a soft blockage. The flag SRAMs
       top the stacks. The south band is 337 um under the west stack.
     - CI floorplan check (orientation, 60 um channels, soft blockages,
       read-port registers in their channel, at most eight other flip-flops
       in a channel);
       the global route stage, which stops on overflow (run *One channel
       for each SRAM*)

Closure of the first routed layout
----------------------------------

The first whole sign-off of the routed block left findings that change the
plan's throughput statement, the placement rules, the ECO flow and the
hand-off views.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R19
     - A stream of 256-beat write bursts on one AXI ID ran at 41.5 cycles
       a frame against the 33 of the plan. The burst's frames share one VC,
       the receiver holds one frame per VC, and each frame waits about nine
       cycles for the previous frame's FCT.
     - medium
     - No change inside the memory plan. The bound of 33 cycles applies to
       consecutive frames on different VCs, which is the interface's
       capacity. The long-burst figure is recorded under its own name.
       Measured that way the stream first ran at 37.8 cycles, because the
       slave took no ninth write until a response came back, so the slave
       now keeps 32 writes awaiting B (the whole 5-bit tag).
     - bench run ``workload``: ``tx_frame_cycles`` from windows of
       single-frame bursts on alternating VCs, ``tx_long_burst_frame_cycles``
       recorded
   * - R20
     - ``u_rx_engine.rxb_wr_data[45]`` was placed south of ``u_rxb_data_lo``
       and drove a pin of ``u_rxb_data_hi``, so its net went round one end of
       ``u_rxb_data_lo``: 697 um of wire, then 1,495 um (270 fF) after the
       ECO routed it again round the other end. 201 of 321 write-side
       registers stood away from their SRAM's channel.
     - high
     - Flip-flops that write or address one SRAM are placed in that SRAM's
       channel before global placement, those shared by the SRAMs of one
       stack at the stack's open end, and each SRAM port's clock gate under
       its clock pin.
     - CI floorplan check (write-side registers in their channel or at the
       stack's end); final stage report of SRAM nets routed over 1.5 times
       their pin distance
   * - R21
     - The ECO stages routed every net again (82 minutes at eight threads
       for 458 new buffers). Routing only the changed nets stopped on
       DRT-1010, a non-orthogonal wire at an off-grid port or SRAM pin.
     - medium
     - Extraction rewrites the wires in memory, so a stage extracts only
       after its database is written, and the next stage reads the SPEF.
       The ECO stages route only the nets whose cells or pins changed.
     - run *Incremental ECO routing* (the same six nets routed again with
       and without extraction in the session); ECO stage logs
   * - R22
     - One tie-low cell drove twelve constant output ports over 2.9 mm on
       two edges.
     - low
     - Every constant output port gets a tie cell of its own at the
       floorplan, which placement puts beside the pin.
     - CI floorplan check (one tie per constant port, within 40 um of the
       pin)
   * - R23
     - The hand-off constraints sourced the sign-off tool's own SDC helpers
       by a machine path, so a top-level tool could not read them.
     - medium
     - The integration SDC is written as plain SDC from the timer, with
       clocks, budgets, drivers, loads and exceptions as numbers.
     - hand-off check (no procedure, no source, no absolute path)
   * - R24
     - On the first layout with write-side flip-flops in their channels,
       the synchronous-reset gate of ``u_rx_engine.rxb_wr_data[53]`` stayed
       in the channel below, and its 230 um to the flip-flop went round the
       memory between (199 fF, 2.86 ns of slew against the kit's 2.51).
     - medium
     - The gates that feed such a flip-flop alone, up to two deep, are
       placed in the channel with it.
     - global placement log (write-side cells in channels); run
       *closure at the causes*
   * - R25
     - Address and enable nets from one driver to the pins of several
       memories in a stack ran round the memory between (up to five times
       their pin distance), and 20 memory pins were over their 0.6 ns slew
       limit at sign-off on the layout of flow ``25c36f4``.
     - high
     - Every net that reaches the pins of several memories gets a buffer
       in each memory's channel at global placement.
     - CI floorplan check (no net reaches two memories, pin buffers in
       their channels); sign-off electrical check
   * - R26
     - Two builds of the same synthesized netlist with the same scripts in
       different build folders placed differently from the first step of
       the initial placement on, and reached global routing at +0.239 and
       +0.085 ns; runs in folders whose paths have the same length repeat.
       A rebuild elsewhere need not reproduce the recorded figures.
     - high
     - The global placement stage gathered the write registers' hold
       cells by sorting their database handles, which orders them by
       address; cells of equal pin x took their channel rows in that
       order. They are ordered by name now, and the placement and the
       stages after it to global route repeat byte for byte in folders
       whose paths differ in length.
     - global placement runs compared by build path; runs *release build*
       and *second release build*
   * - R27
     - Hold repair at global route put its delay cells beside the write
       registers at a retry SRAM's channel mouth, so a drive-1 delay cell
       drove 200 to 260 um of wire to the SRAM pin: three pins at 0.60 to
       0.62 ns against 0.595, which no repair could size up.
     - medium
     - The ECO fix stage moves a delay cell that feeds only pins of one
       SRAM, more than 40 um from them, under those pins.
     - sign-off electrical check; runs *release build* and *second
       release build*
   * - R28
     - The ECO fix stage's hold buffers made five overflows in its
       incremental global route (four on Metal1), which stopped the stage
       (GRT-0116); with the route let go on, the antenna repair's guides
       were marked congested and detailed routing refused them (DRT-0352).
     - medium
     - The stage's global route goes on with congestion and detailed
       routing clears it; the antenna stop is open.
     - ECO fix stage log; run *release build*
   * - R29
     - The gate after chain 4's lockup latch drove its 1.6 mm link to the
       first ``reg_clk`` flip-flop with a drive-1 cell, 304.8 fF against
       300 in shift mode at slow, because the repair after scan stitching
       had no margin for a net that placement estimates at its straight
       length.
     - medium
     - Scan stitching repairs capacitance with the placement stage's 40%
       margin (the gate then drives a buffer).
     - sign-off electrical check in shift mode; run *second release build*
   * - R30
     - The ECO stage's clock correction moved a register from a leaf 540 um
       away to the nearest other leaf, 491 um away, and its clock slew at
       typical was 261 ps against 150.
     - medium
     - A register with no leaf driver within 150 um gets a clock buffer
       of its own beside it.
     - sign-off clocks check; run *second release build* (6 registers
       given a buffer)
   * - R31
     - Timing repair at global route left a drive-1 buffer on a net whose
       routed wire came to 296 fF, and the extracted setup slack after
       detailed routing was -1.004 ns.
     - medium
     - Open at its cause: the ECO stage's repair from the extracted
       parasitics sized it, and the block met timing at sign-off by
       +0.051 ns.
     - ECO stage log; run *second release build*

Release 1.1 gates the clocks of registers that share an enable. The
findings on that plan, and the state of each, follow.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The hold logic that gating removes shrinks the core at 52% and 1.6:1,
       so the south band, the space between the stacks and every pin and
       strap position move.
     - moderate
     - The outline is drawn again from the gated netlist (core 2,106.24 x
       1,319.22 um, south band 318.0 um, 700.2 um between the stacks,
       south pins at 2.96 um). Global route on 1.0's stacks and channels
       overflowed at the west mouth of the channel under the upper TX data
       SRAM; that channel is now 90 um, which the east stack's 38 um of
       room takes without moving the south band.
     - floorplan check (expects the 90 um channel; planted copy caught);
       global route of the 1.1 build without overflow (runs *clock gates in
       synthesis* and *gated tree and sign-off*).
   * - G2
     - Before the tree a gate's clock pin is ideal, so an enable shows the
       whole period, and after the tree it misses by the subtree latency.
     - moderate
     - Before the tree every gate's clock pin has a setup uncertainty of
       0.2 ns plus its bank's subtree latency (0.5, 0.9 or 1.25 ns by bank
       size), and banks were chosen from enable slacks taken that way.
       After the tree the enables are ordinary setup checks of the gates,
       repaired with every other path.
     - ``scripts/gate_enables.tcl``: +0.133 ns after detailed placement
       with the margin; -0.140 ns after the tree stage (placement
       parasitics, from the input ``s_axi_rready``), repaired at global
       route; +0.125 ns on the final layout, extracted, which is also the
       design's worst setup path in sign-off (run *gated tree and
       sign-off*); +0.226 ns on the second 1.1 build's final layout (run
       *routed clock balance*).
   * - G3
     - A gate whose test input is ``test_mode`` is open in every capture
       cycle, so a stuck enable passes every scan pattern.
     - serious
     - Every new gate's test input is ``scan_en``; the SRAM port gates
       keep ``test_mode``; equivalence holds only ``scan_en``.
     - synthesis (469 gates, ``scripts/clock_gate_banks.py``); ``make
       scan-capture`` and its planted copy; scan shift of all eight chains
       in ``make signoff``.
   * - G4
     - A gate adds simulation steps to its clock branch, so in a zero-delay
       netlist run a gated register can take data launched on the same
       edge.
     - moderate
     - The netlist runs use sign-off's model of the gate, whose output is
       a continuous assignment of the clock and a latch that moves only
       while the clock is low, so no register drives the gated clock and
       the gated clock rises in the same time step as the clock. The runs
       pass; that shows no race reached the bench's checks, and is not a
       proof that none can.
     - ``signoff`` gatesim: the bench on the synthesized netlist from
       three random starts and all ones (12 of 12 tests) and on the final
       netlist (run *gated tree and sign-off*).
   * - G5
     - The first tree of the gated netlist puts each gate as a sink of the
       upper tree with its own subtree below, and ``clk`` reached 2.551 to
       3.390 ns at slow before trim and repair.
     - serious
     - The tree stage places each gate at its bank's centre, leaves the
       buffer distance to the builder (4 or 5 buffers a path in place of 7
       to 10), trims 9 gates and 3 leaves (1,577 leaves before) and holds
       every register clock pin within 150 um of its leaf driver.
     - tree stage report (2.508 to 3.053 ns, 0.545 ns, placement
       parasitics; worst clock pin 139.6 um); the routed measurement is in
       G7.
   * - G6
     - Repair before routing works to a slack that routing does not keep:
       on the first 1.1 build the extracted setup slack after detailed
       routing lay 1.98 ns under global route's.
     - serious
     - Open, narrowed and turned. Global route repairs on the
       global-route estimate (0.30 ns under on the second 1.1 build), and
       since commit ``f281fec`` judges wires by per-layer values fitted to
       extraction (``flow/wire_rc_fit.tcl``): the platform's values read
       Metal5 at half of extraction's capacitance, and long nets at 1.4
       times under extraction on the median; with the fitted values 0.98.
       On a trial build of that commit the extracted setup slack after
       detailed routing, before any ECO stage, is +0.182 ns against -0.049
       at global route: met, on the safe side, and 0.231 ns away, outside
       the 0.1 ns aimed at, because the guides still overstate short nets
       (extraction at 0.77 of the estimate on the median). The ECO stages
       stay.
     - runs *gated tree and sign-off*, *routed clock balance* and *wire
       values fitted to extraction*
   * - G7
     - The tree's spread, 0.545 ns with placement parasitics, opened to
       0.841 ns on the routed, extracted design, with the large banks early
       and the SRAM ports and the registers given clock buffers of their
       own late.
     - serious
     - A clock balance stage on the routed design (``flow/eco_clock.tcl``)
       judges arrivals as the clock-tree measurement does, takes delay
       buffers out above late pins, sizes up clock buffers on late paths,
       trims early banks and leaves, and routes and extracts again. On the
       second 1.1 build it took ``clk`` at slow from 2.185 to 3.018 ns
       (skew 0.834) to 2.417 to 2.933 ns (skew 0.516). The correction is
       made after routing, where the spread arises; the tree stage still
       judges on placement parasitics.
     - ``make clock-tree`` passes at both corners on the second 1.1 build
       (slow 2.417 to 2.933 ns, skew 0.516; fast 1.095 to 1.414 ns, skew
       0.319); planted late leaf caught (run *routed clock balance*)
   * - G8
     - Scan stitching by location gives some flip-flops a scan link far
       from them, and the link's wire loads the functional net of the
       flip-flop that drives it: ``u_tx_engine.txb_data_q[15]`` (drive 1)
       drove the scan input of ``txb_wr_data[45]`` 219 um away and set a
       failing extracted path to the transmit CRC on the second 1.1 build.
       (Record 019 first gave ``rxb_rd_data[2]`` as such a case; its scan
       link is 18 um long and its detour is functional.)
     - moderate
     - Scan stitching puts a buffer beside the driver of every scan link
       over 100 um long or across an SRAM on a net with functional loads,
       and moves the scan input to the buffer's net: 200 links on the
       trial build of commit ``f281fec``, after which no functional net carries a scan input
       over 150 um from its driver or across an SRAM.
     - count on the scan-stitched database of the trial build (run *wire
       values fitted to extraction*); the scan shift simulation through
       all eight chains on the final netlist
   * - G9
     - The ECO fix stage repairs hold to a margin of 0.15 ns on a routed
       design that already meets hold (+0.046 ns before any ECO stage on
       the third 1.1 build), and hold repair legalizes while it inserts,
       before the stage locks the cells that it keeps: on the third 1.1
       build it inserted 1,464 cells, moved 6,560 kept cells, routed
       12,955 nets again over four antenna passes in 116 minutes (16 on the
       second build) and left one antenna net in its own check.
     - moderate
     - The stage locks every placed cell from its snapshot to the final
       legalization and repairs hold to 0.1 ns, the margin of the ECO
       stages after it. On the fourth 1.1 build it changed 5 cells, moved
       none and routed 18 nets again in 8 minutes.
     - cell counts of ``scripts/eco_changes.py`` on the third and fourth
       1.1 builds (runs *wire values fitted to extraction*, *port faults
       mended*)
