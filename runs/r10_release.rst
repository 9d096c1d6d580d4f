.. ----------------------------------------------------------------------------
.. r10_release.rst    Release runs from clean checkouts
.. ----------------------------------------------------------------------------

==============================
Run 10: Release Runs
==============================

The release runs are ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on
clean clones of the repository, each with an empty build folder, so that
both levels are rebuilt from the committed sources before the sign-off
command judges them under its release bars, which allow nothing pending.
``runs/signoff.csv`` holds the figures of run 09, and the record check
compares the release figures with them.

1. First release run, commit 53092ab
=====================================

The run took 68 minutes. Both levels' routed DEFs are byte for byte those
of run 09, so the figures of run 09 hold for the released layouts.

.. code-block:: text

   SIGNOFF PASS trx: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS itacare: 32 passed; not applicable: frozen, rebuilt
   PASS  faults       8 of 8 items passed      (partition)
   PASS  faults       9 of 9 items passed      (top)
   PASS  record       17 of 17 items passed    (partition)
   PASS  record       18 of 18 items passed    (top)

Every project check passed except one:

.. code-block:: text

   PASS  python3 scripts/spare_distance.py ...        (both levels)
   PASS  python3 scripts/scan_flush.py ...            (both levels)
   PASS  python3 tools/reset_x_check.py ...           (both levels)
   PASS  python3 scripts/check_floorplan.py ...
   PASS  python3 scripts/supply_sources.py ...
   FAIL  python3 scripts/check_no_reset.py build/flow/itacare/.../6_final.v 'u_host.cmd_*' ...
   PASS  make flat-timing
   PASS  make flat-drop

   FAIL  no_reset: no register matches 'u_host.cmd_*' 'u_host.we_in*' 'u_host.addr_in*' 'u_host.wdata_in*'

``make signoff`` splits each check's line into words without removing
quotes, so the patterns reached the script with their quotes. The patterns
now go unquoted (commit ``5266a89``). Run by hand on the same build, the
check passes:

.. code-block:: text

   PASS  no_reset: 78 registers, every reset pin tied inactive

A first attempt at commit ``7e04c06`` had failed the partition's faults
check: the C1 fault expected the merged bench run ``traffic``, which only
the top's run list holds. It now expects ``pair_retrain`` (commit
``120162f``).

2. Faults
=========

Each planted fault turned a passing item into a failing one:

.. table::

   ==============================  =========  =========================================================
   Fault                           Level      Caught by
   ==============================  =========  =========================================================
   ``echo_pass_after_slicer``      partition  bench ``min_interval`` (R1)
   ``coef_high_reread``            partition  bench ``coef_access`` (R3)
   ``bist_without_stop``           partition  bench ``bist``, SRAM wrapper assertion (R4)
   ``ted_valid_without_lock``      partition  bench ``pair_retrain`` (C1)
   ``no_clear_after_reset``        partition  bench ``core_reset`` (R6)
   ``spare_group_moved``           partition  spare-distance check
   ``scan_chain_cut``              partition  scan flush
   ``mbist_done_reset_lost``       partition  four-state reset check
   ``stale_ack_after_host_reset``  top        bench ``traffic`` (R2)
   ``withdrawn_ack_passed``        top        bench ``host_withdraw`` (C2)
   ``loop_error_in_phase_lsbs``    top        bench ``loop_steps`` (R13)
   ``host_command_reset``          top        ``make no-reset-check`` (C3)
   ``cell_in_keepout``             top        floorplan check
   ``partition_spef_cut``          top        ``make flat-timing`` (run error)
   ``flat_timing_period_cut``      top        ``make flat-timing`` (negative slack)
   ``supply_tap_moved``            top        supply-source check
   ``flat_drop_tap_removed``       top        flat drop, on its own small grid
   ==============================  =========  =========================================================

3. Hand-off views
=================

``make views`` and ``make views-check`` on the build of the first release
run wrote 20 views (GDS, abstract, netlist, three Liberty models, the flow's
SPEF and the sign-off SPEF of each corner, nine self-contained SDC files
and the pin list), read each back in a fresh session and compared 123 port
groups with the top's sign-off run:

.. code-block:: text

   VIEWS PASS 123 port groups agree with sign-off within 2% of their clock period

The abstract's pins equal the pin list in every session. A few rows, in ns
(model is the Liberty model in a wrapper, netlist the routed netlist with
the corner's sign-off parasitics):

.. code-block:: text

   mode     corner check group         model  netlist  signoff  limit  result
   func     slow   setup afe_in        1.387    1.369    1.394  0.143  ok
   func     slow   setup afe_out       2.859    2.877    2.851  0.143  ok
   func     slow   setup phase_out     2.187    2.202    2.176  0.143  ok
   func     slow   setup reset_in          -    5.170    5.170  0.143  ok
   func     fast   hold  afe_in        0.557    0.572    0.544  0.143  ok

Before the views took each corner's sign-off parasitics, the netlist read
with the flow's own extraction gave the reset inputs 5.313 ns against
5.170 ns at the slow corner, just over the limit; the timing models then
also used that extraction. The models cover the functional mode, so the
scan modes are compared on the netlist alone. On the views of run 07's
layouts the check failed as it should on a pin list with one pin removed,
on an SDC with an AFE delay changed by 0.3 ns and on an SDC with a misspelt
command.

4. Worst paths and figures
==========================

The worst paths of both levels (``make worst-paths``) are line for line
those of run 09, where they are listed; the partition's worst path is in
its datapath, from ``u_echo.first_word`` into the echo product's
multiplier (+0.463 ns at the slow corner). The figures of both levels equal
those of run 09, apart from the top's control mutants, which the merged
bench raised from 16 to 18 of 20. The testbench's runs took 92 s at the
partition and 77 s at the top on the loaded machine.

5. Second release run, commit 5266a89
=====================================

The second run, on a fresh clone with the check's patterns unquoted, took
78 minutes on a machine shared with a landing-check run. It rebuilt both
levels again and passed everything:

.. code-block:: text

   SIGNOFF PASS trx: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS itacare: 32 passed; not applicable: frozen, rebuilt
   PASS  spare_distance, scan_flush, reset_x_check (both levels)
   PASS  check_floorplan, supply_sources, check_no_reset
   PASS  make flat-timing
   PASS  make flat-drop

Its build holds the same layouts once more, so the views and figures above
stand for it. Release 1.0 is this commit.

6. Not checked
==============

The flat drop takes the SRAMs at their pins. The views are built after
``make signoff``, which they need for each corner's parasitics, and were
read back on the first release run's build.
