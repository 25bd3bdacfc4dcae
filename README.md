# Gotham-SFB

Gotham-SFB (`sfb_bridge`) is a SpaceFibre-to-AXI4 virtual-channel bridge. AXI4
writes and reads that arrive at its slave port are cut into frames, sent on
one of eight virtual channels over a multi-lane SpaceFibre link, and
performed at the far end by the same block's AXI4 master, which returns the
replies. The block is built in IHP SG13G2 at 140 MHz (slow corner, 1.08 V,
125 C) as one flat hard block with ten SRAMs, and the same RTL synthesizes on
sky130 as a reference.

![Placed layout](runs/placed_small.png)

The layout above is the placed design of commit `9061bec` (run `link rules`
in [runs](runs/runs.rst)): the receive-side SRAMs stand against the west edge,
the transmit side against the east edge, and every wide interface leaves on
the south edge.

## Status

The design is **not signed off**. The RTL, the bench, the protocol models and
the flow through detailed placement are in place, and `make ci` passes. Scan
stitching and the clock tree run, but global routing overflows at the mouth
of the receive buffer's SRAM channel (run `global route`), so the floorplan
must change before detailed routing, GDS and the full sign-off run. No check
that needs a routed layout has run. Every figure below comes from the RTL of
commit `9061bec`, which later commits leave unchanged: the bench and sign-off
figures from `signoff run --only lock,design,bench,coverage,mutants`, the
layout figures from the CI flow.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock | 140 MHz at the slow corner | setup WNS +0.033 ns, TNS 0, placed, ideal clocks | flow, detailed placement | met at placement |
| Placed cells | about 32,000 | 43,614 | flow, detailed placement | over (see below) |
| Starting utilization | 52% at 1.6:1 | 51.8%, 2,135.5 x 1,338.1 um | floorplan check | met |
| Retry latency | 8 cycles | 6 cycles | bench `retry` | met |
| Receive frame rate | 33 cycles a largest frame | 33.00 | bench `workload` | met |
| Transmit frame rate | 33 cycles a largest frame | 41.54 (long bursts), 33.9 (one-frame bursts on four VCs) | bench `workload` | missed |
| Bench | every run passes | 12 of 12 | `signoff`, bench | met |
| Coverage | 90% of lines and branches | 98.6% and 98.1% | `signoff`, coverage | met |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 (bench of `8555ea7`) | `signoff`, mutants | met |
| Constraints, both modes | clean | sdc, constrained, exceptions pass | `signoff --early` | met |
| Clock tree: insertion, skew | 3.0 ns, 0.6 ns | `clk` 2.695 ns, 0.562 ns at the slow corner, placement parasitics, RTL before `9061bec` | flow, run `global route` | met before routing |
| Scan | eight chains within 10%, shifted through | 954 and 955 flip-flops, every chain returns its pattern at its length | `make scan-shift` on the stitched database of run `global route` | met |
| Global routing | no overflow | 3,010 overflow, in one SRAM channel mouth | flow, run `global route` | missed |
| Setup and hold, both modes and corners | no violation | not run (no routed layout) | | open |
| Static IR drop | 3% per rail | not run | | open |
| DRC and LVS | clean | not run | | open |
| sky130 reference | synthesizes, passes the bench | 30,642 cells, 12 macros; 12 of 12 runs pass on the netlist (commit `41298a5`) | `make sky130-synth sky130-bench` | met |

Open items stand in [signoff/pending](signoff/pending) with their causes:

- The transmit frame rate of long write bursts is 41.5 cycles a frame. A
  burst's frames share one VC and the receiver holds one frame per VC, so
  each waits about nine cycles for its credit (specification, Throughput).
  Bursts of one frame on four VCs reach 33.9, limited by the ACK and FCT
  that each burst's write response costs.
- The placed cell count is 43,614 at the lowest accepted `READ_TRACKERS`
  (8). The locked planned size (`cells = 64000`) differs from the
  specification's 32,000.
- Global routing overflows (3,010) where about 393 nets leave the channel
  between the two facing receive-buffer data SRAMs through a 63 um mouth.
  The stack of facing pairs in the floorplan cannot carry the buffer's
  paths, and the floorplan is to be reworked and reviewed.

Weaknesses found and not yet answered:

- Two control mutants survive: the receive engine's expected sequence
  number written outside a frame, and the slave's read grant left unreset
  after a core reset. Both were argued unobservable at the ports, which no
  proof has shown.
- The 256 quiet cycles after every entry to INIT must exceed the link's
  round trip, which the specification assumes and nothing measures.
- The AXI4 master holds one 16-beat reply buffer, so reads on several VCs
  take turns at the far end.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file; `rtl/kit/ihp` and `rtl/kit/sky130` hold the per-kit wrappers of SRAMs, clock gates, clock buffers and synchronizers |
| `tb/`, `model/` | the self-checking top-level testbench and its reference model |
| `protocol/` | Murphi models of the link protocol and of the transmit retry path |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | platform set-up, synthesis settings and the project's own OpenROAD stages |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, internal interfaces, design review, integration notes |
| `runs/` | run table, run records and layout pictures |
| `scripts/`, `tests/cases/` | the kit-name scan and the planted inputs that each own check must fail on |

## Building and testing

The test command, which CI runs, is

    make ci

It scans the RTL and bench for kit cell names, runs a four-state Icarus
simulation in which no control output may be unknown after reset, runs
`signoff` on the lock,
the design description, the bench, coverage and mutants, runs the flow
through detailed placement with its constraint, floorplan and scan checks in
both modes, and runs `signoff --early` on the placed design. Each own check
is also run on a planted bad input, which it must reject. It took 8 minutes
in a clean clone on this 15-core machine, with other work running beside it.

Other targets: `make bench` (the bench alone), `make place` (the flow through
detailed placement, in `build/flow/`), `make flow-images`, and `make model`
(the protocol models, outside CI, about 10 minutes). Stages rerun only when
the content of their inputs changes.

Tools: the installed `signoff` command, which is the project's sign-off,
OpenROAD-flow-scripts and OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Rumur (Debian package `rumur`, for `make model`),
Tcl, GNU make, and the IHP SG13G2 and sky130 kits under `$PDK_ROOT`. `build/`
may be a link to a cache folder, so that results survive between sessions.
