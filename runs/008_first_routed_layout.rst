First routed layout and whole sign-off
======================================

The flow was run from synthesis to GDS on RTL commit 6d5b942 with the
floorplan of run *One channel for each SRAM* (flow scripts of commit
596eceb), and ``signoff run`` was then made in full on that layout, both
modes, slow, typical and fast corners, with the IR drop fed at the assumed
TopMetal2 crossings (``signoff/sfb_bridge.power.toml``).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - floorplan
     - core 2,148.5 x 1,345.7 um, starting utilization 51.9%
   * - detailed placement
     - utilization 57.5%, 272 read-port registers in their channels
   * - clock tree (placement parasitics)
     - setup -0.004 ns, hold +0.010 ns
   * - global route
     - overflow 0; setup -0.673 ns before repair, -0.102 ns after; hold
       -0.199 ns before, +0.054 ns after; 49,251 cells
   * - detailed route, Metal1 to Metal5
     - 76,315 decap cells placed first; violations 19,117, 2,474, 2,044,
       40, 1, 0; antenna repair 17, then 3, then 0
   * - final (extracted, nominal RC, 5% OCV)
     - setup -0.869 ns, TNS -9.797 ns; hold -0.397 ns, TNS -2.769 ns

Sign-off
--------

::

   PASS  lock, design, size, equiv, placement, bench, grid, parasitics,
         corners, coverage, constrained, exceptions, sdc, routing, power,
         macros, lvs, gatesim, ir, mutants
   FAIL  structure    6 constant outputs and 5 unread inputs not listed
   FAIL  crossings    reset/rst_n: reg_rst_n reaches u_reg_port.port_request
                      and 2,000 more flip-flops besides its synchronizer
   FAIL  electrical   slew: 90 pins over at the slow corner, worst
                      u_rtb_hi.u_macro/A_REN 2.312 ns (at most 0.595);
                      capacitance: 23 pins, worst 408.5 fF (at most 300);
                      fanout: clkbuf_0_port_clk 16 (at most 8)
   FAIL  slack        setup/func/slow -1.4165 ns, u_tx_engine.stage_d[29] to
                      u_tx_engine.crc[5], 202 endpoints; hold/func/slow
                      -0.461 ns, u_read_reply.rob_wr_data[21] to
                      u_rob_lo.u_macro/A_DIN[21], 21 endpoints
   FAIL  clocks       slew 151.2 ps (at most 150) at one clock pin, typical
                      corner
   FAIL  rtl          m_axi_rready unmatched; 3,614 of 7,694 registers'
                      next states differ in the random runs
   FAIL  drc          392 markers of NW.b1 (1.8 um of PWell between NWells
                      of different nets), all at the two retry SRAMs

Static IR drop is 0.20% on VDD and 0.13% on VSS. The clock-tree script
(``make clock-tree`` on the same database) measured ``clk`` at 7,744
register and SRAM clock pins: 1.916 to 2.450 ns and 0.534 ns of skew at the
slow corner, 0.901 to 1.106 ns and 0.206 ns at the fast corner, on
extracted wires.

Causes and fixes
----------------

Setup. The worst paths are the transmit engine's CRC loop and retry-buffer
write data, where a NAND3 of drive 1 in the payload select took 2.16 ns to
drive its net on extracted wires, which global-route parasitics had not
shown, and the reorder buffer's read register, whose enable put a mux
between the SRAM output and the flip-flop. Sign-off reads maximum RC at
1.12 times the extracted capacitance, which adds about 0.55 ns on the worst
path over the flow's own extraction. The read register now takes the SRAM
output in every cycle (RTL commit 12c054f). The global-route stage now runs
``repair_design`` and repairs setup with a 0.3 ns margin, and a new ECO stage
repairs the routed database on extracted parasitics with a 0.6 ns margin.

Hold. The SRAM write inputs need about 1 ns of hold at the slow corner, the
largest in the design, and the paths into them missed by up to 0.46 ns
there once extracted. Global route and the ECO now repair hold with a
0.12 ns margin at every corner and in both modes.

Slew, capacitance and fanout. The retry SRAMs' read enables and a few long
data nets were over their limits on extracted wires; ``repair_design`` at
global route and in the ECO covers them. The clock tree left the register
port clock's root buffer with 16 loads. The clock-tree stage and the ECO
now give every clock net over eight loads a twin of its driver.

Crossings. Functional mode left ``test_mode`` free, so the reset
synchronizer's test bypass connected ``reg_rst_n`` straight to the
register port's flip-flops. Sign-off's functional mode now holds
``test_mode`` at 0 (``constraints/sfb_bridge.func_test_mode.sdc``); the flow
keeps it free so that its repairs cover the bypasses.

DRC. The 392 markers lie at the two retry SRAMs (1P 256x48) only. 196 of
them lie between an SRAM's top edge and the first row above it, where 2 um
of row halo left 1.79 um of PWell against 1.8 um. The rows now keep 4 um
from every SRAM. The other 196 are PWell strips of 1.66 um inside the top
73 um of the same SRAMs, between NWells that the deck takes for different
nets. Their cause is not yet known, and they stay open.

Structure. The findings follow from the specification (AxSIZE bit 2 is not
carried, unused register bits read zero and ignore writes, and the slave
counts beats from AWLEN instead of WLAST) and are now listed with reasons.

RTL comparison. Synthesis recoded state machines and merged equal
registers (``m_axi_rready`` is a buffer of ``m_axi_bready``'s flip-flop),
which leaves 393 RTL registers without a partner, and the random runs then
differ on 3,614 registers. The bench passes on the same final netlist
(``gatesim``). A synthesis that keeps register names is the next step, and
the item stays open until then.

ECO
---

The ECO stage was written after this run. Its first run repaired setup to
-0.071 ns with nominal RC, limited by the reorder buffer's read register,
and then stopped in its new routing: 160 antenna violations needed diodes,
and detailed placement could not place two of them among the decap cells
(DPL-0036). The ECO now leaves every other decap slot free. It has not run
again, because the flow was started over on RTL 12c054f with the fixes
above.

Restart on RTL 12c054f
----------------------

The flow was started again on RTL 12c054f with every fix above. Global
routing had no overflow. Before repair, global-route parasitics gave setup
-1.553 ns (TNS -35.1 ns) and hold -0.350 ns; after ``repair_design``, setup
repair with its 0.3 ns margin (72 buffers, 82 cells resized, 36 pin swaps)
and hold repair with 0.12 ns in both modes, setup was +0.246 ns and hold
+0.121 ns, with 49,070 cells. Detailed routing, the ECO and the sign-off of
this run had not finished when this record was written.

Not run
-------

The hand-off script (``flow/handoff.tcl``) was run on this database for both
corners and wrote the netlist, the LEF abstract (2,168.64 by 1,368.36 um),
a Liberty model and a SPEF for each corner; the two SPEFs are equal,
because the kit's extraction rules are nominal only. The whole sign-off has
not been repeated on an ECO database or on RTL 12c054f, and no view has
been released.
