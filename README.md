# Gotham-SFB

Gotham-SFB (`sfb_bridge`) is a SpaceFibre-to-AXI4 virtual-channel bridge. AXI4
writes and reads that arrive at its slave port are cut into frames, sent on
one of eight virtual channels over a multi-lane SpaceFibre link, and
performed at the far end by the same block's AXI4 master, which returns the
replies. The block is built in IHP SG13G2 at 140 MHz (slow corner, 1.08 V,
125 C) as one flat hard block with ten SRAMs, and the same RTL synthesizes on
sky130 as a reference.

![Routed layout](runs/routed_small.png)

The layout above is the routed design of RTL commit `6d5b942` (run `first
routed layout` in [runs](runs/runs.rst)). Every SRAM faces south into a
channel of its own: the receive side stands against the west edge, the
transmit side against the east edge, and every wide interface leaves on the
south edge.

## Status

The design is **not signed off**. The flow runs from RTL to GDS, and the
first whole `signoff run` (both modes, slow, typical and fast corners) has
been made on the routed layout of RTL `6d5b942`. It passed LVS, routing,
antennas, the power grid, static IR drop, power, equivalence of the final
netlist with the synthesized one, and the bench on both netlists. It failed
on setup and hold, slew and capacitance, clock slew, DRC (392 markers of one
well rule at the two retry SRAMs), the clock-domain crossing of the
register-port reset, the netlist structure list and the RTL-to-netlist
comparison. The causes and the fixes that followed are in run `first routed
layout`. The fixes are committed but have not yet been through a whole run:
a scripted ECO stage on the routed database, a read-reply register without
an enable (RTL commit `12c054f`), repair of slew and capacitance at global
routing, clock nets split to the fanout limit, rows kept 4 um from the
SRAMs, and the functional mode's case analysis of `test_mode`. The flow
started again on `12c054f` reached global routing with no overflow, setup
+0.246 ns and hold +0.121 ns on global-route parasitics (run `restart on
12c054f`); its detailed routing had not finished. `make signoff` has not
yet been run from end to end.

The RTL is frozen at commit `12c054f`, the last change that the first whole
run called for. A later RTL change names its reason: a report, a review or
a failing test.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock, setup | 140 MHz, slow corner | -1.417 ns WNS, 202 endpoints (signoff, maximum RC) | `signoff`, run `first routed layout` | missed |
| Hold, every corner | no violation | -0.461 ns at the slow corner on SRAM write inputs, 21 endpoints | same | missed |
| Placed cells | about 32,000 | 49,251 after global-route repair | flow | over (see below) |
| Starting utilization | 52% at 1.6:1 | 51.9%, core 2,148.5 x 1,345.7 um | floorplan check | met |
| Global routing | no overflow | 0 | flow | met |
| Detailed routing, antennas | clean | 0 violations, 0 antennas | `signoff` routing, antenna | met |
| DRC and LVS | clean, no waiver | 392 DRC markers (NW.b1, at the two retry SRAMs); LVS clean | `signoff` drc, lvs | DRC missed, LVS met |
| Static IR drop | 3% per rail | 0.20% VDD, 0.13% VSS, from the assumed TopMetal2 crossings | `signoff` ir | met |
| Clock tree: insertion, skew | 3.0 ns, 0.6 ns | `clk` 1.916 to 2.450 ns, 0.534 ns (slow); 0.901 to 1.106 ns, 0.206 ns (fast); 7,744 register and SRAM clock pins, extracted | `make clock-tree` | met |
| Retry latency | 8 cycles | 6 cycles | bench `retry` | met |
| Receive frame rate | 33 cycles a largest frame | 33.00 | bench `workload` | met |
| Transmit frame rate | 33 cycles a largest frame | 41.54 (long bursts), 33.90 (one-frame bursts on four VCs) | bench `workload` | missed |
| Bench | every run passes | 19 of 19 on the RTL; the 12 sign-off runs on both netlists | `signoff` bench, gatesim | met |
| Coverage | 90% of lines and branches | 98.6% and 98.0% | `signoff` coverage | met |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 on the RTL of `b9f8e5b` | `signoff` mutants, run `bench mutants and timeout counter` | met |
| Scan | eight chains within 10%, shifted through | 979 and 980 flip-flops, two lockup latches; every chain of the final netlist returns its pattern at its length | `make scan-shift` on the final database | met |
| sky130 reference | synthesizes, passes the bench | 31,065 cells, 12 macros; 18 of 18 runs pass on the netlist | `make sky130-synth sky130-bench` | met |

Figures come from RTL commit `6d5b942` with the flow scripts of commit
`596eceb` (layout, sign-off) and from the bench of commit `2a0fef2`, unless
a row names another source.

Open items stand in [signoff/pending](signoff/pending) with their figures
and causes:

- Setup, hold, slew, capacitance and clock slew, as above.
- The transmit frame rate of long write bursts is 41.5 cycles a frame. A
  burst's frames share one VC and the receiver holds one frame per VC, so
  each waits about nine cycles for its credit (specification,
  Throughput). Bursts of one frame on four VCs reach 33.9, limited by the
  ACK and FCT that each burst's write response costs.
- The RTL-to-netlist comparison (`rtl`) leaves 393 RTL registers without a
  partner, because synthesis recoded state machines and merged equal
  registers (`m_axi_rready` and `m_axi_bready` are one flip-flop), and its
  random runs then flag 3,614 registers. The bench passes on the same final
  netlist. Synthesis that keeps register names is the next step.
- The placed cell count is over the specification's 32,000 at the lowest
  accepted `READ_TRACKERS` (8). The locked planned size (`cells = 64000`)
  differs from the specification's figure.

Weaknesses found and not yet answered:

- The receive buffer's flag SRAM is written but never read, because the
  headers give each frame's layout. It is kept to the plan's memory map.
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
