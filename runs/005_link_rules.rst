Link rules from the protocol models
===================================

The protocol models found six faults in the first draft of the link rules
(specification, Protocol checking). The transmit engine now drops received
words for 256 cycles after every entry to INIT, leaves INIT only on INIT or
on READY with answer 0, restarts a running link on an INIT with any mask,
counts role errors only in INIT and READY, holds its timeout counter until a
replay has left the pipeline, and takes a NACK that names the next new frame
as an acknowledgement.

The first bench run on the new rules failed the timeout run, which counted
two timeouts for each replay when TIMEOUT was 1::

   timeout hold: COUNT9 (timeout) advanced by 528, expected 392 to 395

The counter was not held in the cycle in which it fired, before the replay
request rose, so it fired again there. With that cycle held, every run
passes, and the CI flow on commit 9061bec placed the design as before::

   placed cells      43614
   utilization       57.2 %
   setup wns         0.033 ns
   rudy over 100%    0.16 % of 40460 tiles outside the memories

.. list-table::
   :header-rows: 1

   * - Figure
     - e102b69
     - 9061bec
   * - placed cells
     - 43,554
     - 43,614
   * - setup WNS (ns)
     - +0.042
     - +0.033
   * - bench runs passing
     - 12 of 12 (old rules)
     - 12 of 12
   * - mutants caught, all and control
     - 30 of 30, 18 of 20
     - 29 of 30, 18 of 20
