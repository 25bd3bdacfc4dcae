ECO repair on sign-off's parasitics
===================================

Both runs start from the detailed-routed database of the whole run on RTL
commit b9f8e5b (run `whole run through the ECO`), whose stages up to
detailed routing were not run again. The first run changed only the ECO
stage (flow commit 749c367). The second added a stage after it,
``flow/eco_fix.tcl``, which reads the first run's ECO database.

Parasitics that match sign-off
------------------------------

The ECO's own timing read -0.829 ns on the detailed-routed design where
sign-off read -1.418 ns. The two extractions are the same (equal
capacitance and resistance totals in the SPEF), but sign-off reads the
slow corner with the capacitance scaled by 1.12 and the fast corner by
0.88. The ECO, ``flow/eco_fix.tcl`` and ``flow/final.tcl`` now read a copy
of the SPEF for each corner with that scale in its capacitance unit, and
the ECO then read -1.418 ns as well.

Repair also had no estimate for the nets that it changed, because the
timer's parasitics came from the SPEF alone (EST-0027, wire-load models
with no wire). A drive-1 repeater that it put on a 420 um net to two SRAMs
came out at a slew of 2.3 ns. A placement estimate now lies under the
SPEF, so that changed nets are estimated and the others keep their
extracted values.

First run: the ECO stage
------------------------

The worst paths ran through drive-1 cells at slews of 1.2 to 2.1 ns, where
the 12% of capacitance alone cost about 0.5 ns. The ECO holds slew to
1.0 ns on its own (the constraints that sign-off reads are unchanged), lets
cells change footprint, and corrects the clock tree from extracted
arrivals (``flow/clock_balance.tcl``):

- a flip-flop hung 496 um from its clock driver, on a net that also fed
  leaf buffers, moved to the nearest leaf net of the same root with room
  (268 um)
- the trim buffer in front of ``u_rob_lo`` read clock (2.793 ns, the
  latest pin) was bypassed
- the five memory clock pins that arrived more than 0.08 ns before the
  earliest register (``u_rxb_data_lo`` at 1.957 ns, among others) each got
  a drive-2 buffer

.. code-block:: text

   eco: functional mode, extracted, before repair
   worst slack max -1.418
   [INFO RSZ-0034] Found 752 slew violations.
   [INFO RSZ-0039] Resized 553 instances.
   [INFO RSZ-0038] Inserted 372 buffers in 486 nets.
   eco: functional mode, estimated for changed nets, after repair
   worst slack max 0.308
   eco: functional mode, extracted, after repair
   worst slack max -0.338
   tns max -0.846
   worst slack min 0.088

Every net was routed again (16,249 violations in the first pass, 0 after
the fifth) and two antenna rounds took 148 nets to 7 and then 0. Sign-off
of this layout (``signoff run --record``, slow, typical and fast corners,
both modes) passed antenna, clocks and routing, which had failed in the
whole run. It still missed setup by 0.338 ns on five endpoints (the
transmit CRC from ``u_tx_engine.stage_d``, through a nand3 that drives
125 fF at a slew of 1.7 ns) and slew at 32 SRAM input pins at the slow
corner (worst ``u_rob_lo.u_macro/A_CLK``, 0.959 ns against 0.595). Those
nets run around the macros, which the placement estimate does not see.
The clock-tree script read a skew of 0.560 ns at slow (2.021 to
2.580 ns) and 0.374 ns at fast.

Second run: buffers on extracted slews
--------------------------------------

``flow/eco_fix.tcl`` works from the first run's extraction. Every SRAM
input pin over 0.45 ns at slow gets a drive-4 buffer placed under the pin
(55 pins), and every drive-1 or drive-0 cell whose output is over 0.9 ns
gets a drive-8 buffer beside it for all its loads (83 cells). Repair then
runs with small margins, new and resized cells are legalized with the
others locked, and every net is routed again.

.. code-block:: text

   eco_fix: functional mode, after the new buffers, estimated for changed nets
   worst slack max -0.105
   worst slack min -0.086
   eco_fix: functional mode, estimated for changed nets, after repair
   worst slack max 0.112
   worst slack min 0.081

A first attempt routed only the changed nets and every net on an SRAM pin
or a port (2,073 nets). Routed nets read back from a database keep the
router's off-grid jogs at macro pins and ports, which ``detailed_route``
refuses (DRT-1010), and with those nets cleared it routed all guides over
the old wires: 246,728 violations at 60% of its first pass. It was
stopped, and the stage now routes every net again, as the ECO does
(15,655 violations in the first pass, 0 after the seventh; two antenna
rounds took 51 nets to 2 and then 0).

.. code-block:: text

   eco_fix: functional mode, extracted, after repair
   worst slack max 0.078
   tns max 0.000
   worst slack min -0.168
   tns min -0.834

Setup now passed at every corner at sign-off, but the buffer under
``u_rob_lo.u_macro/A_CLK`` made that pin the latest of the tree. Hold
failed at the slow corner on the SRAM's write data, and the clock-tree
script read a skew of 0.805 ns (2.076 to 2.882 ns). Three SRAM address and
data pins that were under 0.45 ns before the new routing came out over
their slew limit at slow (worst ``u_rtb_lo.u_macro/A_ADDR[3]``, 0.732 ns).

.. code-block:: text

   fail hold/func/slow_1p08V_125C: -0.16826 ns (at least 0),
     u_read_reply.rob_wr_data[28]$_DFFE_PP_/Q to u_rob_lo.u_macro/A_DIN[28];
     13 of 16265 endpoints miss, by 0.8335 ns in all
   fail slew/func/slow_1p08V_125C: 3 pins over; worst
     u_rtb_lo.u_macro/A_ADDR[3] 0.7319 ns (at most 0.5952)
   clock_tree: FAIL slow clk skew 0.805 ns over 0.6 ns

The verdict of this sign-off was SIGNOFF OPEN (26 checks passed, DRC, LVS,
antenna and routing among them), with hold, slew and the transmit
frame-rate goal on the pending list. A buffer under an SRAM clock pin
delays that port against the registers that feed it, so the port's clock
gate itself belongs under the pin.

.. code-block:: text

   SIGNOFF OPEN sfb_bridge (not signed off): 26 passed; open: slack,
     electrical, goals
