Release 1.1: clock gates in synthesis
=====================================

Release 1.0 builds every register enable as hold logic, and only the 18
SRAM port clocks are gated. Release 1.1 gates the registers that share an
enable with the kit's test-enable clock gate, inserted by synthesis, so
that the RTL and its sky130 reference stay as they are. This record covers
the synthesis, the choice of banks, the enable margin before the tree and
the outline drawn again for the gated netlist. The tree, routing and
sign-off of 1.1 have not been run to completion yet.

Synthesis
---------

The stock synthesis script maps flip-flops straight after its generic
optimization and offers no step in between, so ``flow/synth.tcl`` wraps its
``dfflibmap`` and runs ``flow/clock_gates.tcl`` first. That runs Yosys
``clockgate`` on every bank of two or more flip-flops that share a clock and
an enable, and connects each new gate's ``SCE`` to ``scan_en``. The 18
SRAM port gates of the RTL keep ``test_mode``.

A bank of one keeps its hold logic. The gate covers 30.8 um2, and the hold
logic that gating removes came to 27 um2 a register on average (cell area
1,617,385 um2 without gates, 1,455,660 um2 with a gate for every enable,
6,660 registers behind 595 gates, synthesis statistics). A gate's clock
pin draws about as much as one flip-flop's, so a single register saves no
clock power either. The register port keeps its hold logic, because it
holds the ``reg_clk`` registers, the crossing's holding registers and the
synchronizers.

.. list-table::
   :header-rows: 1

   * - Registers (first synthesis of 1.1)
     - Count
   * - Flip-flops
     - 8,200
   * - Behind a new clock gate
     - 6,534, behind 469 gates
   * - Enable kept as hold logic, bank of one
     - 126 registers with an enable of their own
   * - Enable kept as hold logic, register port
     - every register of ``u_reg_port`` (530 flip-flops in all)
   * - Without an enable
     - the rest

.. list-table::
   :header-rows: 1

   * - Bank size
     - Gates
   * - 2 to 8
     - 338
   * - 9 to 32
     - 72
   * - 33 to 64
     - 18
   * - 65 to 75
     - 41

The largest banks are the read FIFO words of the AXI master and the
reply queue store (71 to 75 registers each). The bank list comes from
``scripts/clock_gate_banks.py`` on the synthesized netlist.

.. list-table::
   :header-rows: 1

   * - Cells at the first synthesis
     - 1.0
     - 1.1
   * - Flip-flops
     - 8,200
     - 8,200
   * - Clock gates
     - 18
     - 487
   * - Logic
     - 32,010
     - 19,606
   * - Buffers from ABC (removed at the floorplan)
     - 12,169
     - 2,251
   * - Ties
     - 2
     - 2
   * - SRAMs
     - 10
     - 10
   * - All
     - 52,409
     - 30,556

Enable margin before the tree
-----------------------------

A gate stands above its bank in the tree, so its clock comes early by the
bank's subtree latency. Before the tree the clocks are ideal, and
``flow/gate_margin.tcl`` gives each gate's clock pin a setup uncertainty
of 0.2 ns plus that latency in the stages before the tree and in the
placed-timing check of CI: 0.5 ns for a bank of up to 8 registers (the
gate drives them itself), 0.9 ns up to 64 (one buffer level below the
gate), and 1.25 ns above (two levels, with the 5% derates). OpenSTA applies
``set_clock_gating_check`` only to gates it infers, not to a library clock
gate's own setup arc, so the margin is set as uncertainty on the pin; with
1.0 ns on one gate its required time fell from 6.80 ns to 6.00 ns.

Every gate's enable met its margin at synthesis and after placement, so
no bank was taken back to hold logic for timing. The receive decoder's FCT
count, the CRC registers and the retry path, which set the worst paths of
1.0, are gated too: their enables arrive well before their data.

.. list-table::
   :header-rows: 1

   * - Stage (slow corner, ideal clocks)
     - Worst enable slack with margin
     - Gate
   * - Synthesis, no wires, without margin
     - +2.305 ns
     - bank of 2 from ``s_axi_rready``
   * - Global placement, before repair
     - -0.538 ns
     - bank of 61, ``u_axi_slave.u_aw_buffer``
   * - Detailed placement
     - +0.133 ns
     - the same bank

The design met setup after detailed placement (+0.012 ns, 34,252 cells),
from ``scripts/gate_enables.tcl`` and the stage log. The FCT count's eight
gates of four registers read +0.260 to +0.389 ns.

Outline
-------

The gated netlist covers 606,890 um2 of cells (695,322 um2 in 1.0) and
834,341 um2 of SRAMs. At 52% and 1.6:1 the core is 4,388 sites by 349 rows,
2,106.24 by 1,319.22 um, and the die 2,126.40 by 1,341.90 um, 2,853,416
um2. This is below the die-area goal, which holds 1.0's outline until the
limits are renewed, and stands in signoff/pending with that derivation.

.. list-table::
   :header-rows: 1

   * - Floorplan figure
     - 1.0
     - 1.1
   * - Core (um)
     - 2,149.92 x 1,345.68
     - 2,106.24 x 1,319.22
   * - Starting utilization
     - 52.9%
     - 51.9%
   * - South band below the stacks
     - 344.5 um
     - 318.0 um
   * - Between the stacks
     - 743.9 um
     - 700.2 um
   * - South pin pitch
     - 3.02 um
     - 2.96 um

The stacks, channels and pin order are those of 1.0 on the smaller core.

First tree
----------

The tree of 1.0's stage, built on the gated netlist, gave ``clk`` an
insertion of 2.551 to 3.390 ns at the slow corner before its trim and
repair. Both the 3.0 ns insertion and the 0.6 ns skew target are missed
there, where 1.0's tree read 2.000 to 2.635 ns at the same point of its
release build. The gates stand as sinks
of the upper tree, and each adds its own stage and subtree below it. The
tree stage must be designed again for the gated branches before routing.

The stage's trim for early registers then put a buffer on 1,577 leaf
nets (against a handful in 1.0), for registers earlier than 2.969 ns
against a latest sink of 3.229 ns, and its repair left setup at +0.012 ns
and hold at +0.049 ns with placement parasitics. Global route on 1.0's
floorplan of stacks and channels, drawn on the smaller core, ended with
4 overflows (GRT-0116, at most 1 on a horizontal edge), where 1.0 had
none. The congestion map has not been read yet. Both findings come from
one run of the stages on the committed netlist and outline.

Not yet run
-----------

- A global route without overflow, detailed routing of 1.1, the ECO
  stages and sign-off; the power figure of 1.1 is not yet measured.
- The tree stage's placement of leaf drivers within 150 um of every
  register, hold repair at the SRAM pins, repair with the extraction's
  wire parasitics, and the lockup latch by the flip-flop that it feeds.
- Gate-level runs of the gated netlist for races at the gates.
- Enable slack at each gate after the tree and after routing.
