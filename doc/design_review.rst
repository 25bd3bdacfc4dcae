Design review
=============

The plan was reviewed once before design work, in three independent reads of
the requirements and the plan alone: ordinary operation, limits and mode
changes, and budgets. Each finding below was shown with a failing case. The
last column names the bench run (``+test=NAME`` of the top-level testbench),
protocol model property or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 31-beat write with WSTRB ``0F`` on one beat filled the frame with
       header and data, and the far end wrote all eight bytes.
     - high
     - A write frame carries up to 27 beats and one strobe word per four
       beats (2 + 54 + 7 = 63 words), so a 256-beat burst takes ten frames.
     - bench runs ``bursts`` and ``workload``: random sparse strobes in every
       burst kind, far memory checked byte by byte
   * - R2
     - An end reset alone sent INIT with no rule for the running end to
       answer, and stale INITs or reads from before the restart could act on
       the new link.
     - high
     - INIT then READY over the in-order link, READY answered once with the
       answer bit, and a restart that empties the buffers, ends slave
       transactions with SLVERR and drops the master's results.
     - protocol model ``sfb_link``, configurations ``link_restart`` and
       ``link_progress`` (a lost word, either end's core reset, the
       software restart); bench run ``core_reset`` (core reset with a read
       outstanding at the far end)
   * - R3
     - Equal role masks after a one-end reset or between two register writes
       left a VC with no target, and a tracker waited for ever.
     - high
     - Role masks travel in INIT and READY; the link stays in INIT, counting
       role errors, until the masks are complements; ROLE takes effect at a
       restart.
     - protocol model ``sfb_link``, configuration ``link_restart``, which
       starts with the ROLE reset value at both ends; bench run ``roles``
       (ROLE written during traffic, then a restart, and a mismatched far
       mask)
   * - R4
     - ``rst_n`` fell on beat 12 of a 31-beat write on ``m_axi``, and the
       fabric took the next write's beats as the rest of it.
     - high
     - ``rst_n`` is ARESETn of both AXI4 ports, and the fabric ports are
       reset with it, as the integration notes say.
     - bench run ``core_reset``: the bench resets its AXI4 models with the
       core in mid-traffic
   * - R5
     - The core wrote a register and ``reg_rst_n`` fell before the
       acknowledge crossed back; resetting the holding registers could then
       write zero to register 0.
     - medium
     - The holding registers are not reset by ``reg_rst_n``, so the access
       is done once with its own data or not at all.
     - bench run ``reg_reset``: a register port reset at every phase of an
       access, either outcome accepted and checked
   * - R6
     - Two 256-beat reads on two VCs with pieces sent alternately: space
       given out of order let the younger read hold all 256 beats while the
       older waited.
     - high
     - Reorder space is reserved per piece in AR order, and R drains the
       oldest piece first.
     - bench run ``reads``: two and three interleaved 256-beat reads with
       random far-end latency
   * - R7
     - IDs 3 and 11 on VC 3, issued by the far master with their own IDs:
       interleaved R beats stopped every R at that end.
     - high
     - The master issues every request of a VC with the VC's number as its
       ID, and a read only when the VC's reply slot is free.
     - bench run ``reads``: the memory on ``m_axi`` interleaves R beats of
       different IDs
   * - R8
     - Traffic both ways owes ACKs and FCTs, so 33 cycles a frame cannot hold
       both ways.
     - medium
     - 33 cycles stands for one-way traffic, measured in one-way windows;
       control words ride beside the EDF of an odd frame; the two-way figure
       is derived (34) and recorded.
     - bench run ``workload``: ``tx_frame_cycles``, ``rx_frame_cycles`` and
       the recorded two-way figure
   * - R9
     - Sixteen 16-beat pieces fill the reorder buffer, so trackers beyond 16
       help only shorter reads.
     - medium
     - No change: the requirements set the range (8 to 24) and the rule
       that sets it from the cell count.
     - README: read bandwidth at the chosen ``READ_TRACKERS`` from bench run
       ``reads`` with short and long reads
   * - R10
     - The processor's TopMetal2 grid adds its own drop to the block's.
     - medium
     - No change to the limit: 3% per rail is the block's own, measured from
       the assumed TopMetal2 crossings, which the integration notes state.
     - sign-off ``ir`` with feed points at the assumed crossings (the first
       full sign-off run)
   * - R11
     - The SRAM pins lie on the lower edge, so R0 faces south; one channel
       per macro left a 265 um south band.
     - medium
     - Lowest macro R0 facing the south band, the rest in MX/R0 pairs
       sharing a 60 um channel.
     - CI floorplan check (orientation, channels, keep-outs) and the
       placement congestion map in runs/
