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
