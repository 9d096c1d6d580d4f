.. ----------------------------------------------------------------------------
.. design_review.rst    Plan review findings and their cover
.. ----------------------------------------------------------------------------

==================================
Itacare-SRU DSP Core: Design Review
==================================

1. Findings
===========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was read from the plan
later. A change of the architecture after design work started (R11) was
reviewed the same way. Each finding below has a failing case worked through the plan. The
table gives its severity, the fix now in the specification, and the testbench
run or layout run that covers it. A finding marked open has no passing run yet.

.. table::

   ====  ================================================  ========  ====================================================  ==========================================  ======
   No.   Failing case                                      Severity  Fix                                                   Covered by                                  Status
   ====  ================================================  ========  ====================================================  ==========================================  ======
   R1    Engines started after the slicer: echo tap 89     Serious   Engines start at the strobe with delayed LMS; last    Bench run ``min_interval`` (96-cycle        open
         written back at cycle 101, against 96                       echo write-back at cycle 94; cycle table in the       strobes), ``FIGURE symbol_cycles``
                                                                     specification, section 3.11
   R2    Host reset pulse, new read in the first cycle,    Serious   Core captures command at the synchronized request's   Bench runs ``host_reset``, ``core_reset``   open
         old write's acknowledge taken for the read                  rise; withdrawn requests complete or drop; host
                                                                     passes an acknowledge only after the previous one
                                                                     fell; read data without reset
   R3    Coefficient read torn across an update            Serious   32-bit holding register; host access only in the      Bench run ``coef_access``                   open
         (0x0001_FFF8 for 0x0000_FFF8); host write lost              host slot (cycle 95 onward)
         to a write-back
   R4    BIST started during traffic broke the BIST_EN     Serious   BIST after the sequencer stops at a symbol boundary;  Bench run ``bist``; assertion in each SRAM  open
         rule and left March patterns as coefficients                enables low one cycle each side of BIST_EN changes;   wrapper; BIST on the final netlist
                                                                     coefficient access refused; clear pass afterwards
   R5    Capture mode timed in no mode: host register      Serious   Mode ``capture`` signed off at the top at both        Top sign-off timing, mode ``capture``       open
         clocks about 1 ns before the core synchronizer              corners with no crossing exceptions
   R6    First symbol after reset read unwritten SRAM      Serious   Clear pass of 256 cycles after every core reset and   Four-state reset simulation; gate-level     open
         and spread X through the loop                               BIST; ports accept nothing until it ends              bench from random starts
   R7    TopMetal2 trunks shorted the straps; north-south  Serious   TopMetal2 horizontal only; north-south current on     Sign-off drop at both levels; flat drop     open
         drop unaccounted for                                        TopMetal1 through full-height partition pins          analysis
   R8    Centre channel short of tracks for four           Serious   One pipelined 16-bit bus up the channel to a          Top global-route congestion and overflow    open
         register buses                                              northeast bus stage
   R9    Spare cells 680 um from channel buffers           Serious   Channels hold wires only, under hard blockages;       Spare-distance script at both levels        open
                                                                     spare grid at most 200 um
   R10   Loop budget counted channel registers and         Minor     Unbuffered channel route counted as one cycle;        Bench run ``workload``,                     open
         summed wrong                                                nine cycles of margin                                 ``FIGURE loop_latency_cycles``
   C1    Pair 1 retraining feeds meaningless timing        Serious   ``ted_valid`` only while the receiver is in data      Bench run ``pair_retrain``                  open
         errors into the shared loop; withholding them               mode and in lock; the loop divides its gain by the
         halves the gain                                             number of usable pairs and holds frequency with none
   C2    Withdrawn request's acknowledge, in flight, is    Serious   The request towards the core is held until its        Bench run ``host_withdraw``                 open
         taken for the next request, which is then                   acknowledge returns; that acknowledge is discarded;
         dropped as withdrawn                                        the next request waits for it to fall
   C3    Host reset just before the core capture clears    Serious   Host-side command, address and write data registers   Bench run ``host_withdraw``                 open
         command bits over unequal paths, and the core               have no reset and load only when a request starts
         writes a wrong register
   R11   The partition holds 4,530 registers against      Minor     Five scan chains in each partition (ports             Floorplan check of the stitched chains      open
         about 3,300 planned, so four chains exceed the              ``scan_in[4:0]``), 24 at the top
         1,000-register limit by 13%
   ====  ================================================  ========  ====================================================  ==========================================  ======
