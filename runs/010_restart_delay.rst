Restart and link delay
======================

The block drops every received word for 256 cycles after each entry to INIT,
and the specification requires that time to exceed the link's round trip
(specification, Link start and restart). The bench's far end delays the words
of each direction by ``link_delay`` cycles, the same both ways. Every run had
used no delay except ``case_ready_echo``, which uses 40 cycles each way, so no
run had restarted the link with words of the old link still on their way.

The new directed run ``case_restart_delay`` sets 100 cycles each way (a round
trip of 200 cycles on the link alone) and restarts the block eight
times: a core reset, a CTRL restart and an INIT from the far end in traffic,
with a write and a read of the block awaiting their replies, and five restarts
that follow an INIT from the far end, made as the block's first READY leaves
and as the block enters RUN. In those five the far end's READY words of the
start just made are still on the link when the block restarts. In this run the
far end sends frames on its own link state alone, as a real end would, so
frames of the old link are on the wire as well.

Each lrx cycle carries the number of the far end's link that sent it. When the
block restarts, the far end's current link becomes old if the far end restarts
on the block's next INIT, and every earlier link is old at once. The far end
then checks that the block's first READY and first word of RUN on ``ltx``
follow an INIT or READY of a newer link, and that no word of an old link
reaches ``lrx`` once ``ltx`` shows the block out of INIT. After each restart
the run checks that STATUS reads RUN, that the held write and read end with
SLVERR (CTRL and INIT), and that a write and its read-back each way end with
OKAY and the written data.

Three bench corrections came with the run. The far end's model of the block
now learns of a restart that the block makes on its own when the block's INIT
leaves ``ltx``, instead of one link delay later at the far end. The spacing
check of INIT and READY forgets the words before a core reset one link delay
after the reset, when the last of them has arrived. The ``s_axi`` checker now
leaves the bytes of a write unknown whenever a restart was seen and the write
ended with SLVERR. Before, a write to a page that answers SLVERR anyway was
taken as done, and at 180 cycles each way a write that a restart had cut was
then reported as wrong read data.

Results at 100 cycles
---------------------

The run passes. Cycles are counted from the block's restart as the far end
sees it (the release of ``rst_n``, or the block's INIT at ``ltx``)::

   restart_delay: core reset as the DUT enters READY: DUT READY at +264, RUN at +552; 40 old words
   after the restart (2 frames), the last at +207; 12 old INIT or READY with answer 0, the last at
   +178 READY f0 answer0
   restart_delay: 13 restarts watched over a link delay of 100 cycles each way, 0 watch failures
   FIGURE restart_old_start_cycles 178

.. list-table::
   :header-rows: 1

   * - Restart
     - Old words after it
     - Last old word
     - Last old INIT or READY with answer 0
     - READY, RUN
   * - core reset in traffic
     - 63 (4 frames)
     - +147
     - none
     - +264, +552
   * - CTRL restart in traffic
     - 44 (4 frames)
     - +182
     - none
     - +256, +544
   * - INIT from the far end in traffic
     - 0
     - none
     - none
     - +256, +288
   * - core reset as the first READY leaves
     - 40 (2 frames)
     - +207
     - +178
     - +264, +552
   * - CTRL restart as the first READY leaves
     - 51 (2 frames)
     - +199
     - +164
     - +256, +544
   * - core reset as the block enters RUN
     - 53 (3 frames)
     - +191
     - +154
     - +264, +552
   * - CTRL restart as the block enters RUN
     - 70 (3 frames)
     - +188
     - +142
     - +256, +544
   * - INIT from the far end as the block enters RUN
     - 0
     - none
     - none
     - +256, +288

An INIT from the far end leaves nothing old behind, because the far end's
older words precede its INIT on the link. A restart in traffic long after the
start leaves only frames and control words, which the block drops in INIT
whatever the delay. The old start words come from a restart made soon after a
start, and they reach the block up to about two link delays after it.

Where the rule stops holding
----------------------------

The run was repeated with ``+link_delay`` on seed 1, with the bench of this
change::

   build/bench/obj/Vsfb_bridge_tb +test=case_restart_delay +period_ns=7.142 +link_delay=N

.. list-table::
   :header-rows: 1

   * - One-way delay (cycles)
     - Verdict
     - Last old INIT or READY with answer 0
   * - 100, 120, 130
     - pass
     - +178, +221, +249
   * - 131, 133
     - no watch failure; the core reset as the block enters RUN found the
       far end still in READY, so that case did not arise
     - +246, +247
   * - 132
     - fail
     - +257
   * - 134, 135
     - pass
     - +246, +249
   * - 136 to 140, 145, 150, 160, 200, 258
     - fail
     - +259 to +509
   * - 300
     - fail, and an old frame performed on ``m_axi``
     - +580

The smallest failing delay is 132 cycles each way, a round trip of 264 cycles
against 256. In the core reset as the first READY leaves, a READY with
answer 0 of the far end's previous start arrived 257 cycles after the
restart, at the end of the quiet time, and moved the block to READY (its own
READY left ``ltx`` at +265). Frames of the old link followed, but the block
was in READY and dropped them. The link then came up on the far end's new
words::

   BENCH FAIL far end cycle 10049: DUT entered READY 265 cycles after its restart on a word of the
   far link before it
   BENCH FAIL far end cycle 10049: SDF vc5 seq1 of the far link before the DUT's restart reached it
   265 cycles after the restart, after it left INIT

The far end sends READY every 16 cycles, so whether one lands past the quiet
time depends on the phase of that repeat, and 133 to 135 passed. Every delay
tried from 136 failed. At 300 cycles two old READY words moved the block to
READY and RUN, and a request frame of the old link that followed them was
performed::

   BENCH FAIL m_axi memory cycle 19457: AW id 4 address 2000cf50 with no request frame of that id
   behind it

Check on a bad input
--------------------

A scratch copy of the RTL with the quiet time cut to 4 cycles (``quiet_timer``
loaded with 4 in ``sfb_tx_engine``) fails the run at every delay tried: 40,
60, 80, 100 and 120 cycles each way. At 100 cycles the block reaches READY 15
cycles after an INIT from the far end. The bench's model of the block, which
keeps 256 cycles, then stops agreeing with it, and the link never reads as
running again::

   BENCH FAIL far end cycle 2948: new frame seq 6 on vc 3 without credit
   BENCH FAIL cycle 16659: link not running after 8000 cycles
   BENCH FAIL watchdog: run case_restart_delay still going after 150000 cycles
   BENCH FAIL 9 errors

The restart watch's own messages came only at 120 cycles, where an INIT of
the far end's old link moved the block to READY::

   BENCH FAIL far end cycle 108316: DUT entered READY at cycle 108206 on a word of the far link
   before its restart

On this bad input the run therefore fails mostly through the bench's model of
the block and its time limits. At 100 cycles the watch alone would not have
caught the short quiet time.

Sign-off groups
---------------

All 19 runs of ``make bench`` pass, ``case_restart_delay`` in 551 ms. The
sign-off groups ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants``
were run on the same tree (``lock`` had no locked files to compare)::

   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        16 of 16 items passed, 139 s
   PASS  coverage     3 of 3 items passed, 144 s
   PASS  mutants      2 of 2 items passed, 362 s
   98.627 % (at least 90), 1939 of 1966 covered
   98.022 % (at least 90), 793 of 809 covered
   100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
   100 % (at least 70), 20 of 20 caught (2 others proved equivalent)

What stays unchecked
--------------------

The sweep ran on seed 1 only, with equal delays both ways and ``ltx_ready``
always high. A delay between those listed was not run. The length of the
block's quiet time is checked by run ``roles``, and this run measures only the
words of the old link, so a restart sequence that leaves old start words later
than two link delays after the restart was not looked for. The far end's own
quiet time guards it in the same way, and no check judges the words of the
block's old link at the far end. ``case_restart_delay``, like
the other directed runs, is not among the twelve runs that ``signoff`` builds,
so its lines count in neither coverage nor mutants, and it has not been run on
the netlists.
