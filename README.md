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

The design is **not signed off**. The flow ran to GDS on RTL `b9f8e5b`,
and `signoff run --record` was made in full (both modes, slow, typical and
fast corners, IR drop fed at the assumed TopMetal2 crossings) on five
layouts, all from the detailed-routed database of the earlier whole run:

- After the reworked ECO stage (flow commit `749c367`), setup failed by
  0.338 ns on five endpoints and slew at 32 SRAM input pins.
- After the ECO fix stage added on top of it (flow commit `8cf77b9`),
  setup passed, but hold failed at slow by 0.168 ns on `u_rob_lo`'s write
  data, behind a buffer that the stage put under that SRAM's write clock,
  and slew at 3 SRAM pins.
- With the ECO fix stage reworked (flow commit `b4ca2eb`): the clock gate
  of a slow SRAM clock pin moves under the pin, SRAM pins are buffered
  from 0.25 ns, and buffers before the gates bring every SRAM clock pin to
  within 0.08 ns of the earliest register. Hold passed at every corner,
  but setup failed at slow by 0.051 ns on three endpoints, and one
  flip-flop output was over its capacitance limit (317.8 fF against 300),
  both behind drive-1 flip-flops whose nets the stage's new routing
  lengthened.
- With weak drivers buffered from 0.75 ns instead of 0.9 ns (flow commit
  `8914f8b`), setup and hold passed, and another drive-1 flip-flop output
  was over its capacitance limit (309.1 fF).
- With weak drivers that carry more than 90 fF at slow buffered as well
  (flow commit `589611a`, the head's stage), every check passed except the
  transmit frame-rate goal: setup +0.152 ns and hold +0.029 ns at every
  corner, no pin over its slew, capacitance or fanout limit, and the
  clock-tree script read 0.579 ns of skew at slow. The verdict was
  SIGNOFF OPEN with 28 checks passed, the goal being the only open item.

Every miss stands in [signoff/pending](signoff/pending) with its cause.

The RTL was frozen at `12c054f` and changed once since, in `b9f8e5b`, for
the RTL comparison report of the first whole run: the read-request
register no longer stores the constant frame kind, and the IHP wrapper
keeps the receive buffer's flag SRAM. A later RTL change names its reason:
a report, a review or a failing test.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock, setup | 140 MHz, slow corner | +0.152 ns, met at every corner in both modes | `signoff` slack | met |
| Hold, every corner | no violation | +0.029 ns, met at every corner in both modes | `signoff` slack | met |
| Slew, capacitance, fanout | the kit's limits | met at every corner (one flip-flop output at 309.1 fF against 300 on the layout of flow `8914f8b`) | `signoff` electrical | met |
| Placed cells | about 32,000 | 52,364 after the ECO fix stage, with the ten SRAMs, without fill, decap, diodes and taps | `signoff` placement | over (see below) |
| Starting utilization | 52% at 1.6:1 | 51.9%, core 2,149.9 x 1,345.7 um | floorplan check | met |
| Global routing | no overflow | 0 | flow | met |
| Detailed routing, antennas | clean | clean (router, sign-off routing check, antenna check) | `signoff` routing, antenna | met |
| DRC and LVS | clean, no waiver | no marker in the DRC deck; LVS clean | `signoff` drc, lvs | met |
| Static IR drop | 3% per rail | 0.17% VDD, 0.14% VSS, from the assumed TopMetal2 crossings | `signoff` ir | met |
| Clock tree: insertion, skew | 3.0 ns, 0.6 ns | `clk` 2.080 to 2.659 ns, 0.579 ns (slow); 0.953 to 1.259 ns, 0.306 ns (fast); 7,807 register and SRAM clock pins, extracted | `make clock-tree` | met |
| Retry latency | 8 cycles | 6 cycles | bench `retry` | met |
| Receive frame rate | 33 cycles a largest frame | 33.00 | bench `workload` | met |
| Transmit frame rate | 33 cycles a largest frame | 41.54 (long bursts), 33.90 (one-frame bursts on four VCs) | bench `workload` | missed |
| Bench | every run passes | 19 of 19 on the RTL; the 12 sign-off runs on both netlists | `signoff` bench, gatesim | met |
| Coverage | 90% of lines and branches | 98.6% and 98.0% | `signoff` coverage | met |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | `signoff` mutants | met |
| Scan | eight chains within 10%, shifted through | 987 and 988 flip-flops, two lockup latches; every chain of the final netlist returns its pattern at its length | `make scan-shift` on the final database | met |
| sky130 reference | synthesizes, passes the bench | 30,858 cells, 12 macros; 19 of 19 runs pass on the netlist | `make sky130-synth sky130-bench` | met |

Figures come from the run on RTL commit `b9f8e5b` with the flow scripts of
commit `589611a` (fourth run of `SRAM clock gates under their pins` in
[runs](runs/runs.rst)) and the
bench of commit `8c2c7e9` (sign-off figures in
[runs/signoff.csv](runs/signoff.csv)), unless a row names another source.
Stages up to detailed routing come from flow commit `e71a796`, whose
scripts for those stages are unchanged since.

Open items stand in [signoff/pending](signoff/pending) with their figures
and causes:

- The transmit frame rate of long write bursts is 41.5 cycles a frame. A
  burst's frames share one VC and the receiver holds one frame per VC, so
  each waits about nine cycles for its credit (specification,
  Throughput). Bursts of one frame on four VCs reach 33.9, limited by the
  ACK and FCT that each burst's write response costs.
- The placed cell count is over the specification's 32,000 at the lowest
  accepted `READ_TRACKERS` (8). The locked planned size (`cells = 64000`)
  differs from the specification's figure.

Weaknesses found and not yet answered:

- Every ECO pass routes all nets again (the ECO fix stage took 82 minutes
  at eight threads in its fourth run). Nets read back from a database keep
  the router's off-grid jogs at ports and SRAM pins, which
  `detailed_route` refuses (DRT-1010), and
  with those nets cleared as well, routing only the changed ones started
  over the old wires (run `ECO fix stage` in [runs](runs/runs.rst)).
- Some registers that feed an SRAM stand beyond the SRAM below it, so
  their nets go round one end of that SRAM, which blocks Metal1 to Metal4
  while Metal5 runs east to west. A write data net of the receive buffer
  grew from 697 to 1,495 um when the ECO fix stage routed it again round
  the other end. The stage buffers such nets, but the placement does not
  keep those registers on their SRAM's side.
- One tie-low cell drives twelve constant output ports (upper `m_axi_*len`
  and `*size` bits and four `reg_rdata` bits) over 2.9 mm of wire on two
  edges. Sign-off's electrical check passes it, but a tie cell beside each
  port would keep the ports apart for integration.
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
- A timeout replay that a NACK cuts before its SDF leaves is counted in
  COUNT9 but never reaches the link, so the bench allows one extra count
  for a NACK that arrives when the timer could have run out. Only the three
  rounds of the `timeout` run with TIMEOUT 1 to 3 get that allowance, and a
  planted extra count next to such a NACK passed on 3 of 12 seeds (run
  `bench mutants and timeout counter` in [runs](runs/runs.rst)).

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
| `scripts/`, `tests/cases/` | the project's own checks and the planted inputs that each must fail on |

## Building and testing

The test command, which CI runs, is

    make ci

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
scan and the sky130 reference. It takes several hours.

Other targets: `make bench` (the bench alone), `make place` and `make route`
(the flow to detailed placement or to GDS, in `build/flow/`), `make handoff`
(GDS, netlist, LEF abstract, Liberty for each corner, SPEF and SDC in
`build/handoff/`), `make flow-images`, `make flow-route-images` and
`make model` (the protocol models, outside CI). Stages rerun only when the
content of their inputs changes.

Tools: the installed `signoff` command, which is the project's sign-off,
OpenROAD-flow-scripts and OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Magic, Netgen, Rumur (Debian package `rumur`, for
`make model`), Tcl, GNU make, and the IHP SG13G2 and sky130 kits under
`$PDK_ROOT`. `build/` may be a link to a cache folder, so that results
survive between sessions.
