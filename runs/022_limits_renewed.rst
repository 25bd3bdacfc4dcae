Limits renewed for 1.1
======================

The limits' die-area goal was renewed for the 1.1 outline: 2,796,000 to
2,882,000 um2 around the die drawn at 52% starting utilization and 1.6:1
over the 1.1 netlist (2,126.40 by 1,341.90 um, 2,853,416 um2). The goal
had held 1.0's outline (2,900,000 to 3,000,000 um2), and sign-off of the
fourth 1.1 build was open on it alone (run record *port faults mended*).
Commit ``36c6a7d`` brings in the renewed limits and empties
signoff/pending. It changes no input of the flow.

Sign-off on the fourth build
----------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of
``36c6a7d`` over the fourth build's folder. The checkout stood at the path
of the fourth build's checkout, so that make's content stamps, which hold
the paths of their inputs, matched, and the files of the checkout were
given a date before the build's outputs. Make then ran no flow stage. It
wrote the IR feed points again and ran the 20 parts. The ``signoff run``
took 28 minutes and ended::

   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS sfb_bridge: 30 passed; not applicable: frozen, levels, faults, record

and its goals report gives the die against the renewed bounds::

   die_area_um2/min  pass  2.8534e+06 (at least 2.796e+06)
   die_area_um2/max  pass  2.8534e+06 (at most 2.882e+06)

All 20 parts passed. The record that ``--record`` wrote matched
``runs/signoff.csv`` of ``c378d42`` byte for byte, so the file is
unchanged. Every other figure is that of the second sign-off in run record
*port faults mended* (setup +0.050 ns at slow, hold +0.068 ns at fast,
power 54.95 mW, IR drop 0.214%, ``clk`` 2.430 to 2.997 ns at slow).

.. list-table::
   :header-rows: 1

   * - Item
     - Before (``c378d42``)
     - After (``36c6a7d``)
   * - die-area goal (um2)
     - 2,900,000 to 3,000,000
     - 2,796,000 to 2,882,000
   * - die (um2)
     - 2,853,416
     - 2,853,416
   * - ``signoff run``
     - SIGNOFF OPEN, 29 passed, goals open
     - SIGNOFF PASS, 30 passed
   * - signoff/pending
     - die-area row
     - empty

Rebuild from an empty folder
----------------------------

``make signoff`` ran on a clean checkout of ``795d326`` (the renewed
limits, and documents only after ``36c6a7d``) with an empty build folder,
at eight threads. The flow took 2 hours 27 minutes from synthesis to the
views, and the 20 parts then ran in 26 minutes. Every view that
``make handoff`` wrote (GDS, netlist, LEF, Liberty and SPEF at three
corners, SDC, scan chains) has the same bytes as the fourth build's, so
the SHA-256 list of the draft release notes holds for both, and
``views/`` is unchanged. The detailed-route and ECO databases were the
same bytes too. All 20 parts passed, and the ``signoff run`` ended::

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS sfb_bridge: 31 passed; not applicable: frozen, levels, faults

with the record compared this time against ``runs/signoff.csv``. Setup
slack is +0.050 ns at slow and hold slack +0.068 ns at fast, power 54.95
mW; the clock-tree measurement gives ``clk`` 2.430 to 2.997 ns at slow
(skew 0.567 ns) and 1.097 to 1.497 ns at fast (0.400 ns), as before.

Release run
-----------

``signoff run signoff/sfb_bridge.toml --release`` ran on a checkout of
``eacaa6e`` (documents only after ``795d326``) over the rebuild's folder,
in 10 minutes. Its DRC left out the kit's extra rules, as the command
does for a release of over 10,000 cells. It ended::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS sfb_bridge: 31 passed; not applicable: frozen, levels, faults

Writing the integration notes for 1.1 from this build, a timing probe of
the slow Liberty model against the block (not kept) found 7.259 ns of
slack on the paths from ``rst_n``, ``reg_rst_n`` and ``test_mode`` where
the block has 6.432 ns. ``make handoff-check`` compares port groups of the
data interfaces only, so it passed. The notes tell a top level to time
those paths on the netlist and SPEF, and the README lists the gap.
