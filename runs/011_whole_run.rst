Whole run through the ECO
=========================

The flow was run from a clean build folder to GDS on RTL commit b9f8e5b,
with the ECO stage of commit e71a796, and ``signoff run`` was then made in
full on that layout with ``--record`` (both modes, slow, typical and fast
corners). The project's own scripts ran on the same database. The ECO
fixes of commit 0d7e43d came after this run and have not been through one.

Synthesis that the RTL comparison can follow
--------------------------------------------

The ``rtl`` check of the first whole run had failed on registers without a
partner. Early databases (placed pins, no scan) were judged with
``signoff run --only structure,rtl,equiv`` after each synthesis change:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Flip-flops
     - rtl
   * - as in the first whole run
     - 7,833
     - m_axi_rready unmatched, 3,614 registers differ
   * - no FSM recoding, flip-flops kept from merging
     - 7,871
     - 3,144 of 7,967 registers differ, 127 RTL registers without a partner
   * - and register arrays mapped word by word ahead of synthesis
     - 7,902
     - 19 registers differ, all through ``request_data[0]``; the receive
       flag macro only in the final netlist
   * - and the constant frame kind not stored, the flag macro kept
     - 7,902
     - pass

Later memory passes had widened the two-entry register arrays into one
word and renamed their bits (``queue_vc[0][3]`` for the RTL's
``queue_vc[1][0]``), so the random runs started them from unrelated values.
The read-request register stored the constant frame kind, whose flip-flop
synthesis removed. The receive buffer's flag macro is never read, so the
RTL's own netlist dropped it. ``flow/synth_keep.tcl`` now maps register
arrays and keeps every flip-flop before synthesis, the slave stores only
the fields above the kind (RTL commit b9f8e5b), and the IHP wrapper of the
256x16 macro carries ``keep``. The bench, coverage and mutants passed on
the changed RTL.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - floorplan, placement
     - core 2,149.9 x 1,345.7 um, utilization 51.9% at the floorplan and
       57.5% placed; 272 read-port registers in their channels
   * - clock tree (placement parasitics)
     - setup +0.008 ns, hold +0.049 ns
   * - global route
     - overflow 0; setup -0.715 ns before repair, +0.194 ns after; hold
       -0.073 ns before, +0.120 ns after
   * - detailed route
     - 71,767 decap cells; violations 18,244, 2,347, 2,034, 20, 1, 0;
       antenna repair 19, then 2
   * - ECO (its own extraction, nominal RC)
     - before: setup -0.829 ns, hold -0.130 ns; 16 buffers and 8 resized
       cells for slew and capacitance, 65 resized cells and 33 pin swaps
       for setup, 120 hold buffers, two clock nets cut to eight loads;
       35,792 decaps; new routing 16,126 violations to 0; antenna repair
       143, then 16; after: setup -0.261 ns, hold +0.057 ns
   * - final
     - 50,351 cells without fill, decap and diodes, 928,681 um2

The ECO's first start stopped at its clock-net split (``invalid command
name "NULL"``): the tree stage had split the register-port clock's root
net of 32 loads into two of 16, and the second split reused the first
one's names. ``flow/clock_fanout.tcl`` now cuts such nets into groups of
eight with names from the database.

Sign-off on the detailed-route database, before the ECO, with
``--only slack,electrical,clocks``::

   setup/func/slow  -1.4181 ns, u_tx_engine.stage_d[29] to u_tx_engine.crc[8]; 40 endpoints
   hold/func/slow   -0.18151 ns, u_read_reply.rob_wr_data[23] to u_rob_lo.u_macro/A_DIN[23]; 16 endpoints
   slew/func/typ    u_txb_flag.u_macro/A_ADDR[3] 0.7304 ns (at most 0.476)

The typical corner's SRAM pin limit is tighter than the slow one, and the
flow loads only slow and fast, so the ECO's ``repair_design`` now keeps a
margin of a fifth.

Sign-off
--------

::

   PASS  lock, design, size, placement, bench, equiv, parasitics, corners,
         coverage, grid, macros, constrained, gatesim, exceptions, sdc,
         power, mutants, ir, lvs
   FAIL  slack        setup/func/slow -0.79714 ns, u_tx_engine.txb_data_q[15]
                      to u_tx_engine.crc[6]; 10 of 16,269 endpoints
   FAIL  electrical   slew u_txb_data_hi.u_macro/B_ADDR[3] 2.324 ns (at most
                      0.5952) at slow, 1.358 ns (at most 0.476) at typical;
                      capacitance u_tx_engine.txb_flag_q[1] 387.1 fF
   FAIL  clocks       slew 278.08 ps (at most 150) at
                      u_read_reply.rob_wr_data[36]/CLK, typical corner
   FAIL  antenna      2 nets on Metal3, ratio 246.49 and 350.26 (at most 200)
   FAIL  routing      Min_Area 7,822 on Metal2, 1,328 on Metal3, 613 on
                      Metal4; Metal_Spacing 2 on Metal2
   FAIL  drc          M2.d 42,705, M3.d 6,556, M4.d 2,541, M2.b 1
   FAIL  goals        bench_tx_frame_cycles 41.54 (at most 33)
   SIGNOFF FAIL: 19 passed; structure, crossings and rtl failed only on
   their pending rows, which nothing failed under

Hold now passes at every corner and in both modes. Structure, crossings
and rtl pass, so their pending rows are removed. Static IR drop is 0.14% on
each rail, power 101.1 mW, and LVS is clean.

Own scripts on the same database: the scan shift of the final netlist
passed (chains of 987 and 988 flip-flops, two lockup latches), as did the
four-state reset check, the floorplan check, the kit-name scan and the
sky130 reference (30,858 cells, 12 macros, 19 of 19 bench runs). The
clock-tree script failed at the slow corner: ``clk`` at 7,807 pins ran
1.906 to 2.637 ns, a skew of 0.731 ns, with the latest pin at
``u_rob_lo.u_macro/B_CLK``; the fast corner gave 0.901 to 1.228 ns.

Causes
------

Setup. The ten failing endpoints are the transmit CRC, fed from the TX
buffer's read register. That register stands in the TX buffer's channel,
beside the SRAM pins, and drives about 240 fF across the east stack to the
CRC in the south band with a drive-1 scan flip-flop (1.22 ns), followed by
an ``o21ai_1`` on 138 fF (2.17 ns). The ECO repairs with
``-match_cell_footprint``, which rules out a larger flip-flop, and
rebuffering failed 130 times (RSZ-0075), since the nets cross the
SRAMs. ``nand3`` and ``o21ai`` have drive 1 only in the kit.

Slew and capacitance. ``repair_design`` in the ECO gave the TX buffer's
read address bit 3 a repeater of drive 1 (``wire20323``), which then drove
420 um to two SRAMs once the new routing was done.

Clocks. The flip-flop with the slow clock pin, ``u_read_reply.rob_wr_data[36]``,
hangs on a trunk net of about 500 um instead of a leaf. The reorder buffer's
write-port clock gate stands at x = 976 um, about 260 um east of its SRAM,
so that SRAM's clock net is long, and a trim buffer that the tree stage put
on the same SRAM's read clock made that pin the latest in the tree.

Routing and antennas. The ECO wrote its database after extraction, which
drops the router's minimum-area patches, and stopped its antenna rounds
after two. Both are fixed in commit 0d7e43d.

DRC. The kit's deck found 51,802 minimum-area markers (M2.d 42,705, M3.d
6,556, M4.d 2,541) and one Metal2 spacing marker (M2.b), the same fault as
the routing check's.
It found no well marker: the NW.b1 markers of the first routed layout,
those at the row edge and those inside the retry SRAMs alike, are gone
since rows keep 4 um from every SRAM.

Not run
-------

The hand-off views were written from this database and not checked
against the top level.
