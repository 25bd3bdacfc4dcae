Bench mutants and timeout counter
=================================

The mutants check on the RTL of commit ``b9f8e5b`` left one survivor in each set::

   survivor 0 (all): rtl/sfb_axi_master.sv:944: '!write_flushed[v]' stuck at 0 in
   'write_hit[v] && !write_flushed[v]', in the logic of u_axi_master.wresp_ready
   survivor 94 (control): rtl/sfb_rx_engine.sv:298: the value after 'end else if
   (framing_error || end_even || end_odd || !link_run) begin' stuck at 1, in the logic
   of u_rx_engine.expected

Both had been taken for changes that no port can show, and neither is. Yosys
unrolls the master's loop over the VCs, and mutant 0 forces the term of VC 1
alone to zero, so the master never raises the write response of a burst on
VC 1. The far end sent writes only on VCs 4 to 7, where this end is target
under the reset roles, and the part of run ``qos`` that swaps the roles to
``F0`` sent only reads. That part now also sends a write of 40 beats (two
frames) from the far end on each of VCs 0 to 3, and each write must end with
OKAY (specification, AXI4 master).

Mutant 94 sets the receive engine's expected flag in every cycle that is
neither an SDF nor a payload pair, which includes a cycle without words and a
control cycle inside a frame. A frame that was not expected (a duplicate, a
sequence gap or a frame on a full slot) and that carries such a cycle then
ends as a good frame when its CRC holds. It is counted as a frame of the wrong kind, the
expected sequence number advances, and the ACK names a frame not yet
received. No replay from the far end carried such a cycle. Run ``errors``
now has a step in which the far end drops this end's ACKs until its own
timeout replays a frame that this end already holds, and the replay carries
a cycle without words and a control cycle after its first cycle. The frame
must count as a duplicate and as nothing else, and the far end's write must
complete (specification, Sequence numbers and acknowledgement).

COUNT9 is checked against the far end's count of timeout replays. A NACK can
cut a timeout replay before its SDF leaves, and that count never reaches the
link, so one extra count was allowed for every NACK whose replay the far end
saw. Every NACK counted, whatever the timer, so run ``retry`` allowed 30 to
35 extra counts over a section with no timeout at all. A NACK now widens the
allowance only when it reaches the block at a time when the timer could have
run out: TIMEOUT is not zero, and the far end has seen no ACK progress,
replay start or replay end for TIMEOUT cycles less 18, less the ``ltx``
stall cycles since and twice the link delay. Sixteen of those cycles cover
the transmit pipeline and output queue between the timer and ``ltx``, and
two the NACK's decode. While a register write to TIMEOUT is under way, the
far end takes the lower of the old and new values. The rounds of run
``timeout`` with TIMEOUT 1, 2 and 3 and one NACK each are checked one at a
time, so each allows one count. A new section of that run, with TIMEOUT 200,
places six NACKs 60 cycles after timeout replays, where none can cut one,
and checks COUNT9 with no allowance.

Each planted change below was made in a scratch copy of the RTL, and the
runs named were made on seeds 1 to 12 with the bench before and after this
change. The two mutants were patched in as the check describes them::

   qos: BENCH FAIL cycle 32585: qos: far write on vc 1, where this end is target,
   ended with done 0 response 0
   errors: BENCH FAIL cycle 37953: broken duplicate: COUNT5 advanced by 1, expected 0
   timeout: BENCH FAIL cycle 21846: NACKs between timeout replays: COUNT9 advanced
   by 12, expected 6
   retry: BENCH FAIL cycle 11093: after forced NACKs: COUNT9 advanced by 5, expected 0

.. list-table::
   :header-rows: 1

   * - Planted change
     - Run
     - Seeds failing, before
     - Seeds failing, after
   * - none
     - ``timeout``
     - 0 of 12
     - 0 of 12
   * - none
     - ``retry``, ``errors``, ``credit``, ``roles``, ``qos``
     - not run on 12 seeds
     - 0 of 12 each
   * - mutant 0, write response of VC 1 never raised
     - ``qos``
     - survived the sign-off bench
     - 12 of 12
   * - mutant 94, expected flag set outside pairs
     - ``errors``
     - survived the sign-off bench
     - 12 of 12
   * - every timeout event counts two in COUNT9
     - ``timeout``
     - 12 of 12
     - 12 of 12
   * - timer not held in the cycle in which it fires (two counts a replay at
       TIMEOUT 1)
     - ``timeout``
     - 12 of 12
     - 12 of 12
   * - one more count when a NACK is taken within eight cycles of a timeout
     - ``timeout``
     - 5 of 12
     - 9 of 12
   * - a NACK taken during a replay also counts as a timeout
     - ``retry``
     - 0 of 12
     - 12 of 12

The sign-off groups ``lock``, ``design``, ``bench``, ``coverage`` and
``mutants`` were run on the RTL and bench before and after this change
(``lock`` had no locked files to compare). Bench, coverage (98.6% of lines, 98.0% of branches) and the figures are
unchanged::

   before: all 29 of 30 caught (2 others proved equivalent); control 19 of 20
   after:  all 30 of 30 caught (2 others proved equivalent); control 20 of 20
   0,all,caught,test=qos,"rtl/sfb_axi_master.sv:944: ..."
   94,control,caught,test=errors,"rtl/sfb_rx_engine.sv:298: ..."

A double count of every timeout replay was already caught on every seed,
by the checks with no allowance in run ``timeout``. The change that adds a
count next to a NACK still passes on seeds 3, 8 and 10. On each of them its
one extra count fell in a round whose NACK came when the timer could have
run out, where the bench cannot tell it from a cut replay. The margin of 16
cycles is taken from the depth of the transmit pipeline and output queue,
and was not measured. On the RTL as it stands, the six runs above also pass
on seeds 13 to 60. The other runs were made on seed 1 only, as the
configuration gives them. The extended runs have not been through the
gate-level simulation of the netlists.
