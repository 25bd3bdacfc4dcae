READ_TRACKERS
=============

``READ_TRACKERS`` is set within 8 to 24 to bring the placed cell count
nearest to the planned 32,000. The same flow was run at 16 and at 8, on the
RTL of commit 02e2f61 and of e102b69, which differ only in this parameter
and in the strobe capture of the AXI4 slave.

.. list-table::
   :header-rows: 1

   * - READ_TRACKERS
     - Synthesized cells
     - ABC buffers
     - Placed cells
     - Cell area (um2)
     - Setup WNS (ns)
     - Read beats per 1,000 cycles
   * - 16
     - 51,189
     - 10,450
     - 46,501
     - 844,360
     - +0.025
     - 518
   * - 8
     - 48,568
     - 10,212
     - 43,554
     - 796,886
     - +0.042
     - 436

Each tracker costs about 370 placed cells, so even 8 trackers leave the
block some 11,500 cells above the planned 32,000, and the parameter is set
to 8. The read figure comes from bench run ``reads``, which mixes short and
long reads with random far-end latency, so it falls by 16% rather than by
half. Most of the excess lies in the AXI4 master, whose 16-beat reply
buffer and write strobe store alone hold about 2,900 flip-flops.
