Release 1.0
===========

Release 1.0 of ``sfb_bridge`` is commit ``de53acb``: RTL commit ``a3b6c9d``
built by ``make signoff-build`` from an empty build folder on a clean
checkout of flow commit ``0dd353b`` (run *second release build* in the run
table), with the small views, the IR feed points and the sign-off figures
of that build committed. The tag ``v1.0`` marks the last commit of these
notes and of the README's release status; the commits between
``de53acb`` and the tag change only the README, ``doc/`` and ``runs/``.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on commit ``18eb6c2`` (the build's
views committed) gave SIGNOFF PASS: 30 checks passed, and frozen, levels,
faults and record had nothing to judge (nothing is frozen, no macro is a
hardened block, no fault is listed, and the record run writes
``runs/signoff.csv`` rather than comparing with it). signoff/pending is
empty. Setup slack is +0.051 ns at slow and hold slack +0.143 ns at fast,
met at every corner in both modes; no pin is over its slew or capacitance
limit; the DRC deck (862 rules) gives no marker and LVS is clean; static IR
drop is 0.26% on VDD and 0.16% on VSS; the die is 2,969,451 um2, within its
goal of 2,900,000 to 3,000,000 um2; power is 105.0 mW at typical on the
bench workload. All 20 parts of ``make signoff`` passed on the same layout.

``signoff run signoff/sfb_bridge.toml --release`` on commit ``de53acb``
gave SIGNOFF PASS: 31 checks passed, the record among them (22 of 22
figures within the tolerance of ``runs/signoff.csv``), and frozen, levels
and faults not applicable. Its DRC ran the deck's 590 rules without the
kit's extra rules, which it leaves out for a design of over 10,000 cells,
and found no marker; the record run before it ran all 862 rules, also
without a marker.

The README's targets table gives each figure with its source, and run
*second release build* records the build and both runs.

Views
-----

``make handoff`` writes the views to ``build/handoff/`` from the final
database; each timing view is written in a session of its own with one
corner loaded. The small views are committed in ``views/`` and equal the
ones built, as sign-off's ``rebuilt`` check found. GDS, netlist and SPEF are
built, not committed, and the checksums below identify this build's files.
A later ``make signoff`` of this release from an empty build folder on a
clean checkout gave the same SHA-256 for the netlist, LEF, the three
Liberty models, the SDC and the scan chain description, but not for the GDS
and the three SPEF files, whose sizes matched. The GDS carries the time it
was written in its library record and in each of its 421 structure records,
and each SPEF carries it in its ``*DATE`` line; nothing else in them
differed. Release 1.1 writes the GDS with those times set to zero and every
hand-off SPEF with an empty date line, so that a rebuild of one commit gives
the same bytes; two such writes of this release's final database, three
minutes apart, gave identical GDS and SPEF files. Two builds of release 1.1 from
empty build folders, side by side, then gave the same bytes for every
view, GDS and SPEF included (run record *routed clock balance*).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Bytes
     - SHA-256
   * - GDS
     - ``build/handoff/sfb_bridge.gds``
     - 67,540,218
     - ``9254089a13e1bec41caadb7650b0d2b29f18bbd8e96a833008d6ccda928c811f``
   * - Netlist, with the scan chains, without fill and decap cells
     - ``build/handoff/sfb_bridge.v``
     - 6,928,482
     - ``cefe93907b5ed61c08226c7ab039b757dac49a6410e0a65702e272ce25127571``
   * - LEF abstract
     - ``views/sfb_bridge.lef``
     - 127,405
     - ``497781ece5e590a2309d287cd3d10f89afd1376152290692aa25a1e36af78662``
   * - Liberty, slow (1.08 V, 125 C)
     - ``views/sfb_bridge.slow.lib``
     - 630,338
     - ``c70bd08cbe186c572579f53af36a90fd54a2ff95dcd7d58f854cba066d943b79``
   * - Liberty, typical (1.20 V, 25 C)
     - ``views/sfb_bridge.typical.lib``
     - 630,358
     - ``36f8d8b82455fb84fcf172d7e8fe777e73e5cb08d3802552aabb34dcbc11572a``
   * - Liberty, fast (1.32 V, -40 C)
     - ``views/sfb_bridge.fast.lib``
     - 630,355
     - ``0a2b5597cb086f11a200938f33583751c21e7b87a3b80c7d5d62ac0379f991b8``
   * - SPEF, slow
     - ``build/handoff/sfb_bridge.slow.spef``
     - 59,746,888
     - ``ad6a9f0b6bcc13ea9f70f9d37022c045a0ca7381165efa3f637e6308b13ca9b5``
   * - SPEF, typical
     - ``build/handoff/sfb_bridge.typical.spef``
     - 59,746,885
     - ``cae199191894f3b945c0f57ed9709a26b9fdb395ca816cb564d15f2e84208082``
   * - SPEF, fast
     - ``build/handoff/sfb_bridge.fast.spef``
     - 59,746,888
     - ``0f1e42a242bf8dae4c264d1598f7b92a4a20d4b5a215a25887098621ce566c45``
   * - Integration SDC
     - ``views/sfb_bridge.sdc``
     - 231,853
     - ``4983977f48e8f68c436fca2c42850259b968d35a8a1fa9dcb4a9396c2e0f113b``
   * - Scan chain description
     - ``views/sfb_bridge.scan.txt``
     - 1,157
     - ``4bc526089c2c1446f5f0649213f93b9227ca6e5aa953e7fb5f60700e2edfbc18``

Port checks
-----------

- sky130 reference: ``make sky130-synth sky130-bench`` synthesized the
  unchanged RTL on sky130 with its own SRAMs and clock cells
  (32,351 cells, 30,855 without buffers, and 12 SRAM macros) and the self-checking bench passed on that netlist
  (19 of 19 runs), in the run of ``make signoff`` above.
- Kit names: ``make kit-names`` found no cell or macro name of either kit
  outside the wrappers and constraint files, and ``make kit-names-planted``
  caught the planted name.

Known limits and weaknesses
---------------------------

- Timing margin: setup slack is +0.051 ns at slow, on a path of the
  receive decoder; the extracted slack after detailed routing was
  -1.004 ns on a branch of the same cone until the ECO stage sized a
  drive-1 buffer that timing repair at global route had left on 296 fF of
  wire.
- Long write bursts on one VC at a time run at 41.54 cycles a frame
  against the interface's 33, about 89% of a four-lane link (bench run
  ``workload`` in the release's sign-off record, 243-beat bursts on IDs 0
  to 3 in turn). The frames of one burst share a VC, and each waits for
  the FCT of the one before. A single-ID stream runs at 40 cycles a frame
  plus the far end's FCT latency. Writes spread over IDs that map to two
  VCs or more reach 33.00. See the integration notes, Throughput.
- The link round trip must stay below 256 ``clk`` cycles; nothing in the
  block measures it (integration notes, Link round trip).
- The IR drop was analysed with assumed TopMetal2 straps (integration
  notes, Power feed and IR drop); a processor grid that differs needs the
  check made again from its real straps.
- The Liberty models carry no on-chip-variation derates, and match the
  block's extracted timing within 44 ps at slow against a tolerance of
  50 ps.
- No test patterns have been generated; the scan chains are shifted
  through in simulation only.
- Open in the flow: the ECO fix stage's antenna pass stopped on DRT-0352
  on an earlier layout (not on this one), and the GRT-0232 stop of an
  earlier variant is not understood.
- The other weaknesses listed in the README stand: the receive flag SRAM
  is written but never read, the bench predicts the timeout counter from
  the link pins alone, the far end checks credit against its own model,
  chain 4's lockup latch stands far from its next flip-flop, and the ECO
  stages correct clock leaves and SRAM hold delay cells after routing.
- A second build of this commit in another folder was not run. Global
  placement now repeats byte for byte in folders whose paths differ in
  length (run *second release build*); so do the stages after it
  to global route. Detailed routing and the ECO stages were not run twice.
