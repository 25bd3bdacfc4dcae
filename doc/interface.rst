Interface
=========

This is what an integrator or a testbench sees of ``sfb_bridge`` at its ports
and registers. The link protocol, frame formats and register map are in the
specification, and are not repeated here.

Ports
-----

.. list-table:: Clocks, resets and test
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 7.142 ns
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion; also ARESETn of both
       AXI4 ports
   * - ``reg_clk``
     - in
     - 1
     - register port clock, 40 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - register port reset, active low, asynchronous assertion
   * - ``test_mode``
     - in
     - 1
     - bypasses the reset synchronizers and enables every clock gate; 0 in
       functional use
   * - ``scan_en``
     - in
     - 1
     - scan shift; 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains; ``scan_out`` is 0 in functional use

.. list-table:: Link
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``lrx_data``
     - in
     - 64
     - two received words, word 0 in bits 31:0
   * - ``lrx_flag``
     - in
     - 8
     - one flag per byte, set for a control character
   * - ``lrx_valid``
     - in
     - 1
     - a received cycle; no backpressure
   * - ``ltx_data``
     - out
     - 64
     - two words to send
   * - ``ltx_flag``
     - out
     - 8
     - byte flags
   * - ``ltx_valid``
     - out
     - 1
     - a cycle to send
   * - ``ltx_ready``
     - in
     - 1
     - the lane layer takes the cycle

The AXI4 slave (``s_axi_``) and master (``m_axi_``) have 64-bit data, 32-bit
addresses and 4-bit IDs, with the AW, W, B, AR and R channels of AXI4 and the
signals ``id``, ``addr``, ``len``, ``size``, ``burst``, ``lock``, ``cache``,
``prot``, ``qos``, ``data``, ``strb``, ``resp``, ``last``, ``valid`` and
``ready``. There is no region or user signal. ``lock`` is one bit.

.. list-table:: Register port
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``reg_req``
     - in
     - 1
     - request, held until ``reg_ack`` rises
   * - ``reg_we``
     - in
     - 1
     - write when 1, stable while ``reg_req`` is high
   * - ``reg_addr``
     - in
     - 8
     - byte address, stable while ``reg_req`` is high
   * - ``reg_wdata``
     - in
     - 32
     - write data, stable while ``reg_req`` is high
   * - ``reg_ack``
     - out
     - 1
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high after a read

The register port is a four-phase handshake on ``reg_clk``: ``reg_req``
rises, ``reg_ack`` rises once the access is done, ``reg_req`` falls, and
``reg_ack`` falls. A new request may rise once ``reg_ack`` has fallen, and
``reg_clk`` may stop once ``reg_ack`` has fallen. An access takes about ten
``reg_clk`` cycles.

Every input is registered at the pin and every output comes from a register,
so an input is seen one cycle after it is driven and an output changes only
after a clock edge.

AXI4 slave
----------

The slave accepts every AXI4 burst kind (FIXED, INCR and WRAP), any size up to
8 bytes, any length allowed by AXI4 and any WSTRB. W beats follow their AW in
order, without interleaving. Writes take their bytes exactly as WSTRB gives
them, at the far end.

.. list-table:: Responses
   :header-rows: 1

   * - Case
     - Response
   * - the far end performed the burst
     - BRESP is the first response that was not OKAY among the far end's B
       responses for the burst, or OKAY; RRESP is the far end's, beat by
       beat
   * - the ID maps to a VC on which this end is target
     - SLVERR, the burst is not sent and takes no read tracker; W beats are
       taken, and the write takes one of the 32 places awaiting B
   * - a link restart found the burst outstanding
     - SLVERR for B, unless the write's far-end responses had all arrived,
       in which case it keeps the BRESP that they give; on R, a piece whose
       reply had arrived returns its data and RRESP, and every other piece
       returns SLVERR

The slave accepts up to 34 write bursts whose responses are still to come
from the far end (32 in its write-response queue and two at its input), and
AW waits beyond that. While BREADY is low, two B responses can also wait in
the B output register, so up to 36 bursts can be accepted without B. The
slave tracks ``READ_TRACKERS`` read pieces of up to 16 beats and 256 beats of
read data, and AR waits beyond that.

AXI4 master
-----------

The master issues every request with the AXI ID that it had at the
initiator, one burst per frame, with the address, size, burst, lock, cache,
prot and QoS of the request. An ID is outstanding on one VC at a time, and a
request waits while its ID is outstanding on another VC, in either
direction. A write burst of more than 27 beats, and a read burst of more than
16, arrives as several bursts on consecutive addresses of the same kind. The
master keeps BREADY and RREADY high, and takes R beats of different IDs
interleaved. Its own W bursts are never interleaved.

Link
----

The block sends and receives per the specification. After ``rst_n`` is
released it sends INIT. It accepts and sends frames only once both ends run.

Ordering and shared resources
-----------------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - two writes with the same ID
     - performed at the far end in AW order, and their B returned in AW order
   * - two reads with the same ID
     - performed in AR order; R returns the bursts whole and in AR order
   * - two IDs mapped to one VC
     - performed in the order accepted, each with its own ID at the far end,
       so exclusive accesses of the two IDs are told apart
   * - requests with IDs on different VCs
     - the order is free
   * - a write and then a read of one address
     - the read returns the written data when AR is issued after the write's
       B; issued earlier, the order is free
   * - R and B for requests accepted at once
     - the order between the R and B channels is free
   * - reads of several IDs
     - R returns every burst in AR order over all IDs, never interleaved; a
       read refused with SLVERR (its ID maps to a target VC) can return ahead
       of older bursts of other IDs, never of its own ID
   * - a register write during traffic
     - IDMAP applies to AW and AR accepted after ``reg_ack`` rises, and
       also to up to two AW and two AR accepted before it that still wait
       at the slave's input; QOS applies to frames selected after it,
       TIMEOUT at once; ROLE waits for the next restart
   * - two writes with the same ID, the ID map changed between them
     - performed in AW order: the second write's frame is held until the
       first write's B has been returned
   * - a write burst whose W data waits for a read of the same ID
     - the read proceeds, because read requests never wait for the transmit
       slot of their VC
   * - a write to CTRL bit 0 during traffic
     - the link restarts, and every outstanding slave transaction ends with
       SLVERR at both ends
   * - two register accesses
     - one at a time; the second request waits for the first's handshake

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``rst_n`` alone
     - while it is low every AXI4 ready and valid is low, ``ltx_valid`` is
       low and a register access that the core has not yet acknowledged
       waits without ``reg_ack``; the registers return to their reset
       values; after it the link restarts and the far
       end ends its outstanding transactions with SLVERR. The AXI4 ports on
       both sides must be reset with ``rst_n``.
   * - ``reg_rst_n`` alone
     - ``reg_ack`` is low while it lasts; the access in progress is done once
       with its own address and data or not at all, and no other register
       changes; traffic goes on
   * - an access in the first cycle after a reset ends
     - AWREADY, WREADY and ARREADY rise at the third rising ``clk`` edge
       after ``rst_n`` rises, edge 1 being the first, so an AXI4 request
       presented from the first cycle is taken at edge 4 and performed like
       any other; a register request is answered once both sides have left
       reset

No port accepts a transfer while the logic behind it is in reset.
