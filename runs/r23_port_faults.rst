.. ----------------------------------------------------------------------------
.. r23_port_faults.rst    Port fault mends: layout trials and sign-off
.. ----------------------------------------------------------------------------

=====================================
Run 23: Port Fault Mends, New Layouts
=====================================

1. Runs
=======

Run 23 lays out both levels again after the mends of four faults found at
the ports of release 3.0 (section 2), and signs them off. The mends change
the RTL of both levels, so both are laid out anew from the RTL; no ECO was
made. Parts a to h are layout trials, each judged by ``signoff run ...
--only slack`` on its routed layout at eight threads or fewer; part i is
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone.
Release 3.0's partition was rebuilt on the same machine from commit
``26e0678`` as a reference: its slack check gave +0.183 ns (``func160``)
and +0.053 ns of hold, as in run 22.

2. Faults and Mends
===================

.. table::

   =====================================  ===============================================  =========================
   Fault, at the ports                    Mend                                             Test
   =====================================  ===============================================  =========================
   A payload with ``0xB1`` at a fixed     Each of the 16 candidates computes the CRC of    ``tests/frame_align``
   place held a regenerator at a false    its frame and confirms only with a good CRC; no
   frame position for good                candidate opens where one was judged; four bad
                                          CRCs in a row leave sync (specification 4.3)
   ``ted_valid`` followed a CONTROL       TED enable registered at the symbol start; the   ``tests/symbol_mode``,
   write in cycles 0 to 5 of the symbol   live ``accept`` is no longer read                group ``ted``
   FFE taps followed an ``adapt_ffe``     ``adapt`` and ``mu`` registered at the symbol    group ``ffe``
   or MU write tap by tap                 start behind a clock gate
   A short exit from data mode            An exit is held until the symbol in flight has   group ``decoder``
   restarted the decoder or not by the    completed, then restarts the decoder
   cycle in which it fell                 (specification 3.8)
   SYMBOL_CYCLES counted a delayed        The count of a delayed symbol starts from the    group
   symbol from its start                  cycle of capture (specification 3.11)            ``symbol_cycles``
   =====================================  ===============================================  =========================

Each test fails on the design before the mend and passes after it:

.. table::

   ==================  =========================================  ==============  ===============
   Test, group         Cases                                      Before          After
   ==================  =========================================  ==============  ===============
   ``ted``             five CONTROL patterns, request cycle 0     18 of 132       0
                       to 9, lock on a clean line                 wrong
   ``ffe``             CONTROL 0x05, 0x07, 0x01, ``mu_ffe`` 0     70 taps wrong   0
                       to 3, writes in cycles 0 to 20
   ``decoder``         exit to 0x01 or 0x02 and back, cycles      472 of 2,624    0
                       0 to 120, strobes 130 cycles apart         wrong
   ``symbol_cycles``   strobe intervals 60 to 130                 5 of 18 wrong   0
   ``frame_align``     0xB1nn payload from five frame phases,     false sync      true sync in
                       random payload, a wrong first CRC          kept (17 CRC    1.01 to 11.13
                                                                  errors, no      frames (99.88
                                                                  loss)           in the longest)
   ==================  =========================================  ==============  ===============

Every planted fault of the two tests fails its group: eight in the
partition's (the old lines among them) and three in the top's (the old
rule, and each half of the new rule alone). The five short alignment cases
and the old rule run in the landing checks; the two long hunts and the two
half rules run with ``make long-tests``.

3. Partition Trials
===================

The table gives each trial's flow figures (worst setup slack at the slow
corner after the clock tree and after global routing, with the flow's
estimates) and the sign-off slack check's worst setup in ``func160``.

.. table::

   =====  ================================================  ==========  ==========  ==========================
   Trial  Change                                            Tree        Global      Sign-off ``func160``
                                                                        route
   =====  ================================================  ==========  ==========  ==========================
   ref    Release 3.0, commit ``26e0678``                   +0.276      +0.310      +0.183
   a      Mended RTL, release 3.0's flow                    +0.013      -0.022      -0.200, 36 endpoints
   b      a, repair margin after the tree 0.25 ns           +0.023      -0.015      -0.108, 10 endpoints
   c      b, rebuffer chains removed and rebuilt            +0.026      -0.031      -0.007, 4 endpoints
   d      c, SRAM clocks one buffer higher                  +0.224      +0.209      +0.016, none
   e      b, a copy of ``err_prev`` for the FFE in the RTL  -0.014      -0.007      -0.094, 65 endpoints
   =====  ================================================  ==========  ==========  ==========================

Trial a's worst path runs from ``u_rx.err_prev[9]`` through six
``sg13g2_buf_1`` rebuffer cells (2.25 ns) into the FFE update multiplier's
first stage. The chain comes from the repair at placement, and no later
repair resized it. The repair after the tree stopped at +0.013 ns on its
estimate, held there by the FBF coefficient SRAM's reads into the BIST's
row registers, whose clock arrived 0.22 ns before the SRAM's:

::

    u_rx.err_prev[9]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)     2.3133
    rebuffer1822/X (sg13g2_buf_1)                       2.6964
    rebuffer1823/X (sg13g2_buf_1)                       3.0898
    rebuffer1826/X (sg13g2_buf_1)                       3.5760
    rebuffer4792/X (sg13g2_buf_1)                       3.9928
    rebuffer4394/Y (sg13g2_inv_1)                       4.2857
    rebuffer1824/X (sg13g2_buf_1)                       4.5622
    ...
    u_ffe.u_update_multiplier.high_product[23]/D        7.4849
    slack (VIOLATED)                                   -0.2002

A trial with a larger power recovery margin (0.80 ns) beside trial b gave
the same flow figures as b to the last digit and was not signed off.
Trial c removed 1,261 chained rebuffer cells after the tree and let the
design repair build the fanout trees again; the error register's paths then
passed, and four SRAM reads were left:

::

    u_fbf.u_coef_ram.u_macro/A_CLK                      1.6870
    u_fbf.u_coef_ram.u_macro/A_DOUT[11]                 7.2643
    u_mbist.fbf_coef_a_row[11]$_DFF_PN0_/CLK            7.7124 (1.4624 after the edge)
    slack (VIOLATED)                                   -0.0069

Trial d takes each SRAM's clock from the buffer above the leaf that it is
hung beside, so the SRAM is clocked about one buffer earlier; its read path
binds the period and its inputs have time to spare. Trial d passed the
slack check in every mode: ``func`` setup +0.539 ns, ``func160`` +0.016 ns,
hold +0.074 ns. Trial e, a register copy of ``err_prev`` for the FFE alone,
was worse and was not kept.

4. Top Trials
=============

.. table::

   =====  ==============================================  ============================  ================================
   Trial  Change                                          Sign-off setup (``func160``)  Sign-off hold
   =====  ==============================================  ============================  ================================
   f      Mended RTL, release 3.0's flow, on trial a's    +0.116                        -0.207 in shift and capture,
          partition                                                                     32 endpoints
   g      f, two delay cells ahead of each                +0.021 (jitter buffer SRAM    +0.103
          ``host_rdata`` register                         read)
   h      g, SRAM clocks one buffer higher, on trial d's  +0.238                        +0.157
          partition
   =====  ==============================================  ============================  ================================

Trial f failed hold from ``u_host.core_rdata`` into ``u_host.host_rdata``
in both scan modes. The test-mode core tree came out deeper than release
3.0's (3.11 against 2.83 ns at the fast corner), the balance took nine
delay cells on the host select against seven, and the repair after global
routing added 382 hold buffers and then took them back for the setup that
they cost (at the global route, the fast corner's hold was -0.288 ns
against +0.010 ns in release 3.0). Two fixed delay cells on each
``host_rdata`` data input give about 0.5 ns at the fast corner; the
crossing from the core keeps 2.77 ns of its 7.0 ns bound. The frame
regenerators' CRCs add about 560 cells each, so the top's cell area after
global routing is 408,944 um2 against 355,840 um2 in release 3.0.

5. Sign-off Run
===============

Part i, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone
of commit ``2853f6d``, rebuilt both layouts byte for byte equal to trials d
and h (routed DEFs compared by checksum). The partition's sign-off failed
one check:

::

    ERROR faults       7 of 8 items passed, 272 s
            error ted_valid_without_lock: patch exited with 1: 1 out of 1 hunk FAILED
    SIGNOFF FAIL trx (not signed off): 29 passed; failed: faults

The planted patch named the old TED usable line. It was planted again on
the new line (``d12ed5d``), and every other planted patch of both levels was
seen to apply. The run was stopped before the top's verdict. On part i's
build, ``signoff run signoff/itacare.toml --only`` with every check but the
bench, coverage, mutants, levels and record then passed every check it ran
but goals, which found no bench figures in a run without the bench (DRC 3
of 3, faults 9 of 9).

Part j, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone
of commit ``d12ed5d`` with an empty build and an empty HOME, started at
19:59 UTC. Its routed DEFs are again those of trials d and h. The summary's
lines:

::

    SIGNOFF PASS trx: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS itacare: 31 passed; not applicable: frozen, rebuilt, record
    FLAT capture  fast  setup_wns   19.182 setup_tns     0.000 hold_wns    0.079 hold_tns     0.000
    FLAT capture  slow  setup_wns   18.536 setup_tns     0.000 hold_wns    0.224 hold_tns     0.000
    FLAT func160  fast  setup_wns    1.891 setup_tns     0.000 hold_wns    0.087 hold_tns     0.000
    FLAT func160  slow  setup_wns    0.033 setup_tns     0.000 hold_wns    0.224 hold_tns     0.000
    FLAT func     fast  setup_wns    2.783 setup_tns     0.000 hold_wns    0.087 hold_tns     0.000
    FLAT func     slow  setup_wns    0.925 setup_tns     0.000 hold_wns    0.224 hold_tns     0.000
    FLAT shift    fast  setup_wns   19.182 setup_tns     0.000 hold_wns    0.079 hold_tns     0.000
    FLAT shift    slow  setup_wns   18.536 setup_tns     0.000 hold_wns    0.224 hold_tns     0.000
    FLATDROP PASS VDD 0.59% VSS 0.59% (limit 2.00%)
    FLATDROP160 PASS VDD 0.67% VSS 0.68% (limit 2.00%)
    POWER func     trx   23.84 mW  itacare   99.02 mW  partitions counted at 23.84 mW each
    POWER func160  trx   27.22 mW  itacare  113.03 mW  partitions counted at 27.22 mW each
    21:13:22 steps ended

Every step passed. The summary reached its end 74 minutes after the start;
the two sign-off runs took eight cores and the other steps four threads.
The partition's sign-off took 2,241 s (mutants 2,012 s of it) and the
top's 2,110 s. The record check wrote 15 figures for the partition and 16
for the top to ``runs/signoff.csv``.

::

    PASS  setup          19:59:04      3 s  exit 0
    PASS  partition      19:59:07    103 s  exit 0
    PASS  trx-signoff    20:00:50   2241 s  exit 0
    PASS  trx-spares     20:00:50      2 s  exit 0
    PASS  trx-scan       20:00:50     35 s  exit 0
    PASS  trx-reset      20:00:50      0 s  exit 0
    PASS  top-layout     20:00:50    120 s  exit 0
    PASS  top-spares     20:02:50      3 s  exit 0
    PASS  top-scan       20:02:50     22 s  exit 0
    PASS  top-reset      20:02:50      1 s  exit 0
    PASS  top-floorplan  20:02:50      6 s  exit 0
    PASS  top-taps       20:02:50      0 s  exit 0
    PASS  top-unreset    20:02:50      0 s  exit 0
    PASS  flat-timing    20:02:50     32 s  exit 0
    PASS  top-signoff    20:38:11   2110 s  exit 0
    PASS  top-power      20:38:11    149 s  exit 0
    PASS  flat-drop      20:40:40     10 s  exit 0
    PASS  trx-power160   20:00:50    550 s  exit 0
    PASS  top-power160   20:10:00    148 s  exit 0
    PASS  flat-drop160   20:12:28      9 s  exit 0

Coverage and mutants of part j: partition 98.00% of lines and 96.69% of
branches, 28 of 30 mutants and 15 of 20 in control; top 98.09% and 96.63%,
28 of 30 and 18 of 20. The survivors are in logic that the mends left
unchanged but one: the partition's control mutant 97, bit 1 of the
SYMBOL_CYCLES count's increment inverted (``symbol_sequencer.sv`` line
126), which the locked testbench judges only against the 96-cycle bound.
It is now a planted fault of ``tests/symbol_mode``, whose ``symbol_cycles``
group fails on it (1 of 18 checks).

``make views`` (15 s) and ``make views-check`` ran on part j's build:

::

    VIEWS PASS 162 port groups agree with sign-off within 2% of their clock period

6. Figures Before and After
===========================

.. table::

   ================================  =====================  =====================
   Figure                            Release 3.0 (run 22)   Head (run 23, part j)
   ================================  =====================  =====================
   Partition setup, ``func``         +0.622 ns              +0.539 ns
   Partition setup, ``func160``      +0.183 ns              +0.016 ns
   Partition hold                    +0.053 ns              +0.074 ns
   Top setup, ``func``               +0.998 ns              +1.130 ns
   Top setup, ``func160``            +0.106 ns              +0.238 ns
   Top hold                          +0.156 ns              +0.157 ns
   Flat setup, ``func160``           +0.122 ns              +0.033 ns
   Flat hold, fast                   +0.092 ns              +0.087 ns
   Partition cells, synthesized      21,465                 21,503
   Partition cell area               503,331 um2            506,564 um2
   Top cells, synthesized            11,676                 13,853
   Top cell area                     355,927 um2            409,031 um2
   Partition power, 140 MHz          24.23 mW               23.84 mW
   Top power, 140 MHz                100.32 mW              99.02 mW
   Partition power, 160 MHz          27.66 mW               27.22 mW
   Top power, 160 MHz                114.51 mW              113.03 mW
   Flat drop, 140 MHz                0.61% / 0.60%          0.59% / 0.59%
   Flat drop, 160 MHz                0.69% / 0.68%          0.67% / 0.68%
   Partition coverage                97.96% / 96.61%        98.00% / 96.69%
   Top coverage                      98.06% / 96.56%        98.09% / 96.63%
   Symbol cycles, loop delay, rate   95, 16, 5,696 kb/s     95, 16, 5,696 kb/s
   ================================  =====================  =====================

7. Landing Checks
=================

``.ci/run`` on a clean clone of ``561c6e7`` with an empty HOME exited 0 in
50 minutes: lock, design, bench, mutants and coverage at both levels
(partition coverage 3 of 3, top 3 of 3), the partition placed, equivalence,
the top synthesized, the early sign-off and floorplan checks, and the model
tests (236 passed, 9 expected failures, 4 runs marked long left to ``make
long-tests``). Coverage joined the landing checks in this run's commits; no
landing check had measured it before. ``make long-tests`` passed its four
runs in 30 minutes on ``ea61775``'s RTL.

8. Not Run
==========

- No run under ``--release``.
- The integration notes' figures were not made again on the head's build.
- Trials b and c were not rebuilt for their areas, which their rows leave
  out.
