.. ----------------------------------------------------------------------------
.. r24_release_3_1.rst    Release 3.1 run on a clean checkout
.. ----------------------------------------------------------------------------

=======================
Run 24: Release 3.1 Run
=======================

1. Run
======

Run 24 is the release run of release 3.1: ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` on a clean clone of commit ``0aed461`` with an
empty build and an empty HOME. It judged both levels against the figures
that run 23 (part j) recorded, and reached its summary with ``SIGNOFF
PASS`` at both levels and every step passing, 62 minutes after its start
(00:26:51 to 01:29:19 UTC). ``make views THREADS=8``, ``make views-check
THREADS=8`` and ``make integration-figures THREADS=8`` then ran on the same
build. The landing checks (``.ci/run``, empty HOME) ran beside it on
another clean clone of the same commit at a lower priority.

The routed DEFs of both levels equal by checksum those of run 23's trial h
build (partition ``e5c1ee28ea12e703``, top ``4d0511b911b6d021``, the first
16 hex digits of SHA-256), so run 23's layout pictures show this layout.

The summary's verdict lines:

::

    SIGNOFF PASS trx: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS itacare: 32 passed; not applicable: frozen, rebuilt
    FLAT func160  slow  setup_wns    0.033 setup_tns     0.000 hold_wns    0.224 hold_tns     0.000
    FLAT func     slow  setup_wns    0.925 setup_tns     0.000 hold_wns    0.224 hold_tns     0.000
    FLAT func     fast  setup_wns    2.783 setup_tns     0.000 hold_wns    0.087 hold_tns     0.000
    FLAT shift    fast  setup_wns   19.182 setup_tns     0.000 hold_wns    0.079 hold_tns     0.000
    FLATDROP PASS VDD 0.59% VSS 0.59% (limit 2.00%)
    FLATDROP160 PASS VDD 0.67% VSS 0.68% (limit 2.00%)
    POWER func     trx   23.84 mW  itacare   99.02 mW  partitions counted at 23.84 mW each
    POWER func160  trx   27.22 mW  itacare  113.03 mW  partitions counted at 27.22 mW each

The record check passed at both levels (17 of 17 and 18 of 18 items). DRC
passed 3 of 3 at each level on the filled GDS, and LVS passed. The locked
testbench passed on the RTL and on the final netlists of both levels
(bench and gate-level runs), memory BIST among its runs.

2. Steps
========

The steps' verdicts, starts and times, from ``build/signoff/steps``:

::

    PASS  setup          00:26:51      1 s  exit 0
    PASS  partition      00:26:52     95 s  exit 0
    PASS  trx-signoff    00:28:27   1950 s  exit 0
    PASS  trx-spares     00:28:27      2 s  exit 0
    PASS  trx-scan       00:28:27     29 s  exit 0
    PASS  trx-reset      00:28:27      1 s  exit 0
    PASS  top-layout     00:28:27    112 s  exit 0
    PASS  top-spares     00:30:19      3 s  exit 0
    PASS  top-scan       00:30:19     22 s  exit 0
    PASS  top-reset      00:30:19      2 s  exit 0
    PASS  top-floorplan  00:30:19      9 s  exit 0
    PASS  top-taps       00:30:19      1 s  exit 0
    PASS  top-unreset    00:30:19      1 s  exit 0
    PASS  flat-timing    00:30:20     32 s  exit 0
    PASS  top-signoff    01:00:57   1701 s  exit 0
    PASS  top-power      01:00:57    144 s  exit 0
    PASS  flat-drop      01:03:21     11 s  exit 0
    PASS  trx-power160   00:28:27    531 s  exit 0
    PASS  top-power160   00:37:18    148 s  exit 0
    PASS  flat-drop160   00:39:46     10 s  exit 0

The partition's mutants check took 1,730 s of its 1,950 s, and the top's
DRC 1,490 s of its 1,701 s.

3. Figures
==========

Every figure equals run 23 part j's. They are given below against release
3.0's run (run 22).

.. table::

   ================================  =====================  =====================
   Figure                            Release 3.0 (run 22)   Release 3.1 (run 24)
   ================================  =====================  =====================
   Partition setup, ``func``         +0.622 ns              +0.539 ns
   Partition setup, ``func160``      +0.183 ns              +0.016 ns
   Partition hold                    +0.053 ns              +0.074 ns
   Top setup, ``func``               +0.998 ns              +1.130 ns
   Top setup, ``func160``            +0.106 ns              +0.238 ns
   Top hold                          +0.156 ns              +0.157 ns
   Flat setup, ``func160``           +0.122 ns              +0.033 ns
   Flat hold, fast                   +0.092 ns              +0.087 ns
   Partition cell area               503,331 um2            506,564 um2
   Top cells, synthesized            11,676                 13,853
   Top cell area                     355,927 um2            409,031 um2
   Partition power, 140 / 160 MHz    24.23 / 27.66 mW       23.84 / 27.22 mW
   Top power, 140 / 160 MHz          100.32 / 114.51 mW     99.02 / 113.03 mW
   Flat drop, 140 MHz                0.61% / 0.60%          0.59% / 0.59%
   Partition coverage                97.96% / 96.61%        98.00% / 96.69%
   Top coverage                      98.06% / 96.56%        98.09% / 96.63%
   Mutants, partition                28 of 30, 15 of 20     28 of 30, 15 of 20
   Mutants, top                      28 of 30, 18 of 20     28 of 30, 18 of 20
   Spares, top                       2.12%, 120.5 um        2.14%, 120.1 um
   Spares, partition                 2.09%, 117.7 um        2.09%, 117.2 um
   ================================  =====================  =====================

The partition's worst ``func160`` path at the slow corner runs from
``u_ffe.pass_cycle[0]`` through the operand select into
``u_ffe.u_update_multiplier.low_product[21]`` (+0.0165 ns).

The mutants that survived the sign-off's draw:

::

    trx      3 (all)       trx_mbist.sv:212        u_mbist.data_value inverted
    trx     26 (all)       trx_mbist.sv:269        u_mbist.ren stuck at 0 in 'men_a & ren'
    trx     97 (control)   symbol_sequencer.sv:126 bit 1 of 'count + 8'd1' inverted
    trx    103 (control)   echo_canceller.sv:382   history_write_next stuck at 1
    trx    108 (control)   echo_canceller.sv:120   active stuck at 1 in 'sym_start | active'
    trx    109 (control)   trellis_decoder.sv:424  nibble_ready stuck at 1
    trx    110 (control)   tx_shaping_filter.sv:185 'run & ~start' stuck at 1
    top     13 (all)       jitter_buffer.sv:326    u_jb3.bist_b_wen_pin inverted
    top     22 (all)       sync_cell.sv:17         u_rst_ne.u_sync.stage1 never reset
    top    108 (control)   trx_mbist.sv:59         engine gate enable stuck at 1
    top    110 (control)   feedback_filter.sv:237  coef_a_men never reset

``tests/symbol_mode`` fails on mutant 97 (run 23). After the run, each
survivor was planted in a test of the project's, on the same RTL:

.. table::

   ===========  ===========================================  ==================================
   Mutant       Planted fault, test                          Result on the mutant
   ===========  ===========================================  ==================================
   trx 3        ``inverted-background``, ``tests/mbist``     fails (pattern errors at the pins)
   trx 26       ``port-a-capture-off``, ``tests/mbist``      fails (``mbist_fail`` stays clear)
   trx 103      ``history_write_every_cycle``,               fails (port B enable)
                ``tests/echo_ports``
   trx 108      ``stream_read_when_idle``,                   fails (port A enable)
                ``tests/echo_ports``
   trx 109      ``rx_bits_every_output_edge``,               fails (``rx_bits`` not held)
                ``tests/rtl_model``
   trx 110      none                                         argued equivalent
   top 13       ``jb3-port-b-write-inverted``,               fails (jb3 coupling case)
                ``tests/mbist``
   top 22       unreset first stage of ``u_rst_ne``,         fails with the clock held
                four-state reset check                       through reset
   top 108      ``engine-clock-on``, ``tests/mbist``         fails (gated clock edges)
   top 110      none                                         argued equivalent
   ===========  ===========================================  ==================================

The arguments for the two equivalent mutants are in the specification,
section 7.2.

4. Views and Integration Figures
================================

``make views``, ``make views-check`` and ``make integration-figures`` took
81 s together. The read-back's verdict:

::

    VIEWS PASS 162 port groups agree with sign-off within 2% of their clock period

``make integration-figures`` printed the tables of the integration notes,
which were taken into them. The top's ``clk_core`` arrival at its registers
is 3.498 ns at the slow corner (release 3.0: 3.192 ns), with a spread of
0.033 ns at the port registers.

The die, the partition's outline and every pin of both levels were compared
with a rebuild of release 3.0 (``make final-itacare THREADS=4`` on a clean
clone of ``af63831`` on the same machine): the DIEAREA lines and all 265
top pins and 120 partition pins of the routed DEFs are equal.

5. Landing Checks
=================

``.ci/run`` on a clean clone of ``0aed461`` with an empty HOME, run beside
the release run at a lower priority, exited 0 in 53 minutes: 237 passed,
9 expected failures and 4 runs marked long left out.

After the mutant tests were added, ``.ci/run`` on a clean clone of
``493a924`` with an empty HOME exited 0 in 43 minutes (241 passed, 9
expected failures, 4 left out), and ``make long-tests`` on the same commit
passed its 4 runs in 27 minutes.

6. Not Run
==========

- The synchronizer MTBF was not measured again on this top.
