Second release build
====================

Run `release build` failed sign-off on two items, each answered in the
head at its cause and judged only at the stage that makes it (scan
stitching repairs capacitance with a 40% margin; the ECO stage gives a
register with no leaf clock driver within 150 um a clock buffer of its
own). This run found the cause of the build-path dependence of global
placement, fixed it, and built the block again with ``make signoff-build``
from an empty build folder on a clean checkout.

Cause of the build-path dependence
----------------------------------

Before global placement, ``flow/global_place.tcl`` puts the write
registers of each memory, with their hold logic and input gates, into the
rows of the memory's channel, each cell at the x of its memory pin. The
cells of one register's hold logic share that pin's x. The script gathered
them with ``lsort -unique`` on their database handles, and a handle is a
string made of the object's address, so the list came out in address
order. The row filler sorts by x and keeps the order of equal x, so those
cells took their row positions in address order. Addresses follow the
memory layout of the run, which the lengths of the path strings shift:
the fixed cells before placement, and so the first conjugate-gradient step
and everything after it, differed between build folders whose paths
differ in length.

Commit 0dd353b orders those cells, and the memories that a register
writes, by name. Runs of ``flow/global_place.tcl`` at eight threads from
the grid database of this run's build (byte for byte the same as that of
run `release build`):

.. code-block:: text

   script      build folder as the stage reads it (length)                  first-step HPWL  7_global_place.odb
   before fix  /var/cache/sfb_clean/main/build/flow (36), run release build  3652531480       reference A
   before fix  /var/cache/gp_path_check_with_a_longer_name/flow (48)         3652799620       differs from A
   fixed       /var/cache/sfb_clean/main/build/flow (36), this run           3651641020       reference B
   fixed       /var/cache/gp_path_check_with_a_longer_name/flow (48)         3651641020       equal to B, byte for byte

The fixed runs also read the scripts from checkouts whose paths differ
in length. After this build, the stages from detailed placement to global
route were run on in the longer folder from its own placement: the
databases of detailed placement, scan stitching, the clock tree and
global route each equal those of this build byte for byte. Detailed
routing and the ECO stages were not run there.

Build
-----

``make signoff-build`` on a clean checkout of commit 0dd353b in an empty
build folder (the same path as run `release build`), at eight threads. It
was started at commit 07f1550 and stopped during global placement when
the cause above was found; the fix was pulled into the checkout and the
build went on from global placement, whose script was the only changed
input. Nothing else ran beside it except the placement runs above and a
CI run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup, hold (ns)
     - Notes
   * - synthesis to grid
     - 2 min
     -
     - grid database byte for byte that of run `release build`
   * - global placement
     - 7 min
     -
     - 576 read-path cells and ties, 619 write-side cells in channels,
       216 at channel mouths; 166 pin buffers in their channels
   * - detailed placement, scan stitching, clock tree
     - 6 min
     -
     - 8 chains of 1,025, two lockup latches
   * - global route
     - 10 min
     - -0.481, -0.022 before repair; +0.186, +0.121 after
     - no overflow; 50 repair and 121 hold buffers; antennas repaired
   * - detailed route
     - 55 min
     - -1.004, +0.082 (extracted)
     - no violation after one antenna pass
   * - ECO
     - 59 min
     - +0.100, +0.072 (extracted)
     - 6 registers given a clock buffer of their own, 1 moved to a nearer
       leaf; 738 nets changed, 597 of them routed again; two antenna
       passes
   * - ECO fix
     - 67 min
     - +0.051, +0.143 (extracted)
     - 62 delay cells moved to their SRAM pins, 37 hold buffers; no
       overflow in its global route; two antenna passes
   * - final, GDS, views
     - 7 min
     -
     - 52,522 placed cells; 2 of 1,010 SRAM nets over 1.5 times their
       pin distance

The extracted miss after detailed routing is one path, from
``u_rx_engine.decoded_word[0][13]`` to ``u_rx_engine.fct_count[26]``:
``rebuffer20071``, a drive-1 buffer that timing repair at global route put
on the register's output, drove 296 fF of routed wire to three loads
(slew 1.87 ns, 1.38 ns of delay), one of them 250 um away. The ECO
stage's repair, which works from the extracted parasitics, sized it to
``sg13g2_buf_4`` (the final database), and the stage met timing. Global-route repair judges such a buffer on its
estimated wire, and the kit's capacitance limit of a drive-1 buffer is
300 fF, so nothing before routing flagged it. This is listed as a
weakness of the repair before routing.

The extracted worst paths of the ECO fix stage and of sign-off agree
(setup +0.051, hold +0.143 in both).

Sign-off
--------

With the build's views committed (commit 18eb6c2), ``make signoff
SIGNOFF_FLAGS=--record`` found every stage up to date (only the IR feed
points were written again, and came out unchanged) and ran its parts in
three chains side by side, in 58 minutes. The ``signoff run --record``
gave:

.. code-block:: text

   SIGNOFF PASS sfb_bridge: 30 passed; not applicable: frozen, levels, faults, record
   setup +0.051 ns (func, slow), hold +0.143 ns (fast), every corner in both modes
   electrical  19 of 19: worst slew u_rtb_hi.u_macro/A_DIN[29] 0.402 ns (at most 0.595, slow),
               worst capacitance u_rtb_lo.u_macro/A_DOUT[13] 17.94 fF (at most 64), fanout at most 5
   clocks      16 of 16: clock pin slew 68 ps at typical (at most 150), 0 of 8,202 over;
               port skew 0.148 ns of clk at slow (at most 0.5)
   drc         862 KLayout rules, no marker; lvs clean, 164,514 instances, 53,149 nets, 810 ports
   ir          VDD 0.26% (3.08 mV), VSS 0.16% (1.92 mV), at most 3%
   goals       die 2,969,451 um2 (2,900,000 to 3,000,000); tx and rx 33 cycles a frame; retry 6
   power       104.99 mW at typical on bench run workload

and the other parts of ``make signoff`` on the same final database:

.. code-block:: text

   scan-shift, scan-shift-planted            pass   eight chains of 1,025 returned their patterns
   clock-tree, clock-tree-planted            pass   clk 1.988 to 2.377 ns, skew 0.388 (slow);
                                                    0.930 to 1.150 ns, 0.221 (fast)
   xcheck, xcheck-planted                    pass
   floorplan-check, floorplan-check-planted  pass
   kit-names, kit-names-planted              pass
   handoff-check, handoff-check-planted      pass   Liberty within 44, 23 and 15 ps at slow, typical, fast
   five planted bench copies                 pass   each failed on 12 of 12 seeds, as it must
   sky130-synth, sky130-bench                pass   32,351 cells, 12 macros; 19 of 19 runs on the netlist
   20 passed, 0 failed

Both failures of run `release build` are gone at their causes: the gate
after chain 4's lockup latch now drives a drive-8 buffer (``wire17979``)
that the repair after scan stitching put on its link, and the six
registers without a leaf clock driver within 150 um have a clock buffer
of their own, so no clock pin comes near the slew limit.

Worst paths at every corner in both modes (``timing/<mode>/<corner>/``
of the sign-off run):

.. code-block:: text

   mode  corner  check  slack   startpoint -> endpoint
   func  slow    setup  +0.051  u_rx_engine.decoded_word[0][22]$_DFF_P_ -> u_rx_engine.fct_count[26]$_DFFE_PN0P_
   func  slow    hold   +0.286  u_rx_engine.rxb_wr_data[5]$_DFF_P_ -> u_rxb_data_lo.u_macro
   func  typ     setup  +1.563  s_axi_rready -> u_read_reply.u_r_queue.store[0][43]$_DFFE_PP_
   func  typ     hold   +0.211  m_axi_rdata[4] -> u_axi_master.r_data_q[4]$_DFF_P_
   func  fast    setup  +2.177  s_axi_rready -> u_read_reply.u_r_queue.store[0][66]$_DFFE_PP_
   func  fast    hold   +0.143  m_axi_rdata[4] -> u_axi_master.r_data_q[4]$_DFF_P_
   shift slow    setup  +3.005  rst_n -> u_axi_master.txb_data[60]$_DFFE_PN0P_
   shift slow    hold   +0.286  u_rx_engine.rxb_wr_data[5]$_DFF_P_ -> u_rxb_data_lo.u_macro
   shift typ     setup  +4.539  rst_n -> u_axi_master.txb_data[60]$_DFFE_PN0P_
   shift typ     hold   +0.211  m_axi_rdata[4] -> u_axi_master.r_data_q[4]$_DFF_P_
   shift fast    setup  +5.409  rst_n -> u_axi_master.txb_data[60]$_DFFE_PN0P_
   shift fast    hold   +0.143  m_axi_rdata[4] -> u_axi_master.r_data_q[4]$_DFF_P_

The worst setup path runs from the receive decoder's register
``u_rx_engine.decoded_word[0][22]`` (drive 2, 204 fF to seven loads,
0.80 ns) through 22 cells of the decoder and the FCT counter's enable, 3
of them buffers, to ``u_rx_engine.fct_count[26]``; the path that missed by 1.004 ns after
detailed routing is a branch of the same cone. The margin is thin, but
nothing was given away: the 0.2 ns setup uncertainty, the 5% derates and
the port budgets are those of every earlier run.

``signoff run --release`` on commit de53acb, which adds the record run's
figures to ``runs/signoff.csv``, took 20 minutes:

.. code-block:: text

   SIGNOFF PASS sfb_bridge: 31 passed; not applicable: frozen, levels, faults
   record  22 of 22 figures within the tolerance of runs/signoff.csv
   drc     590 KLayout rules, no marker (the kit's extra rules are left out for
           a release of over 10,000 cells; the record run ran all 862)

Release 1.0 is that commit (release notes in ``doc/release-1.0.rst``).
