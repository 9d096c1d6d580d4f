.. ----------------------------------------------------------------------------
.. r20_paths_160.rst    Failing endpoints at 6.25 ns by cause
.. ----------------------------------------------------------------------------

============================================
Run 20: Failing Endpoints at 6.25 ns
============================================

1. Runs
=======

Run 20 times both levels at the 160 MHz grade's 6.25 ns, first on release
2.0.1's layouts and then on release 3.0's, and groups every failing setup
endpoint at the slow corner by its cause. Release 2.0.1 was rebuilt from
its own commit ``8d14c53`` (``make views-trx TRX_VIEW_SOURCE=6_final
THREADS=4``, then ``make final-itacare TRX_VIEW_SOURCE=6_final
THREADS=4``). Release 3.0's layouts are those of run 21, built from commit
``b081f3b``. Each level was timed by ``make endpoints`` of commit
``47b4162`` with ``ENDPOINT_PERIOD`` at its default of 6.250 ns and the
functional constraints, once on the placed DEF with the placement's
estimate and once on the routed DEF with the flow's extracted parasitics
(``ENDPOINT_SPEF``). The top was timed with the partition's timing views
of the same build.

.. table::

   ================  =======  ==========  =========  ==========
   Layouts           Level    Stage       Endpoints  Worst (ns)
   ================  =======  ==========  =========  ==========
   Release 2.0.1     trx      Placement   26         -0.037
   Release 2.0.1     trx      Routed      253        -0.496
   Release 2.0.1     itacare  Placement   0          +0.127
   Release 2.0.1     itacare  Routed      10         -0.201
   Release 3.0       trx      Placement   0          +0.167
   Release 3.0       trx      Routed      0          +0.182
   Release 3.0       itacare  Placement   0          +0.192
   Release 3.0       itacare  Routed      0          +0.124
   ================  =======  ==========  =========  ==========

The groups of release 2.0.1's routed partition, as ``groups.txt`` gave them:

::

    cause            endpoints    worst  example endpoint
    SRAM read              115   -0.232  u_mbist.fbf_coef_b_row[17]$_DFF_PN0_/D
    SRAM input               0        -  -
    multiplier              92   -0.496  u_echo.u_update_product.high_product[18]$_DFF_P_/D
    timing loop              0        -  -
    crossing                 0        -  -
    partition port           0        -  -
    control fanout          46   -0.194  u_dec.new_metric[15][3]$_DFF_PN0_/D
    total                  253

and of its routed top:

::

    SRAM read                9   -0.201  u_jb3.a_dout_q[0]$_DFF_PN0_/D
    timing loop              1   -0.065  u_loop.phase[23]$_DFF_PN0_/D
    total                   10

At placement the partition's 26 were 25 SRAM reads (worst -0.037 ns at
``u_echo.coef_rdata[30]``) and one multiplier (-0.023 ns at
``u_fbf.sum[31]``).

2. Cause
========

Release 2.0.1 was laid out at 7.142 ns. At placement its logic was within
0.04 ns of 6.25 ns, so the depth of the paths fits the shorter period. The
loss after placement comes from the flow's own steps, which aimed at
7.142 ns. The recovery step resized cells down on every path with more
than 0.55 ns of slack at 7.142 ns until it kept about that much, which is
-0.34 ns at 6.25 ns, and the repair
after the clock tree and after routing stopped at the same period. The
worst routed path, ``u_rx.err_prev[8]`` into the echo update product,
starts on a register with a fanout of eight, runs through a rebuffering
and a fanout buffer and the multiplier's partial products, and ends at
-0.496 ns. The SRAM reads lose the clock skew between the
macro and its read-data register, and the decoder's metric registers their
fanout.

3. Measures
===========

The table gives each measure of the specification, section 11.4, with the
gain estimated from these figures and the outcome. Release 3.0 is laid out
with the repair and recovery at 6.25 ns (measure 5) and the top's budgets
set again (measure 4). No failing endpoint was left at either level, at
placement or after routing, so measures 1 to 3 were not made.

.. table::

   ==  ===============================  ================================  ===========================
   #   Measure                          Estimated gain                    Outcome
   ==  ===============================  ================================  ===========================
   1   RTL restructuring inside the     0.2 to 0.4 ns on the multiplier   Not made
       cycle                            group
   2   SRAM stages and useful skew      0.1 to 0.25 ns on SRAM reads      Not made
   3   Clock trees from the 160 MHz     Up to 0.1 ns                      Not made
       paths
   4   The top's budgets for 6.25 ns    Timing loop and partition ports   Made; no top endpoint
                                        within the period                 fails
   5   Repair and recovery at 6.25 ns   Up to 0.89 ns where recovery      Made; worst +0.182 ns
                                        had resized, at least the         (partition) and +0.124 ns
                                        0.34 ns that it gave away         (top), routed
   ==  ===============================  ================================  ===========================

4. Not Run
==========

The endpoints were timed with the flow's extraction, not the sign-off
command's. Measures 1 to 3 were neither built nor timed, so their gains
remain estimates.
