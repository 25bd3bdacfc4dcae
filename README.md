# Gotham-SFB

Gotham-SFB (`sfb_bridge`) is a SpaceFibre-to-AXI4 virtual-channel bridge. AXI4
writes and reads that arrive at its slave port are cut into frames, sent on
one of eight virtual channels over a multi-lane SpaceFibre link, and
performed at the far end by the same block's AXI4 master, which returns the
replies. The block is built in IHP SG13G2 at 140 MHz (slow corner, 1.08 V,
125 C) as one flat hard block with ten SRAMs, and the same RTL synthesizes on
sky130 as a reference.

![Routed layout](runs/routed_small.png)

The layout above is the routed design of RTL commit `b9f8e5b` after its
ECO and ECO fix stages (flow commit `589611a`, fourth run of `SRAM clock
gates under their pins` in [runs](runs/runs.rst)). Every SRAM
faces south into a channel of its own: the receive side stands against the
west edge, the transmit side against the east edge, and every wide
interface leaves on the south edge.

## Status

The design is **not signed off**. The last whole `signoff run --record`
(both modes, slow, typical and fast corners, IR drop fed at the assumed
TopMetal2 crossings) was made on the layout of RTL `b9f8e5b` and flow
`589611a`: SIGNOFF OPEN, 28 checks passed, and only the transmit
frame-rate goal open (setup +0.152 ns, hold +0.029 ns at every corner, no
slew, capacitance or fanout miss, DRC and LVS clean). The earlier layouts
and their misses are in [runs](runs/runs.rst).

That layout passed through thresholds applied after routing (weak drivers
and SRAM pins buffered by slew and load), and every ECO pass routed all
nets again. The head changes the flow at those causes (run
`closure at the causes` in [runs](runs/runs.rst)):

- Flip-flops that write or address one SRAM stand in its channel, those of
  the single-port retry SRAMs at the channel's mouth, and those shared by
  a stack at the stack's open end, so that no SRAM net goes round a macro.
- Repair before routing uses slew and capacitance margins of 40%, taken
  from placement estimates against extraction, and may size any cell.
- Each stage extracts only after writing its database, and the ECO stages
  route again only the nets that they change.
- Every constant output port has a tie cell of its own.

The RTL changed once more, in `a3b6c9d`: the AXI4 slave keeps 32 writes
awaiting B instead of 8, because with 8 the transmit frame rate on
alternating VCs was 37.8 cycles against 33 (the bench now measures the
goal as the specification states it and gives 33.00). The pending list is
empty. The head has not yet been built to GDS and signed off as a whole;
until it is, the layout figures below are those of flow `589611a`.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock, setup | 140 MHz, slow corner | +0.152 ns, met at every corner in both modes | `signoff` slack | met |
| Hold, every corner | no violation | +0.029 ns, met at every corner in both modes | `signoff` slack | met |
| Slew, capacitance, fanout | the kit's limits | met at every corner (one flip-flop output at 309.1 fF against 300 on the layout of flow `8914f8b`) | `signoff` electrical | met |
| Placed cells | about 52,000 at `READ_TRACKERS` = 8, the planned IHP size (the first estimate of 32,000 was made on sky130; specification, Size) | 52,364 after the ECO fix stage, with the ten SRAMs, without fill, decap and taps | `signoff` placement | met |
| Starting utilization | 52% at 1.6:1 | 51.9%, core 2,149.9 x 1,345.7 um | floorplan check | met |
| Die area | 2,900,000 to 3,000,000 um2 | 2,969,451 um2 (2,170.08 x 1,368.36 um) | floorplan log | met |
| Global routing | no overflow | 0 | flow | met |
| Detailed routing, antennas | clean | clean (router, sign-off routing check, antenna check) | `signoff` routing, antenna | met |
| DRC and LVS | clean, no waiver | no marker in the DRC deck; LVS clean | `signoff` drc, lvs | met |
| Static IR drop | 3% per rail | 0.17% VDD, 0.14% VSS, from the assumed TopMetal2 crossings | `signoff` ir | met |
| Clock tree: insertion, skew | 3.0 ns, 0.6 ns | `clk` 2.080 to 2.659 ns, 0.579 ns (slow); 0.953 to 1.259 ns, 0.306 ns (fast); 7,807 register and SRAM clock pins, extracted | `make clock-tree` | met |
| Retry latency | 8 cycles | 6 cycles | bench `retry` | met |
| Receive frame rate | 33 cycles a largest frame | 33.00 | bench `workload`, commit `a3b6c9d` | met |
| Transmit frame rate | 33 cycles a largest frame, consecutive frames on different VCs | 33.00 on two VCs in turn; a single-ID stream of long bursts runs at 41.54, recorded (specification, Throughput) | bench `workload`, commit `a3b6c9d` | met |
| Bench | every run passes | 19 of 19 on the RTL; the 12 sign-off runs on both netlists | `signoff` bench, gatesim | met |
| Coverage | 90% of lines and branches | 99.0% and 98.4% on commit `a3b6c9d` | `signoff` coverage | met |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 on commit `a3b6c9d` (three survivors, listed below) | `signoff` mutants | met |
| Scan | eight chains within 10%, shifted through | 987 and 988 flip-flops, two lockup latches; every chain of the final netlist returns its pattern at its length | `make scan-shift` on the final database | met |
| sky130 reference | synthesizes, passes the bench | 30,858 cells, 12 macros; 19 of 19 runs pass on the netlist | `make sky130-synth sky130-bench` | met |

Layout figures come from the run on RTL commit `b9f8e5b` with the flow
scripts of commit `589611a` (fourth run of `SRAM clock gates under their
pins` in [runs](runs/runs.rst), sign-off figures in
[runs/signoff.csv](runs/signoff.csv)); bench, coverage and mutant figures
from commit `a3b6c9d`, unless a row names another source. The hand-off
views in `views/` were written from the layout of flow `589611a` and are
written again by `make views` from each new final database.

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
- The head's flow and RTL have not been built to GDS and signed off as a
  whole, so no layout figure above comes from them yet. Their placement
  and global routing were judged in a build folder of their own (run
  `closure at the causes`).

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
- The Liberty models carry no on-chip-variation derates, so a top level
  must apply its own, and they match the block's extracted timing within
  50 ps at slow with 5 ps to spare (`make handoff-check` on the layout of
  flow `589611a`).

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
must reject.

`make signoff` rebuilds the block from a clean checkout to GDS and its
hand-off views with eight pinned threads, then runs `signoff run` in full and
the project's own scripts: the scan shift simulation of the final netlist,
the clock-tree measurement (`make clock-tree`, insertion delay and skew of
`clk` at every register and SRAM clock pin, both corners, extracted), the
four-state reset check, the floorplan and utilization check, the kit-name
scan, the checks of the hand-off views by use (LEF against GDS, Liberty
against the block's extracted timing, plain SDC), the exact timeout-counter
check against its planted fault, and the sky130 reference. It takes
several hours.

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
