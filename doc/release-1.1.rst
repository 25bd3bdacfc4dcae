Release 1.1 (draft)
===================

Release 1.1 of ``sfb_bridge`` has the function, ports, pin order, memories,
clocks and modes of release 1.0, and gates the clocks of the registers that
share an enable. It is not released: these notes are a draft on the second
1.1 build, and 1.1 is tagged only once the limits are renewed for its
outline. Release 1.0 stays at its tag ``v1.0`` and builds from it.

The second 1.1 build is commit ``1b991e2`` built by ``make signoff
SIGNOFF_FLAGS=--record`` from an empty build folder on a clean checkout,
brought in the same checkout to commit ``c0245ca`` after its new clock
balance stage had stopped twice, so that make's content stamps ran that
stage and the ones after it again; no stage output was made outside make.
Commit ``d7efd95`` holds its small views. Run record *routed clock
balance* gives the build; run record *gated tree and sign-off* the first.

Verdict
-------

Not released. ``make signoff SIGNOFF_FLAGS=--record`` on the second build
passed 19 of its 20 parts; the ``signoff run`` failed only ``rebuilt``,
because the checkout held the first build's small views, and was open on
the die-area goal. ``signoff run --record`` on a clean checkout of
``d7efd95`` over the same build gave SIGNOFF OPEN: 29 checks passed, open only on the goals' die-area item, which signoff/pending lists, and frozen, levels, faults and record not applicable. The die-area goal
holds 1.0's outline until the limits are renewed (2,853,416 um2 against
at least 2,900,000). Setup slack is +0.220 ns at slow and hold slack
+0.099 ns at fast, met at every corner in both modes; no pin is over its
slew, capacitance or fanout limit; DRC and LVS are clean; static IR drop
is 0.154%; power is 55.51 mW at typical on the bench workload (1.0:
104.99 mW; goal at most 75). The clock-tree measurement passes at both
corners (slow: 2.417 to 2.933 ns, skew 0.516 ns).

The closure at the causing stage that the job asked for is met for the far
clock pins, the hold cells at SRAM pins and the lockup latch, and not for
the extracted slack after detailed routing (0.30 ns under global route's,
against 0.1 ns), so the ECO stages stay.

What changed since 1.0, and why
-------------------------------

- Synthesis inserts the kit's test-enable clock gate (``sg13g2_slgcp_1``)
  on every bank of two or more registers that share a clock and an enable,
  outside the register port: 469 gates over 6,534 registers, each gate's
  test input on ``scan_en``. The 18 SRAM port gates keep ``test_mode``.
  Release 1.0's power on the bench workload was 104.99 mW, 92.7 of it in
  the flip-flops' clock pins and the clock tree (run record 017).
- The first synthesis counts 30,556 cells against 52,409 (specification,
  Size), and the outline is drawn again at 52% and 1.6:1 (below).
- The channel under the upper TX data SRAM is 90 um, for the routing that
  the smaller core crowds at its mouth.
- The tree stage places each gate at its bank's centre, builds a shallower
  tree, trims early gates and leaves, and holds every register clock pin
  within 150 um of its leaf driver; the lockup latch stands by the
  flip-flop that it feeds; hold delay cells that serve an SRAM pin stand at
  the pin from global route on; a new ECO setup stage swaps delay cells on
  failing setup paths on the routed design.
- Global route repairs on the global-route estimate, with the wire
  capacitance of each corner scaled as sign-off reads extraction, since
  repair on the placement estimate missed the detours that global routing
  had already planned (1.98 ns lost by detailed routing on the first 1.1
  build, 0.30 ns on the second).
- A clock balance stage on the routed design takes delay buffers out
  above late clock pins, sizes up clock buffers on late paths and trims
  early banks and leaves, judged as the clock-tree measurement judges, so
  that ``clk`` meets 3.0 ns and 0.6 ns on the extracted design.
- The GDS is written with its record times set to zero and the hand-off
  SPEF with an empty date line, so that a rebuild gives the same bytes.

What a top level and the interface hub must change
--------------------------------------------------

Figures from the 1.1 views (``views/sfb_bridge.lef`` and the Liberty
models), against 1.0's:

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0
     - 1.1
   * - Die (um)
     - 2,170.08 x 1,368.36
     - 2,126.40 x 1,341.90
   * - Core (um)
     - 2,149.92 x 1,345.68
     - 2,106.24 x 1,319.22
   * - South pins: count, first and last centre, mean pitch
     - 711, x 11.52 to 2,158.56, 3.024 um
     - 711, x 11.52 to 2,114.88, 2.962 um
   * - West pins
     - 97, y 13.44 to 413.70, 4.169 um
     - 97, y 13.44 to 387.24, 3.894 um
   * - TopMetal1 supply straps (centres, every 75.6 um)
     - VDD 28 (x 61.48 to 2,102.68), VSS 29 (x 23.68 to 2,140.48)
     - VDD 28 (x 61.48 to 2,102.68), VSS 28 (x 23.68 to 2,064.88)

- The pin order is 1.0's, so the hub keeps its order and moves each pin
  to the new positions; the south edge is 43.68 um shorter and every pin
  beyond the first moves west by up to 43.68 um. A hub that abuts the
  south edge must be redrawn for the new centres, which the LEF gives.
- The last VSS strap of 1.0 (x 2,140.48 um) is gone. The IR drop
  analysis of 1.1 assumes the same TopMetal2 crossing pattern as 1.0's
  over the new straps (252 feed points a net).
- The Liberty models are new: every arc and the clock-to-output of the
  outputs change with the tree. A top level must read the 1.1 models and
  SPEF, and balance its clock to the 1.1 tree's latency.

Views
-----

SHA-256 of the second 1.1 build's views (``build/handoff/``, commit
``c0245ca``); GDS, netlist and SPEF are built, not committed, and the small
views are committed in ``views/``. A second checkout and build folder,
built through the same commits beside it, gave the same bytes for every
file below (run record *routed clock balance*):

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
     - SHA-256
   * - sfb_bridge.gds
     - 58,973,970
     - ``fb8e5e4ecef54c554af8f3813121677cd33df1f8424ba87f1b3db8b13acb5e09``
   * - sfb_bridge.v
     - 6,096,236
     - ``c51a6cea5f1592cd5c7f829def73a548d7f270037d5d0c64a40e1236a543c8ef``
   * - sfb_bridge.lef
     - 127,333
     - ``1c0a3756975ab0ffb31013ca1fdccd1aa6cd95589ee65dfc0384320b56bb8ddd``
   * - sfb_bridge.slow.lib
     - 630,370
     - ``e0755a7fcb52a1dab0e0c0d2955def6ab86a540ebbc0df95ed078193b651ff02``
   * - sfb_bridge.typical.lib
     - 630,378
     - ``9f0953a596b95e47ebfe7cc5eed3eae71d0aa18bc601133f9504498562d8128f``
   * - sfb_bridge.fast.lib
     - 630,370
     - ``b8e546507fe723cd8b2c80569593725de759e87a51650f7846a99db2f1ca1042``
   * - sfb_bridge.sdc
     - 231,853
     - ``4983977f48e8f68c436fca2c42850259b968d35a8a1fa9dcb4a9396c2e0f113b``
   * - sfb_bridge.scan.txt
     - 1,157
     - ``7a334ef4012fd355c1cd241421121932baa7b0202aacaab4c69183050523b812``
   * - sfb_bridge.slow.spef
     - 51,824,020
     - ``191eb7297b97ea20291a37ada2f8b4dc0557870cd03651ac9d57bd0f79a5c891``
   * - sfb_bridge.typical.spef
     - 51,824,017
     - ``80e93d13bdfd9db0de731d933425c8def93cf8317bc8bdffa2c74059defe92f4``
   * - sfb_bridge.fast.spef
     - 51,824,020
     - ``ac738bef15feef9aaa3b8f0354f0c1f733c674f7298d7c666a6a7c925dc04fbb``
