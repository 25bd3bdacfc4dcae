# Gotham-SFB

Gotham-SFB (`sfb_bridge`) is a SpaceFibre-to-AXI4 virtual-channel bridge. AXI4
writes and reads that arrive at its slave port are cut into frames, sent on
one of eight virtual channels over a multi-lane SpaceFibre link, and
performed at the far end by the same block's AXI4 master, which returns the
replies. The block is built in IHP SG13G2 at 140 MHz (slow corner, 1.08 V,
125 C) as one flat hard block with ten SRAMs, and the same RTL synthesizes on
sky130 as a reference.

![Routed layout of the fourth 1.1 build](runs/routed_small_1.1.png)

The layout above is the fourth build of release 1.1 (run `port faults
mended` in [runs](runs/runs.rst)). Every SRAM faces south into a channel
of its own: the receive side stands against the west edge, the transmit
side against the east edge, and every wide interface leaves on the south
edge. Release 1.0's layout is `runs/routed_small.png`.

## Status

Release 1.1 (tag `v1.1`, commit `eacaa6e`) is **signed off**; its notes
are [doc/release-1.1.rst](doc/release-1.1.rst). Release 1.0 (tag `v1.0`)
is signed off too and stays buildable from its tag; its notes are
[doc/release-1.0.rst](doc/release-1.0.rst), and its figures stand there.

Release 1.1 gates the clocks of the registers that share an enable and
mends six faults at the ports: a request in the first cycle after a core
reset, a word withdrawn from `ltx` at a restart, TIMEOUT 0 with a lost
frame and a lost NACK, a register write repeated and a register read cut
by a core reset, and the retry latency after two NACKs of one number. The
specification and the interface description give the rules, and bench
runs `case_first_request`, `case_ltx_hold`, `case_timeout_zero`,
`case_reg_write_reset`, `case_reg_read_reset` and `case_double_nack`
cover them.

`make signoff` on a clean checkout of commit `795d326` with an empty build
folder passed all 20 parts, and its `signoff run` gave SIGNOFF PASS with
31 checks passed, the record within tolerance among them, under the limits
renewed for the 1.1 outline (run `limits renewed for 1.1`).
`signoff run --release` on commit `eacaa6e` over that build gave SIGNOFF
PASS with 31 checks. The build wrote the same views byte for byte as the
fourth 1.1 build (run `port faults mended`). signoff/pending is empty. Of
the flow's own aims, the extracted setup after detailed routing is not
within 0.1 ns of global route's (open items).

After the release, commit `be7bc8b` changes the bench and the
specification only: the far end times every ACK that the block owes (sent
within 76 cycles of its cause, 64 of waiting and the NACK's 12) and every
READY answer (within 12), and run `case_control_deadline` makes an ACK
alone fall overdue inside a frame and a READY with answer 0 arrive inside
one. On that commit `make bench` passes 26 of 26 runs, `make
signoff-fast` passed its five parts, and `make bench-urgent-planted`
catches a transmit engine that takes the two words as urgent only when
both are pending on 12 of 12 seeds (run `control word deadlines`). The
RTL and layout are those of release 1.1, and the table's figures are the
release's. `make signoff` on commit `5691737` from an empty build folder
passed all 21 parts (the planted copy among them), and its `signoff run`
gave SIGNOFF PASS with 31 checks (bench 16 of 16, gatesim 24 of 24 on
both netlists, the record within tolerance); it wrote the release's views
byte for byte. It took 3 hours to its views and 27 minutes more for the
parts, read from the file dates.

| Target | Specification | Measured, release 1.1 | 1.0 | Source | State |
|---|---|---|---|---|---|
| Core clock, setup | 140 MHz, slow corner | +0.050 ns at slow (`u_axi_master.read_fifo_head[2]` to `u_axi_master.txb_data[27]`), met at every corner in both modes | +0.051 ns | `signoff` slack | met |
| Hold, every corner | no violation | +0.068 ns at fast (`txb_wr_data[15]` to `u_tx_engine.txb_data_q[15]`), met at every corner in both modes | +0.143 ns | `signoff` slack | met |
| Slew, capacitance, fanout | the kit's limits | no pin over its slew or capacitance limit at any corner in either mode, SRAM pins included; fanout at most 8 | same | `signoff` electrical | met |
| Clock pin slew | 150 ps at typical | every one of 8,214 clock pins within the limit, worst 135.8 ps | worst 68 ps | `signoff` clocks | met |
| Power | at most 75 mW on the bench workload (goal of 1.1) | 54.95 mW at typical | 104.99 mW | `signoff` power, goals | met |
| Cells at the first synthesis | counted by class (specification, Size) | 30,531 by sign-off's count of the netlist | 52,409 | `signoff` size | met |
| Placed cells | no planned figure for 1.1 | 43,895 with the ten SRAMs, without fill, decap and taps | 52,522 | `signoff` placement | recorded |
| Starting utilization | 52% at 1.6:1 | 51.9% of the outline drawn for the 1.1 netlist, core 2,106.24 x 1,319.22 um | 52.9% | floorplan check | met |
| Die area | 2,796,000 to 2,882,000 um2 (1.1 outline; 1.0: 2,900,000 to 3,000,000) | 2,853,416 um2 (2,126.40 x 1,341.90 um) | 2,969,451 um2 | `signoff` goals | met |
| Global routing | no overflow | 0 | 0 | flow | met |
| Detailed routing, antennas | clean | clean (router, sign-off routing check, antenna check) | same | `signoff` routing, antenna | met |
| DRC and LVS | clean, no waiver | no marker in the DRC deck; LVS clean | clean | `signoff` drc, lvs | met |
| Static IR drop | 3% per rail | 0.214% at worst (VSS), from the assumed TopMetal2 crossings | 0.26%, 0.16% | `signoff` ir | met |
| Clock tree: insertion, skew | 3.0 ns, 0.6 ns | `clk` 2.430 to 2.997 ns, 0.567 ns (slow); 1.097 to 1.497 ns, 0.400 ns (fast); 8,117 register and SRAM clock pins, extracted | 1.988 to 2.377 ns, 0.388 ns (slow) | `make clock-tree` | met, 3 ps under the insertion target (open items) |
| Register clock pin to its leaf driver | 150 um after the tree stage (1.1) | 139.8 um at worst | not measured | tree stage report | met |
| Extracted setup after detailed routing against global route | within 0.1 ns (1.1) | 0.291 ns on the safe side (-0.160 against -0.451 on the global-route estimate) | 1.004 ns missed before the ECO stages | run `port faults mended` | **not met**; ECO stages kept |
| Retry latency | 8 cycles | 6 cycles; 7 from the first of two NACKs of one number at consecutive edges | same | bench `retry`, `case_double_nack` | met |
| Receive frame rate | 33 cycles a largest frame | 33.00 | same | bench `workload` | met |
| Transmit frame rate | 33 cycles a largest frame, consecutive frames on different VCs | 33.00 on two VCs in turn; long bursts on one VC at a time run at 41.54 (open items) | same | bench `workload` | met |
| Bench | every run passes | 16 of 16 sign-off items on the RTL (twelve entries, five of them lists of runs), 24 items on both netlists (synthesized and final, three random starts and all ones); 25 of 25 runs of `make bench` | same | `signoff` bench, gatesim; `make bench` | met |
| Coverage | 90% of lines and branches | passed (3 of 3 items) | same | `signoff` coverage | met |
| Mutants | 85% of 30, 70% of 20 in control | passed (2 of 2 items), one survivor (weaknesses) | same | `signoff` mutants | met |
| Scan | eight chains within 10%, shifted through; capture through the gates | 1,026 or 1,027 flip-flops each; every chain of the final netlist returns its pattern; the capture-cycle run passes (470 gates, 3,868 of 6,542 gated registers exercised closed) | shift only | `make scan-shift` on the final database, `make scan-capture` on the scan-stitched database | met |
| Hand-off views | Liberty within 50 ps of the block | 48 figures a corner within 50 ps at slow, typical and fast; LEF against GDS and plain SDC pass | within 44 ps | `make handoff-check` | met |
| sky130 reference | synthesizes, passes the bench | 32,435 cells (30,942 without buffers); 25 of 25 runs pass on the netlist | same | `make sky130-synth sky130-bench` | met |

Figures in the 1.1 column come from the release build (the rebuild of
commit `795d326`) and its whole `make signoff`, in which every part ran on
the same layout (the `signoff run` figures are in
[runs/signoff.csv](runs/signoff.csv)), unless a row names another source.
The fourth 1.1 build gave the same views and figures. The capture-cycle
run of the Scan row was made on the fourth build's scan-stitched database,
which the rebuild repeated byte for byte up to the ECO stage; it is not a
part of `make signoff`. The 1.0 column comes from release 1.0's second
release build ([doc/release-1.0.rst](doc/release-1.0.rst)).

Open items:

- Release 1.1, clock tree: the targets are met by stages after routing
  (`flow/eco_clock.tcl`, `flow/eco_leaf.tcl`), not by the tree stage,
  which still judges on placement parasitics, and with 3 ps to spare at
  slow. Before the far-leaf stage, one pin stood at 3.081 ns: the tree
  stage had given it a leaf buffer of its own beside it, 697 um from that
  buffer's driver, and the clock balance stage found nothing to change
  for it (run `port faults mended`).
- Release 1.1, closure at the causing stage: extracted setup after
  detailed routing lies 0.291 ns on the safe side of the slack at global
  route on the fourth build (0.231 on the third), against 0.1 ns, because
  the global-route estimate reads short nets at about 1.3 times
  extraction (run `wire values fitted to extraction`). The ECO stages
  stay; on the fourth build the ECO stage changed 440 cells and took
  setup from -0.160 to +0.139 ns.
- The ECO fix stage, run on the earlier build's layout, stopped in its
  antenna pass on DRT-0352 (guides marked congested by the antenna
  repair's global route) after detailed routing had cleared the five
  overflows that its hold buffers made; on the layouts of both release
  builds the stage's global route had no overflow. Cause not yet answered.
- Long write bursts on one VC at a time run at 41.54 cycles a frame
  (`tx_long_burst_frame_cycles`, bench run `workload` in the sign-off run of commit `93339ac`,
  243-beat bursts on IDs 0 to 3 in turn, 69 frames). The far end in that
  run returns each FCT 2 or 3 cycles after the EDF, drawn per frame,
  counted from the edge at which the EDF leaves `ltx` to the edge at which
  the block samples the FCT at `lrx`. A frame that follows one of its own
  VC starts 40 cycles plus that latency after it (42 or 43 in the run), so
  each further cycle of latency adds 0.90 cycles a frame to the figure (62
  of its 69 frames), and one cycle a frame to a single-ID stream, whose
  frames all share one VC and which the bench does not run. This is a miss
  against the 33 cycles of the interface. The frames of one burst share a
  VC, and the receiver holds one frame per VC. Against the four-lane
  link's 37 cycles a frame, before the link's own latency, this stream
  uses 89% of the link, so a system that needs the full link rate for
  writes must spread its write IDs over two VCs or more (specification,
  Throughput).
- The GRT-0232 stop of an earlier variant (every shared net buffered, on
  the older outline) is not understood; the release build's global route
  did not meet it.

Weaknesses found and not yet answered:

- One mutant of the sign-off draw survives on the RTL of commit
  `4ea8c70`: the first stage of the reset synchronizer of the register
  handshake's core side (`u_handshake_reset`) stuck at 1, which releases
  that side one `clk` edge earlier. No test can see it at the ports,
  because the port side stays in reset for two `reg_clk` edges, eleven
  `clk` cycles at the specified clocks, and raises no request before
  then.
- The bench lets `reg_ack` rise during a core reset up to the fourth
  `reg_clk` edge of the reset, the time that an acknowledge raised before
  the reset needs to cross. An acknowledge that the core raised during the
  reset would pass within that window.
- Run `case_double_nack` drives the two NACK words at `lrx` itself, three
  cycles apart among other gaps, rather than making the far end send them
  from a corrupted payload and a corrupted sequence number. At the edge at
  which the replay's SDF enters the output queue the far end's model
  accepts a repeated NACK as covered or not. The bench holds repeated
  NACKs to the bound of 8 cycles, not to the window of the specification's
  Replay section, which was read from pin probes on a copy of the bench
  that is not kept (run record *repeated NACK window*).
- The bench's ACK deadline borrows the NACK's 12-cycle pipeline allowance
  over the 64 cycles of waiting; the overdue ACK of run
  `case_control_deadline` leaves 70 cycles after its cause, 6 under the
  bound, and the worst over all runs is 72. The run's ACK rounds rely on
  the block's FCT every 64 cycles to leave the ACK alone overdue, and
  report that the case did not arise if it does not (run `control word
  deadlines`).
- No run sends a READY with answer 0 and a mask that is not the
  complement of the block's in RUN, and the reference model would answer
  one, so the rule that such a word gets no answer is not tested.
- The reference model counts framing errors for data words received in
  the 256 quiet cycles, where the specification drops them without a
  count. The bench checks that counter against a range only.
- The pipeline model holds the output queue as one register that stalls
  the whole pipeline while `ltx_ready` is low, so a repeated NACK during
  such a stall is covered in the model and not in the RTL. Both are left
  out of the latency property.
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
- Release 1.0 (answered in 1.1, where the latch stands by the flip-flop
  that it feeds): the lockup latch of chain 4 stands beside the last `clk`
  flip-flop of its segment, far from the first `reg_clk` flip-flop that it feeds, and its
  gate still drives about 630 um of wire to the drive-8 buffer that the
  repair after scan stitching put on the link (the release build failed
  the capacitance limit on that link before the repair had its margin).
  Stitching does not place the latch by its next flip-flop.
- Release 1.0 (answered in 1.1, whose tree stage leaves none over 150
  um): the clock tree leaves some registers 180 to 540 um from their leaf
  driver; the ECO stage corrects them after routing (6 given a clock
  buffer of their own and 1 moved to a nearer leaf on the second release
  build) rather than the tree stage placing leaves by them.
- Release 1.0 (answered in 1.1, where global route moves them, 50 on the
  first 1.1 build): hold repair before routing puts its delay cells beside
  the register, and the ECO fix stage moves those that delay SRAM pins to the pins (62
  on the second release build): a correction after routing of what the
  hold repair at global route placed.
- Release 1.0 (narrowed in 1.1, see the open items): timing repair at
  global route judged a new buffer on its estimated wire: on the second release build it left a drive-1 buffer on 296 fF of
  routed wire, and the extracted slack after detailed routing was
  -1.004 ns until the ECO stage sized it. The ECO stages carry the closure
  of such paths, and the sign-off setup slack is +0.051 ns, on a path of
  the receive decoder that runs through 22 cells.
- The Liberty models carry no on-chip-variation derates, so a top level
  must apply its own. They match the block's extracted port timing within
  42 ps at slow against the 50 ps tolerance (`make handoff-check` in the
  release's `make signoff`), but the check leaves out the paths from
  `rst_n`, `reg_rst_n` and `test_mode`, on which the slow model showed
  7.259 ns of slack against the block's 6.432 ns, 0.827 ns optimistic, in
  a timing probe of the release build's views that is not kept.
  The integration notes tell a top level to time those paths on the
  netlist and SPEF.
- Release 1.1: the clock balance stage repairs no hold after its last
  routing round, and the far-leaf stage repairs none at all; on the fourth
  1.1 build the far-leaf stage's extracted hold was +0.068 ns (+0.101
  before it), which sign-off read too, but a move that made a new hold
  miss would carry it to the final stage. It stopped twice on the second
  1.1 build on faults of its own script before the commits that fixed them.

## Deliverables

`make handoff` (run by `make signoff`) writes the views for chip
integration from the final database; the release notes give the size and
SHA-256 of each view of each release.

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
must reject. On a fresh clone of commit `20b37a6` with an empty HOME,
`make -j2 ci` passed in 4 minutes 22 seconds.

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
`signoff run`. On a machine of 15 cores, `make signoff` of release 1.1
from an empty build folder took 2 hours 27 minutes to its views at eight
threads (global route 16 minutes, detailed routing 38, the ECO stage 23,
the five stages after it 62), and the parts 26 minutes more, most of it
the `signoff run`'s DRC deck (run `limits renewed for 1.1`).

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
