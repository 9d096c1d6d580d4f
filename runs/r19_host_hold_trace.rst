.. ----------------------------------------------------------------------------
.. r19_host_hold_trace.rst    Host input hold estimate traced without delay cells
.. ----------------------------------------------------------------------------

===================================
Run 19: Host Input Hold Estimate
===================================

1. Runs
=======

Run 19 rebuilt the top of release 2.0 without the host delay cells, to
find why the flow's hold estimate on the host inputs moved after routing
(run 16, section 3). The partition and the top's synthesis were taken from
release 2.0's build unchanged, and ``port_cells.tcl`` was run without
sourcing ``host_delays.tcl`` for this build only.

.. table::

   ====  ==========================================================  ==========================================
   Part  Command                                                     Result
   ====  ==========================================================  ==========================================
   a     ``make final-itacare THREADS=4``                            Flow's fast hold -0.098 ns after the tree,
                                                                     -0.096 ns at global route, -0.017 ns
                                                                     extracted
   b     ``signoff run signoff/itacare.toml --only timing --out      ``SIGNOFF FAIL``, slack only
         build/signoff/itacare.hold -j 2``
   c     ``make host-hold-trace THREADS=2``                          Eleven cases, section 2
   d     ``make host-hold-trace`` with ``HOLD_TRACE_TOP`` and        The same cases on release 2.0
         ``HOLD_TRACE_SPEF`` on release 2.0's build
   ====  ==========================================================  ==========================================

Part b failed at exactly the item of run 16:

::

    fail hold/shift/fast_1p32V_m40C: -0.017382 ns (at least 0), host_addr[13]
         to u_host.addr_in[13]$_DFF_P_/D; 11 of 6210 endpoints miss, by 0.1046 ns in all
    note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

2. Cause
========

The host inputs are launched from the reference register of the
``clk_scan`` budgets, whose clock runs from the south-edge pin through
three repair cells to the core clock select in the northeast and down the
core tree. At global route that path was 2.271 ns to the flow's reference,
and extracted 1.975 ns. The host registers' clock moved from 2.705 to
2.667 ns. The split for ``host_addr[13]``, in ns:

.. table::

   ==================  =========  =========  =========  =====  =========  ======
   Case                Reference  Feed to    Wire on    Data   Capture    Slack
                       arrival    select     reference  path   arrival
   ==================  =========  =========  =========  =====  =========  ======
   ``flow_grt``        2.271      1.029      0.426      0.649  2.705      +0.267
   ``flow_final``      1.975      0.821      0.221      0.623  2.667      -0.017
   ``shift_final``     2.092      0.821      0.220      0.623  2.667      +0.100
   ``shift_signoff``   1.943      0.681      0.317      0.596  2.606      -0.016
   ==================  =========  =========  =========  =====  =========  ======

The feed's segment from ``rebuffer3427`` (``sg13g2_inv_4``) to
``load_slew674`` (``sg13g2_buf_2``) runs 1.6 mm on Metal4. It read 276 fF
and 3,310 ohm in the placement estimate, 395 fF and 1,066 ohm at global
route, 217 fF and 722 ohm in the flow's extraction and 180 fF and 904 ohm
in sign-off's fast extraction. The cases with both corners
(``flow_*``) and with the fast corner alone (``fast_*``) agree to 0.1 ps
at every stage. The specification, section 9.7, gives the rest.

With the three delay cells (part d) the same path reads +0.450 ns at
global route and +0.129 ns extracted in the flow, and sign-off read
+0.151 ns on release 2.0 (run 16, part b).

3. Not Checked
==============

The cases after the clock tree do not reproduce the flow's own report
there: they read -0.152 ns on ``u_trx_c0/afe_rx_data[11]`` where the flow
reported -0.098 ns on ``u_trx_n1/afe_rx_data[9]``, so the clock tree
figures are indicative only. The global route and final cases match
the flow's reports (-0.096 and -0.017 ns at the fast corner, 0.053 and
0.055 ns at the slow one). The proposed fix was not tried, and the rebuilt
top was not taken past the timing check.
