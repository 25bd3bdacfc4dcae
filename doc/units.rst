Internal interfaces
===================

The units of ``sfb_bridge`` meet at the signals below, all on the core clock.
Memories, their clock gates and the two port arbiters stand at the top level,
so a unit sees a memory port as plain request, address and data signals.
Every top-level input goes first into a flip-flop, and every top-level output
comes straight from a flip-flop. The one exception is the ready of an outgoing
channel (``ltx_ready``, ``s_axi_bready``, ``s_axi_rready`` and the ``m_axi``
readies of AW, W and AR), which steers the load of the output register
directly, because a transfer happens in the cycle in which valid and ready are
both high.

Link control
------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Driver
     - Meaning
   * - ``link_state``
     - transmit engine
     - INIT, READY or RUN
   * - ``link_run``
     - transmit engine
     - the link is in RUN
   * - ``link_flush``
     - transmit engine
     - one-cycle pulse on every entry to INIT: each unit empties the state
       that the restart rules of the specification name
   * - ``role``
     - transmit engine
     - active role mask, changed only with ``link_flush``

A post, an allocation or a frame started before or in the cycle of
``link_flush`` belongs to the old link and is dropped or completed with
SLVERR. One started after it waits for RUN. The pulse that follows a core
reset finds no old link, so the slave marks no request accepted in its
cycle.

Transmit buffer
---------------

The slave writes the frames of write requests on initiator VCs and the master
writes reply frames on target VCs. Read request frames do not enter the
transmit buffer (see below). A writer holds ``txb_req`` with its address, data and
flags until ``txb_gnt``, which the top-level arbiter raises in the same cycle.
A request never depends on the grant of the same cycle. The write reaches the
memory one cycle after the grant through a register placed at the macros.

Once every entry of a frame has been granted, the writer pulses
``post_valid`` for one cycle, in the cycle after the last grant or later,
with the VC and the frame's payload words (2 to 64). The top level turns the
two writers' posts into ``tx_post`` and ``tx_post_words`` per VC, and the
transmit engine reports the state of each slot back to the writers.

.. list-table::
   :header-rows: 1

   * - Signal
     - Driver
     - Meaning
   * - ``tx_post[v]``, ``tx_post_words[7v+6:7v]``
     - top level
     - a frame of the given payload words stands in slot ``v``; one cycle
   * - ``tx_slot_busy[v]``
     - transmit engine
     - slot ``v`` holds a posted frame that has not yet been sent in full,
       from the cycle after the post
   * - ``tx_slot_safe[6v+5:6v]``
     - transmit engine
     - entries of slot ``v``, counted from entry 0, that may be overwritten
       while ``tx_slot_busy[v]`` is high (0 to 32)

The engine copies each entry of a new frame into the retry buffer as it sends
it, and an entry whose copy has been written is safe. ``tx_slot_safe[v]`` is
zero in the cycle after the post and rises by one with each copy. It becomes
32 when the frame's last entry has been copied, so entries past the frame's
end are released only then. It is 32 whenever the slot is not busy.

A writer posts a frame on VC ``v`` only while ``tx_slot_busy[v]`` is low and
only after its own previous post on ``v`` has shown in ``tx_slot_busy[v]``.
It may write the next frame into the slot before that, entry ``i`` only while
``tx_slot_busy[v]`` is low or ``i`` is below ``tx_slot_safe[v]``. The slave
writes the entries of a write frame in address order (header, beats, then
the strobe entries) behind the engine in this way, and holds the finished
frame until the slot is free. The master writes a reply frame only into a
slot that is not busy. The engine reads a frame no earlier than the cycle
after its post.

When a replay aborts a new frame, the frame stays posted and
``tx_slot_safe[v]`` keeps its count ``w`` until the frame is sent again, so
the writer cannot overwrite more of it. The frame is resent with the same
sequence number. Its entries below ``w`` are read back from the retry buffer
slot of that number, and the rest come from the transmit buffer and are
copied as before. The retry buffer has a single port, and the resend reads
it at issue while the copies are written three cycles after issue. The reads
therefore never meet a write, because a resend with entries in the retry
buffer is always the first new frame after a replay and its retry entries
come first.

Read request register
---------------------

The slave holds the next read request frame in one register outside the
transmit buffer: its VC and its single entry, the two header words. The
transmit engine treats the register as a second slot of that VC. The frame
takes the VC's credit and a new sequence number, and its entry is copied into
the retry buffer like any other, so a replay reads it from there. It may be
sent while a write frame of the same VC is still being written into the VC's
slot. When the register and the slot of one VC both hold a frame, the engine
takes them in turn, and after a restart the register goes first.

.. list-table::
   :header-rows: 1

   * - Signal
     - Driver
     - Meaning
   * - ``request_valid``
     - slave
     - the register holds a frame
   * - ``request_vc``, ``request_data``
     - slave
     - its VC and its entry, header word 0 in bits 31:0; stable while
       ``request_valid`` is high
   * - ``request_taken``
     - transmit engine
     - the frame's EDF was committed in the cycle before; one cycle

The slave loads the next frame in the cycle of ``request_taken`` or later,
and the engine ignores ``request_valid`` while ``request_taken`` is high. A
frame aborted by a replay stays in the register and is sent again with its
sequence number as the next new frame, in the order of the aborted frames.
``link_flush`` empties the register, and the read-reply unit ends the piece
with SLVERR like every other piece that has not arrived.

Receive buffer
--------------

The receive engine writes frames as they arrive into the slot of their VC,
and pulses ``rx_frame_valid`` with the VC and payload words when a frame has
been committed. The master consumes frames on VCs where ``role`` is zero and
the read-reply unit those where it is one. A consumer holds ``rxb_req`` with
its address until ``rxb_gnt``. The data and flags of a read granted in cycle
``t`` stand on ``rxb_rd_data`` and ``rxb_rd_flag`` in cycle ``t + 2``. Both
consumers see the bus and each takes only its own reads. When a consumer has
read all it needs from slot ``v``, it pulses ``slot_free[v]`` for one cycle,
and the receive engine counts the credit for the FCT.

Control words
-------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``rxc_valid[w]``, ``rxc_word0``, ``rxc_word1``
     - a received control word in slot ``w`` whose CRC-8 checked, other than
       SDF, EDF and IDLE; one cycle
   * - ``ack_pending``, ``ack_seq``, ``ack_taken``
     - the receive engine holds the newest ACK to send; the transmit engine
       pulses ``ack_taken`` in the cycle that the word is committed to its
       output. An ACK queued in that same cycle stays pending.
   * - ``nack_pending``, ``nack_seq``, ``nack_taken``
     - the same for NACK
   * - ``fct_pending[v]``, ``fct_count[4v+3:4v]``, ``fct_taken``,
       ``fct_taken_vc``
     - the same for each VC's FCT, one taken at a time

Read trackers and write responses
---------------------------------

The slave allocates a read piece with ``rd_alloc_valid``, the AXI ID, the
piece's beats minus one, ``rd_alloc_last`` on the last piece of its burst and
an error flag. The read-reply unit answers in the
same cycle with ``rd_alloc_ready`` (a tracker is free and, unless the error
flag is set, the reorder buffer has room for the beats) and ``rd_alloc_tag``,
and the piece is allocated when both are high. The ready depends on the
registered queue state and the requested beats only. A piece with the error
flag takes a tracker and no reorder space, is never sent, and returns its
beats with SLVERR in its turn. The slave sets the error flag on the pieces
of an AR that was buffered at a restart, other than the flush after a core
reset, or taken in the cycle of ``link_flush``. On
``link_flush`` every piece that has not arrived returns SLVERR.

A read whose ID maps to a target VC takes no tracker. The slave holds
``rd_refuse_valid`` with the ID on ``rd_alloc_id`` and the burst's beats (1
to 256) on ``rd_refuse_beats`` until ``rd_refuse_ready``, and takes no other
AR meanwhile. The read-reply unit holds one such burst and returns all its
beats with SLVERR between two bursts on R, once every tracker of the same ID
that was allocated before it has been released. The burst may therefore
overtake older bursts of other IDs, never one of its own ID.

The read-reply unit pulses ``wresp_valid`` with the write tag and BRESP when
it drains a write response frame. On ``link_flush`` the slave completes every
write still awaiting its response with SLVERR.

Events
------

Each unit drives a vector of one-cycle event pulses in the counter order of
the specification. The top level ORs them into the register port.
