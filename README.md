# Gotham-SFB

Gotham-SFB (`sfb_bridge`) is a SpaceFibre-to-AXI4 virtual-channel bridge. AXI4
writes and reads that arrive at its slave port are cut into frames, sent on
one of eight virtual channels over a multi-lane SpaceFibre link, and
performed at the far end by the same block's AXI4 master, which returns the
replies. The block is built in IHP SG13G2 at 140 MHz (slow corner, 1.08 V,
125 C) as one flat hard block with ten SRAMs, and the same RTL synthesizes on
sky130 as a reference.

![Routed layout](runs/routed_small.png)

The layout above is the second release build: RTL commit `a3b6c9d` built
by `make signoff-build` from an empty build folder on a clean checkout of
flow commit `0dd353b` (run `second release build` in
[runs](runs/runs.rst)).
Every SRAM faces south into a channel of its own: the receive side stands
against the west edge, the transmit side against the east edge, and every
wide interface leaves on the south edge.

## Status

Release 1.0 (tag `v1.0`) is signed off, and the rest of this section
describes it. The main branch now carries the start of release 1.1, which
gates the clocks of registers that share an enable: synthesis with 469 new
clock gates over 6,534 registers (30,556 cells at the first synthesis,
52,409 in 1.0), the enable margin before the tree, and the outline drawn
again at 52% (core 2,106.24 x 1,319.22 um). No 1.1 layout has been routed
or signed off. The figures in the table below, the views in `views/` and
[runs/signoff.csv](runs/signoff.csv) are still those of 1.0, so a build of
main does not match them, and the die-area goal of the limits, which holds
1.0's outline, stands in signoff/pending. What 1.1 has reached and what is
open is in run `clock gates in synthesis` in [runs](runs/runs.rst): the
first tree of the gated netlist misses the 3.0 ns insertion and the 0.6 ns
skew, and routing, power and sign-off of 1.1 have not been run.

The block is **signed off**. `make signoff SIGNOFF_FLAGS=--record` on the
second release build (commit `18eb6c2`, which adds that build's views)
gave SIGNOFF PASS: 30 checks passed, frozen, levels, faults and record
not applicable, and signoff/pending empty. All 20 parts of `make signoff`
passed on the same layout: the `signoff run`, the scan shift of all eight
chains, the clock-tree measurement, the four-state reset check, the
floorplan check, the kit-name scan, the hand-off views by use, each with
its planted bad input, the five planted bench copies and the sky130
reference. The layout was built by `make signoff-build` from an empty
build folder on a clean checkout (run `second release build`), with no
stage output made outside make. Both failures of the first release build
(the lockup-latch gate's capacitance in shift, two clock pins' slew at
typical) are gone: the worst capacitance is an SRAM output at 17.94 fF
against 64, and the worst clock pin slew 68 ps against 150. Global
placement no longer depends on the build folder's path: it had sorted
database handles, which follow memory addresses, and now sorts by name,
and its result repeats byte for byte in folders whose paths differ in
length, and so do the stages after it to global route (run `second release
build`; detailed routing and the ECO stages were not run twice).

`signoff run --release` on commit `de53acb`, which adds that run's
figures in [runs/signoff.csv](runs/signoff.csv), gave SIGNOFF PASS: 31
checks passed, the record among them (22 of 22 figures within tolerance).
Release 1.0 is that commit; the tag `v1.0` marks the last commit of its
release notes ([doc/release-1.0.rst](doc/release-1.0.rst): the views with
sizes and SHA-256, the verdict, the port checks, known limits and
weaknesses), after which only documentation changed.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock, setup | 140 MHz, slow corner | +0.051 ns at slow, met at every corner in both modes | `signoff` slack | met |
| Hold, every corner | no violation | +0.143 ns at fast, met at every corner in both modes | `signoff` slack | met |
| Slew, capacitance, fanout | the kit's limits | no pin over its slew or capacitance limit at any corner in either mode, SRAM pins included; fanout at most 8 | `signoff` electrical | met |
| Clock pin slew | 150 ps at typical | every one of 8,202 register clock pins within the limit, worst 68 ps | `signoff` clocks | met |
| Placed cells | about 52,000 at `READ_TRACKERS` = 8, the planned IHP size (the first estimate of 32,000 was made on sky130; specification, Size) | 52,522 after the ECO fix stage, with the ten SRAMs, without fill, decap and taps | final stage report | met |
| Starting utilization | 52% at 1.6:1 | 52.9% of the frozen outline, core 2,149.92 x 1,345.68 um | floorplan check | met |
| Die area | 2,900,000 to 3,000,000 um2 | 2,969,451 um2 (2,170.08 x 1,368.36 um) | `signoff` goals | met |
| Global routing | no overflow | 0 | flow | met |
| Detailed routing, antennas | clean | clean (router, sign-off routing check, antenna check) | `signoff` routing, antenna | met |
| DRC and LVS | clean, no waiver | no marker in the DRC deck (862 rules); LVS clean (164,514 instances, 53,149 nets, 810 ports) | `signoff` drc, lvs | met |
| Static IR drop | 3% per rail | 0.26% VDD, 0.16% VSS, from the assumed TopMetal2 crossings | `signoff` ir | met |
| Clock tree: insertion, skew | 3.0 ns, 0.6 ns | `clk` 1.988 to 2.377 ns, 0.388 ns (slow); 0.930 to 1.150 ns, 0.221 ns (fast); 8,105 register and SRAM clock pins, extracted | `make clock-tree` | met |
| Retry latency | 8 cycles | 6 cycles | bench `retry` | met |
| Receive frame rate | 33 cycles a largest frame | 33.00 | bench `workload` | met |
| Transmit frame rate | 33 cycles a largest frame, consecutive frames on different VCs | 33.00 on two VCs in turn; a single-ID stream of long bursts runs at 41.54 (open items) | bench `workload` | met |
| Bench | every run passes | 16 of 16 sign-off runs on the RTL, 24 items on both netlists; 19 of 19 in `make bench` | `signoff` bench, gatesim | met |
| Coverage | 90% of lines and branches | 99.0% and 98.4% | `signoff` coverage | met |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20 (2 others of each proved equivalent) | `signoff` mutants | met |
| Scan | eight chains within 10%, shifted through | 1,025 flip-flops each, two lockup latches; every chain of the final netlist returns its pattern at its length | `make scan-shift` on the final database | met |
| Hand-off views | Liberty within 50 ps of the block | within 44 ps at slow, 23 at typical, 15 at fast; LEF against GDS and plain SDC pass | `make handoff-check` | met |
| sky130 reference | synthesizes, passes the bench | 32,351 cells (30,855 without buffers), 12 macros; 19 of 19 runs pass on the netlist | `make sky130-synth sky130-bench` | met |

Figures come from the second release build and its whole `make signoff
SIGNOFF_FLAGS=--record` (commit `18eb6c2`, which adds that build's views;
[runs/signoff.csv](runs/signoff.csv) holds the `signoff run`'s figures),
in which every part of `make signoff` ran on the same layout, unless a row
names another source. The views in `views/` come from the same layout.

Open items:

- The ECO fix stage, run on the earlier build's layout, stopped in its
  antenna pass on DRT-0352 (guides marked congested by the antenna
  repair's global route) after detailed routing had cleared the five
  overflows that its hold buffers made; on the layouts of both release
  builds the stage's global route had no overflow. Cause not yet answered.
- A single-ID stream of long write bursts runs at 41.54 cycles a frame
  (`tx_long_burst_frame_cycles`, bench of commit `a3b6c9d`), a miss
  against the 33 cycles of the interface. The frames of one burst share a
  VC, the receiver holds one frame per VC, and each frame waits about nine
  cycles for the FCT of the one before it. Against the four-lane link's 37
  cycles a frame, before the link's own latency, such a stream uses about
  89% of the link, so a system that needs the full link rate for writes
  must spread its write IDs over two VCs or more (specification,
  Throughput).
- The GRT-0232 stop of an earlier variant (every shared net buffered, on
  the older outline) is not understood; the release build's global route
  did not meet it.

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
  segment, far from the first `reg_clk` flip-flop that it feeds, and its
  gate still drives about 630 um of wire to the drive-8 buffer that the
  repair after scan stitching put on the link (the release build failed
  the capacitance limit on that link before the repair had its margin).
  Stitching does not place the latch by its next flip-flop.
- The clock tree leaves some registers 180 to 540 um from their leaf
  driver; the ECO stage corrects them after routing (6 given a clock
  buffer of their own and 1 moved to a nearer leaf on the second release
  build) rather than the tree stage placing leaves by them.
- Hold repair before routing puts its delay cells beside the register,
  and the ECO fix stage moves those that delay SRAM pins to the pins (62
  on the second release build): a correction after routing of what the
  hold repair at global route placed.
- Timing repair at global route judges a new buffer on its estimated
  wire: on the second release build it left a drive-1 buffer on 296 fF of
  routed wire, and the extracted slack after detailed routing was
  -1.004 ns until the ECO stage sized it. The ECO stages carry the closure
  of such paths, and the sign-off setup slack is +0.051 ns, on a path of
  the receive decoder that runs through 22 cells.
- The Liberty models carry no on-chip-variation derates, so a top level
  must apply its own, and they match the block's extracted timing within
  the 50 ps tolerance with 6 ps to spare at slow (`m_axi_*` input setup
  slack, `make handoff-check` on the second release build).

## Deliverables

`make handoff` (run by `make signoff`) writes the views for chip
integration from the final database; the release notes give the size and
SHA-256 of each view of release 1.0.

| View | Where `make` puts it | Committed copy |
|---|---|---|
| GDS (TopMetal1 the highest layer used) | `build/handoff/sfb_bridge.gds` | none |
| Verilog netlist with the scan chains | `build/handoff/sfb_bridge.v` | none |
| LEF abstract | `build/handoff/sfb_bridge.lef` | `views/sfb_bridge.lef` |
| Liberty at slow, typical and fast | `build/handoff/sfb_bridge.{slow,typical,fast}.lib` | `views/` |
| SPEF at slow, typical and fast | `build/handoff/sfb_bridge.{slow,typical,fast}.spef` | none |
| Integration SDC | `build/handoff/sfb_bridge.sdc` | `views/sfb_bridge.sdc` |
| Scan chain description | `build/handoff/sfb_bridge.scan.txt` | `views/sfb_bridge.scan.txt` |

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
must reject. On a fresh clone of commit `370b275` with an empty HOME,
`.ci/run` passed in 9 minutes 13 seconds.

`make signoff` rebuilds the block from a clean checkout to GDS and its
hand-off views with eight pinned threads, then runs `signoff run` in full and
the project's own scripts: the scan shift simulation of the final netlist,
the clock-tree measurement (`make clock-tree`, insertion delay and skew of
`clk` at every register and SRAM clock pin, both corners, extracted), the
four-state reset check, the floorplan and utilization check, the kit-name
scan, the checks of the hand-off views by use (LEF against GDS, Liberty
against the block's extracted timing, plain SDC), the exact timeout-counter
check and the bench's planted mutant copies, and the sky130 reference.
These parts run in three chains side by side (`scripts/signoff_parts.sh`):
the `signoff run` alone, the checks on the layout and its views, and the
planted bench runs with the sky130 reference; every part runs even when
one before it failed, and the last line counts passes and failures.
`SIGNOFF_FLAGS=--record` or `--release` passes those flags to the
`signoff run`. From an empty build folder the second release build took
about 3.5 hours to its views at eight threads (detailed routing 55
minutes, the ECO stages 126), and the rest of `make signoff` took 58
minutes, its parts in three chains beside the `signoff run`.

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
