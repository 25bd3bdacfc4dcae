sky130 reference
================

The bridge's RTL is also synthesized on sky130 (sky130_fd_sc_hd), with the
sky130 wrappers of the memories, clock gates and clock buffers, as a
reference for the IHP SG13G2 product. The netlist is then run through the
project's testbench in Verilator. Closing timing on sky130 is not a goal.

The RTL of commit 6d5b942 (request header with the AXI ID, read request
register) was run again through the same targets: 31,065 cells (29,617
without buffers, 1,448 buffers, 7,833 flip-flops, 18 clock gates, two tie
cells) and 12 SRAM macros, and all 18 bench runs, the six review-case runs
included, pass on the netlist. In ``make signoff`` on a clean checkout of
commit 25c36f4 (RTL a3b6c9d, 32 write places awaiting B), the same targets
gave 32,351 cells (30,855 without buffers, 1,496 buffers, 8,131
flip-flops, 18 clock gates, two tie cells) and 12 SRAM macros, and all 19
bench runs passed on the netlist. The rest of this record is the first
run.

The figures below are from the RTL, testbench and reference model of commit
41298a5, as recorded in ``build/sky130/sources.sha256`` and
``build/sky130/bench/sources.sha256``. The fault in the simulation
primitives described under Bench was found on the work tree of commit
d6707ee.

Synthesis
---------

The target sky130-synth of ``flow/sky130/sky130.mk`` runs the ORFS synthesis
steps on the sky130hd platform, flat, with the ABC script that ORFS calls its
area script and a 7,142 ps target, at the platform's typical corner (tt,
25 C, 1.80 V). The typical corner is used because the SRAM macro
(sky130_sram_1kbyte_1rw1r_32x256_8) has a typical Liberty view only. Its LEF
and Liberty are added to the platform's, and every kit cell that a wrapper
instantiates is kept as written. The netlist is ``build/sky130/sfb_bridge.v``
and the counts are in ``build/sky130/counts.txt``.

For comparison, the product's synthesis settings (``flow/config.mk``, slow
corner) were run on the same RTL into ``build/sky130/ihp``, and its netlist
was counted the same way.

.. list-table::
   :header-rows: 1

   * - Count
     - sky130 reference
     - IHP product
   * - Standard cells
     - 30,642
     - 48,871
   * - Cells without buffers
     - 29,210
     - 37,513
   * - Buffers
     - 1,432
     - 11,358
   * - Flip-flops
     - 7,637
     - 7,637
   * - Clock gates
     - 18
     - 18
   * - SRAM macros
     - 12
     - 10

Buffers are the plain and clock buffers (buf and clkbuf on sky130, buf on
IHP), the two clock-root buffers included. The sky130 flip-flops are dfrtp
(2,297), dfstp (61), dfxtp (793) and edfxtp (4,486). There are no latches and
two tie cells. The sky130 macro is 256 words of 32 bits with one read-write
and one read port. Each 2P wrapper takes one macro (six of 256x32 and two of
256x16), and each 1P 256x48 wrapper takes two, so 12 macros are expected and
12 are present. The 256x16 wrappers and the upper macro of each 256x48 use
16 of the 32 bits.

Memory wrappers
---------------

The OpenRAM model registers its inputs at the rising edge, writes at the
falling edge, and drives read data 3 ns after the falling edge. At 7.142 ns
that is 6.57 ns into the cycle, so the data is there at the next rising edge,
and the model sets it to X 1 ns after the next rising edge of the same port.
The wrappers gate each port's clock with its enable, so the output keeps its
value while the port is idle. The RTL registers every memory output at the
first edge after the read, with no logic in front.

The target sky130-sram-check drives each sky130 wrapper with 20,000 cycles of
random traffic (half of the reads take the entry written the cycle before, no
2P read takes the entry written in the same cycle) and compares its output
with the product's semantics:

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Reads checked
     - Wrong
     - Idle cycles checked
     - Wrong
   * - 2P 256x32
     - 9,819
     - 0
     - 9,922
     - 0
   * - 2P 256x16
     - 9,747
     - 0
     - 9,991
     - 0
   * - 1P 256x48
     - 7,445
     - 0
     - 2,376
     - 0

One difference stands: a write through the 1P wrapper clocks the macro's
read-write port, so its output goes to X and stays so until the next read
(9,920 of 9,920 such cycles), where the IHP macro keeps the last read data.
The transmit engine registers the retry buffer's output at the edge after
each read and uses it only for retry entries, and the bench's retry run
passes on the netlist. With a 5 ns period the data arrives after the next
edge and the check fails every read of every wrapper, which shows that it
sees the read timing.

The bench itself does not check that no 2P entry is read in the cycle it is
written. The OpenRAM model prints a warning when it sees such a read, and no
bench log contains one.

Bench
-----

The target sky130-bench builds the testbench on the netlist with the kit's
cell models (``-DFUNCTIONAL -DUNIT_DELAY=``), its primitives file and the
memory model, and runs the twelve runs three at a time. The memory model is
copied under ``build/`` with VERBOSE set to 0, because it otherwise prints
every access.

The first build failed every run on the first cycles after reset::

   BENCH FAIL port check cycle 12: an s_axi ready is high 3 cycles after rst_n rose
   BENCH FAIL far end cycle 16: cycle outside a frame holds data 00000000 and data 00000000
   BENCH FAIL cycle 4011: link not running after 4000 cycles

Verilator 5.046 updates the kit's sequential table primitives (udp_dff and
udp_dlatch) with blocking assignments, so a value passes through several
flip-flops on one clock edge. Two chained dfxtp_1 cells, and two dfrtp_1
cells, showed it alone: the second stage took the input on the same edge as
the first, and the reset synchronizer released the core one cycle early.
``-DUNIT_DELAY=#1`` did not change that. The netlist is not at fault. The
bench now uses a run-time copy of the kit's primitives file without the seven
sequential primitives, and ``flow/sky130/sim_primitives.v`` gives modules of
the same names with nonblocking updates. With them each chain steps one stage
an edge.

.. list-table::
   :header-rows: 1

   * - Build
     - Passed
     - Failed
   * - Kit primitives, work tree of d6707ee
     - 0
     - 12
   * - Nonblocking primitives, work tree of d6707ee
     - 10
     - 2 (timeout, roles)
   * - Nonblocking primitives, 41298a5
     - 12
     - 0

On 41298a5 every run passes, each in 1 to 9 s, and the workload figures
were::

   FIGURE tx_frame_cycles 41.64
   FIGURE rx_frame_cycles 33.00
   FIGURE twoway_frame_cycles 47.26
   FIGURE tx_single_frame_burst_cycles 33.90
   FIGURE retry_cycles 6
   FIGURE read_beats_per_kcycle 438

The two misses on the earlier work tree were not the netlist's. One copy of
that testbench and model was built by hand three ways under
``build/sky130/control``: the RTL with the IHP wrappers and models (as ``make
bench`` builds it), the RTL with the sky130 wrappers and models, and the
sky130 netlist. Each failed timeout and roles with the same first failure
(at a different cycle in the netlist's roles run) and passed the other ten
runs. Both RTL builds gave identical logs.

The netlist's logs differ from the RTL's in cycle numbers and figures
(tx_frame_cycles 41.64 against 41.54 on that tree). A trace of every port of
the bridge from the RTL and the netlist builds showed the cause: the
testbench's AXI4 memory drove a different ready pattern on m_axi from cycle
11 on, while every output of the bridge was still the same. The testbench's
random stimulus differs between an RTL and a netlist build, so the netlist
runs are not cycle for cycle the RTL runs, and no equivalence of the two is
claimed from the bench.

Not checked
-----------

No timing analysis was run on the sky130 netlist. The macro's read data
arrives after the falling edge, so in silicon the path from a macro to its
register has about half a cycle, less the access time. The 0.04 ns slew limit
on the macro's address and mask pins was not looked at either. No placement,
routing, power or formal equivalence figures exist for sky130. The bench ran
with zero delays on every cell, so it shows function and not timing.
