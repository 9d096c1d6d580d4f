.. ----------------------------------------------------------------------------
.. r09_whole_runs.rst    Whole sign-off runs on the 52% layouts
.. ----------------------------------------------------------------------------

==========================================
Run 09: Whole Sign-Off Runs at 52% Outline
==========================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a checkout of commit
``5241823`` rebuilt both levels at the 52% outline with the timing loop of
review finding R13 (run 08 has the layout fixes), ran the sign-off command
at both levels and the project's own checks, and wrote the figures that
``runs/signoff.csv`` now holds. The testbench then still had its earlier
run list; run 10 repeats everything with the merged bench.

.. code-block:: text

   SIGNOFF PASS trx: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF FAIL itacare (not signed off): 30 passed; failed: faults; not applicable: frozen, rebuilt, record
   ERROR faults       7 of 8 items passed, 202 s
           error flat_timing_period_cut: the command prints 'FLAT FAIL negative slack' without the fault too

Make echoed the slack test's own command line, which holds the failure
message, so the fault's clean run matched it. The test now runs silently
(commit ``69fae3d``). Every other check of both levels passed, with DRC and
LVS clean and the outline goals met, and every project check passed:

.. code-block:: text

   PASS  spare_distance: every cell within 150 um of a spare, spare area 2.09%   (partition, 116.7 um worst)
   PASS  spare_distance: every cell within 150 um of a spare, spare area 2.11%   (top, 124.7 um worst)
   PASS  scan_flush trx: 5 chains shift the pattern after exactly their length
   PASS  scan_flush itacare: 4 chains shift the pattern after exactly their length
   PASS  reset_x trx netlist: 8 signals known after reset
   PASS  reset_x itacare netlist: 32 signals known after reset
   PASS  check_floorplan (pins, macros, layers, keep-out, 4 chains of 693, 693, 693, 691)
   PASS  supply_sources: 12 taps equal the sources of signoff/itacare.toml
   PASS  make flat-timing
   FLATDROP PASS VDD 0.74% VSS 0.79% (limit 2.00%)

1. Figures
==========

The table gives the sign-off command's figures of both levels and the
project's checks. Slack is the worst over every mode and corner.

.. table::

   ==========================  ===================  ===================
   Figure                      Partition            Top
   ==========================  ===================  ===================
   Die                         1,663.68 x 888.30    3,426.72 x 2,284.38
   Die area, um2 (goal)        1,477,847 (1.48 M)   7,827,931 (7.86 M)
   Cell area, um2              504,821              344,819
   Utilization                 52.3% (core)         44.2% NE, 33.4% SW
   Setup slack                 +0.463 ns            +1.071 ns
   Hold slack                  +0.061 ns            +0.065 ns
   Power, workload             30.43 mW             131.03 mW
   Static drop, own level      0.065%               0.593%
   Coverage, lines/branches    97.9% / 97.4%        98.2% / 97.6%
   Mutants, all/control        29 of 30 / 16 of 20  26 of 30 / 16 of 20
   ==========================  ===================  ===================

The top's utilization is that of its two regions' rows, fill and decap left
out, from the floorplan check. Timing across both levels (``make
flat-timing``) gave functional setup +0.508 ns at the slow corner and hold
+0.093 ns at the fast corner, and shift and capture hold +0.093 ns.

2. Flat drop
============

``make flat-drop`` merged the routed top with the routed partition in its
four places (429,715 cells, 358,232 of them in the partitions), gave every
cell its workload power from the two levels' power files and fed each rail
from the top's six taps:

.. table::

   ================  ==========  ==========  ==========================================
   Power             VDD         VSS         Worst place
   ================  ==========  ==========  ==========================================
   1.25 x 131.03 mW  0.74%       0.79%       (2,650.3, 1,589.8) and (2,903.3, 1,592.7) um,
                                             both in ``u_trx_c0``
   1.0 x             0.59%       0.63%       the same
   ================  ==========  ==========  ==========================================

Against the limit of 2% at 1.25 times the power, the flat figure keeps
1.21 points in hand. At the workload's power the two levels' own figures
add to 0.59% + 0.07% = 0.66%, which is above the flat 0.63%, so the
levels' figures do not understate the drop, and the split of 1.1% to the
top and 0.5% to the partition stays. The SRAMs draw their Liberty power at
their pins, since their own grids are not in the analysis.

3. Worst paths
==============

The three worst setup and hold paths of each level, mode and corner, from
the sign-off reports (``make worst-paths``). Slack is in ns.

.. code-block:: text

   trx      func     fast_1p32V_m40C  setup     2.260  rst_core_n -> u_ffe.u_accumulate_gate.u_cell
   trx      func     fast_1p32V_m40C  setup     2.306  rst_core_n -> u_mbist.echo_coef_b_row[3]$_DFF_PN0_
   trx      func     fast_1p32V_m40C  setup     2.306  rst_core_n -> u_mbist.echo_coef_b_row[0]$_DFF_PN0_
   trx      func     fast_1p32V_m40C  hold      0.061  u_fbf.coef_b_din[13]$_DFFE_PN0P_ -> u_fbf.u_coef_ram.u_macro
   trx      func     fast_1p32V_m40C  hold      0.073  reg_we -> u_regs.request_we$_DFF_PN0_
   trx      func     fast_1p32V_m40C  hold      0.073  reg_wdata[8] -> u_regs.request_wdata[8]$_DFF_PN0_
   trx      func     slow_1p08V_125C  setup     0.463  u_echo.first_word$_DFF_PN0_ -> u_echo.u_echo_product.high_product[21]$_DFF_P_
   trx      func     slow_1p08V_125C  setup     0.515  u_echo.first_word$_DFF_PN0_ -> u_echo.u_echo_product.high_product[22]$_DFF_P_
   trx      func     slow_1p08V_125C  setup     0.516  u_echo.first_word$_DFF_PN0_ -> u_echo.u_echo_product.high_product[19]$_DFF_P_
   trx      func     slow_1p08V_125C  hold      0.189  u_fbf.coef_b_din[13]$_DFFE_PN0P_ -> u_fbf.u_coef_ram.u_macro
   trx      func     slow_1p08V_125C  hold      0.208  u_fbf.coef_b_din[14]$_DFFE_PN0P_ -> u_fbf.u_coef_ram.u_macro
   trx      func     slow_1p08V_125C  hold      0.209  u_echo.coef_b_din[9]$_DFFE_PN0P_ -> u_echo.u_coef_ram.u_macro
   trx      func     typ_1p20V_25C    setup     1.659  rst_core_n -> u_ffe.u_accumulate_gate.u_cell
   trx      func     typ_1p20V_25C    setup     1.715  rst_core_n -> u_mbist.echo_coef_b_row[0]$_DFF_PN0_
   trx      func     typ_1p20V_25C    setup     1.715  rst_core_n -> u_mbist.echo_coef_b_row[3]$_DFF_PN0_
   trx      func     typ_1p20V_25C    hold      0.135  u_echo.hist_b_addr[5]$_DFFE_PN0P_ -> u_echo.u_hist_ram.u_macro
   trx      func     typ_1p20V_25C    hold      0.138  u_fbf.coef_a_addr[1]$_DFFE_PN0P_ -> u_fbf.u_coef_ram.u_macro
   trx      func     typ_1p20V_25C    hold      0.153  u_echo.hist_b_addr[2]$_DFFE_PN0P_ -> u_echo.u_hist_ram.u_macro
   trx      shift    fast_1p32V_m40C  setup    26.618  rst_core_n -> u_ffe.u_accumulate_gate.u_cell
   trx      shift    fast_1p32V_m40C  setup    26.664  rst_core_n -> u_mbist.echo_coef_b_row[3]$_DFF_PN0_
   trx      shift    fast_1p32V_m40C  setup    26.664  rst_core_n -> u_mbist.echo_coef_b_row[0]$_DFF_PN0_
   trx      shift    fast_1p32V_m40C  hold      0.061  u_fbf.coef_b_din[13]$_DFFE_PN0P_ -> u_fbf.u_coef_ram.u_macro
   trx      shift    fast_1p32V_m40C  hold      0.073  reg_we -> u_regs.request_we$_DFF_PN0_
   trx      shift    fast_1p32V_m40C  hold      0.073  reg_wdata[8] -> u_regs.request_wdata[8]$_DFF_PN0_
   trx      shift    slow_1p08V_125C  setup    24.968  rst_core_n -> u_ffe.u_accumulate_gate.u_cell
   trx      shift    slow_1p08V_125C  setup    25.025  rst_core_n -> u_ffe.g_coef[8].u_coef_gate.u_cell
   trx      shift    slow_1p08V_125C  setup    25.034  rst_core_n -> u_mbist.echo_coef_b_row[3]$_DFF_PN0_
   trx      shift    slow_1p08V_125C  hold      0.189  u_fbf.coef_b_din[13]$_DFFE_PN0P_ -> u_fbf.u_coef_ram.u_macro
   trx      shift    slow_1p08V_125C  hold      0.208  u_fbf.coef_b_din[14]$_DFFE_PN0P_ -> u_fbf.u_coef_ram.u_macro
   trx      shift    slow_1p08V_125C  hold      0.209  u_echo.coef_b_din[9]$_DFFE_PN0P_ -> u_echo.u_coef_ram.u_macro
   trx      shift    typ_1p20V_25C    setup    26.017  rst_core_n -> u_ffe.u_accumulate_gate.u_cell
   trx      shift    typ_1p20V_25C    setup    26.073  rst_core_n -> u_mbist.echo_coef_b_row[0]$_DFF_PN0_
   trx      shift    typ_1p20V_25C    setup    26.073  rst_core_n -> u_mbist.echo_coef_b_row[3]$_DFF_PN0_
   trx      shift    typ_1p20V_25C    hold      0.135  u_echo.hist_b_addr[5]$_DFFE_PN0P_ -> u_echo.u_hist_ram.u_macro
   trx      shift    typ_1p20V_25C    hold      0.138  u_fbf.coef_a_addr[1]$_DFFE_PN0P_ -> u_fbf.u_coef_ram.u_macro
   trx      shift    typ_1p20V_25C    hold      0.153  u_echo.hist_b_addr[2]$_DFFE_PN0P_ -> u_echo.u_hist_ram.u_macro
   itacare  capture  fast_1p32V_m40C  setup    19.461  u_loop.valid_n1$_DFF_PN0_ -> scan_lockup_3_0
   itacare  capture  fast_1p32V_m40C  setup    19.483  scan_lockup_3_0 -> u_host.addr_in[4]$_DFF_P_
   itacare  capture  fast_1p32V_m40C  setup    28.276  u_host.host_rdata[2]$_DFF_P_ -> host_rdata[2]
   itacare  capture  fast_1p32V_m40C  hold      0.065  host_wdata[10] -> u_host.wdata_in[10]$_DFF_P_
   itacare  capture  fast_1p32V_m40C  hold      0.066  host_addr[6] -> u_host.addr_in[6]$_DFF_P_
   itacare  capture  fast_1p32V_m40C  hold      0.068  host_addr[11] -> u_host.addr_in[11]$_DFF_P_
   itacare  capture  slow_1p08V_125C  setup    18.893  u_loop.valid_n1$_DFF_PN0_ -> scan_lockup_3_0
   itacare  capture  slow_1p08V_125C  setup    19.214  scan_lockup_3_0 -> u_host.addr_in[4]$_DFF_P_
   itacare  capture  slow_1p08V_125C  setup    25.961  u_host.host_rdata[2]$_DFF_P_ -> host_rdata[2]
   itacare  capture  slow_1p08V_125C  hold      0.152  host_wdata[10] -> u_host.wdata_in[10]$_DFF_P_
   itacare  capture  slow_1p08V_125C  hold      0.156  host_addr[6] -> u_host.addr_in[6]$_DFF_P_
   itacare  capture  slow_1p08V_125C  hold      0.156  host_addr[11] -> u_host.addr_in[11]$_DFF_P_
   itacare  capture  typ_1p20V_25C    setup    19.244  u_loop.valid_n1$_DFF_PN0_ -> scan_lockup_3_0
   itacare  capture  typ_1p20V_25C    setup    19.362  scan_lockup_3_0 -> u_host.addr_in[4]$_DFF_P_
   itacare  capture  typ_1p20V_25C    setup    27.497  u_host.host_rdata[2]$_DFF_P_ -> host_rdata[2]
   itacare  capture  typ_1p20V_25C    hold      0.124  host_wdata[10] -> u_host.wdata_in[10]$_DFF_P_
   itacare  capture  typ_1p20V_25C    hold      0.126  host_addr[6] -> u_host.addr_in[6]$_DFF_P_
   itacare  capture  typ_1p20V_25C    hold      0.127  host_addr[11] -> u_host.addr_in[11]$_DFF_P_
   itacare  func     fast_1p32V_m40C  setup     2.916  afe_n0_tx_req -> u_trx_n0
   itacare  func     fast_1p32V_m40C  setup     2.938  afe_c0_tx_req -> u_trx_c0
   itacare  func     fast_1p32V_m40C  setup     2.948  afe_n1_tx_req -> u_trx_n1
   itacare  func     fast_1p32V_m40C  hold      0.196  u_jb2.b_din[0]$_DFF_PN0_ -> u_jb2.u_ram.u_macro
   itacare  func     fast_1p32V_m40C  hold      0.196  u_host.u_sync_req.stage1$_DFF_PN0_ -> u_mbist.mismatch[3]$_DFF_PN0_
   itacare  func     fast_1p32V_m40C  hold      0.200  u_jb2.b_din[8]$_DFF_PN0_ -> u_jb2.u_ram.u_macro
   itacare  func     slow_1p08V_125C  setup     1.071  u_jb2.u_ram.u_macro -> u_jb2.a_dout_q[1]$_DFF_PN0_
   itacare  func     slow_1p08V_125C  setup     1.072  u_jb3.u_ram.u_macro -> u_jb3.a_dout_q[2]$_DFF_PN0_
   itacare  func     slow_1p08V_125C  setup     1.079  u_jb3.u_ram.u_macro -> u_jb3.a_dout_q[4]$_DFF_PN0_
   itacare  func     slow_1p08V_125C  hold      0.535  u_jb2.b_din[0]$_DFF_PN0_ -> u_jb2.u_ram.u_macro
   itacare  func     slow_1p08V_125C  hold      0.544  afe_c1_rx_data[1] -> u_trx_c1
   itacare  func     slow_1p08V_125C  hold      0.546  afe_c1_rx_data[5] -> u_trx_c1
   itacare  func     typ_1p20V_25C    setup     2.350  afe_n0_tx_req -> u_trx_n0
   itacare  func     typ_1p20V_25C    setup     2.376  afe_c0_tx_req -> u_trx_c0
   itacare  func     typ_1p20V_25C    setup     2.405  afe_n1_tx_req -> u_trx_n1
   itacare  func     typ_1p20V_25C    hold      0.339  u_trx_c0 -> u_bus_ne.bus_rdata[4]$_DFF_PN0_
   itacare  func     typ_1p20V_25C    hold      0.340  u_host.u_sync_req.stage1$_DFF_PN0_ -> u_mbist.mismatch[3]$_DFF_PN0_
   itacare  func     typ_1p20V_25C    hold      0.344  u_trx_n1 -> u_regs.bus_rdata[0]$_DFF_PN0_
   itacare  shift    fast_1p32V_m40C  setup    19.461  u_loop.valid_n1$_DFF_PN0_ -> scan_lockup_3_0
   itacare  shift    fast_1p32V_m40C  setup    19.483  scan_lockup_3_0 -> u_host.addr_in[4]$_DFF_P_
   itacare  shift    fast_1p32V_m40C  setup    28.276  u_host.host_rdata[2]$_DFF_P_ -> host_rdata[2]
   itacare  shift    fast_1p32V_m40C  hold      0.065  host_wdata[10] -> u_host.wdata_in[10]$_DFF_P_
   itacare  shift    fast_1p32V_m40C  hold      0.066  host_addr[6] -> u_host.addr_in[6]$_DFF_P_
   itacare  shift    fast_1p32V_m40C  hold      0.068  host_addr[11] -> u_host.addr_in[11]$_DFF_P_
   itacare  shift    slow_1p08V_125C  setup    18.893  u_loop.valid_n1$_DFF_PN0_ -> scan_lockup_3_0
   itacare  shift    slow_1p08V_125C  setup    19.214  scan_lockup_3_0 -> u_host.addr_in[4]$_DFF_P_
   itacare  shift    slow_1p08V_125C  setup    25.961  u_host.host_rdata[2]$_DFF_P_ -> host_rdata[2]
   itacare  shift    slow_1p08V_125C  hold      0.152  host_wdata[10] -> u_host.wdata_in[10]$_DFF_P_
   itacare  shift    slow_1p08V_125C  hold      0.156  host_addr[6] -> u_host.addr_in[6]$_DFF_P_
   itacare  shift    slow_1p08V_125C  hold      0.156  host_addr[11] -> u_host.addr_in[11]$_DFF_P_
   itacare  shift    typ_1p20V_25C    setup    19.244  u_loop.valid_n1$_DFF_PN0_ -> scan_lockup_3_0
   itacare  shift    typ_1p20V_25C    setup    19.362  scan_lockup_3_0 -> u_host.addr_in[4]$_DFF_P_
   itacare  shift    typ_1p20V_25C    setup    27.497  u_host.host_rdata[2]$_DFF_P_ -> host_rdata[2]
   itacare  shift    typ_1p20V_25C    hold      0.124  host_wdata[10] -> u_host.wdata_in[10]$_DFF_P_
   itacare  shift    typ_1p20V_25C    hold      0.126  host_addr[6] -> u_host.addr_in[6]$_DFF_P_
   itacare  shift    typ_1p20V_25C    hold      0.127  host_addr[11] -> u_host.addr_in[11]$_DFF_P_

The partition's worst path is now inside its datapath, from the echo
canceller's first-word flag into the echo product's multiplier. Its
register-to-register paths at the slow corner in the functional mode
(``make datapath-timing``, the layout tool's timer on the flow's
parasitics, not the sign-off extraction):

.. code-block:: text

   DATAPATH register to register   0.508  u_echo.first_word$_DFF_PN0_/Q -> u_echo.u_echo_product.high_product[21]$_DFF_P_/D
   DATAPATH SRAM read              0.636  u_echo.u_hist_ram.u_macro/A_DOUT[3] -> u_echo.stream_row[3]$_DFF_PN0_/D
   DATAPATH SRAM write             3.659  u_mbist.data_value$_DFF_PN0_/Q -> u_fbf.u_coef_ram.u_macro/A_BIST_DIN[16]

4. Not checked
==============

The top's faults check did not pass in this run (see above). The hand-off
views were not rebuilt, and the bench was the one before the merge of
``traffic``.
