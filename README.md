# Gotham-SFB

Gotham-SFB (`sfb_bridge`) is a SpaceFibre-to-AXI4 virtual-channel bridge. AXI4
writes and reads that arrive at its slave port are cut into frames, sent on
one of eight virtual channels over a multi-lane SpaceFibre link, and
performed at the far end by the same block's AXI4 master, which returns the
replies. The block is built in IHP SG13G2 at 140 MHz (slow corner, 1.08 V,
125 C) as one flat hard block with ten SRAMs, and the same RTL synthesizes on
sky130 as a reference.

![Routed layout](runs/routed_small.png)

The layout above is the routed design of RTL commit `a3b6c9d` built by
`make signoff` from a clean checkout of flow commit `25c36f4` (run `closure
at the causes` in [runs](runs/runs.rst)). Every SRAM faces south into a
channel of its own: the receive side stands against the west edge, the
transmit side against the east edge, and every wide interface leaves on
the south edge.

## Status

The design is **not signed off**. `make signoff` rebuilt the block from
an empty build folder on a clean checkout of commit `25c36f4` (RTL
`a3b6c9d`, the first layout of the flow that places SRAM-side registers in
their channels, repairs before routing with margins from extraction, and
routes in its ECO stages only the nets that they change). The whole
`signoff run` of that layout gave SIGNOFF FAIL with 26 checks passed
(slack at every corner in both modes, DRC and LVS among them) and four
failed:

- 20 SRAM address and enable pins over their 0.6 ns slew limit at the slow
  corner (worst `u_rxb_data_lo.u_macro/A_ADDR[6]` at 0.672 ns against
  0.595), on nets that one driver takes round a memory to two memories of
  a stack;
- the die area, 3,021,212 um2 against the specification's 3,000,000,
  because the floorplan drew the outline again from the netlist that the
  32 write places of `a3b6c9d` had grown by 1.8%;
- the committed views, which were those of the earlier layout (written
  again by `make views` from this layout in the head);
- the record, whose figures (synthesized cells, timed endpoints, power,
  the transmit frame rate now measured on alternating VCs) moved from
  those of flow `589611a` and were not recorded again.

The head answers the first two at their causes, and neither has yet been
built to GDS: every net to the pins of several memories gets a buffer in
each memory's channel (SRAM pins over 0.5 ns at global route 6 to 0, worst
0.674 to 0.474 ns, `scripts/sram_pin_slew.tcl`), the gates that feed a write-side flip-flop alone go
into its channel with it, and the outline stays that of the frozen netlist
(die 2,170.08 x 1,368.36 um, 2,969,451 um2; starting utilization 52.9% of
the grown netlist). The pending list is empty.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock, setup | 140 MHz, slow corner | +0.190 ns at slow, met at every corner in both modes | `signoff` slack | met |
| Hold, every corner | no violation | +0.150 ns at fast, met at every corner in both modes | `signoff` slack | met |
| Slew, capacitance, fanout | the kit's limits | 20 SRAM address and enable pins over their slew limit at slow (worst 0.672 ns against 0.595); capacitance at most 277.4 fF of 300, fanout at most 8 | `signoff` electrical | missed |
| Placed cells | about 52,000 at `READ_TRACKERS` = 8, the planned IHP size (the first estimate of 32,000 was made on sky130; specification, Size) | 52,685 after the ECO fix stage, with the ten SRAMs, without fill, decap and taps | final stage report | met |
| Starting utilization | 52% at 1.6:1 | 52.0%, core 2,169.6 x 1,357.0 um, drawn again from the grown netlist (the head keeps the frozen outline at 52.9%) | floorplan check | met |
| Die area | 2,900,000 to 3,000,000 um2 | 3,021,212 um2 (2,189.76 x 1,379.70 um); the head's floorplan gives 2,969,451 um2, not yet built to GDS | `signoff` goals | missed |
| Global routing | no overflow | 0 | flow | met |
| Detailed routing, antennas | clean | clean (router, sign-off routing check, antenna check) | `signoff` routing, antenna | met |
| DRC and LVS | clean, no waiver | no marker in the DRC deck (862 rules); LVS clean | `signoff` drc, lvs | met |
| Static IR drop | 3% per rail | 0.15% VDD, 0.14% VSS, from the assumed TopMetal2 crossings | `signoff` ir | met |
| Clock tree: insertion, skew | 3.0 ns, 0.6 ns | `clk` 1.859 to 2.372 ns, 0.513 ns (slow); 0.858 to 1.147 ns, 0.289 ns (fast); 8,105 register and SRAM clock pins, extracted | `make clock-tree` | met |
| Retry latency | 8 cycles | 6 cycles | bench `retry` | met |
| Receive frame rate | 33 cycles a largest frame | 33.00 | bench `workload` | met |
| Transmit frame rate | 33 cycles a largest frame, consecutive frames on different VCs | 33.00 on two VCs in turn; a single-ID stream of long bursts runs at 41.54 (open items) | bench `workload` | met |
| Bench | every run passes | 16 of 16 sign-off runs on the RTL, 12 runs from four starting states on both netlists; 19 of 19 in `make bench` | `signoff` bench, gatesim | met |
| Coverage | 90% of lines and branches | 99.0% and 98.4% | `signoff` coverage | met |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20 on commit `e74e11e` (CI's `signoff-fast`); 29 of 30 and 18 of 20 on the bench of `25c36f4` | `signoff` mutants | met |
| Scan | eight chains within 10%, shifted through | 1,025 flip-flops each, two lockup latches; every chain of the final netlist returns its pattern at its length | `make scan-shift` on the final database | met |
| sky130 reference | synthesizes, passes the bench | 32,351 cells (30,855 without buffers), 12 macros; 19 of 19 runs pass on the netlist | `make sky130-synth sky130-bench` | met |

Figures come from `make signoff` on a clean checkout of commit `25c36f4`
(RTL `a3b6c9d`, run `closure at the causes` in [runs](runs/runs.rst)) and
its whole `signoff run`, unless a row names another source. That run's
figures are not yet recorded in [runs/signoff.csv](runs/signoff.csv),
which still holds those of flow `589611a`, so its `record` check failed as
well. The views in `views/` come from the same layout.

Open items:

- A single-ID stream of long write bursts runs at 41.54 cycles a frame
  (`tx_long_burst_frame_cycles`, bench of commit `a3b6c9d`), a miss
  against the 33 cycles of the interface. The frames of one burst share a
  VC, the receiver holds one frame per VC, and each frame waits about nine
  cycles for the FCT of the one before it. Against the four-lane link's 37
  cycles a frame, before the link's own latency, such a stream uses about
  89% of the link, so a system that needs the full link rate for writes
  must spread its write IDs over two VCs or more (specification,
  Throughput).
- The layout of flow `25c36f4` is not signed off: 20 SRAM pins over their
  slew limit, the die 0.7% over its area bound, and its figures not
  recorded (see Status). The head's flow answers the first two, but it has
  been judged only to detailed routing, in a build folder of its own (at
  global route 0 overflow, setup +0.239 ns and hold +0.120 ns after
  repair; after detailed routing, extracted, 3 SRAM pins over their slew
  limit against 20, worst 0.619 ns, and one gate's net to two pin buffers
  at 2.80 ns against the kit's 2.51). Its ECO stages and sign-off have not
  been run, so no layout figure above comes from it.
- On the outline of flow `25c36f4`, the head's placement rules stopped
  global routing during hold repair (GRT-0232, congestion too high in the
  incremental routing). The cause is not yet known. Hold buffers at the
  SRAM write inputs share the channels with the new feeding gates and pin
  buffers, so the head's build could stop the same way.
- Release 1.0 is not made: it waits for SIGNOFF PASS on a layout that
  `make signoff` builds from a clean checkout.

Weaknesses found and not yet answered:

- The receive buffer's flag SRAM is written but never read, because the
  headers give each frame's layout. It is kept to the plan's memory map,
  and its IHP wrapper marks it `keep`, so that the RTL's own netlist holds
  it too.
- The 256 quiet cycles after every entry to INIT held in the bench at 100,
  120 and 130 cycles of link delay each way. Bench run `case_restart_delay`
  restarts the block over 100 cycles each way, and the last old INIT or
  READY reaches it 178 cycles after the restart. At 132 cycles each way (a
  round trip of 264) a READY of the far end's previous start moved the
  restarted block to READY, every delay tried from 136 failed, and at 300
  an old write frame was performed on `m_axi` (run `restart and link delay`
  in [runs](runs/runs.rst)). Nothing in the block measures the link, so the
  round trip must stay below 256 cycles as the specification says. The run
  fails on a quiet time cut to 4 cycles, but mostly through the bench's
  model of the block rather than its own restart watch.
- The bench predicts the timeout counter (COUNT9) from the link pins
  alone, so a change of the transmitter's internal timing that the
  specification leaves open (latency from ACK to timer restart, output
  queue depth) shows as a bench failure named "timeout count undecided" or
  as a count mismatch. A planted extra count next to a NACK is caught on
  12 of 12 seeds (`make bench-timeout-planted`).
- The far end checks the block's use of credit against its own model of
  the block's link state, not against the RTL. An FCT that the block took
  wrongly while in INIT or READY would show only as lost credit, a stall
  that the bench's time-outs catch, never as a credit error.
- The lockup latch of chain 4 stands beside the last `clk` flip-flop of its
  segment, and its gate drives the first `reg_clk` flip-flop 1.5 mm away:
  297.9 fF against the 300 fF limit at slow on the layout of flow
  `25c36f4`. Stitching does not yet place the latch by its next flip-flop.
- On the same layout 61 of 967 SRAM nets are routed over 1.5 times their
  pin distance (`reports/sram_nets.txt` of the final stage), most of them
  nets to two memories, which the head buffers at each memory.
- The Liberty models carry no on-chip-variation derates, so a top level
  must apply its own, and they match the block's extracted timing within
  the 50 ps tolerance at slow with 2 ps to spare (`reg_*` setup slack,
  `make handoff-check` on the layout of flow `25c36f4`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file; `rtl/kit/ihp` and `rtl/kit/sky130` hold the per-kit wrappers of SRAMs, clock gates, clock buffers and synchronizers |
| `tb/`, `model/` | the self-checking top-level testbench and its reference model |
| `protocol/` | Murphi models of the link protocol and of the transmit retry path |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | platform set-up, synthesis settings, the project's own OpenROAD stages from floorplan to ECO and GDS, and the hand-off views |
| `signoff/` | the sign-off configuration, the locked limits, the IR-drop feed points and the pending list |
| `doc/` | specification, interface, internal interfaces, design review, integration notes |
| `runs/` | run table, run records, `signoff.csv` and layout pictures |
| `views/` | the small hand-off views (LEF abstract, Liberty at slow, typical and fast, integration SDC, scan chain description), generated by `make views` |
| `scripts/`, `tests/cases/` | the project's own checks and the planted inputs that each must fail on |

## Building and testing

The test command, which CI runs, is

    make -j2 ci

It scans the RTL and bench for kit cell names, runs a four-state Icarus
simulation in which no control output may be unknown after reset, runs
`signoff` on the lock, the design description, the bench, coverage and
mutants, runs the flow through detailed placement with its constraint,
floorplan and scan checks in both modes, and runs `signoff --early` on the
placed design. Each own check is also run on a planted bad input, which it
must reject. On a fresh clone of commit `e74e11e` with an empty HOME,
`.ci/run` passed in 12.5 minutes while a layout run shared the machine.

`make signoff` rebuilds the block from a clean checkout to GDS and its
hand-off views with eight pinned threads, then runs `signoff run` in full and
the project's own scripts: the scan shift simulation of the final netlist,
the clock-tree measurement (`make clock-tree`, insertion delay and skew of
`clk` at every register and SRAM clock pin, both corners, extracted), the
four-state reset check, the floorplan and utilization check, the kit-name
scan, the checks of the hand-off views by use (LEF against GDS, Liberty
against the block's extracted timing, plain SDC), the exact timeout-counter
check and the bench's planted mutant copies, and the sky130 reference.
From an empty build folder it took about three hours to the final database
and 75 minutes of `signoff run` (69 of them DRC) at flow `25c36f4`.

Other targets: `make bench` (the bench alone), `make place` and `make route`
(the flow to detailed placement or to GDS, in `build/flow/`), `make handoff`
(GDS, netlist, LEF abstract, Liberty at slow, typical and fast, SPEF for
each corner, integration SDC and scan chain description in
`build/handoff/`), `make views` (copies the small views into `views/`),
`make release-checks` (both port checks: the kit-name scan and the sky130
reference), `make flow-images`, `make flow-route-images` and `make model`
(the protocol models, outside CI). Stages rerun only when the
content of their inputs changes.

Tools: the installed `signoff` command, which is the project's sign-off,
OpenROAD-flow-scripts and OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Magic, Netgen, Rumur (Debian package `rumur`, for
`make model`), Tcl, GNU make, and the IHP SG13G2 and sky130 kits under
`$PDK_ROOT`. `build/` may be a link to a cache folder, so that results
survive between sessions.
