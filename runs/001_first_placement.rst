First placement
===============

The first placement of the full RTL, taken just before its first commit
(2695225), on the floorplan of the flow's own
stages (52% starting utilization, 2,134 by 1,334 um, the two memory stacks
on the west and east edges), missed setup by a wide margin::

   placed cells      45882
   utilization       57.6 %
   setup wns         -1.886 ns
   setup tns         -1024.62 ns

Global placement was then made timing-driven, with repair of slew,
capacitance and fanout after it, setup repair after detailed placement, and
the removal of chains of rebuffer cells that repair had strung on side
paths. The next run, on the RTL of commit 02e2f61, met setup at placement::

   placed cells      46501
   cell area         844360 um2
   utilization       57.4 %
   setup wns         0.025 ns
   setup tns         0.00 ns

The cell area of the first run was not kept, and neither run's hold figure
means anything before the clock tree.
