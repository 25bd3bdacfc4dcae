Gotham-SFB specification
========================

Gotham-SFB (top level ``sfb_bridge``) carries AXI4 transactions between two
payload processors over one SpaceFibre multi-lane link. A write or read that
arrives at the AXI4 slave is cut into frames and sent on the virtual channel
(VC) that its ID maps to. At the far end the same block's AXI4 master performs
the transaction and returns read data and write responses as reply frames.
The block is built in IHP SG13G2 and closes at 140 MHz at the slow corner
(1.08 V, 125 C). The same RTL also synthesizes on sky130 as a reference, and
only the wrappers for memories, clock gates, clock buffers and synchronizers
differ per kit.

The link framing, virtual channels and quality of service follow
ECSS-E-ST-50-11C (SpaceFibre) in kind. Where the reference papers
*SpaceFibre: high-availability SpaceVPX systems* and *Mixed SpaceWire and
SpaceFibre networks* disagree with the standard, the standard is followed:
frames hold up to 64 words and are closed by a 16-bit CRC.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work
   * - AXI4 slave
     - ``sfb_axi_slave``
     - accepts AW, W and AR, maps the ID to a VC, writes request frames
       into the transmit buffer, keeps the write-response queue, returns B
   * - Transmit frame engine
     - ``sfb_tx_engine``
     - link start and restart, frame selection, SDF, payload and EDF with
       CRC-16, retry buffer and replay, control words
   * - Receive frame engine
     - ``sfb_rx_engine``
     - word decoding, CRC and sequence checks, receive buffer writes, ACK,
       NACK and FCT requests, received control words to the transmit engine
   * - AXI4 master
     - ``sfb_axi_master``
     - drains request frames, performs writes and reads, writes reply frames
   * - Read-reply unit
     - ``sfb_read_reply``
     - read tracker queue, reorder buffer, R channel, write responses to
       the slave
   * - Register port
     - ``sfb_reg_port``
     - request/acknowledge port on ``reg_clk``, register file and counters
       on ``clk``

The transmit buffer write port is shared by the slave (request frames on VCs
where this end is initiator) and the master (reply frames on VCs where this
end is target). The receive buffer read port is shared by the master (request
frames) and the read-reply unit (reply frames). Both ports are granted round
robin in the cycle of the request, and no requester holds a port while its
own AXI4 channel stalls.

Link words
----------

Each cycle carries two 32-bit words in each direction, word 0 in bits 31:0 of
``lrx_data`` or ``ltx_data`` and word 1 in bits 63:32. Each byte has one flag
bit (``flag[4w+b]`` for byte ``b`` of word ``w``). Byte 0 is the first byte on
the lanes.

A data word has flags ``0000``. A control word has flags ``0001``: its byte 0
is a control character and bytes 1 to 3 are its parameters. A word with any
other flag pattern is an invalid character.

.. list-table:: Control words
   :header-rows: 1

   * - Word
     - Byte 0
     - Bits 15:8
     - Bits 23:16
     - Bits 31:24
   * - SDF
     - ``5C``
     - VC in bits 10:8
     - sequence number
     - zero
   * - EDF
     - ``FD``
     - zero
     - CRC-16 bits 7:0
     - CRC-16 bits 15:8
   * - ACK
     - ``3C``
     - sequence number
     - zero
     - CRC-8
   * - NACK
     - ``7C``
     - sequence number
     - zero
     - CRC-8
   * - FCT
     - ``9C``
     - VC in bits 10:8, count in bits 15:12
     - zero
     - CRC-8
   * - INIT
     - ``1C``
     - role mask
     - zero
     - CRC-8
   * - READY
     - ``DC``
     - role mask
     - bit 16: answer
     - CRC-8
   * - IDLE
     - ``BC``
     - zero
     - zero
     - CRC-8

The CRC-8 uses the polynomial x^8 + x^2 + x + 1, starts at zero, and covers
bytes 0, 1 and 2 of the word, byte 0 first and each byte most significant bit
first. A control word whose CRC-8 fails, whose reserved bits are not zero, or
whose byte 0 is not in the table, is dropped and counted (control CRC
error).

The CRC-16 uses the polynomial x^16 + x^12 + x^5 + 1 and starts at ``FFFF``,
with no final inversion. It covers every word of the frame from the SDF up to
the word before the EDF, in order, each word byte 0 first and each byte most
significant bit first. The SDF's character byte is included, since it is
constant.

The receiver acts on both control words of a cycle, in either order. Of two
ACKs or two NACKs the later word acts, and a NACK acts over an ACK of the
same cycle.

Frames
------

A frame is an SDF, 2 to 64 payload words and an EDF. The SDF always stands in
word 0. Payload words follow in order, word 1 of the SDF's cycle first, and
the EDF takes the next word slot. With ``L`` payload words a frame takes
``(L + 2) / 2`` cycles, rounded up, so at most 33. When ``L`` is odd the EDF
stands in word 0 of the last cycle and word 1 is free: it carries a pending
control word or IDLE.

Other control words never enter a frame's CRC. Between frames, and between
two cycles of a frame, they take a whole cycle: two control words, or one and
IDLE. A cycle inside a frame is therefore payload and payload, payload and
EDF, EDF and a control word, or two control words.

``ltx_valid`` is high in a cycle that carries words, and a cycle moves when
``ltx_valid`` and ``ltx_ready`` are both high. While ``ltx_ready`` is low the
words are held. ``lrx_valid`` has no backpressure: the block accepts a cycle
whenever it is high. ``lrx_valid`` may be low in any cycle, inside a frame
too. The transmitter leaves ``ltx_valid`` low when it has nothing to send,
and the lane layer fills the gap.

Receive framing rules:

* A data word outside a frame, an EDF outside a frame, an invalid character,
  a frame of fewer than two or more than 64 payload words, and a cycle in a
  frame that is not one of the four kinds above are framing errors. The word
  is dropped, and a frame in progress is abandoned.
* An SDF inside a frame abandons the frame in progress without a NACK and
  starts a new one. A transmitter aborts a frame this way.
* An abandoned frame is never written. If it was the expected frame, the
  next SDF decides: a sequence gap then gives a NACK.

Payload
-------

The payload is a sequence of 64-bit entries, each two words with the even
word in bits 31:0. Entry 0 is the two-word transaction header.

.. list-table:: Header word 0
   :header-rows: 1

   * - Bits
     - Request frame
     - Reply frame
   * - 1:0
     - kind: 0 write, 1 read
     - kind: 2 read reply, 3 write response
   * - 6:2
     - tag
     - tag of the request
   * - 11:7
     - beats in this frame, minus one, or 31 (see below)
     - beats in this reply, minus one (read reply), zero (write response)
   * - 13:12
     - AxSIZE bits 1:0
     - BRESP (write response), zero (read reply)
   * - 15:14
     - AxBURST
     - zero
   * - 16
     - AxLOCK
     - zero
   * - 20:17
     - AxCACHE
     - zero
   * - 23:21
     - AxPROT
     - zero
   * - 27:24
     - AxQOS
     - zero
   * - 31:28
     - AXI ID
     - zero

A write frame that is followed by more frames of its burst always holds 27
beats and carries 31 in bits 11:7. The values 27 to 30 are never sent, and
a write frame that carries one is taken as a last frame. The last write frame of a burst carries
its beats minus one (0 to 26), and a read request its beats minus one (0 to
15). AxSIZE never exceeds 3 on the 64-bit data bus, so its bit 2 is not
carried.

Header word 1 is the address of the frame's first beat in a request, the
responses of a read reply (RRESP of beat ``k`` in bits ``2k+1:2k``), and zero
in a write response. RRESP bits past the reply's beats are zero.

The tag names the requester's own tracker or write-queue entry. The AXI ID
is carried so that the far master can issue the request with it, which keeps
exclusive accesses of two IDs that share a VC apart at the far fabric's
exclusive monitor.

.. list-table:: Frame layouts
   :header-rows: 1

   * - Kind
     - Entries
     - Payload words
   * - Write request of ``b`` beats (1 to 27)
     - header, ``b`` data beats, then the strobe words, two to an entry
     - ``2 + 2b + ceil(b / 4)``
   * - Read request of up to 16 beats
     - header
     - 2
   * - Read reply of ``n`` beats (1 to 16)
     - header, ``n`` data beats
     - ``2 + 2n``
   * - Write response
     - header
     - 2

Strobe word ``k`` holds WSTRB of beats ``4k`` to ``4k + 3``, beat ``4k + j``
in byte ``j``, and bytes past the last beat are zero. The largest write frame
(27 beats) holds 2 + 54 + 7 = 63 words, so it takes 33 cycles and leaves the
word beside its EDF free.

Splitting
~~~~~~~~~

A write burst of ``N`` beats is cut into frames of 27 beats, and the last
frame takes the rest, so a 256-beat burst takes ten frames. A read burst is
cut into pieces of 16 beats in the same way, each a read request frame with
a tracker of its own. A beat's place in the reorder buffer is freed when the
beat is read from it for R, and the tracker when the piece's last beat is
read. Up to five beats read from the reorder buffer can still wait for R.
WRAP bursts hold at most 16 beats and are never cut. The address of a frame
or piece that starts at beat ``k`` of the burst is the start address for
FIXED and for ``k = 0``, and otherwise the start address aligned down to the
transfer size plus ``k << AxSIZE``. Frames of one burst go on one VC in
order.

Sequence numbers and acknowledgement
------------------------------------

Each direction numbers its new frames modulo 256 from zero after a restart.
The transmitter keeps up to eight unacknowledged frames: their payload in the
retry buffer at slot ``seq % 8`` and their VC, sequence number and word count
in flip-flops. A ninth new frame waits.

The receiver holds the expected sequence number ``e``. For a frame whose SDF
carries ``s`` on VC ``v``:

.. list-table::
   :header-rows: 1

   * - Case
     - Action
   * - ``s == e``, slot of ``v`` free
     - write the frame; at a good EDF commit it, ``e`` advances, ACK ``e - 1``
       is queued
   * - ``s == e``, slot of ``v`` full
     - drop, count a credit error, queue NACK ``e``
   * - ``s == e``, kind not allowed on ``v``
     - commit as received (``e`` advances, ACK queued) but write nothing,
       leave the slot free and advance the VC's FCT count as if the slot had
       been drained, so the sender's credit returns; count a kind error
   * - ``e - s`` (mod 256) in 1 to 128
     - duplicate: drop, count, queue ACK ``e - 1`` again
   * - otherwise (a gap)
     - drop, count, queue NACK ``e`` unless one is outstanding
   * - ``s == e``, bad CRC-16
     - discard, count, queue NACK ``e``
   * - ``s == e``, abandoned
     - discard; the next SDF decides, and a gap there queues NACK ``e``

Duplicates and gaps are judged and counted at the SDF, so a frame cut off
after its SDF still counts.

A NACK is outstanding from the time it is queued until a frame's SDF with
``s == e`` arrives. While one is outstanding no other NACK is queued, so a
burst of errors gives one NACK. A NACK queued while the same NACK is still
pending is sent once. A NACK not yet sent is dropped when a frame is
committed. A corrupted replay of the expected frame gives a NACK of its own.
A request frame is allowed on a VC where this end is target, and a reply
frame on a VC where it is initiator.

ACK ``n`` acknowledges every frame up to and including ``n``. NACK ``n``
acknowledges every frame before ``n`` and asks for a replay from ``n``. A
received ACK or NACK whose number lies outside the unacknowledged window is
ignored.

Replay
~~~~~~

On a NACK, or when no ACK has advanced for the number of cycles in the
TIMEOUT register while frames are unacknowledged, the transmitter aborts the
frame it is sending and replays every unacknowledged frame, from the oldest,
ahead of every VC. A replay takes no credit. An aborted new frame stays in the
transmit buffer, keeps its credit and its sequence number, and is the next new
frame sent after the replay, before frame selection runs again. A new frame
joins the retry table when its EDF is committed to the output. Committed
words count as sent, so the timeout counter also runs while ``ltx_ready``
holds them. A NACK that names the next new sequence number acknowledges
every frame and neither aborts nor replays.

A NACK during a replay restarts the replay from the NACK's number. A NACK
naming the frame at which a replay started, sampled at ``lrx`` one to four
edges after the NACK that started that replay, starts no second replay,
whatever ``ltx_ready`` does. One sampled at the first of those edges adds
one edge to the retry latency. For a replay that a timeout started, the
window is the four edges from five to two before the edge after which the
replay's SDF stands at ``ltx``, and a NACK at the first of them delays the
replay by one edge. That holds when no word stands at ``ltx`` ahead of the
SDF. While ``ltx_ready`` holds a word there ahead of it, the outcome of
such a NACK for a timeout's replay is free. At any other time a NACK of
that frame restarts the replay as any NACK does.

The timeout counter is 16 bits wide. It runs while frames are
unacknowledged and no replay is in progress, whatever TIMEOUT holds, and
restarts when an ACK advances and when the replay's last frame has been
sent. The timeout fires when the counter reaches TIMEOUT - 1, modulo 65,536,
and a write of TIMEOUT at or below the cycles already counted fires it at the
next edge.

The retry latency is counted in clock edges from the edge that samples the
NACK at ``lrx_*`` to the edge after which the SDF and first payload word of
the replay stand at ``ltx_*``, with ``ltx_ready`` high. The specification's
bound is 8.

.. list-table:: Retry path
   :header-rows: 1

   * - Edge
     - Register
   * - 0
     - link receive input register samples the NACK
   * - 1
     - decoded control word, CRC-8 checked
   * - 2
     - replay request in the transmit engine
   * - 3
     - retry buffer address and enable
   * - 4
     - retry buffer access (clock to output 5.3 to 5.5 ns at the slow corner)
   * - 5
     - retry data register
   * - 6
     - link transmit output register

Six edges are used, and two are left for placement. A second NACK of the
same number sampled at the next edge makes it seven (see Replay).

Flow control
------------

Each VC has one frame slot in the receive buffer. The receiver keeps a 4-bit
count per VC, which advances when the slot is drained. An FCT carries the VC
and that count. The transmitter keeps, per VC, a credit bit and the last
count it received. After a restart the credit bit is set and the count is
zero at both ends. Committing a new frame's EDF on the VC clears the credit
bit, and an FCT whose count differs from the last one sets it. Replays use no credit.

Every 64 cycles the receiver queues the FCT of the next VC in turn whose slot
is free, so each free VC's count is repeated every 512 cycles and a lost FCT
costs time, never credit.

Pending control words
~~~~~~~~~~~~~~~~~~~~~

The transmitter sends pending control words in this order of priority: NACK,
ACK, FCT, READY answer. A pending word rides in the free slot beside the next
EDF, or in a cycle with no frame to send. A NACK, a READY answer, and an ACK
or FCT that has waited 64 cycles, take a whole cycle between two cycles of a
frame; the cycle carries the first two pending words in that order. INIT,
and READY with answer 0, are sent only while the link is not running, as
below.

Link start and restart
----------------------

The link is in one of three states: INIT, READY and RUN. After the core
leaves reset, and on a restart, the block enters INIT. It empties its
transmit and receive buffer slots and its retry buffer, sets sequence numbers
and credits as after reset, completes every outstanding AXI4 slave
transaction with SLVERR, and marks the AXI4 master's transactions in flight
so that they complete on the fabric and their results are dropped. A cycle
that stands at ``ltx`` with ``ltx_valid`` high while ``ltx_ready`` is low
stays there until ``ltx_ready`` takes it, and the restart's INIT follows it.
Every other word not yet at ``ltx`` is dropped. A write
whose responses from the far end have all arrived is no longer outstanding:
it keeps the BRESP of those responses, even when its B is still queued
behind older writes. A response has arrived once the read-reply unit has
taken its frame from the receive buffer, so one that reaches the block just
before a restart can still end with SLVERR. The active role mask is taken
from the ROLE register at this moment.

.. list-table::
   :header-rows: 1

   * - State
     - Sends
     - On a received word
   * - INIT
     - INIT at once, then every 16 cycles
     - INIT, or READY with answer 0, with the complementary mask: go to
       READY
   * - READY
     - READY (answer 0) at once, then every 16 cycles
     - READY with the complementary mask: go to RUN
   * - RUN
     - frames and control words
     - INIT with any mask: restart. READY with answer 0 and the
       complementary mask: send one READY with answer 1

For the first 256 cycles after every entry to INIT the block drops every
received word, so that words of the previous link still on their way cannot
start the new one. The 256 cycles must exceed the link's round trip. In INIT
and READY, an INIT or READY whose mask is not the exact complement of the
active mask is ignored and counted as a role error, so the link stays in
INIT until the masks agree. A READY with answer 1 is ignored in INIT, and an
INIT is ignored in READY. Frames, ACK, NACK and FCT received in INIT or
READY are dropped without a count. So are data words and EDFs. Once the link
runs, the rest of a frame that began before counts as framing errors, and
because the far end can start a frame as soon as it runs, such counts occur
in ordinary link starts. In the 256 quiet cycles a control word with a bad
CRC-8 is still counted, and no role error is. A restart request from the
CTRL register enters INIT at once, and so does the restart caused by an INIT
received in RUN. A READY with answer 1 is never answered, so two running
ends never exchange READY words without end. The link delivers words in
order, so an INIT sent before a READY cannot arrive after it. Frames are
accepted and sent only in RUN.

Protocol checking
~~~~~~~~~~~~~~~~~

The rules above were model-checked with two Murphi models, described under
*Protocol models*: one of the words between two ends, and one of the
transmit engine's retry path cycle by cycle. Six rules of the first draft
failed there, and each now reads as corrected above.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Rule as corrected
   * - an INIT and a READY answer of the previous link started the new one,
       and a frame from before the restart was delivered
     - 256 quiet cycles after every entry to INIT
   * - a READY with answer 1, left over from the previous link, moved INIT
       to READY
     - INIT leaves only on INIT or on READY with answer 0
   * - an INIT with a mismatched mask, received in RUN, was ignored and the
       far end waited in INIT for ever
     - INIT restarts a running link whatever its mask
   * - an aborted frame had given up its credit and could not be resent
     - credit is cleared when the EDF is committed
   * - a frame selected after a replay took the aborted frame's sequence
       number
     - the aborted frame is the next new frame
   * - a timeout during a replay started a second replay and broke the
       retry bound
     - the timeout counter stops during a replay

Decisions taken to write the models, and now part of this specification: a
NACK ``n`` lies in the window when ``n`` is at most the number of
unacknowledged frames past the oldest, and an ACK when it is less; an ACK
during a replay moves the replay up to the oldest frame that remains; the
pending ACK holds only the newest number; a corrupted SDF is acted on with
the sequence number and VC that it carries; several READY words with
answer 0 received in RUN get one answer.

Virtual channels and roles
--------------------------

Bit ``v`` of the role mask is one where this end is initiator on VC ``v``: it
sends requests and receives replies there. Where the bit is zero this end is
target: it receives requests and sends replies. The two ends' masks are
complements. Replies never share a VC with requests in one direction, and the
read-reply unit reserves reorder space and a write-response entry before a
request is sent, so a reply frame is always drained and request and reply
traffic cannot block each other.

Frame selection
~~~~~~~~~~~~~~~

A VC is eligible when its transmit slot holds a whole frame or the read
request register holds a frame of that VC, the VC has credit, the link runs,
no replay is in progress and fewer than eight frames are unacknowledged.
Among eligible VCs the transmitter picks, in order:

#. the highest priority (QOS register, 3 highest),
#. a VC that has sent fewer frames than its reservation in the current window
   of 1,024 cycles,
#. round robin, starting after the VC that sent last.

When the register and the slot of the chosen VC both hold a frame, they take
turns, and after a restart the register goes first. Frames cut off by a
replay are resent first, in the order they were cut off, whatever the turn.

Read requests
~~~~~~~~~~~~~

A read request frame never enters the transmit buffer. The slave holds the
next one (its VC and its two header words) in the read request register, and
the transmitter sends it as a new frame of that VC, with the VC's credit, the
next sequence number and a copy in the retry buffer. A write frame of the
same VC can meanwhile be filling the VC's transmit slot, because AXI4 lets a
master withhold W data until R data has arrived (a DMA that copies through a
small FIFO with one ID does so). An aborted read request frame stays in the
register and is the next new frame after the replay. A restart empties the
register. The transmit buffer therefore holds write request frames and reply
frames only.

Transactions
------------

AXI4 slave
~~~~~~~~~~

The ID map gives each AXI ID a VC. A request whose ID maps to a VC on which
this end is target is not sent and is answered with SLVERR. Such a write
takes one of the 32 places awaiting B, so that B keeps AW order. Such a
read takes no tracker. Its SLVERR beats return on R between two whole
bursts, after every older read of the same ID, and can pass older reads of
other IDs. A request is judged against the ID map and the active role mask
when the slave takes it from its input register. A request that stands at
the slave's input when the link restarts ends with SLVERR, whatever the new
mask. The slave keeps up to 32 write bursts awaiting their response in its
write-response queue (the write tag is the queue index) and returns B in the
order of AW. A write response frame gives BRESP. The slave splits reads into
pieces and allocates a tracker and reorder space for each piece, in AR
order, before the piece's request frame is written. The number of trackers
is ``READ_TRACKERS``.

An ID map entry can be written during traffic. An AW whose ID now maps to
another VC than a write of the same ID that still awaits its B waits until
that B has been returned, because writes of one ID must take effect in
order and two VCs are not ordered. Reads need no such rule, because R
returns whole bursts in AR order.

Read-reply unit
~~~~~~~~~~~~~~~

The trackers form one queue in AR order, and the tag is the tracker's index.
Each piece reserves its beats in the 256-beat reorder buffer, which is used
as a ring. A reply frame writes its beats at the piece's reserved place and
marks the piece arrived. R returns the oldest piece's beats as soon as that
piece has arrived, so bursts leave in AR order, whole and never interleaved,
which keeps them in order per ID. A reply whose tag names no waiting piece is
dropped and counted. Write response frames go to the slave with their tag,
and a write response whose tag names no write awaiting one is dropped
without a count.

AXI4 master
~~~~~~~~~~~

The master takes request frames from the receive buffer round robin over the
VCs on which this end is target, and issues each frame as one AXI4 burst with
the AXI ID, beat count, address, size, burst, lock, cache, prot and QoS of
its header. A VC with a read or a last write outstanding takes no further
frame until its reply has been written, so the transactions outstanding on
one VC always belong to one burst and one ID. A frame also waits while
another VC has a read or a write outstanding with the same ID, so every
outstanding ID belongs to one VC, R and B are steered back to it by RID and
BID, and the read data of two VCs never interleave into one reply slot. A
read is issued only when the VC's transmit slot is free, so R and B are
always accepted. The write response of a burst goes after the B of its last
frame and carries the first response that was not OKAY among its frames, or
frame, or OKAY.

A restart marks the transactions in flight: the master completes them on the
fabric, writes the rest of a started W burst with WSTRB zero, and drops
their results.

Registers
---------

The register port is a four-phase request/acknowledge port on ``reg_clk``
(see the interface description). Registers live in the ``clk`` domain and are
reset by the core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``00``
     - CTRL
     - write
     - 0
     - bit 0: restart the link (write 1); reads zero
   * - ``04``
     - STATUS
     - read
     - 0
     - bits 1:0 link state (0 INIT, 1 READY, 2 RUN); bits 15:8 active role
       mask
   * - ``08``
     - ROLE
     - read/write
     - ``0F``
     - bits 7:0 role mask used at the next restart
   * - ``0C``
     - TIMEOUT
     - read/write
     - ``0400``
     - bits 15:0 cycles without ACK progress before a replay; 0 stands for
       65,536
   * - ``10``
     - IDMAP0
     - read/write
     - ``32103210``
     - VC of ID ``i`` (0 to 7) in bits ``4i+2:4i``
   * - ``14``
     - IDMAP1
     - read/write
     - ``32103210``
     - VC of ID ``8 + i`` in bits ``4i+2:4i``
   * - ``20 + 4v``
     - QOS0 to QOS7
     - read/write
     - 0
     - bits 1:0 priority; bits 15:8 reservation in frames per window
   * - ``40 + 4i``
     - COUNT0 to COUNT11
     - read, write clears
     - 0
     - bits 15:0 event count, held at ``FFFF``

Unused bits read zero and ignore writes. An unmapped address reads zero,
ignores writes, and is acknowledged. Every address not in the table,
unaligned ones included, is unmapped.

A counter counts at most one event a cycle.

.. list-table:: Event counters
   :header-rows: 1

   * - Counter
     - Event
   * - 0
     - CRC-16 error in the expected frame
   * - 1
     - sequence gap
   * - 2
     - duplicate frame
   * - 3
     - control word CRC-8 error
   * - 4
     - framing error
   * - 5
     - frame of the wrong kind for its VC
   * - 6
     - frame on a full slot
   * - 7
     - NACK sent, counted when it is committed to the output, so one that a
       restart cuts off still counts
   * - 8
     - NACK received in RUN, inside the window or not
   * - 9
     - replay on timeout, counted when the timeout fires
   * - 10
     - role mismatch in INIT or READY
   * - 11
     - reply with an unknown tag

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - ``u_txb_data_lo``, ``u_txb_data_hi``, ``u_txb_flag``
     - two 2P 256x32, one 2P 256x16
     - transmit buffer, 32 entries per VC at ``{vc, entry}``
   * - ``u_rxb_data_lo``, ``u_rxb_data_hi``, ``u_rxb_flag``
     - as above
     - receive buffer, the same layout
   * - ``u_rtb_lo``, ``u_rtb_hi``
     - two 1P 256x48
     - retry buffer, 32 entries per slot at ``{seq % 8, entry}``, 72 of 96
       bits used (data and byte flags)
   * - ``u_rob_lo``, ``u_rob_hi``
     - two 2P 256x32
     - reorder buffer, one beat per entry

A buffer entry is one payload entry. Its 16 flag bits hold the byte flags of
its two words as they stand on the link (bits 7:0), the frame's last entry
(bit 8), and an entry whose high word lies past the frame's end (bit 9). Every
two-port memory writes on port A and reads on port B, and every port's clock
runs through its own clock gate, enabled by the port's access. Read data is
valid in the cycle after the read. No unit reads an entry in the cycle in
which it is written.

Throughput
----------

One largest write frame takes 33 cycles on the link, against 37 cycles a
frame for four lanes at 2.5 Gbaud (64 data bits a cycle at 140 MHz is
8.96 Gbit/s, against 8 Gbit/s of lane data). The specification's bound of
33 cycles a largest frame is the interface's capacity in one-way traffic:
it applies to consecutive frames on different VCs, while the far end only
acknowledges and returns credit. The bench measures it as
``tx_frame_cycles`` over windows of 24 single-frame write bursts (27 beats
each) on two IDs that map to two VCs in turn, with the far end holding its
write responses until the window closes, and as ``rx_frame_cycles`` over
frames that the far end sends on VCs in turn.

Each VC holds one frame at the receiver, so a frame on a VC can start only
once the FCT for the previous frame on that VC has come back. An AXI4 write
burst goes on the one VC that its ID maps to, and AXI4 gives the W beats of
one burst before those of the next, so the frames of a long burst follow
each other on one VC and each waits for that round trip. Long write bursts
on one VC at a time run at 41.54 cycles a frame
(``tx_long_burst_frame_cycles``, bench run ``workload`` in the sign-off run of
commit ``93339ac``, 243-beat bursts on IDs 0 to 3 in turn, 69 frames). The far end
in that run returns each FCT 2 or 3 cycles after the EDF, drawn per frame,
counted from the edge at which the EDF leaves ``ltx`` to the edge at which
the block samples the FCT at ``lrx``. A frame that follows one of its own VC
starts 40 cycles plus that latency after it (42 or 43 in the run), so each
further cycle of latency adds 0.90 cycles a frame to the figure (62 of its
69 frames), and one cycle a frame to a single-ID stream, whose frames all
share one VC and which the bench does not run. The figure is recorded, not
bounded. Against the four-lane link's 37 cycles, before the link's own
latency, this stream uses 89% of the link. A system that needs the full link
rate for writes must spread its IDs over two VCs or more.

The slave keeps up to 32 write bursts awaiting their response, so that a
stream of single-frame bursts does not stop for write responses that are
still on their way back. With eight, the stream stopped after eight frames
until the first response returned, and the alternating-VC figure was 37.8.
Every write response that does come back costs the transmitter an ACK and
an FCT, two control words a frame against one free slot beside each EDF,
so single-frame bursts whose responses return at once run at about 34
cycles a frame (``tx_single_frame_burst_cycles``). In two-way traffic each
received frame owes an ACK and, once drained, an FCT in the same way. The
two-way figure is recorded, not bounded.

Size
----

The plan's figure of about 32,000 placed cells was estimated on sky130,
where the same RTL synthesizes to 30,858 cells with its own SRAMs and clock
cells. Cells are counted at the first synthesis of each release, before
placement, scan, the clock tree and repair add theirs.

Release 1.0 took about 52,000 placed cells on IHP SG13G2 at
``READ_TRACKERS`` = 8, the lowest accepted value. The difference from sky130
had three causes. Every IHP flip-flop is a scan flip-flop with a reset pin
and no enable, so an enable flip-flop took its hold logic as two or three
gates (6,599 of 8,202 flip-flops had an enable) and a flip-flop without reset
takes a tie cell. Placement, timing repair and the clock tree add buffers
that the sky130 synthesis count does not hold. The locked ceiling of 64,000
cells is twice the first estimate, because synthesis settings alone move the
count by half.

Release 1.1 gates the registers that share an enable with the kit's
test-enable clock gate, inserted by synthesis, and those registers lose
their hold logic. Its first synthesis, by class (``flow/synth.tcl``, counted
in run record *clock gates in synthesis*):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0
     - Release 1.1
   * - flip-flops
     - 8,200
     - 8,200
   * - clock gates (SRAM ports, and banks of 2 to 75 registers in 1.1)
     - 18
     - 487
   * - logic (hold logic of the enable flip-flops not gated included)
     - 32,010
     - 19,606
   * - buffers of the technology mapping, removed at the floorplan
     - 12,169
     - 2,251
   * - tie cells, regrouped at the floorplan
     - 2
     - 2
   * - SRAMs
     - 10
     - 10
   * - cells
     - 52,409
     - 30,556

The placed cells of release 1.0's second release build (flow 0dd353b, RTL a3b6c9d,
32 write places, built by ``make signoff-build`` from an empty build
folder), by class, from the final stage's report
``reports/cell_classes.txt``:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
   * - flip-flops and lockup latches
     - 8,202
   * - logic and scan (hold logic of enable flip-flops included)
     - 32,037
   * - clock tree and clock gates
     - 1,807
   * - hold buffers
     - 1,051
   * - repair buffers (placement, timing and ECO repair)
     - 7,142
   * - port buffers
     - 770
   * - tie cells
     - 1,016
   * - antenna diodes
     - 331
   * - other (buffers at the pins of nets to several memories)
     - 166
   * - placed cells
     - 52,522

Floorplan
---------

The core is sized from each release's frozen netlist at 52% starting
utilization over cells and macros, at 1.6:1, and keeps that outline. Release
1.0: 2,149.92 by 1,345.68 um in a die of 2,170.08 by 1,368.36 um
(2,969,451 um2); the 32 write places awaiting B, added after its freeze,
raised the cells to 695,300 um2 (ABC's buffers removed), which with
834,300 um2 of SRAMs is 52.9% of the core. Release 1.1, whose gated netlist
covers 606,890 um2 of cells: 2,106.24 by 1,319.22 um in a die of 2,126.40
by 1,341.90 um (2,853,416 um2), 51.9% of the core. SRAMs hold
more than half of the instance area, so the cells fill about 40% of the free
area, and the floorplan is limited by routing channels and by the south edge,
not by area.

Every SRAM has its signal pins on Metal2 along its lower long edge and its
supply pins upright on Metal4, and blocks Metal1 to Metal4. The SRAMs
therefore stand only against the west, north and east edges, unrotated (R0
faces the pins south, MX north), and no SRAM row crosses the core. Global
routing sees an SRAM as blocked on every signal layer, Metal5 included,
because Metal5 is the top signal layer and nothing can reach it over the
SRAM, so no net crosses an SRAM and every net at its pins leaves through the
open end of the channel in front of them. Every SRAM is therefore R0 with a
channel of its own under it, over the back of the SRAM below, and two SRAMs
never face one channel. The lowest SRAM of each stack faces the south band.

.. list-table::
   :header-rows: 1

   * - Stack, bottom to top
     - Height
   * - west (receive side): RX data low, RX data high, reorder low,
       reorder high, RX flags
     - 5 x 137.0 + 4 x 63.4 = 938 um
   * - east (transmit side): retry low, retry high, TX data low, TX data
       high, TX flags
     - 2 x 118.8 + 3 x 137.0 + 2 x 62.7 + 2 x 63.4 = 901 um

The data SRAMs stand lowest, nearest the engines, and each 16-bit flag SRAM,
which has the fewest nets, tops its stack. Channels of
60 um, snapped up to the 3.78 um row grid, come to 62.7 to 63.4 um. In
release 1.1 the channel under the upper TX data SRAM is 90 um (93.6 um on
the grid), because global routing on the smaller core overflowed at that
channel's west mouth; the east stack had 38 um to spare above the south
band, which keeps its height. A
channel carries the 86 signal nets of a 256x32 SRAM (84 of a retry SRAM)
to its open end, which holds about 190 tracks on Metal3 and Metal5. Its
rows take only the cells at the SRAM's pins: the register at each read data
output and any gate between them, and the tie cells of the SRAM's unused
inputs (about 254 pins of a 256x32 SRAM, eight to a tie cell). These are
placed at their pins before global placement, and each channel between two
SRAMs is a soft placement blockage, so global placement puts no other cell
there and legalization can still drop a repair buffer in it. The lowest
SRAM keeps the same 60 um above the south band, which is then 337 um tall
under the west stack and 375 um under the east stack, with 730 um between
the stacks, in release 1.0; in release 1.1 the south band is 318.0 um under
the west stack, with 700.2 um between the stacks. The engines, the AXI4 interface logic and the port registers
fill the south band, and the remaining logic the centre. The receive engine
sits under the receive stack, near the link receive pins, and the transmit
engine under the transmit stack, on either side of the AXI4 slave pins,
which keeps the retry path short.

The south edge holds 711 pins at 3.0 um on 2,134.6 um in release 1.0 (2.96
um on 2,103.4 um in 1.1), so the order of the interface hub, which
interleaves link and AXI4 groups, uses the edge almost in full. The west
edge holds the other 97 pins at 4.1 um (3.9 um in 1.1), below the west
stack.

SRAM read margin
~~~~~~~~~~~~~~~~

An SRAM read takes 5.25 to 5.40 ns from clock to output at the slow corner
over its load range. With 5% late derate on it (0.27 ns), 0.2 ns of setup
uncertainty and about 0.37 ns of setup time at the capture flip-flop, the
read leaves about 0.9 ns of the 7.142 ns period for the wire and for any
lateness of the SRAM clock behind its capture register. Every read port
therefore ends in a register placed at the macro with no logic in between,
and the SRAM clock gates are balanced with those registers.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 7.142 ns (40 ns in shift)
     - everything except the register port's front end
   * - ``reg_clk``
     - 40 ns
     - register port front end, asynchronous to ``clk``

``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released through
two-flop synchronizers. ``test_mode`` bypasses the synchronizers and enables
every clock gate. ``rst_n`` is also ARESETn of both AXI4 ports. A core reset
alone restarts the link and holds every AXI4 ready and valid low while it
lasts. A register port reset alone abandons the access in progress: the
address and data holding registers are not reset, so the access is done once
with its own data or not at all, and no other register changes. The crossing
between the two domains is a four-phase level handshake, and either reset
alone returns both sides to idle. A register port reset clears both sides of
the handshake, because it also resets the core side's request synchronizer,
acknowledge and read data, through a synchronizer of its own on ``clk``. A
core reset clears only the access in progress and the registers, and leaves
the handshake to complete. An access whose acknowledge the core raised
before ``rst_n`` fell therefore completes with the value read before the
reset, and its ``reg_ack`` can rise while ``rst_n`` is low. Any other access
waits without acknowledge until the core leaves reset, and is then done
against the reset values. A write acknowledged before the reset is never
done again. Every crossing path is bounded by a maximum delay of at most
7.0 ns.

Scan has eight chains balanced within 10%, with a lockup latch where a chain
changes clock domain. ``scan_en`` selects shift. The sign-off modes are
``func`` and ``shift``. In ``shift`` both clocks run at 40 ns with
``scan_en`` and ``test_mode`` at 1.
