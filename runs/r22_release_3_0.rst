.. ----------------------------------------------------------------------------
.. r22_release_3_0.rst    Release 3.0 run on a clean checkout
.. ----------------------------------------------------------------------------

=======================
Run 22: Release 3.0 Run
=======================

1. Run
======

Run 22 is the release run of release 3.0: ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` on a clean clone of commit ``af63831`` with an
empty build. It judged both levels against the figures that run 21
recorded, and reached its summary with ``SIGNOFF PASS`` at both levels and
every step passing, 108 minutes after its start. ``make views THREADS=8``
and ``make views-check THREADS=8`` then ran on the same build (section 4).
The routed DEFs of both levels are byte for byte those of run 21.

The summary's verdict lines:

::

    SIGNOFF PASS trx: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS itacare: 32 passed; not applicable: frozen, rebuilt
    FLAT func160  slow  setup_wns    0.122 setup_tns     0.000 hold_wns    0.234 hold_tns     0.000
    FLAT func     slow  setup_wns    1.014 setup_tns     0.000 hold_wns    0.234 hold_tns     0.000
    FLAT func     fast  setup_wns    2.808 setup_tns     0.000 hold_wns    0.092 hold_tns     0.000
    FLAT shift    fast  setup_wns   19.435 setup_tns     0.000 hold_wns    0.084 hold_tns     0.000
    FLATDROP PASS VDD 0.61% VSS 0.60% (limit 2.00%)
    FLATDROP160 PASS VDD 0.69% VSS 0.68% (limit 2.00%)
    POWER func     trx   24.23 mW  itacare  100.32 mW  partitions counted at 24.23 mW each
    POWER func160  trx   27.66 mW  itacare  114.51 mW  partitions counted at 27.66 mW each

The record check passed at both levels (17 of 17 and 18 of 18 items), and
the partition's DRC and LVS, and the top's, passed on the filled GDS. The
locked testbench passed on the RTL and on the final netlists of both
levels (bench and gate-level runs), memory BIST among its runs.

2. Steps
========

The table gives each step's start and time from ``build/signoff/steps``.
The two sign-off runs took eight cores and the other steps four threads.

.. table::

   =============  ========  ========
   Step           Start     Time (s)
   =============  ========  ========
   setup          22:42:05  2
   partition      22:42:07  121
   trx-signoff    22:44:08  3,180
   trx-spares     22:44:08  3
   trx-scan       22:44:08  53
   trx-reset      22:44:08  0
   trx-power160   22:44:08  920
   top-layout     22:44:08  159
   top-spares     22:46:47  4
   top-scan       22:46:47  36
   top-reset      22:46:47  4
   top-floorplan  22:46:47  15
   top-taps       22:46:47  1
   top-unreset    22:46:47  1
   flat-timing    22:46:48  61
   top-power160   22:59:28  265
   flat-drop160   23:03:53  18
   top-signoff    23:37:08  3,184
   top-power      23:37:08  270
   flat-drop      23:41:38  17
   =============  ========  ========

The 160 MHz steps ran beside the partition's sign-off and added no time to
the run. The top's DRC took 2,785 s of its sign-off.

3. Figures
==========

The figures equal those of run 21, section 4, since the layouts are the
same. The worst ``func160`` paths, from ``make worst-paths`` on this build:

::

    trx      func160  slow  setup  0.183  u_ffe.pass_cycle[3] -> u_ffe.u_update_multiplier.low_product[21]
    trx      func160  fast  hold   0.053  u_echo.coef_b_din[28] -> u_echo.u_coef_ram.u_macro
    itacare  func160  slow  setup  0.106  u_jb3.u_ram.u_macro -> u_jb3.a_dout_q[3]
    itacare  func160  fast  hold   0.157  u_trx_c0 -> u_bus_ne.bus_rdata[9]

and the worst ``func`` setup paths:

::

    trx      func     slow  setup  0.622  rst_core_n -> u_ffe.u_sum_gate.u_cell
    itacare  func     slow  setup  0.998  u_jb3.u_ram.u_macro -> u_jb3.a_dout_q[3]

Coverage was 97.96% of lines and 96.61% of branches in the partition and
98.06% and 96.56% at the top. Mutants were caught 28 of 30 and 15 of 20 in
control in the partition, and 28 of 30 and 18 of 20 at the top.

4. Views
========

``make views`` built the views in ``build/views``: the filled GDS, the
netlist, the parasitics of each corner, the abstract, the pin list, the
timing models at three corners and self-contained constraints for
``func``, ``func160``, ``shift`` and ``capture`` at each corner. ``make
views-check`` read them back in fresh sessions:

::

    func160  slow   setup afe_in        0.403    0.385    0.375  0.125  ok
    func160  slow   setup phase_out     1.112    1.133    1.143  0.125  ok
    func160  slow   setup host_out     16.670   16.675   16.675  0.800  ok
    VIEWS PASS 162 port groups agree with sign-off within 2% of their clock period

The columns are the timing model's slack, the netlist's, the sign-off's
and the tolerance, 2% of the clock period (0.125 ns at 6.25 ns).

5. Not Run
==========

The 160 MHz clock-plan test was not run on the final netlists, and the
top's own static drop at 160 MHz was not run (section 11.3 and 11.6 of the
specification, and the README's open items).
