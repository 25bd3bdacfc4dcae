Release 1.1: repair on the global-route estimate, clock balance on the routed design
====================================================================================

Run record 018 left two of release 1.1's corrections open on its first
build: the extracted setup slack after detailed routing lay 1.98 ns under
the slack at global route, and the clock-tree measurement failed at the
slow corner (``clk`` 2.405 to 3.097 ns, skew 0.693 ns, against 3.0 and
0.6). This record covers the causes read on that build's databases, the
two changes made for them (commit ``1b991e2``), and the second build of
1.1: ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder on
a clean checkout of that commit, brought in the same checkout to commit
``c0245ca`` after the new clock balance stage had stopped twice (below),
so that make's content stamps ran that stage and the ones after it again.
It is called *the second 1.1 build* below. A second checkout and build
folder went through the same commits beside it (``make views``) to show
that the views repeat. Timing is at the slow corner unless a line says
otherwise.

Why routing lost the slack
--------------------------

On the first 1.1 build's detailed-routed database, read with its
extracted parasitics at maximum RC, the worst setup paths ended at the
enables of the receive decoder's clock gates (-1.750 ns) and in the
receive decoder's FCT count. Each ran through one net that the repair at
global route had left on a weak driver. The worst started at the
flip-flop ``u_rx_engine.decoded_word[0][12]`` (drive 1), whose output net
has eight pins 306 um apart (half perimeter):

.. list-table::
   :header-rows: 1

   * - Reading of ``u_rx_engine.decoded_word[0][12]``
     - Capacitance (fF)
   * - placement estimate
     - 57
   * - global-route estimate
     - 235
   * - extracted after detailed routing (1,711 um drawn, 558 um of it on
       Metal5)
     - 328

Global routing had already sent that net round the congested rows at the
SRAM pins, and its estimate saw most of the detour; the placement estimate,
on which the stage repaired, did not. The flip-flop's output took 1.97 ns
at a slew of 2.5 ns. The same comparison for every net of the design
(``scripts/rc_compare.tcl``, extended in a scratch copy to list each net;
extraction at maximum RC, so 1.12 times the unscaled value), as the ratio
of extracted capacitance to each estimate:

.. list-table::
   :header-rows: 1

   * - Class
     - Nets
     - Extracted / placement, median
     - 90%
     - 99%
     - Extracted / global route, median
     - 90%
     - 99%
   * - clock
     - 3,955
     - 1.14
     - 1.49
     - 2.33
     - 0.82
     - 1.10
     - 1.66
   * - SRAM pins
     - 992
     - 0.89
     - 1.14
     - 1.38
     - 0.61
     - 0.89
     - 1.45
   * - long (over 400 um)
     - 1,142
     - 1.17
     - 2.23
     - 4.28
     - 1.40
     - 2.16
     - 2.80
   * - other
     - 36,631
     - 1.11
     - 1.44
     - 2.06
     - 0.78
     - 1.15
     - 2.08

140 nets were estimated by global routing at more than twice their
placement estimate and 50 fF over it; most of them run to the SRAM data
pins (``rxb_rd_data``, ``rxb_wr_data``, ``rob_wr_data``,
``txb_wr_data``) or through the receive decoder beside the receive stack.
The global-route estimate overstates most short nets, whose guides run
from one routing cell's centre to the next, and still understates the
longest ones, which detailed routing draws longer again.

The change (``flow/global_route.tcl``, ``flow/wire_rc.tcl``): repair at
global route now judges every wire by the global-route estimate, and
every estimate of the stage scales the platform's wire capacitance per
corner as extraction's corner copies do (1.12 at slow, 0.88 at fast), so
that the slack worked to is on sign-off's terms. Slew and capacitance are
repaired with the 40% margins as before, setup with a margin of 0.3 ns,
and hold with 0.12 ns.

Why the routed tree missed
--------------------------

The clock-tree measurement's arrivals on the first 1.1 build's final
database (8,105 clock pins, extracted, slow corner) by 50 ps bin:
18 pins under 2.50 ns, 7,958 from 2.50 to 2.80 ns, 129 over 2.80 ns. The
latest 34 pins, from 2.95 ns, were

- 27 registers behind two gates (15 of ``u_read_reply.rob_wr_data`` and
  12 of ``txb_wr_data``, the write data of two SRAMs, spread along the
  SRAMs' pin rows), each with a clock buffer of its own from the tree
  stage's 150 um rule, the first bank behind three trim buffers in front of
  its gate, one from each round of the ECO setup stage's gate trims;
- two registers of ``u_axi_master.read_resp`` behind a gate trimmed in the
  same way (3.069 ns);
- five SRAM ports (both of ``u_rxb_data_lo`` and ``u_txb_data_lo``, the
  read port of ``u_rxb_data_hi``; the latest 3.026 ns), behind chains of
  delay buffers that the tree builder put in front of their gates, on
  ``u_rxb_data_lo`` five, one of them driving 248 fF.

The earliest were free registers (2.405 ns), on the register tree below
its chain of eight delay buffers. The ECO setup stage had judged each
round's trims with the new buffers' wires estimated, and its test (the
bank's latest pin plus 0.15 ns no later than the design's latest) let a
bank take a trim in every round.

The change (``flow/eco_clock.tcl``, a stage of its own after the ECO setup
stage, whose gate trims it replaces): on the extracted design, read as the
measurement reads it (unscaled parasitics, slow corner), a round

1. takes out delay buffers (the builder's ``delaybuf_*`` and earlier trims,
   each with one load) above every pin over 2.94 ns, latest first, where
   every pin below the buffer stays within 0.52 ns of 2.94;
2. sizes up to drive 16 the clock buffers on the path of a pin still over
   2.94 ns, nearest first, keeping each change that brings the pin earlier
   and leaves the pins below it within the window;
3. trims what is still early: a gate whose whole bank is early takes a
   drive-2 buffer at its clock pin, other early pins one on their leaf net;
4. repairs setup and hold in both modes, routes the changed nets again
   and extracts.

It stops when the measured spread and insertion are within the targets or
after three rounds. Tried on the first 1.1 build's ECO setup database (a
scratch run in a folder of its own):

.. list-table::
   :header-rows: 1

   * - Round of the scratch run
     - Changes
     - clk at slow, extracted (ns)
     - Skew (ns)
   * - before
     - -
     - 2.405 to 3.097
     - 0.693
   * - 1
     - 5 delay buffers out (3 trims and 2 of the builder's, above the SRAM
       ports of ``u_rxb_data_lo`` and ``u_txb_data_lo``), 2 leaf trims
     - 2.433 to 3.000
     - 0.567
   * - 2, with step 2 added
     - 3 leaf buffers of the ``txb_wr_data`` bank from drive 8 to 16
     - 2.433 to 2.934
     - 0.501

After the second round the stage read setup +0.125 ns and hold
+0.100 ns, extracted, with a clean detailed route.

Stages of the second 1.1 build
------------------------------

Wall time at eight threads, from the databases' write times, with the
build of the same commit running beside it on the same 15 cores:

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - platform, synthesis to scan stitching
     - about 3 after synthesis
   * - clock tree
     - 2
   * - global route, with repair on the global-route estimate
     - 63
   * - detailed route
     - 26
   * - ECO
     - 24
   * - ECO fix
     - 16
   * - ECO setup
     - 8
   * - clock balance (the run that finished, two rounds)
     - 32
   * - final, GDS and hand-off views
     - 4
   * - ``make signoff`` parts after the views, the ``signoff run`` the
       longest of its three chains
     - 24

Global route to detailed route on the second 1.1 build
------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage of the second 1.1 build
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - global route, global-route estimate (capacitance at maximum RC),
       before repair
     - -1.263
     - -121.231
     - -0.324
   * - global route, global-route estimate, after repair (the slack worked
       to)
     - -0.073
     - -0.073
     - +0.051
   * - global route, placement estimate, after repair
     - +0.098
     - 0
     - +0.035
   * - detailed route, extracted (maximum RC), before any ECO stage
     - -0.373
     - -3.494
     - -0.025

The extracted setup slack after detailed routing lies 0.30 ns under the
slack at global route, against 1.98 ns on the first 1.1 build and the
0.1 ns aimed at: narrower, and still not met, so the ECO stages stay.
Repair at global route on the global-route estimate took 55 minutes of the
stage's wall time (about 20 on the placement estimate), most of it in hold
repair, which legalizes and routes incrementally at every step.

The worst extracted paths again each run through one net drawn far longer
than its pins' spread: 25 endpoints fail, the worst the enables of the
receive decoder's gates (-0.373 ns), from ``rxb_rd_data[2]``, a drive-1
flip-flop behind the receive buffer's read port that drives 271 fF at a
slew of 1.70 ns. Its net has four pins 202 um apart, and global routing
had already planned 1,587 um: its guides leave the west edge eastward on
Metal5 to x = 727 um, the east end of the receive stack, and come back on
Metal5 to the pins. Correction (run record 020): this record first gave
the net's far pin as the scan input of ``rxb_rd_data[3]`` across an SRAM;
that scan link is 18 um long. The far pin is the D input of
``u_read_reply.rob_wr_data[2]``, in the channel north of both receive
buffer SRAMs, which no signal layer crosses, so the detour was in the
functional net itself. On the global-route database 8,200 nets carry a
scan input; on 124 of them a scan input stands more than 150 um from the
driver, and 105 of those nets also carry functional loads, whose timing
then bears the scan wire. Record 020 covers both.

ECO stages of the second 1.1 build
----------------------------------

Cells that each stage after detailed routing changed, from
``scripts/eco_changes.py`` over the instance lists of its input and output
databases (fill and decap cells left out; no stage moved a cell that it
kept), with the stage's own extracted figures at the end of the stage
(setup at slow, hold at fast, functional mode, maximum and minimum RC):

.. list-table::
   :header-rows: 1

   * - Stage
     - Added
     - Removed
     - Resized
     - Changed, of the cells before
     - Setup WNS after (ns)
     - Hold WNS after (ns)
     - First 1.1 build, changed
   * - ECO (clock corrections, slew, setup and hold repair)
     - 621
     - 0
     - 186
     - 807 of 43,073
     - +0.218
     - +0.115
     - 1,224
   * - ECO fix (SRAM gate delays, hold cells at SRAM pins, repair)
     - 1,294
     - 0
     - 7
     - 1,301 of 43,694
     - +0.227
     - +0.118
     - 1,161
   * - ECO setup (delay cells on failing paths, repair)
     - 0
     - 0
     - 2
     - 2 of 44,988
     - +0.227
     - +0.118
     - 344 (with its gate trims)
   * - clock balance (new)
     - 351
     - 1
     - 1
     - 353 of 44,988
     - +0.220
     - +0.099
     - not run

The clock balance stage on the second 1.1 build:

.. list-table::
   :header-rows: 1

   * - Round
     - Changes
     - clk at slow, extracted (ns)
     - Skew (ns)
   * - before (the ECO setup stage's database)
     - -
     - 2.185 to 3.018
     - 0.834
   * - 1
     - one of the builder's delay buffers out (``delaybuf_217_clk``, above
       the SRAM ports of ``u_rxb_data_lo``), one leaf buffer of the
       register tree to drive 16, 60 gate and 208 leaf trims
     - 2.409 to 2.933
     - 0.524
   * - 2
     - 2 gate trims
     - 2.417 to 2.933
     - 0.516

Round 1's new nets, estimated at the repair and routed afterwards, left
one hold path at -0.111 ns extracted; round 2's repair closed it
(+0.099 ns). The stage stops after the round that brings the spread
within 0.52 ns, so it repairs no hold after its last routing; its last
extracted figures are in the table above. Two attempts of the stage
stopped before this one, each on a fault of the new script met on this
build (EST-0104 from ``insert_buffer`` after ``replace_cell`` on annotated
parasitics, then a trim buffer sought by a name that ``insert_buffer``
had not kept); commits ``dee8593`` and ``c0245ca`` fixed them, and make's
content stamps ran the stage and those after it again in the same build
folder.

Views repeat
------------

The second 1.1 build (``make signoff`` in its checkout) and the
build beside it (another checkout and build folder, ``make views``), both
at eight threads, wrote the same bytes for every view in
``build/handoff/``: ``sha256sum`` of the eleven files in each folder gave
identical lists, GDS and the three SPEF files included. The sizes and
checksums are in the draft release notes of 1.1. Both builds ran side by
side on the same machine; a build on another machine was not tried.

Sign-off of the second 1.1 build
--------------------------------

``make signoff SIGNOFF_FLAGS=--record`` passed 19 of its 20 parts. The
``signoff run`` failed only its ``rebuilt`` check, because the checkout
still held the first build's small views (LEF and the three Liberty
models differed), and was open on the die-area goal, which
signoff/pending lists. The views of this build were then committed
(``d7efd95``), and ``signoff run --record`` on a clean checkout of that
commit over the same build gave the verdict in the README; it writes
``runs/signoff.csv``. The other parts: scan shift through all eight chains
and its planted break, the clock-tree measurement and its planted late
leaf, the four-state reset check, the floorplan check, the kit-name scan,
the views' checks (Liberty within 50 ps at slow, typical and fast; LEF
against GDS; plain SDC) and their planted copies, the five planted bench
copies, and the sky130 reference's synthesis and bench all passed.

Clock tree (``make clock-tree``, extracted, each corner alone):

.. list-table::
   :header-rows: 1

   * - Layout
     - clk at slow (ns)
     - Skew at slow (ns)
     - clk at fast (ns)
     - Skew at fast (ns)
   * - release 1.0
     - 1.988 to 2.377
     - 0.388
     - 0.930 to 1.150
     - 0.221
   * - first 1.1 build, final
     - 2.405 to 3.097
     - 0.693
     - 1.110 to 1.497
     - 0.387
   * - second 1.1 build, final
     - 2.417 to 2.933
     - 0.516
     - 1.095 to 1.414
     - 0.319

Both targets (3.0 ns, 0.6 ns) are met at both corners. The earliest pin is
``u_axi_master.read_resp[254]``, behind a gate, and the latest
``u_read_reply.read_data[48]``, a free register. Sign-off's own clock
figures: latency 2.530 ns, skew 0.554 ns, worst clock pin slew 125.9 ps at
typical (limit 150 ps).

Worst paths from sign-off's timing reports (``timing/MODE/CORNER``), the
least slack of every check, extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup slack (ns), path
     - Hold slack (ns), path
   * - func, slow
     - +0.220, ``u_tx_engine.tx_slot_busy[2]`` to ``u_axi_master.txb_data[32]``
     - +0.217, input ``s_axi_awlen[1]`` to ``u_axi_slave.u_aw_buffer.spare_data[18]``
   * - func, typical
     - +1.582, input ``m_axi_awready`` to the enable of gate ``_43647_``
     - +0.152, the same input path
   * - func, fast
     - +2.215, the same gate enable
     - +0.099, ``u_axi_master.write_fifo_data[4][48]`` to ``write_fifo_data[0][50]``
   * - shift, slow
     - +2.937, input ``rst_n`` to ``u_axi_master.read_fifo_head[3]`` (recovery)
     - +0.217, as in func
   * - shift, typical
     - +4.525, the same
     - +0.152, as in func
   * - shift, fast
     - +5.421, input ``rst_n`` to ``u_tx_engine.stage_m[16]`` (recovery)
     - +0.099, as in func

Setup is +0.220 ns (first 1.1 build +0.125, 1.0 +0.051) and hold +0.099 ns
at fast (first 1.1 build +0.001, 1.0 +0.143).

Enable slack at the gates (``scripts/gate_enables.tcl``, final database,
propagated clocks, extracted at maximum RC, slow corner): 469 gates, the
worst +0.226 ns, gate ``_43870_`` from ``rxb_rd_data[2]`` (first 1.1 build
+0.125 ns).

Scan capture (``make scan-capture`` and ``make scan-capture-planted`` with
``SCAN_DATABASE`` set to the final database): passed; 2 gates with enables
set from scan flip-flops, exercised closed and open, and 467 gates with
combinational enables, 454 seen closed and 102 open (4,613 of 6,534
registers exercised closed, 816 open); the planted copy with the gates'
test input on ``test_mode`` was reported.

Power on the bench workload at typical, 55.51 mW (goal at most 75). By
class, from the ``signoff run``'s per-instance table grouped by
``scripts/power_classes.py``, as in run record 018, and by the timer's power
groups, which sign-off reports and by which 1.0's split was recorded:

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - 1.0, timer's groups
     - first 1.1 build, power_classes.py
     - second 1.1 build, power_classes.py
     - second 1.1 build, timer's groups
   * - clock
     - 45.87
     - 26.35
     - 25.37
     - 26.82
   * - sequential
     - 46.84
     - 16.29
     - 16.27
     - 16.27
   * - combinational
     - 5.60
     - 7.09
     - 7.22
     - 5.77
   * - macros
     - 6.68
     - 6.65
     - 6.65
     - 6.65
   * - total
     - 104.99
     - 56.39
     - 55.51
     - 55.51

Other sign-off figures of the second 1.1 build: 45,328 placed cells
(without fill, decap and taps; first 1.1 build 45,393), cell area
977,864 um2, 30,546 cells at the first synthesis by sign-off's count,
DRC with no marker, LVS clean, router violations 0, static IR drop 0.154%
(1.845 mV), wire 3,414,090 um.

Open after this run
-------------------

- Extracted setup after detailed routing lies 0.30 ns under the slack at
  global route (target 0.1 ns); the ECO stages stay and changed 807, 1,301,
  2 and 353 cells. The worst paths bear nets that global routing already
  detoured, such as a scan link across an SRAM (design review G8).
- Repair at global route on the global-route estimate takes about 55
  minutes.
- The clock's spread is closed after routing, by the clock balance stage,
  not by the tree stage, which still judges on placement parasitics.
- The die-area goal stays pending until the limits are renewed for the 1.1
  outline.

.. image:: routed_small_1.1.png
