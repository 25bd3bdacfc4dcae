Transmit frame rate
===================

Bench run ``workload`` measures the cycles between SDFs over windows of at
least 20 back-to-back largest write frames. The receive figure was 33.00
from the first run. The transmit figure, from long write bursts at the AXI4
slave, was not::

   FIGURE tx_frame_cycles 68.04
   FIGURE rx_frame_cycles 33.00

Each VC has one frame slot in the transmit buffer, and the slave could write
the next frame of a burst only after the engine had sent the previous one in
full, so each frame cost 32 cycles of writing and 33 of sending. The
transmit engine now reports, per VC, how many entries of the frame in flight
have been copied to the retry buffer, and the slave writes the next frame
behind that count. An aborted frame is resent with its first entries read
back from the retry buffer. The figure fell, with every other run still
passing and the retry latency unchanged at 6::

   FIGURE tx_frame_cycles 41.49

The remaining gap is the credit round trip. A burst's frames share one VC,
and the receiver holds one frame per VC, so each frame waits about nine
cycles after the previous EDF for its FCT. Single-frame bursts spread over
four VCs alternate VCs, and reach 33.9, limited by the ACK and FCT that
each burst's write response costs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - tx_frame_cycles
     - 68.04
     - 41.49
   * - tx_single_frame_burst_cycles
     - 33.87
     - 33.97
   * - rx_frame_cycles
     - 33.00
     - 33.00
   * - retry_cycles
     - 6
     - 6

The specification's bound of 33 is missed, and the miss stands in
signoff/pending with this cause.
