SRAM clock gates under their pins
=================================

Every run starts from the ECO database of run `reworked ECO` (RTL commit
b9f8e5b) and changes only the ECO fix stage, ``flow/eco_fix.tcl``. The
previous version of that stage (flow commit 8cf77b9) left hold at the slow
corner 0.168 ns short on ``u_rob_lo``'s write data and three SRAM pins over
their slew limit.

Causes
------

The buffer that the stage put under ``u_rob_lo.u_macro/A_CLK`` made that
pin the latest of the tree (2.882 ns at slow), behind the registers that
feed it. The clock gate itself sat 600 um from the pin, so a drive-1 cell
drove the whole wire. Each SRAM clock gate hangs on a shallow leaf of the
tree, so the long wire after the gate was part of what kept its pin level
with the registers.

The three slow SRAM pins were at 0.34 to 0.43 ns before the stage's new
routing and at 0.69 to 0.73 ns after it, on the same cells and nets. Their
routes around the macros grew, so a threshold of 0.45 ns before routing
was not enough.

The stage also read its own estimate wrongly for the nets that it
changed. A net split by a buffer keeps its name on the driver's side, so
the routed design's SPEF still gave it the whole old wire. The stage now
writes a copy of the SPEF without every net of a new or moved cell, and
those nets are estimated from placement.

Changes
-------

- An SRAM clock pin over 0.25 ns at slow gets its clock gate moved under
  it (five gates). The other SRAM input pins over 0.25 ns get a drive-4
  buffer under the pin (189 pins).
- Moving a gate took about 0.4 ns off its pin (1.78 to 1.81 ns against
  registers from 2.19 ns, estimated, slow). Drive-2 buffers on the clock
  input of the pin's gate bring every SRAM clock pin back towards the
  earliest register, one a round.

First run (flow commit aded9c4)
-------------------------------

Every SRAM clock pin short of the earliest register got buffers, 26 in
all, and hold repair kept 0.1 ns. The estimate before routing read
+0.112 ns setup and +0.102 ns hold, and after routing:

.. code-block:: text

   eco_fix: functional mode, extracted, after repair
   worst slack max 0.076
   worst slack min -0.106

``signoff run --only slack,electrical,clocks`` on that layout passed
electrical (no SRAM pin over its slew limit) and clocks, and failed hold:

.. code-block:: text

   fail hold/func/slow_1p08V_125C: -0.10589 ns (at least 0),
     u_rx_engine.rxb_wr_data[53]$_SDFF_PP0_/Q to u_rxb_data_hi.u_macro/A_DIN[21];
     5 of 16265 endpoints miss, by 0.2937 ns in all
   fail hold/func/fast_1p32V_m40C: -0.000413 ns (at least 0),
     u_rx_engine.rxb_wr_data[27]$_DFF_P_/Q to u_rxb_data_lo.u_macro/A_DIN[27];
     1 of 16265 endpoints miss, by 0.000413 ns in all

``u_rxb_data_hi.u_macro/A_CLK`` was 7 ps ahead of the earliest register
and got one buffer, and after routing it arrived at 2.430 ns (2.182 ns
estimated before the buffer). The clock-tree script read 0.584 ns at slow
(2.084 to 2.668 ns, the latest ``u_txb_data_lo.u_macro/B_CLK``). Routed
clock wires to the SRAM gates came out 0.15 to 0.25 ns later than their
placement estimate.

Second run (flow commit b4ca2eb)
--------------------------------

Pins within 0.08 ns of the earliest register now keep their clock, as in
the ECO stage's clock correction, and hold repair keeps 0.15 ns. The five
moved gates got 23 buffers in all, and hold repair added 90 buffers (76 in
the functional mode, 14 in shift). The estimate before routing read
+0.112 ns setup and +0.150 ns hold. Routing took five passes to 0
violations, and two antenna rounds took 82 nets to 4 and then 0.

.. code-block:: text

   eco_fix: functional mode, extracted, after repair
   worst slack max -0.051
   tns max -0.110
   worst slack min 0.073

The whole sign-off of this layout (``signoff run --record``) passed hold at
every corner, every SRAM pin's slew and the clocks, and the clock-tree
script read 0.526 ns at slow (2.136 to 2.662 ns) and 0.303 ns at fast.
Setup and one capacitance failed:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.051392 ns (at least 0),
     u_tx_engine.link_run$_DFFE_PN0P_/Q to u_rx_engine.fct_count[7]$_DFFE_PN0P_/D;
     3 of 16269 endpoints miss, by 0.1098 ns in all
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
     rxb_rd_data[15]$_DFF_P_/Q 317.8 fF (at most 300)

Both are drive-1 flip-flops whose nets the new routing lengthened.
``u_tx_engine.link_run`` drives 195 fF at a slew of 1.22 ns, 0.855 ns
before the stage, and the receive buffer's read data register was at
0.799 ns. Both were under the stage's 0.9 ns threshold for buffering a
weak driver, which 83 drivers were over.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - Flow 8cf77b9
     - Flow aded9c4
     - Flow b4ca2eb
   * - Setup WNS (ns)
     - +0.078
     - +0.076
     - -0.051 on 3 endpoints
   * - Hold WNS (ns)
     - -0.168 on 13 endpoints
     - -0.106 on 5 endpoints; -0.0004 at fast
     - met at every corner
   * - SRAM pins over their slew limit
     - 3
     - 0
     - 0
   * - Capacitance
     - met
     - met
     - 317.8 fF against 300 at one pin
   * - Clock-tree skew of clk (own script)
     - 0.805 ns
     - 0.584 ns
     - 0.526 ns
   * - Sign-off
     - whole
     - slack, electrical and clocks only
     - whole

The verdict was SIGNOFF OPEN (26 checks passed, DRC with no marker, LVS,
antenna, routing and IR at 0.17% among them), with slack, electrical and
the transmit frame-rate goal on the pending list. The layout has 52,005
placed cells and 950,756 um2 of cell area.

.. code-block:: text

   SIGNOFF OPEN sfb_bridge (not signed off): 26 passed; open: slack,
     electrical, goals

Third run (flow commit 8914f8b)
-------------------------------

A drive-1 or drive-0 cell now gets its drive-8 buffer from 0.75 ns at slow
(221 cells, against 83 from 0.9 ns). The stage was run from this script
with eight threads in a build folder of its own, and ``signoff run --only
slack,electrical,clocks`` was run on its database, and later the whole
sign-off on its GDS.

.. code-block:: text

   eco_fix: functional mode, extracted, after repair
   worst slack max 0.127
   worst slack min 0.043
   PASS  slack        39 of 39 items passed
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
     u_rx_engine.rxb_wr_data[45]$_SDFF_PP0_/Q 309.1 fF (at most 300)
   PASS  clocks       16 of 16 items passed
   clock_tree: slow clk 7807 pins (18 memory), insertion 2.125 to 2.677 ns, skew 0.552 ns
   clock_tree: fast clk 7807 pins (18 memory), insertion 0.986 to 1.290 ns, skew 0.304 ns

Setup and hold passed at every corner in both modes. One more drive-1
flip-flop, this time a write data register of the receive buffer, came out
over its capacitance limit after the new routing. Every pass so far has
lengthened a few nets of drive-1 flip-flops that were under the stage's
threshold, so a pass that starts from extracted slews cannot promise the
result of its own routing. Capacitance was not yet one of the stage's
criteria.

The whole sign-off (``signoff run --record``) gave SIGNOFF OPEN with 27
checks passed, the same capacitance as the only electrical miss, and the
transmit frame-rate goal. The DRC deck found no marker and took 7,059 s.
The layout has 52,137 placed cells and 954,030 um2 of cell area.

.. code-block:: text

   SIGNOFF OPEN sfb_bridge (not signed off): 27 passed; open: electrical,
     goals

Fourth run (flow commit 589611a)
--------------------------------

The net of ``u_rx_engine.rxb_wr_data[45]`` joins a register south of
``u_rxb_data_lo`` to a hold buffer in the channel above that SRAM, under
``u_rxb_data_hi``. An SRAM blocks Metal1 to Metal4, and Metal5 runs
horizontally, so the net must go round one end of the SRAM. Before the
stage it went round the west end, between the core edge and the die
edge, with 697 um of wire (95 fF before scaling). The stage's routing
took it round the east end with 1,495 um (270 fF). Three write data
registers of the transmit buffer, whose nets cross ``u_rtb_lo``, grew the
same way, from about 95 fF to 171 to 231 fF.

A drive-1 or drive-0 cell whose output carries more than 90 fF at slow,
from the extracted design before the stage, now gets a drive-8 buffer as
well. The worst growth seen, 2.85 times, would take 90 fF at slow (about
80 fF before scaling) to about 255 fF. With the 0.75 ns slew criterion,
458 cells got a buffer, against 221. The estimate before routing read
+0.127 ns setup and +0.150 ns hold, and hold repair added 93 buffers.
Routing ended with 0 violations, and two antenna rounds took 68 nets to 3
and then 0. The stage's report, ``signoff run --only
slack,electrical,clocks`` on its database and the clock-tree script read:

.. code-block:: text

   eco_fix: functional mode, extracted, after repair
   worst slack max 0.152
   worst slack min 0.029
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   clock_tree: slow clk 7807 pins (18 memory), insertion 2.080 to 2.659 ns, skew 0.579 ns
   clock_tree: fast clk 7807 pins (18 memory), insertion 0.953 to 1.259 ns, skew 0.306 ns

The whole sign-off of this layout gave SIGNOFF OPEN with 28 checks passed
and only the transmit frame-rate goal open. The pending row of the
capacitance miss was taken out before the run, since the electrical check
fails a row under which nothing fails. A first whole run with the row
still in reported that and was stopped before its DRC ended. The worst
hold path is ``u_read_reply.rob_rd_en`` to ``u_rob_hi.u_macro/B_REN``,
+0.029 ns at slow and +0.049 ns at fast. The DRC deck found no marker and took
7,419 s. The layout has 52,364 placed cells and 959,662 um2 of cell area,
IR drop is 0.17% on VDD and 0.14% on VSS, and power on the workload is
102.1 mW.

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed, 7419 s
   fail bench_tx_frame_cycles: 41.54 (at most 33)
   SIGNOFF OPEN sfb_bridge (not signed off): 28 passed; open: goals

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - Flow 8914f8b
     - Flow 589611a
   * - Setup WNS (ns)
     - +0.127
     - +0.152
   * - Hold WNS (ns)
     - +0.043
     - +0.029
   * - Weak drivers buffered
     - 221
     - 458
   * - Capacitance
     - 309.1 fF against 300 at one pin
     - met
   * - Clock-tree skew of clk (own script)
     - 0.552 ns
     - 0.579 ns
   * - Placed cells
     - 52,137
     - 52,364
   * - Sign-off
     - whole, open: electrical, goals
     - whole, open: goals

Nothing in the stage keeps the registers that feed an SRAM on that SRAM's
side, so a later pass can meet another net that goes round a macro. The
rule of 90 fF rests on the growth seen in this one pass.
