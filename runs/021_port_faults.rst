Release 1.1: port faults mended, ECO fix stage kept to its own work
===================================================================

Six faults were seen at the block's ports on commit ``4661079``: a request
taken in the first cycle after a core reset ended with SLVERR, a restart
withdrew a cycle that stood at ``ltx`` while ``ltx_ready`` was low, TIMEOUT 0
left a lost frame and a lost NACK waiting for ever, a register write
acknowledged just before a core reset was done again after it, a register
read whose acknowledge was crossing at a core reset returned zero, and two
NACKs of one number three cycles apart put the replay's SDF at ``ltx`` nine
edges after the first. This record covers the mends (commit ``8cf15ec``),
their tests and models, the ECO fix stage's change for design review G9
(commit ``8ccf507``) and the fourth 1.1 build, which carries both. Timing is
at the slow corner unless a line says otherwise.

Mends and tests
---------------

Each mend is at the cause read in the RTL:

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
     - Bench run, first message on ``4661079``
   * - first request after ``rst_n``
     - the one-cycle link flush after reset marked a request taken in its
       cycle as belonging to the old link
     - the slave marks nothing on the first flush after reset (``link_seen``)
     - ``case_first_request``: ``write on id 1 presented 0 cycles after
       rst_n rose ended with done 1 BRESP 2, expected OKAY``
   * - cycle withdrawn at ``ltx``
     - the output queue cleared every valid bit on a flush
     - a flush keeps entry 0 while ``ltx_ready`` is low
     - ``case_ltx_hold``: ``the cycle held at ltx since cycle 464 ... was
       withdrawn at cycle 480, before ltx_ready took it``
   * - TIMEOUT 0 and a lost NACK
     - TIMEOUT 0 turned the timeout off, and the receiver queues no second
       NACK while one is outstanding
     - TIMEOUT 0 wraps to 65,536 cycles
     - ``case_timeout_zero``: ``write on id 0 has no B 68549 cycles after it
       was posted, TIMEOUT 0``
   * - write done again after a core reset
     - ``rst_n`` cleared the core side of the register handshake while the
       port side still held its request
     - the core side (request synchronizer, acknowledge, read data) is reset
       by ``reg_rst_n`` through a synchronizer on ``clk``; ``rst_n`` clears
       only the access in progress and the registers
     - ``case_reg_write_reset``: ``QOS1 reads 00000502 after a core reset 0
       clk cycles after reg_ack of its write of 0502``
   * - read returned zero at a core reset
     - ``rst_n`` cleared the read data and acknowledge after the port's
       synchronizer had taken the acknowledge
     - the same mend
     - ``case_reg_read_reset``: ``ROLE read with rst_n falling 12 clk cycles
       after reg_req rose returned 00000000``
   * - replay nine edges after two NACKs
     - every accepted NACK started the replay again
     - a NACK naming the start of a replay whose SDF is not yet in the
       output queue starts no second replay (``nack_covered``)
     - ``case_double_nack``: ``replay of seq 0 stood at ltx 9 edges after the
       first of two NACKs 3 cycles apart, bound 8``

On commit ``4ea8c70`` all 25 bench runs of ``make bench`` pass, and
``make signoff-fast`` passed its five parts (lock, design, bench 16 of 16,
coverage, mutants). The sign-off allows twelve bench entries, so the new
runs join five of them as comma lists (``retry,case_double_nack``,
``timeout,case_timeout_zero``, ``roles,case_ltx_hold``,
``core_reset,case_first_request``,
``reg_reset,case_reg_write_reset,case_reg_read_reset``). The mutant draw
left one survivor, the first stage of the new synchronizer stuck at 1,
which no port can see (README, weaknesses).

The far end's replay-timer model followed the two replay rules: before it
did, run ``timeout`` failed on every seed with ``ltx carries a word that the
DUT pushed at cycle 9333, in which the timer model has it start a replay``.

``make model`` and ``make model-cex`` pass with the pipeline model holding
the covered-NACK rule and its latency counted from the first NACK of a
number. With the old rule put back (``cex_nack_cover``) the SDF reaches
``ltx`` after edge 9. A new link configuration (``link_loss``, two frames,
no resets) loses a NACK 40,388 times and still drains:

.. list-table::
   :header-rows: 1

   * - Configuration
     - States
     - Seconds
   * - link_traffic
     - 20,451,448
     - 146
   * - link_restart
     - 18,534,026
     - 185
   * - link_progress
     - 749,828
     - 27
   * - link_loss
     - 4,206,566
     - 142
   * - pipeline
     - 2,300,524
     - 18

ECO fix stage (G9)
------------------

On the third 1.1 build the stage repaired hold to 0.15 ns on a design that
met hold at +0.090 ns after the ECO stage, and its repairs legalized their
buffers before ``eco_legalize`` locked the kept cells. The stage now locks
every placed cell from its snapshot until the final legalization and repairs
hold to 0.1 ns, the margin of the two ECO stages after it. Cells changed by
each stage (``scripts/eco_changes.py`` over the instance lists of its input
and output databases, fill and decap cells left out):

.. list-table::
   :header-rows: 1

   * - Stage
     - Third 1.1 build
     - Fourth 1.1 build
   * - ECO
     - 333 added, 107 resized (440 of 43,505)
     - 327 added, 113 resized (440 of 43,233)
   * - ECO fix
     - 1,464 added, 4 resized, 6,560 moved (8,028 of 43,838)
     - 3 added, 2 resized, 0 moved (5 of 43,560), 18 nets routed again
   * - ECO setup
     - not counted
     - none
   * - stage time
     - ECO fix 116 minutes
     - ECO fix 8 minutes

The fourth 1.1 build
--------------------

The build ran on a clean checkout of commit ``8cf15ec`` from an empty build
folder at eight threads, through the ECO stage (``make flow-eco``). The
checkout was then brought to commit ``c8b8567``, which adds the tests,
models, documents and the ECO fix change, and ``make views`` went on from
the ECO fix stage: make's content stamps left every earlier stage as built,
since none of its inputs changed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Minutes
   * - global route, global-route estimate after repair
     - -0.451
     - -1.340
     - +0.057
     - 17
   * - detailed route, extracted
     - -0.160
     - -1.048
     - +0.042
     - 40
   * - ECO, extracted
     - +0.139
     - 0
     - +0.112
     - 23
   * - ECO fix, extracted
     - +0.139
     - 0
     - +0.112
     - 8
   * - ECO setup, extracted
     - +0.139
     - 0
     - +0.112
     - 6

Global route ended with no overflow (30.9% of its resources used). The tree
stage left the worst register clock pin 139.8 um from its leaf driver, none
over 150 um. Extracted setup after detailed routing lay 0.291 ns on the safe
side of the global-route estimate (third build 0.231), still outside the
0.1 ns aimed at. Its worst path (``u_rx_engine.decoded_word[0][4]`` to
``u_rx_engine.slot_full[3]``, -0.160 ns) starts with an inverter of drive 2
on 0.343 pF (1.095 ns slew), and its capture clock is 0.276 ns earlier than
its launch clock. The ECO stage repaired it.

The clock balance stage (``flow/eco_clock.tcl``) ran its three rounds:

.. list-table::
   :header-rows: 1

   * - Round
     - ``clk`` arrival at its start (ns, slow, extracted)
     - Changes
     - Setup WNS after its routing (ns)
     - Hold WNS after its routing (ns)
   * - 1
     - 2.272 to 3.267 (skew 0.996)
     - 1 delay buffer out, 10 sized up, 62 gate and 111 leaf trims
     - -0.049
     - +0.008
   * - 2
     - 2.430 to 3.065 (skew 0.635)
     - 1 sized up
     - +0.052
     - +0.098
   * - 3
     - 2.430 to 3.074 (skew 0.644)
     - 1 sized up
     - +0.054
     - +0.101

It ended at 2.430 to 3.081 ns (skew 0.651 ns), so ``make clock-tree`` fails
at the slow corner on both targets (3.0 and 0.6 ns) and passes at fast (1.097
to 1.558 ns). One pin alone is over 3.0 ns: on the final database with the
measurement's own extraction, the next latest of the 8,117 pins stands at
2.997 ns (``u_tx_engine.txb_data_q[15]``), which would leave a skew of
0.567 ns, and 8 pins are over 2.98 ns. The latest pin, ``u_axi_master.txb_data[59]``, lies under the
clock gate ``_43826_`` (``sg13g2_slgcp_1``, 0.535 ns with a 0.630 ns output
slew into its subtree's first buffer), two buffers of drive 16 and a leaf
buffer of its own that the tree stage gave the pin, 0.465 ns from its
driver's output over a 0.380 pF net. Every buffer of drive 8 or less on the
path sits above more than 500 pins, which the stage does not size, and its
trims only delay pins under 2.42 ns, so rounds 2 and 3 found almost nothing
to change. The geometry on the final database (x, y in um):

.. list-table::
   :header-rows: 1

   * - Cell
     - Place
   * - clock gate ``_43826_``
     - 1,513.9, 744.7
   * - ``clkbuf_0__21547_``, under the gate
     - 1,658.9, 555.7
   * - ``clkbuf_2_2_0__21547_``
     - 1,837.9, 381.8
   * - ``clkbuf_4_9__f__21547_``, driver of the leaf buffer
     - 1,754.4, 321.3
   * - ``clock_leaf_cts_136``, the pin's own leaf buffer
     - 1,816.3, 956.3
   * - ``u_axi_master.txb_data[59]``
     - 1,816.3, 960.1

The branch runs 424 um south from the gate to the driver of the leaf net
that feeds the pin's buffer, and that net runs 635 um back north to the
buffer by the register, which stands about 370 um from the gate in a
straight line. The second 1.1 build met both targets
with the same stage.

Far leaf buffers (``flow/eco_leaf.tcl``)
----------------------------------------

A new stage after the clock balance stage moves the own leaf buffer of
every clock pin later than 2.94 ns (the clock balance stage's own
insertion target) to the middle of its input wire at drive 16, where that
wire is over 300 um long, and routes only the nets of the moved buffers
again (commit ``49c527d``). It was tried first on a copy of the build's
clock balance database and then run in the build itself, whose checkout
was brought to that commit; make's content stamps ran the new stage and the
stages after it. Both gave the same figures:

.. list-table::
   :header-rows: 1

   * - Pin
     - Own buffer, distance from its driver
     - Before (ns)
     - After (ns)
   * - ``u_axi_master.txb_data[59]``
     - ``clock_leaf_cts_136``, 697 um
     - 3.081
     - 2.944
   * - ``u_axi_master.txb_data[18]``
     - ``clock_leaf_cts_135``, 559 um
     - 2.981
     - 2.886
   * - ``txb_wr_data[15]``
     - ``clock_leaf_cts_79``, 448 um
     - 2.944
     - 2.563

Four other late pins have their own buffers within 300 um and were left.
The stage changed 5 nets and took 16 minutes, and the design after it read
setup +0.050 ns and hold +0.068 ns (extracted). ``make clock-tree`` on the
final database then passes at both corners: ``clk`` from 2.430 to 2.997 ns
at slow (skew 0.567 ns, latest ``u_tx_engine.txb_data_q[15]``) and from
1.097 to 1.497 ns at fast (0.400 ns). The latest pin stands 3 ps under
the insertion target.


Sign-off
--------

The first views were committed at ``93339ac`` and ``make signoff
SIGNOFF_FLAGS=--record`` ran over the build with its checkout brought to
that commit. It passed 19 of its 20 parts and failed ``make clock-tree`` at
the slow corner, as above; its ``signoff run`` was open on the die-area
goal alone. After the far-leaf stage the views were committed again at
``c378d42``, the checkout was brought to that commit, and ``make signoff
SIGNOFF_FLAGS=--record`` ran again over the same build (no stage ran
again). It passed all 20 parts. The ``signoff run`` took 33 minutes (DRC
28 of them) and ended::

   OPEN  goals        5 of 6 items passed, 0 s
   SIGNOFF OPEN sfb_bridge (not signed off): 29 passed; open: goals;
   not applicable: frozen, levels, faults, record

The open item is the die-area goal that signoff/pending lists (2,853,416
um2 against at least 2,900,000). Figures of the two runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - After the far-leaf stage
     - Before it
     - Second 1.1 build
   * - setup slack at slow (ns)
     - +0.050 (``u_axi_master.read_fifo_head[2]`` to ``txb_data[27]``)
     - +0.054
     - +0.220
   * - hold slack at fast (ns)
     - +0.068 (``txb_wr_data[15]`` to ``u_tx_engine.txb_data_q[15]``)
     - +0.101
     - +0.099
   * - ``clk`` at slow (ns)
     - 2.430 to 2.997
     - 2.430 to 3.081
     - 2.417 to 2.933
   * - power at typical on the workload (mW)
     - 54.95
     - 54.96
     - 55.51
   * - static IR drop (%)
     - 0.214 (VSS)
     - 0.214
     - 0.154
   * - worst clock pin slew at typical (ps)
     - 135.8
     - 135.7
     - 126
   * - cell area (um2)
     - 958,546
     - 958,470
     - 977,864
   * - placed cells
     - 43,895
     - 43,893
     - 45,328

The hold path that sets the new worst figure starts at the register whose
leaf buffer moved, which now receives its clock 0.381 ns earlier. The
crossings check passed with the new reset entries (10 of 10 items). The
mutant draw left the survivor on the handshake's reset synchronizer named
above. The hand-off checks held every Liberty figure within 50 ps at the
three corners, the capture-cycle run passed on the scan-stitched database
(``make scan-capture``, run once beside the first sign-off), and the sky130
reference gave 32,435 cells and passed 25 of 25 runs on its netlist. Not
run on this build: a second build beside it for byte-for-byte repetition of
the views.
