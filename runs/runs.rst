Runs
====

Each run below decided something, and has a record of its own. Timing is
at the slow corner (1.08 V, 125 C) with 5% OCV and 0.2 ns setup
uncertainty, with placement parasitics unless a row says otherwise. Runs
before the clock tree have ideal clocks, so their hold is not judged.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Placed cells
   * - `first placement`_
     - before 2695225
     - detailed placement
     - -1.886
     - -1,024.6
     - not judged
     - not measured
     - not run
     - not kept
     - 45,882
   * - `timing-driven placement`_
     - 02e2f61
     - detailed placement
     - +0.025
     - 0
     - not judged
     - RUDY peak 131%
     - not run
     - 844,360
     - 46,501
   * - `READ_TRACKERS at 8`_
     - e102b69
     - detailed placement
     - +0.042
     - 0
     - not judged
     - RUDY peak 120%, 0.34% of tiles over 100%
     - not run
     - 796,886
     - 43,554
   * - `link rules`_
     - 9061bec
     - detailed placement
     - +0.033
     - 0
     - not judged
     - RUDY peak 130%, 0.16% of tiles over 100%
     - not run
     - 798,817
     - 43,614
   * - `global route`_
     - between f3d32f6 and 9061bec
     - global route, failed
     - +0.023 after the tree
     - 0
     - +0.050 after the tree
     - 3,010 (GRT-0116)
     - not run
     - not measured
     - not measured
   * - `one channel for each SRAM`_
     - 3d8ee8e
     - GDS
     - +0.021 at global route, -0.334 extracted
     - 0 at global route, -0.383 extracted
     - +0.051 at global route, -0.262 extracted
     - 0
     - 0 (router)
     - 802,467
     - 43,885
   * - `first routed layout`_
     - 6d5b942
     - GDS, whole sign-off
     - -0.869 extracted; -1.417 at sign-off (maximum RC)
     - -9.797 extracted; -44.85 at sign-off
     - -0.397 extracted; -0.461 at sign-off (slow corner)
     - 0
     - 0 (router); 392 (DRC deck, NW.b1)
     - 911,484
     - 49,297
   * - `restart on 12c054f`_
     - 12c054f
     - global route (detailed routing not finished)
     - +0.246 at global route
     - 0
     - +0.121 at global route
     - 0
     - not run
     - not measured
     - 49,070
   * - `whole run through the ECO`_
     - b9f8e5b
     - GDS after the ECO, whole sign-off
     - +0.194 at global route; -0.261 after the ECO (extracted); -0.797 at
       sign-off (maximum RC)
     - -0.435 after the ECO; -3.523 at sign-off
     - +0.057 after the ECO; met at sign-off
     - 0
     - 0 (router); 9,765 (sign-off routing check, minimum area); 51,803
       (DRC deck, M2.d, M3.d, M4.d, M2.b)
     - 928,681
     - 50,351
   * - `reworked ECO`_
     - b9f8e5b
     - GDS after the ECO on sign-off's parasitics, whole sign-off
     - -1.418 before the ECO, -0.338 after (extracted, maximum RC, as at
       sign-off)
     - -0.846
     - +0.088; met at sign-off
     - 0
     - 0 (router, sign-off routing check and DRC deck)
     - 936,352
     - 50,751
   * - `ECO fix stage`_
     - b9f8e5b
     - GDS after the ECO fix stage, whole sign-off
     - +0.078 (extracted, maximum RC); met at sign-off
     - 0
     - -0.168 at the slow corner (sign-off)
     - 0
     - 0 (router, sign-off routing check and DRC deck)
     - 939,300
     - 50,900
   * - `SRAM clock gates under their pins`_, first run
     - b9f8e5b
     - ECO fix stage (flow aded9c4), sign-off of slack, electrical and
       clocks
     - +0.076 (sign-off)
     - 0
     - -0.106 at slow, -0.0004 at fast (sign-off)
     - 0
     - 0 (router)
     - not kept
     - not kept
   * - `SRAM clock gates under their pins`_, second run
     - b9f8e5b
     - GDS after the ECO fix stage (flow b4ca2eb), whole sign-off
     - -0.051 (sign-off)
     - -0.110
     - +0.073; met at every corner (sign-off)
     - 0
     - 0 (router, sign-off routing check and DRC deck)
     - 950,756
     - 52,005
   * - `SRAM clock gates under their pins`_, third run
     - b9f8e5b
     - GDS after the ECO fix stage (flow 8914f8b), whole sign-off
     - +0.127 (sign-off)
     - 0
     - +0.043; met at every corner (sign-off)
     - 0
     - 0 (router, sign-off routing check and DRC deck)
     - 954,030
     - 52,137
   * - `SRAM clock gates under their pins`_, fourth run
     - b9f8e5b
     - GDS after the ECO fix stage (flow 589611a), whole sign-off
     - +0.152 (sign-off)
     - 0
     - +0.029; met at every corner (sign-off)
     - 0
     - 0 (router, sign-off routing check and DRC deck)
     - 959,662
     - 52,364
   * - `closure at the causes`_, global route of the SRAM-side registers
     - b9f8e5b
     - global route (six placements, own build folder)
     - -0.695 before repair, +0.292 after (last placement)
     - not kept
     - +0.122
     - 46, 17, 1, 16, 16, 3, then 0
     - not run
     - not kept
     - not kept
   * - `closure at the causes`_, make signoff of flow 25c36f4
     - a3b6c9d
     - GDS from a clean checkout, whole sign-off (SIGNOFF FAIL: SRAM pin
       slew, die area, views, record)
     - +0.190 (sign-off)
     - 0
     - +0.150; met at every corner (sign-off)
     - 0
     - 0 (router, sign-off routing check and DRC deck)
     - 978,762
     - 52,685
   * - `closure at the causes`_, head's placement (pin buffers, frozen
       outline)
     - a3b6c9d
     - detailed route, extracted, before the ECO stages
     - +0.239 after global-route repair, -0.224 extracted
     - 0 after repair
     - +0.120, +0.083 extracted
     - 0
     - 0 (router)
     - not kept
     - not kept
   * - `release build`_, make signoff-build of flow 7e93e05 from an empty
       build folder
     - a3b6c9d
     - GDS and views, whole sign-off (SIGNOFF FAIL: lockup-latch gate
       capacitance in shift, clock pin slew at typical)
     - +0.223 (sign-off)
     - 0
     - +0.129; met at every corner (sign-off)
     - 0
     - no marker in the DRC deck (862 rules)
     - 975,576 (cells without fill and decap, from the final database)
     - 52,578
   * - `second release build`_, make signoff of flow 0dd353b from an
       empty build folder
     - a3b6c9d
     - GDS and views, whole sign-off (SIGNOFF PASS)
     - +0.051 (sign-off)
     - 0
     - +0.143; met at every corner (sign-off)
     - 0
     - no marker in the DRC deck (862 rules)
     - 975,060 (cells without fill and decap)
     - 52,522
   * - `clock gates in synthesis`_, release 1.1, before the tree
     - a3b6c9d
     - detailed placement, first tree
     - +0.012
     - not kept
     - not judged
     - not measured
     - not run
     - 606,890 (synthesis, without ABC buffers)
     - 34,252
   * - `gated tree and sign-off`_, release 1.1, first build
     - a3b6c9d
     - final, sign-off
     - +0.125 (sign-off, extracted)
     - 0
     - +0.001 (fast)
     - 0
     - clean
     - 978,390
     - 45,393
   * - `routed clock balance`_, release 1.1, second build
     - a3b6c9d
     - final, sign-off
     - +0.220 (sign-off, extracted)
     - 0
     - +0.099 (fast)
     - 0
     - clean
     - 977,864
     - 45,328
   * - `wire values fitted to extraction`_, release 1.1, trial build of
       f281fec
     - a3b6c9d
     - detailed route, before any ECO stage
     - +0.182 (extracted)
     - 0
     - +0.046 (slow, both modes)
     - 0
     - router: 0 violations
     - not read
     - not read
   * - `wire values fitted to extraction`_, release 1.1, third build
       (f281fec), not finished
     - a3b6c9d
     - ECO fix (the session ended in ECO setup)
     - +0.262 (extracted, after ECO fix)
     - 0
     - +0.068
     - 0
     - one antenna net in the ECO fix stage's check
     - not read
     - 45,302 after ECO fix, without fill and decap
   * - `port faults mended`_, release 1.1, fourth build (8cf15ec, then
       c8b8567 from the ECO fix stage), first sign-off
     - 8cf15ec
     - GDS, views and ``make signoff`` (19 of 20 parts; clock tree missed
       at slow)
     - +0.054 (sign-off, slow); -0.160 extracted before any ECO stage
     - 0
     - +0.101 (fast)
     - 0
     - clean
     - 958,470
     - 43,893
   * - `port faults mended`_, the same build with the far-leaf stage
       (49c527d), second sign-off
     - 8cf15ec
     - GDS, views and ``make signoff`` (20 of 20 parts; SIGNOFF OPEN on
       the die-area goal alone)
     - +0.050 (sign-off, slow)
     - 0
     - +0.068 (fast)
     - 0
     - clean
     - 958,546
     - 43,895
   * - `limits renewed for 1.1`_, the same build, sign-off under the
       renewed limits (36c6a7d)
     - 8cf15ec
     - ``make signoff`` (20 of 20 parts; SIGNOFF PASS)
     - +0.050 (sign-off, slow)
     - 0
     - +0.068 (fast)
     - 0
     - clean
     - 958,546
     - 43,895
   * - `limits renewed for 1.1`_, rebuild of 795d326 from an empty
       folder (views the same bytes)
     - 8cf15ec
     - GDS, views and ``make signoff`` (20 of 20 parts; SIGNOFF PASS,
       record compared)
     - +0.050 (sign-off, slow)
     - 0
     - +0.068 (fast)
     - 0
     - clean
     - 958,546
     - 43,895

The bench runs that decided the transmit path are in `transmit frame
rate`_, the tool fault that the mutants check met is in `Yosys reading of
variable slices`_, the bench steps that catch the last two mutants and the
exact check of the timeout counter are in `bench mutants and timeout
counter`_, the restarts over a delayed link are in `restart and link
delay`_, the pin probes of a repeated NACK are in `repeated NACK window`_,
the deadlines of an overdue ACK and a READY answer are in `control word
deadlines`_, and the sky130 synthesis and its bench run are in `sky130
reference`_.

.. _one channel for each SRAM: 007_floorplan.rst
.. _first routed layout: 008_first_routed_layout.rst
.. _restart on 12c054f: 008_first_routed_layout.rst
.. _whole run through the ECO: 011_whole_run.rst
.. _reworked ECO: 012_eco_repair.rst
.. _ECO fix stage: 012_eco_repair.rst
.. _SRAM clock gates under their pins: 013_clock_gates.rst
.. _closure at the causes: 014_closure.rst
.. _release build: 015_release_build.rst
.. _second release build: 016_second_release_build.rst
.. _clock gates in synthesis: 017_clock_gating.rst
.. _gated tree and sign-off: 018_gated_tree.rst
.. _routed clock balance: 019_routed_balance.rst
.. _wire values fitted to extraction: 020_wire_values.rst
.. _port faults mended: 021_port_faults.rst
.. _limits renewed for 1.1: 022_limits_renewed.rst
.. _first placement: 001_first_placement.rst
.. _timing-driven placement: 001_first_placement.rst
.. _READ_TRACKERS at 8: 002_read_trackers.rst
.. _link rules: 005_link_rules.rst
.. _global route: 006_global_route.rst
.. _sky130 reference: sky130_reference.rst
.. _transmit frame rate: 003_frame_rate.rst
.. _Yosys reading of variable slices: 004_variable_slices.rst
.. _bench mutants and timeout counter: 009_bench_mutants.rst
.. _restart and link delay: 010_restart_delay.rst
.. _repeated NACK window: 023_repeated_nack_window.rst
.. _control word deadlines: 024_control_deadlines.rst

The routed layout of the release build, from run `release build`_:

.. image:: routed_small.png

The placed layout and its estimated congestion, from run `one channel for
each SRAM`_:

.. image:: placed.png
.. image:: congestion.png
