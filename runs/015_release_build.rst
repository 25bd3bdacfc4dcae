Release build
=============

The head of run `closure at the causes` (frozen outline, a buffer at each
memory for nets to several memories, feeding gates in the write-side
channels) had been judged only to detailed routing. This run took the
same placement rules through the ECO stages in that run's build folder,
found two faults there, fixed them in the ECO fix stage, and built the
block with ``make signoff-build`` from an empty build folder on a clean
checkout.

ECO stages on the head's layout
-------------------------------

The ECO stage on the layout of the earlier build folder (flow d0aa753 and
8632e1e, detailed routing as recorded in run `closure at the causes`):

.. code-block:: text

   eco: functional mode, extracted, before repair     setup -0.224  hold +0.083
   eco: functional mode, extracted, after repair      setup +0.280  hold +0.107

Its repair at 1.0 ns took the gate ``_53623_`` that drives the buffers of
both retry SRAMs from 2.80 to 1.32 ns, under the kit's 2.51. Three pins
stayed over their limit, ``u_rtb_hi.u_macro/A_DIN[35]``, ``[33]`` and
``[31]`` at 0.62, 0.61 and 0.60 ns against 0.595. Each hangs on a
``sg13g2_dlygate4sd3_1`` that the hold repair at global route put beside
the write-data register at the channel's mouth, 200 to 260 um from the
pin, so a drive-1 delay cell drove 70 fF. A delay cell has no larger
size, and repair can only add a buffer behind it.

The ECO fix stage then stopped in its incremental global route
(GRT-0116). The same route run again with ``-allow_congestion`` from a
copy of the stage showed the cause:

.. code-block:: text

   [INFO GRT-0009] rerouting 324 nets.
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal1             234           191           81.62%             1 /  0 /  4
   Metal2          138423          4980            3.60%             0 /  1 /  1
   Total          1250832         21514            1.72%             1 /  1 /  5

Five overflows, four of them on Metal1, whose few global-route tracks
were 82% used. Run from the database of the ECO stage without any
change, the incremental route ended without overflow, so the overflows
come from the stage's own changes, most of them the 104 hold buffers of
its hold repair (margin 0.15 ns).

The ECO fix stage now

- moves each hold delay cell whose only loads are input pins of one
  SRAM, and which stands more than 40 um from them, into the channel row
  under those pins (a new cell of the same kind takes its two nets), so
  that the register drives the long wire and the delay cell a short one;
  on the head's layout that was 62 cells, the write data of both retry
  SRAMs, and the three pins came to 0.084 ns estimated;
- lets its incremental global route go on with congestion; detailed
  routing must then clear the overflows, and its own count and
  sign-off's routing and DRC checks fail any that it leaves. The ECO
  stage keeps the stop;
- sets the same for its antenna repair, whose own global route had
  marked the guides congested.

The changed stage, run on the same ECO database:

.. code-block:: text

   eco_fix: 62 delay cells moved to the SRAM pins that they delay
   eco_fix: functional mode, estimated for changed nets, after repair   setup +0.280  hold +0.150
   eco_fix: 690 changed nets, 0 of them lose their wires
   [WARNING GRT-0115] Global routing finished with congestion.
   detailed routing: 5200, 425, 317, 0 violations
   eco_fix: antenna repair, pass 1
   [INFO GRT-0015] Inserted 18 diodes.
   [ERROR DRT-0352] Input route guides are congested.

Detailed routing cleared the five overflows, but the antenna pass still
stopped: setting the router to go on with congestion before
``repair_antennas`` did not keep the guides from being marked congested.
That is open. On the layout of the release build below the stage's
incremental global route had no overflow, so its antenna pass ran.

Global placement depends on the build folder's path
-----------------------------------------------------

The release build started from the same synthesized netlist (the same
``1_synth.v`` and grid database, byte for byte) and the same scripts as
the earlier build folder, yet its placement differed from the first step
of the initial placement on, and so did everything after it:

.. code-block:: text

   earlier build folder  [InitialPlace]  Iter: 1 conjugate gradient residual: 0.00222446 HPWL: 3652708180
   release build         [InitialPlace]  Iter: 1 conjugate gradient residual: 0.00203090 HPWL: 3652531480
   global route, after repair:  setup +0.239, hold +0.120  against  setup +0.085, hold +0.121

Runs of ``flow/global_place.tcl`` from one grid database, compared at the
first step:

.. code-block:: text

   threads  build folder                           runs  first-step HPWL
   1        /var/cache/gptest1, gptest2            2     3652354780, the same database byte for byte
   8        /var/cache/gpt1, gpt2 (together)       2     3652341760
   8        /var/cache/gpt3 (later)                1     3652341760
   8        /var/cache/gpt_much_longer_folder_name 1     3652605400

Runs in folders whose paths have the same length repeat, at one thread or
eight; a folder with a longer path does not. The placement depends on the
build folder's path, most likely through the memory layout that the path
strings shift, and not on the thread count. A clean checkout rebuilt in
another folder may therefore not reproduce the recorded figures within
the record check's tolerance. Running global placement on one thread
inside the eight-thread stage did not remove it (the first step came out
at 3652250380 in the head's build folder), and that change was taken back.
The cause inside the placer is not found.

Release build
-------------

``make signoff-build`` on a clean checkout of commit ed4268b, in an empty
build folder, at eight threads, while the ECO stages above ran beside it
in the earlier folder. The fixes of the ECO fix stage (commits bdc320d and
7e93e05) were pulled into the checkout while detailed routing and the ECO
stage ran; the ECO fix stage was started once with bdc320d, stopped after
eight minutes when the probe above met DRT-0352, and run again with
7e93e05. No stage before the ECO fix stage has an input that these commits
changed, so the build is that of a clean checkout of 7e93e05, within the
run-to-run spread of global placement above.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup, hold (ns)
     - Notes
   * - synthesis to grid
     - 2 min
     -
     - core 2,149.92 x 1,345.68 um, 52.9% starting utilization
   * - global placement
     - 8 min
     -
     - 166 pin buffers placed in their channels
   * - scan stitching, clock tree
     - 6 min
     -
     - 8 chains of 1,025, two lockup latches
   * - global route
     - 8 min
     - -3.067, -0.002 before repair; +0.085, +0.121 after
     - no overflow; 75 repair and 110 hold buffers
   * - detailed route
     - 84 min
     - -0.213, +0.070 (extracted)
     - no violation after one antenna pass; no pin over its slew limit,
       10 outputs over 300 fF (up to 330 fF), which the ECO repaired
   * - ECO
     - 57 min
     - +0.223, +0.091 (extracted)
     - 766 nets changed, 614 of them routed again, two antenna passes
   * - ECO fix
     - 41 min
     - +0.223, +0.129 (extracted)
     - 61 delay cells moved to their SRAM pins, 8 repair and 50 hold
       buffers; 913 nets changed; no overflow in its global route; no
       pin over 1.0 ns
   * - final, GDS, views
     - 5 min
     -
     - 52,578 placed cells; 2 of 1,010 SRAM nets over 1.5 times their
       pin distance

Detailed routing took 84 minutes because three other jobs of eight threads
shared the machine with it. The two SRAM nets over 1.5 times their pin
distance are tie-low nets to nine pins of one memory, 25 and 78 um long at
1.53 times (``reports/sram_nets.txt``); on the layout of flow 25c36f4 there
were 61 of 967, most of them nets that ran round a memory to the next.

Sign-off of the release build
-----------------------------

The whole ``signoff run --record`` of the release build's layout, with
its views and IR feed points committed (commit d64e735), gave
SIGNOFF FAIL, 28 checks passed and two failed:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst scan_lockup_4_gate/X 304.8 fF (at most 300)
   FAIL  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 261.36 ps (at most 150), u_read_reply.read_data[4]$_DFF_P_/CLK; 2 of 8202 pins over
           fail slew/shift/typ_1p20V_25C: 261.36 ps (at most 150), u_read_reply.read_data[4]$_DFF_P_/CLK; 2 of 8202 pins over

Worst paths at every corner in both modes (``timing/<mode>/<corner>/``
of the sign-off run):

.. code-block:: text

   mode  corner  check  slack   startpoint -> endpoint
   func  slow    setup  +0.223  rxb_rd_data[5]$_DFF_P_ -> u_read_reply.tracker_resp[2][23]$_DFFE_PP_
   func  slow    hold   +0.247  u_rx_engine.rxb_wr_data[30]$_DFF_P_ -> u_rxb_data_lo.u_macro
   func  typ     setup  +1.479  s_axi_rready -> u_read_reply.u_r_queue.store[2][57]$_DFFE_PP_
   func  typ     hold   +0.188  m_axi_rdata[5] -> u_axi_master.r_data_q[5]$_DFF_P_
   func  fast    setup  +2.122  s_axi_rready -> u_read_reply.u_r_queue.store[3][37]$_DFFE_PP_
   func  fast    hold   +0.129  m_axi_rdata[5] -> u_axi_master.r_data_q[5]$_DFF_P_
   shift slow    setup  +3.203  rst_n -> u_rx_engine.fct_count[19]$_DFFE_PN0P_
   shift slow    hold   +0.247  u_rx_engine.rxb_wr_data[30]$_DFF_P_ -> u_rxb_data_lo.u_macro
   shift typ     setup  +4.642  rst_n -> u_tx_engine.last_count[17]$_DFF_PN0_
   shift typ     hold   +0.188  m_axi_rdata[5] -> u_axi_master.r_data_q[5]$_DFF_P_
   shift fast    setup  +5.474  rst_n -> u_tx_engine.last_count[17]$_DFF_PN0_
   shift fast    hold   +0.129  m_axi_rdata[5] -> u_axi_master.r_data_q[5]$_DFF_P_

The project's own scripts, each by its make target on the same final
database, all passed: scan shift of all eight chains (1,025 flip-flops
each) and its planted break, clock tree (``clk`` 1.957 to 2.437 ns, skew
0.481 ns at slow; 0.921 to 1.143 ns, 0.222 ns at fast) and its planted
late pin, the four-state reset check and its planted copy, the floorplan
check and its planted damage, the kit-name scan and its planted name, the
hand-off views by use (Liberty within 37, 21 and 14 ps at slow, typical
and fast, LEF against GDS, plain SDC) and their planted bad views, the
five planted bench copies (each failed on 12 of 12 seeds, as it must),
and the sky130 reference (32,351 cells, 12 macros, 19 of 19 bench runs on
its netlist).

Causes of the two failures
--------------------------

``scan_lockup_4_gate`` is the AND of the lockup latch's output and
``scan_en`` that feeds the first ``reg_clk`` flip-flop of chain 4,
``u_reg_port.reg_rdata[22]``, 1.6 mm away across the die. Scan stitching
repairs the design with the case on ``scan_en`` lifted, but with no margin,
and placement estimated the link under 300 fF. The head repairs there with
the 40% capacitance margin of the placement stage: run on the release
build's placement, the gate then drives a drive-8 buffer (0.12 pF
estimated), at the cost of 9 more buffers at that stage.

The ECO stage's clock correction moves a register more than 150 um from
its clock driver to the nearest leaf with room. For
``u_read_reply.read_data[4]`` the nearest was 491 um away (it had been at
540 um), and the wire left its clock slew at 261 ps at typical. The head
gives such a register a drive-8 clock buffer of its own beside it when no
leaf driver is within 150 um: on the release build's detailed-routed
database, 6 registers, from 181 to 540 um from their drivers.

Neither change has been built through routing; the next build carries
both.
