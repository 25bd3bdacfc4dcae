Control word deadlines
======================

An ACK that has waited 64 cycles and a READY answer take a whole cycle
between two cycles of a frame (specification, Pending control words). No
bench check timed either word, so a transmit engine that treated them as
urgent only when both were pending passed every run. This record covers
the checks and the run added for them in commit ``be7bc8b``, with the RTL
unchanged.

Checks
------

The far end follows the DUT's receive rules from ``lrx`` and now keeps:

- an ACK owed for every frame that the DUT accepts, and for every
  duplicate SDF, from the cycle that it reached ``lrx``. An ACK ``n``
  pays every ACK owed up to ``n``, and a NACK ``n`` every one before
  ``n``. An ACK still owed 76 cycles after its cause fails the run: 64
  cycles of waiting and the NACK's limit of 12, which covers the receive
  and transmit pipelines. Stalls of ``ltx`` after the first 64 cycles are
  set aside.
- a READY answer owed for a READY with answer 0 and the complementary mask
  received in RUN, within the NACK's limit of 12 cycles, stalls aside.

Both judge every run of the bench. Run ``case_control_deadline`` makes
each case arise four times:

- The far end pauses its own frames while the DUT sends largest write
  frames, whose free slot beside the EDF carries one pending control word,
  an ACK before an FCT. Early in a frame that follows an EDF with an FCT
  beside it, the far end holds ``ltx`` for 80 cycles and sends a two-word
  frame that repeats its last sequence number. The DUT drops it and owes
  an ACK, and no FCT of a drained slot follows. The FCT that the DUT
  queues every 64 cycles falls overdue later than the ACK, so the ACK
  alone is overdue when the hold ends, with most of the frame still to
  send.
- With the far end's frames paused, it sends a READY with answer 0 early
  in a largest frame of the DUT.

Each round fails if no overdue ACK, or no READY answer, left ``ltx``
inside a frame.

Results
-------

On commit ``be7bc8b``, all 26 runs of ``make bench`` pass, and so does
every run on seeds 2 to 9. Over the 26 runs, 5,607 ACKs were timed, the
latest 72 cycles after its cause; 29 had waited 64 cycles, 28 of them sent
inside a frame; 25 READY answers were timed, the latest 8 cycles after
its cause, 4 of them inside a frame. The ACK rounds of the new run::

   control_deadline: ACK round 0: ltx held 80 cycles from cycle 529, 1 ACKs sent inside a frame after 64 cycles of waiting, the last 70 cycles after its cause (stalls after the first 64 aside)

A copy of the RTL with the fault (``tests/cases/urgent_ack_and_answer.patch``)
fails runs ``workload``, ``bursts``, ``retry``, ``case_restart_delay`` and
``case_control_deadline``. In the first three an ACK was still owed one cycle
past the bound, and in ``case_restart_delay`` a READY answer at the link
start.
In ``case_control_deadline`` every round fails::

   BENCH FAIL far end cycle 621: ACK 255 owed for a frame that reached lrx at cycle 529 not sent 77 cycles later (ltx stalls after the first 64 aside)
   BENCH FAIL far end cycle 2231: READY answer owed for a READY with answer 0 that reached lrx at cycle 2218 not sent 13 cycles later (ltx stalls aside)

``make bench-urgent-planted`` passes the run on the RTL and fails it on
the copy with both messages, on 12 of 12 seeds; it runs in the planted
chain of ``make signoff``. ``make signoff-fast`` passed its five parts
(lock, design, bench 16 of 16, coverage, mutants), with the same single
survivor as before.

``make signoff`` on commit ``5691737`` (this record's first version, the
same sources as ``be7bc8b``) from an empty build folder passed all 21
parts, ``bench-urgent-planted`` among them, and its ``signoff run`` gave
SIGNOFF PASS with 31 checks: bench 16 of 16, gatesim 24 of 24 on the
synthesized and final netlists, mutants with the one survivor. Setup slack
was +0.050 ns at slow and hold +0.068 ns at fast, and every view in
``build/handoff/`` has the SHA-256 given in the release 1.1 notes. The
sky130 reference's bench passed 26 of 26 runs on its netlist.

Limits of the checks
--------------------

- The ACK bound borrows the NACK's pipeline allowance; the DUT's overdue
  ACK in the new run leaves at 70 cycles, 6 under the bound, so a
  transmit pipeline a few cycles deeper would fail it without breaking
  the specification's 64 cycles of waiting.
- The ACK rounds rely on the DUT's FCT every 64 cycles and on an FCT
  beside an EDF to place the hold; if either changes, the round reports
  that its case did not arise rather than passing.
- No run sends a READY with answer 0 and a wrong mask in RUN, and the
  reference model would answer one, so the rule that such a word gets no
  answer is not tested.
