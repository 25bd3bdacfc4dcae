# Gotham-SFB

Gotham-SFB (`sfb_bridge`) is a SpaceFibre-to-AXI4 virtual-channel bridge. AXI4
writes and reads that arrive at its slave port are cut into frames, sent on
one of eight virtual channels over a multi-lane SpaceFibre link, and
performed at the far end by the same block's AXI4 master, which returns the
replies. The block is built in IHP SG13G2 at 140 MHz (slow corner, 1.08 V,
125 C) as one flat hard block with ten SRAMs, and the same RTL synthesizes on
sky130 as a reference.

![Routed layout](runs/routed_small.png)

The layout above is the release build: RTL commit `a3b6c9d` built by
`make signoff-build` from an empty build folder on a clean checkout of
flow commit `7e93e05` (run `release build` in [runs](runs/runs.rst), which
also records the one restart of its ECO fix stage).
Every SRAM faces south into a channel of its own: the receive side stands
against the west edge, the transmit side against the east edge, and every
wide interface leaves on the south edge.

## Status

The design is **not signed off**. The whole `signoff run --record` of
the release build (commit `d64e735`, which adds that build's views and IR
feed points) gave SIGNOFF FAIL with 28 checks passed and two failed:

- electrical: in shift mode at slow, the gate after chain 4's lockup latch
  (`scan_lockup_4_gate/X`, a drive-1 AND) drives its 1.6 mm link to the
  first `reg_clk` flip-flop at 304.8 fF against 300, because the repair
  after scan stitching worked without margin on a net that placement
  estimated under its limit;
- clocks: the clock slew at the typical corner of two of 8,202 register
  clock pins is over 150 ps, the worst `u_read_reply.read_data[4]` at
  261 ps, because the ECO stage's clock correction moved that flip-flop
  from a leaf 540 um away to one 491 um away.

Every other check passed, slack at every corner in both modes, DRC and
LVS among them, and so did every script of the project on the same layout
(scan shift, clock tree, four-state reset check, floorplan, kit names,
hand-off views by use, the planted copies, the sky130 reference). The
die area now meets its goal (2,969,451 um2). The head answers both
failures at their causes, and neither answer has been built to GDS: scan
stitching repairs capacitance with the placement stage's 40% margin (the
lockup gate then drives a buffer, 0.12 pF estimated), and the ECO stage
gives a register with no leaf driver within 150 um a clock buffer of its
own (6 registers on the release build's routed database). Release 1.0 is
not made. The pending list is empty.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock, setup | 140 MHz, slow corner | +0.223 ns at slow, met at every corner in both modes | `signoff` slack | met |
| Hold, every corner | no violation | +0.129 ns at fast, met at every corner in both modes | `signoff` slack | met |
| Slew, capacitance, fanout | the kit's limits | one output over its capacitance limit in shift at slow (`scan_lockup_4_gate/X`, 304.8 fF against 300); no slew over its limit, no SRAM pin among them; fanout at most 8 | `signoff` electrical | missed |
| Clock pin slew | 150 ps at typical | 2 of 8,202 pins over, worst 261 ps | `signoff` clocks | missed |
| Placed cells | about 52,000 at `READ_TRACKERS` = 8, the planned IHP size (the first estimate of 32,000 was made on sky130; specification, Size) | 52,578 after the ECO fix stage, with the ten SRAMs, without fill, decap and taps | final stage report | met |
| Starting utilization | 52% at 1.6:1 | 52.9% of the frozen outline, core 2,149.92 x 1,345.68 um | floorplan check | met |
| Die area | 2,900,000 to 3,000,000 um2 | 2,969,451 um2 (2,170.08 x 1,368.36 um) | `signoff` goals | met |
| Global routing | no overflow | 0 | flow | met |
| Detailed routing, antennas | clean | clean (router, sign-off routing check, antenna check) | `signoff` routing, antenna | met |
| DRC and LVS | clean, no waiver | no marker in the DRC deck (862 rules); LVS clean | `signoff` drc, lvs | met |
| Static IR drop | 3% per rail | 0.28% VDD, 0.24% VSS, from the assumed TopMetal2 crossings | `signoff` ir | met |
| Clock tree: insertion, skew | 3.0 ns, 0.6 ns | `clk` 1.957 to 2.437 ns, 0.481 ns (slow); 0.921 to 1.143 ns, 0.222 ns (fast); 8,105 register and SRAM clock pins, extracted | `make clock-tree` | met |
| Retry latency | 8 cycles | 6 cycles | bench `retry` | met |
| Receive frame rate | 33 cycles a largest frame | 33.00 | bench `workload` | met |
| Transmit frame rate | 33 cycles a largest frame, consecutive frames on different VCs | 33.00 on two VCs in turn; a single-ID stream of long bursts runs at 41.54 (open items) | bench `workload` | met |
| Bench | every run passes | 16 of 16 sign-off runs on the RTL, 24 items on both netlists; 19 of 19 in `make bench` | `signoff` bench, gatesim | met |
| Coverage | 90% of lines and branches | 99.0% and 98.4% | `signoff` coverage | met |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20 (2 others of each proved equivalent) | `signoff` mutants | met |
| Scan | eight chains within 10%, shifted through | 1,025 flip-flops each, two lockup latches; every chain of the final netlist returns its pattern at its length | `make scan-shift` on the final database | met |
| Hand-off views | Liberty within 50 ps of the block | within 37 ps at slow, 21 at typical, 14 at fast; LEF against GDS and plain SDC pass | `make handoff-check` | met |
| sky130 reference | synthesizes, passes the bench | 32,351 cells (30,855 without buffers), 12 macros; 19 of 19 runs pass on the netlist | `make sky130-synth sky130-bench` | met |

Figures come from the release build and its whole `signoff run --record`
(commit `d64e735`; [runs/signoff.csv](runs/signoff.csv) holds that run's
figures), and from the project's own scripts run on the same layout by
their make targets, unless a row names another source. The views in
`views/` come from the same layout. The `signoff run` and the project's
scripts were started by hand side by side, each by its own command or
make target, rather than by one `make signoff`, to fit the session; every
part of `make signoff` was run.

Open items:

- The two sign-off failures above. Their fixes are in the head (commits
  `c6ceeba` and `d85f582`) and judged at the stage that makes them, not
  through a whole build.
- Global placement depends on the build folder's path: the release build
  and an earlier build of the same netlist and scripts in another folder
  differed from the first step of the initial placement on, and reached
  global routing at +0.085 and +0.239 ns, while runs in folders with paths
  of the same length repeat exactly. A clean checkout rebuilt elsewhere
  may therefore not reproduce the release build's figures within the
  record check's tolerance. The cause inside the placer is not found.
- The ECO fix stage, run on the earlier build's layout, stopped in its
  antenna pass on DRT-0352 (guides marked congested by the antenna
  repair's global route) after detailed routing had cleared the five
  overflows that its hold buffers made; on the release build's layout the
  stage's global route had no overflow. Cause not yet answered.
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
- Release 1.0 is not made: it waits for SIGNOFF PASS and a passing
  `signoff run --release`.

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
  segment, 1.6 mm from the first `reg_clk` flip-flop that it feeds (see
  Status for the capacitance that this link cost). Stitching does not yet
  place the latch by its next flip-flop; the head buffers the link.
- The clock tree leaves some registers 180 to 540 um from their leaf
  driver (7 on the release build's routed database); the ECO stage
  corrects them after routing rather than the tree stage placing leaves
  by them.
- Hold repair before routing puts its delay cells beside the register,
  and the ECO fix stage moves those that delay SRAM pins to the pins (61
  on the release build): a correction after routing of what the hold
  repair at global route placed.
- The Liberty models carry no on-chip-variation derates, so a top level
  must apply its own, and they match the block's extracted timing within
  the 50 ps tolerance with 13 ps to spare at slow (`reg_*` setup slack,
  `make handoff-check` on the release build).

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
must reject. On a fresh clone of commit `5f00992` with an empty HOME,
`.ci/run` passed in 11 minutes 16 seconds.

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
`signoff run`. From an empty build folder the release build took about
3.5 hours to its views at eight threads (detailed routing 84 minutes and
the ECO stages 98, beside other runs), and its `signoff run` took 61
minutes.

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
