# Gotham-SFB

Gotham-SFB (`sfb_bridge`) is a SpaceFibre-to-AXI4 virtual-channel bridge. AXI4
writes and reads that arrive at its slave port are cut into frames, sent on
one of eight virtual channels over a multi-lane SpaceFibre link, and
performed at the far end by the same block's AXI4 master, which returns the
replies. The block is built in IHP SG13G2 at 140 MHz (slow corner, 1.08 V,
125 C) as one flat hard block with ten SRAMs, and the same RTL synthesizes on
sky130 as a reference.

![Placed layout](runs/placed_small.png)

The layout above is the placed design (run `READ_TRACKERS at 8` in
[runs](runs/runs.rst)): the receive-side SRAMs stand against the west edge,
the transmit side against the east edge, and every wide interface leaves on
the south edge.

## Status

The design is **not signed off**. The RTL, the bench, the protocol models and
the flow through detailed placement are in place. Clock tree, routing, GDS
and the full sign-off run are not yet done, so no check that needs a routed
layout has run. The figures below come from commit `f3d32f6` and the runs it
names, except where a row says otherwise.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock | 140 MHz at the slow corner | setup WNS +0.042 ns, TNS 0, placed, ideal clocks | flow, `READ_TRACKERS at 8` | met at placement |
| Placed cells | about 32,000 | 43,554 | flow, `READ_TRACKERS at 8` | over (see below) |
| Starting utilization | 52% at 1.6:1 | 52.0%, 2,134.6 x 1,334.3 um | floorplan check | met |
| Retry latency | 8 cycles | 6 cycles | bench `retry` | met |
| Receive frame rate | 33 cycles a largest frame | 33.00 | bench `workload` | met |
| Transmit frame rate | 33 cycles a largest frame | 41.49 (long bursts), 33.9 (one-frame bursts on four VCs) | bench `workload` | missed |
| Bench | every run passes | 12 of 12 | `signoff --only bench` | met |
| Coverage | 90% of lines and branches | passes | `signoff --only coverage` | met |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | `signoff --only mutants` | met |
| Early constraints, both modes | clean | lock, sdc, constrained, exceptions pass | `signoff --early` | met |
| Clock tree: insertion, skew | 3.0 ns, 0.6 ns | not built | | open |
| Setup and hold, both modes and corners | no violation | not run (no routed layout) | | open |
| Static IR drop | 3% per rail | not run | | open |
| DRC and LVS | clean | not run | | open |
| sky130 reference | synthesizes, passes the bench | not run | | open |

Open items, each with its cause, stand in [signoff/pending](signoff/pending):

- The transmit frame rate of long write bursts is 41.5 cycles a frame. A
  burst's frames share one VC and the receiver holds one frame per VC, so
  each waits about nine cycles for its credit (specification, Throughput).
- The placed cell count is 43,554 at the lowest accepted `READ_TRACKERS`
  (8). The locked planned size (`cells = 64000`) differs from the
  specification's 32,000.
- Scan chains are replaced but not yet stitched.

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

It scans the RTL and bench for kit cell names, runs `signoff` on the lock,
the design description, the bench, coverage and mutants, runs the flow
through detailed placement with its constraint, floorplan and scan checks in
both modes, and runs `signoff --early` on the placed design. Each own check
is also run on a planted bad input, which it must reject. The run takes about
20 minutes on 15 cores.

Other targets: `make bench` (the bench alone), `make place` (the flow through
detailed placement, in `build/flow/`), `make flow-images`, and `make model`
(the protocol models, outside CI, about 10 minutes). Stages rerun only when
the content of their inputs changes.

Tools: the installed `signoff` command, which is the project's sign-off,
OpenROAD-flow-scripts and OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Rumur (Debian package `rumur`, for `make model`),
Tcl, GNU make, and the IHP SG13G2 and sky130 kits under `$PDK_ROOT`. `build/`
may be a link to a cache folder, so that results survive between sessions.
