.. ----------------------------------------------------------------------------
.. r21_release_3_0_trial.rst    First sign-off runs of release 3.0
.. ----------------------------------------------------------------------------

====================================
Run 21: Release 3.0 Sign-off Trials
====================================

1. Runs
=======

Run 21 is the first ``make signoff`` of release 3.0's layouts, laid out at
6.25 ns, with the mode ``func160`` judged by the sign-off command at both
levels. It took the parts below. Every part rebuilt or read the same
layouts: the routed DEFs of both levels in parts a and b are byte for byte
equal, since the commits between them change no input of a layout.

.. table::

   ====  ==============================================================  ==============================================
   Part  Command and build                                               Result
   ====  ==============================================================  ==============================================
   a     ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean   Summary reached in 121 minutes. Failed: both
         clone of commit ``5d65a5a`` with an empty build                 levels' record check, the top's structure and
                                                                         fault checks, the 160 MHz flat drop and the
                                                                         grade check of the summary
   b     ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean    ``SIGNOFF PASS trx``, its rows of
         clone of commit ``b081f3b`` with an empty build                 ``runs/signoff.csv`` renewed; stopped before
                                                                         the top's sign-off (section 3)
   c     ``signoff run signoff/itacare.toml --record --only lock,        All 14 checks pass; the top's rows of
         design,bench,size,placement,routing,slack,electrical,power,     ``runs/signoff.csv`` renewed
         ir,grid,sdc,constrained,exceptions`` on part a's build, from
         commit ``2c1240e``
   ====  ==============================================================  ==============================================

2. Failures of Part a and Their Fixes
=====================================

The partition's sign-off failed its record check alone, and the top's
failed four checks. The table gives each failure with its cause and fix.

.. table::

   ===============================  ===============================================  ===========================
   Failure                          Cause                                            Fix (commit)
   ===============================  ===============================================  ===========================
   Partition, ``func`` setup         ``rst_core_n`` into the FFE's sum clock gate    Reset and strap budget at
   +0.122 ns against the +0.25 ns   kept 3.64 ns at 7.142 ns with a 3.5 ns budget,   140 MHz 3.0 ns, so the
   target (passes the sign-off's    while the layout, timed at 6.25 ns with a        partition keeps the 3.85 ns
   bar of 0)                        2.4 ns budget, gave that path 3.85 ns            and the target on top
                                                                                     (``b081f3b``)
   Record, both levels              Figures of the new layouts: setup slack now      Recorded again, parts b
                                    that of ``func160``, endpoints of the new mode   and c
   Top, structure                   Three host write data bits listed as unread,     Bits 22 to 24 left off the
                                    which LOOP_TIMING now reads                      list (``0cd3a7a``)
   Top, faults                      ``flat_timing_period_cut`` planted its cut on a  Cut planted on the period
                                    literal period that the constraints no longer    variable (``b47adde``)
                                    hold, so flat timing passed
   Top, levels                      The partition's run had failed its record        None needed
   160 MHz flat drop and grade      The top's 160 MHz power run counted each         The partition's figure
   check                            partition at 0 mW (top 3.88 mW): the sign-off    given as ``macro_mw`` in a
                                    counts a partition from its report only after    configuration that make
                                    a full run, and the 160 MHz partition run        writes (``5a1d4a5``); top
                                    checks power alone                               114.51 mW
   ===============================  ===============================================  ===========================

Part a's lines for the partition and the top:

::

    fail setup_slack_ns: 0.12219, recorded as 0.37939 (within 0.143)
    fail synth_cells: 21465, recorded as 20941 (within 419)
    fail timed_endpoints: 41082, recorded as 27388 (within 548)
    SIGNOFF FAIL trx (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels
    fail listed: 3 [[allow]] names that match no finding: unread_input host_wdata[22], ...
    fail flat_timing_period_cut: the command exited with 0 and did not print 'FLAT FAIL negative slack'
    SIGNOFF FAIL itacare (not signed off): 28 passed; failed: structure, levels, faults, record; ...
    FLATDROP160 FAIL grid: merged power 143.13 mW is 2851.08% from 4.85 mW

The new budget was judged on part a's build with ``signoff run
signoff/trx.toml --only slack,sdc,constrained,exceptions,clocks`` from
commit ``b081f3b``: all five checks pass, and the partition's ``func``
setup slack rose to +0.622 ns on the same path. The fault's new command was
run on a copy of part a's build, where flat timing failed at -1.128 ns in
``func`` and ``func160``. The power fix was run on part a's build as the
top's power-only run with ``macro_mw.trx = 27.657``: 114.51 mW, of which
110.63 mW in macros.

3. Part b
=========

Part b started on commit ``b081f3b``, with the partition's new budget and
the top's 160 MHz power run. Before the top's sign-off began, its checkout
was moved to commits ``0cd3a7a`` and then ``96d32b3``, which change the
top's sign-off configuration (the list of unread inputs and the fault
command), documents and scripts that ``make signoff`` does not run; no
input of a layout changed. Every step that ran passed:

::

    PASS  setup          21:20:50      2 s  exit 0
    PASS  partition      21:20:52    126 s  exit 0
    PASS  top-layout     21:22:58    216 s  exit 0
    PASS  trx-signoff    21:22:58   4698 s  exit 0
    PASS  trx-power160   21:22:58   1167 s  exit 0
    PASS  top-power160   21:42:25    350 s  exit 0
    PASS  flat-drop160   21:48:15     20 s  exit 0
    PASS  flat-timing    21:26:34     67 s  exit 0
    (and the scan, reset, spare, floorplan, tap and unreset checks of both levels)
    SIGNOFF PASS trx: 30 passed; not applicable: frozen, rebuilt, levels, record
    FLATDROP PASS VDD 0.69% VSS 0.68% (limit 2.00%)

The partition's record check wrote its 15 figures (setup slack +0.183 ns
from ``func160``, hold +0.053 ns, 24.23 mW, 21,465 cells). The run was
stopped when the top's sign-off began, since part c had recorded the top's
figures on the same layouts, and the release run then judges both levels.
Its steps ran beside the landing checks and part c, so their times are
longer than a run alone would take.

4. Figures
==========

The table gives release 3.0's figures from run 21 against release 2.0.1's
(run 18). Slack is in ns, setup at the slow corner and hold at the fast
corner, in the grade's functional mode (release 2.0.1: over every mode).
In the scan modes release 3.0's hold is +0.053 ns in the partition and
+0.149 ns at the top, and +0.084 ns flat.

.. table::

   ==============================  ===================  ===================  ===================
   Figure                          Release 2.0.1        Release 3.0,         Release 3.0,
                                                        140 MHz              160 MHz
   ==============================  ===================  ===================  ===================
   Partition setup / hold          +0.379 / +0.061      +0.622 / +0.053      +0.183 / +0.053
   Top setup / hold                +0.687 / +0.162      +0.998 / +0.156      +0.106 / +0.157
   Flat setup / hold               +0.396 / +0.099      +1.014 / +0.092      +0.122 / +0.092
   Partition power                 23.96 mW             24.23 mW             27.66 mW
   Top power                       99.28 mW             100.32 mW            114.51 mW
   Flat drop at 1.25 times         0.60% / 0.61%        0.61% / 0.60%        0.69% / 0.68%
   Partition cells, cell area      20,941, 502,527 um2  21,465, 503,331 um2  same
   Top cells, cell area            11,578, 352,032 um2  11,676, 355,927 um2  same
   Partition utilization           52.3%                52.4%                same
   Spares, partition and top       2.08%, 2.11%         2.09%, 2.12%         same
   Worst spare distance            116.8, 126.6 um      117.7, 120.5 um      same
   ==============================  ===================  ===================  ===================

The 140 MHz power is 1.1% above release 2.0.1's at both levels, within
the 3% bound. The 160 MHz power comes from the workload with its strobes
98.18 cycles apart, 14% more symbols a second than the line carries at
160 MHz, so it is an upper bound. The partition's utilization is read by
the project's floorplan check on the routed DEF of each release.

The worst ``func160`` paths of each level at the slow corner (setup) and
the fast corner (hold), from ``make worst-paths`` on part a's build:

::

    trx      func160  slow  setup  0.183  u_ffe.pass_cycle[3] -> u_ffe.u_update_multiplier.low_product[21]
    trx      func160  slow  setup  0.210  u_ffe.pass_cycle[3] -> u_ffe.u_update_multiplier.low_product[17]
    trx      func160  slow  setup  0.223  u_ffe.pass_cycle[3] -> u_ffe.u_update_multiplier.low_product[20]
    trx      func160  fast  hold   0.053  u_echo.coef_b_din[28] -> u_echo.u_coef_ram.u_macro
    itacare  func160  slow  setup  0.106  u_jb3.u_ram.u_macro -> u_jb3.a_dout_q[3]
    itacare  func160  slow  setup  0.107  u_jb3.u_ram.u_macro -> u_jb3.a_dout_q[2]
    itacare  func160  slow  setup  0.126  u_jb3.u_ram.u_macro -> u_jb3.a_dout_q[1]
    itacare  func160  fast  hold   0.157  u_trx_c0 -> u_bus_ne.bus_rdata[9]

The partition's worst path is the FFE's update multiplier, whose operand
select ``pass_cycle`` fans out to its partial products, and the top's is a
jitter buffer's SRAM read, which keeps about 0.65 ns for its wire, setup
and skew at 6.25 ns (specification, section 11.4).

.. figure:: images/trx_final_3_0.png

   Partition of release 3.0 after routing and fill

.. figure:: images/itacare_final_3_0.png

   Top of release 3.0 after routing and fill

5. Not Run
==========

``make views`` failed on part a's build: the constraint writer of the
views stopped on the interpreter's own ``tcl_platform`` array. With the
writer mended (commit ``8cd4f0e``), ``make views`` and ``make views-check``
on part a's build gave ``VIEWS PASS`` with 162 port groups within 2% of
their clock period, ``func160`` included. The top's sign-off of part b did
not run, so the top's full sign-off on the head's configuration is left to
the release run. The testbench ran on the final netlists through the
sign-off command at 140 MHz, and the 160 MHz clock-plan test runs on the
RTL only.
