.. ----------------------------------------------------------------------------
.. design_review.rst    Plan review findings and their cover
.. ----------------------------------------------------------------------------

===================================
Itacare-SRU DSP Core: Design Review
===================================

1. Findings
===========

The plan was reviewed before design work from the requirements and the
plan alone, and a second set of cases was read from the plan later. A
change of the architecture after design work started (R11), and the top's
first global route (R12), were reviewed the same way, and so was release
1.1, the metal-only change of the specification, section 8 (E1 to E5), and
the release 2.0 power recovery of section 9 (P1 to P5), and the plan of
release 2.0.1 and of a 160 MHz grade (S1 to S4). Those reviews graded
their findings high or medium. Each finding below
has a failing case worked through the plan. The table gives its severity,
the fix now in the specification or the flow, and the testbench run or
layout run that covers it. A finding marked open has no passing run yet.

.. table::

   ====  ================================================  ========  ====================================================  ==========================================  ======
   No.   Failing case                                      Severity  Fix                                                   Covered by                                  Status
   ====  ================================================  ========  ====================================================  ==========================================  ======
   R1    Engines started after the slicer: echo tap 89     Serious   Engines start at the strobe with delayed LMS; last    Bench run ``min_interval`` (96-cycle        closed
         written back at cycle 101, against 96                       echo write-back at cycle 94; cycle table in the       strobes), ``FIGURE symbol_cycles``
                                                                     specification, section 3.11
   R2    Host reset pulse, new read in the first cycle,    Serious   Core captures command at the synchronized request's   Bench runs ``traffic``, ``core_reset``      closed
         old write's acknowledge taken for the read                  rise; withdrawn requests complete or drop; host
                                                                     passes an acknowledge only after the previous one
                                                                     fell; read data without reset
   R3    Coefficient read torn across an update            Serious   32-bit holding register; host access only in the      Bench run ``coef_access``                   closed
         (0x0001_FFF8 for 0x0000_FFF8); host write lost              host slot (cycle 95 onward)
         to a write-back
   R4    BIST started during traffic broke the BIST_EN     Serious   BIST after the sequencer stops at a symbol boundary;  Bench run ``bist``; assertion in each SRAM  closed
         rule and left March patterns as coefficients                enables low one cycle each side of BIST_EN changes;   wrapper; BIST on the final netlist
                                                                     coefficient access refused; clear pass afterwards
   R5    Capture mode timed in no mode: host register      Serious   Mode ``capture`` signed off at the top at both        Top sign-off timing, mode ``capture``       closed
         clocks about 1 ns before the core synchronizer              corners with no crossing exceptions
   R6    First symbol after reset read unwritten SRAM      Serious   Clear pass of 256 cycles after every core reset and   Four-state reset simulation; gate-level     closed
         and spread X through the loop                               BIST; ports accept nothing until it ends              bench from random starts
   R7    TopMetal2 trunks shorted the straps; north-south  Serious   TopMetal2 horizontal only; north-south current on     Sign-off drop at both levels; flat drop     closed
         drop unaccounted for                                        TopMetal1 through full-height partition pins          analysis
   R8    Centre channel short of tracks for four           Serious   One pipelined 16-bit bus up the channel to a          Top global-route congestion and overflow    closed
         register buses                                              northeast bus stage
   R9    Spare cells 680 um from channel buffers           Serious   Channels hold wires only, under hard blockages;       Spare-distance script at both levels        closed
                                                                     spare grid at most 200 um
   R10   Loop budget counted channel registers and         Minor     Unbuffered channel route counted as one cycle;        Bench run ``workload``,                     closed
         summed wrong                                                nine cycles of margin                                 ``FIGURE loop_latency_cycles``
   C1    Pair 1 retraining feeds meaningless timing        Serious   ``ted_valid`` only while the receiver is in data      Bench run ``traffic``                       closed
         errors into the shared loop; withholding them               mode and in lock; the loop divides its gain by the
         halves the gain                                             number of usable pairs and holds frequency with none
   C2    Withdrawn request's acknowledge, in flight, is    Serious   The request towards the core is held until its        Bench run ``host_withdraw``                 closed
         taken for the next request, which is then                   acknowledge returns; that acknowledge is discarded;
         dropped as withdrawn                                        the next request waits for it to fall
   C3    Host reset just before the core capture clears    Serious   Host-side command, address and write data registers   Bench run ``host_withdraw``                 closed
         command bits over unequal paths, and the core               have no reset and load only when a request starts
         writes a wrong register
   R11   The partition holds 4,530 registers against       Minor     Five scan chains in each partition (ports             Floorplan check of the stitched chains      closed
         about 3,300 planned, so four chains exceed the              ``scan_in[4:0]``), 24 at the top
         1,000-register limit by 13%
   R12   Top global route: the centre channel's worst cut  Serious   Partition interface pins on the north edge at its     Top global-route overflow and the cut       closed
         carries 240 nets against about 154 tracks; 5,386            interface corner; TopMetal1 open over the partitions  count at y = 1,836 um
         tracks of overflow, 4,892 of them in the channel            between their supply straps; the channels keep 0.95
                                                                     of their vertical tracks
   R13   The loop adds ``step`` to the 24-bit phase's      Serious   Error scaled to command steps (by 4,096) ahead of     Bench run ``loop_steps``; closed-loop and   closed
         lowest bit, while the command is its top 12                 both gain shifts; step in phase LSBs, limited to      detector-gain model tests; loop RTL
         bits; a step limit of 32 then moves the command             ``limit * 4096``; saturating frequency term; reset    against the model
         by 32/4,096 of a step, not the 32 steps (1.5                gains kp 3, ki 3; detector gain, bandwidth and
         cycles) that section 4.1 states, and bounds                 tracking range in section 4.1
         tracking to about 4 ppm
   E1    Writes of 0x008 and 0x009 end at the southwest    High      Writes of 0x008 and 0x009 travel over the existing    Bench run ``traffic``, which sets and       closed
         register file and are acknowledged there, while             northeast bus, whose stage decodes the clear and      clears the flag of directions 0 and 2
         the flags of directions 0 and 1 stand in the                acknowledges the write
         northeast, about 1,500 um away across a channel
         without cells, so their clear reaches nothing
   E2    The nearest clock of a regenerator is a branch    Medium    Each flag takes an ungated core-clock leaf, its       ECO-level sign-off: equivalence (clock      closed
         gated by payload and closed where a loss is                 region's reset net and a ``scan_en`` net, each with   gates proved as enables), timing and
         detected, so the flag never sets. The nearest               fanout to spare. Hold is closed at the fast corner    electrical checks
         free leaf, reset and ``scan_en`` nets may                   with spare buffers
         already drive eight sinks, the fanout limit
   E3    Spares are 7,278 of 344,819 um2 (2.11%), 382      High      None possible, since a metal-only change cannot add   Spare-distance script on the ECO level,     open
         um2 above 2%. The four ``sdfrbpq_1`` (254 um2)              spares. The ECO level counts unused spares only,      with the share under 2% as a listed miss
         and at least 145 um2 of logic leave at most                 and its share under 2% stands as a listed miss with
         1.995% unused, and used spares lose their tied              its figure and reason
         inputs
   E4    The frozen check holds unchanged whatever         Medium    ``layers`` names the layers that must stay as         ECO-level sign-off frozen check, with       closed
         ``layers`` names. Listing the changed metal                 released (TopMetal2, TopVia2 and their fill). Held    goals of zero cells added, removed and
         layers fails on the ECO's own wiring and leaves             nets are kept as special wiring while the changed     moved
         TopMetal2 and the grid unchecked                            nets route, and only changed layers are refilled
   E5    255 losses take about 3 x 10^8 cycles, far past   Medium    Unit test of the patched regenerator and flag         Unit test ``tests/eco_flag``, fed one       closed
         the bench's time. A flag set from the counter's             logic: a loss after saturation, a loss in the         nibble a cycle
         increment passes the bench and equivalence and              clearing cycle, a write with ``wdata[1]`` = 0,
         fails after the 255th loss, and a loss in the               ``frame_enable`` falling in sync, each reset
         clearing cycle is out of reach as well
   P1    Suppressing unchanged write-backs stops the DFE   High      Write-back suppression is not a measure of release    Locked bench's ``activation`` and           closed
         word's decision history, which moves on every               2.0                                                   ``pair_retrain`` runs on the RTL and
         write-back; the workload does not write the DFE                                                                   every netlist
         at all
   P2    SRAM share miscounted (history read twice a       High      Estimates rebuilt from counted accesses; the first    Breakdown table in the specification,       closed
         pass, 3.7 mW, not 1.8), and the echo update is              measure takes the update's sample from the history    section 9.2; power run record of each
         zero only for a zero error, so write-back                   stream (one read a tap)                               measure
         suppression saves nothing
   P3    Clock measures judged before the tree exists;     Medium    Clock measures judged after clock-tree synthesis;     Run record's power table with the four      closed
         the partition's figure is ``u_trx_n0``'s and                the other three instances estimated from the same     instances
         counts four times at the top                                workload
   P4    With the change folded in, the patches fail and   High      The fold-in commit removes the patches, the ECO       Landing checks on the fold-in commit;       closed
         CI fails; release 1.0 and 1.1 checkouts fail the            level and every target that applies them, and keeps   lock check at both levels
         new lock                                                    the general ECO scripts
   P5    Sizing the tree to the setup budget while         Medium    Skew targets from hold in functional mode at the      Sign-off slack in ``func`` and ``shift``    closed
         counting on it to remove hold buffers; new gates            fast corner and in shift mode; a tree change is       at the fast corner at both levels; flat
         make subtrees that the chains cross at 25 MHz               judged by clock and hold-buffer power together        timing
   S1    A top power run at 160 MHz would count its        High      The partition's 160 MHz power run comes first, and    The 160 MHz power and drop steps of ``make  closed
         partitions at their 140 MHz power, about 12%                the top's counts each partition at that figure; the   signoff`` and the summary's check of the
         low, and the flat drop with them                            flat drop is fed with both levels' 160 MHz power      partition figure that the top counted
   S2    Holdover's 98-cycle tick and the 200-cycle        Medium    Both become fields of a new register                  ``tests/clock160`` and                      closed
         usable window are times written in 140 MHz                  ``LOOP_TIMING``, reset to today's values              ``tests/loop_timing``; the locked bench on
         cycles: at 160 MHz the held frequency runs 14.5%                                                                  the reset values at both levels
         fast and one missed strobe drops a pair
   S3    At 3:2 the columns stand 91.70 um off the lane    Medium    The west column moves 91.56 um south, taken from the  Floorplan check (3:2 within the row grid,   closed
         pitch, and both columns touch their margins, so             southwest region; regions, spares and supply sources  seen to fail on release 2.0's die); drop
         moving a column 11.44 um up to the next pitch               derived again (specification, section 5.2)            checks of run 18
         breaks a margin
   S4    The release run did not fit a session: run 17     Medium    ``make signoff`` runs independent steps side by side  Run 18 (part c) reaching its summary,       closed
         stopped after the top's verdict, before the                 with pinned threads and records each step's time      with step times in its record
         four-state check, the flat drop and the views
   ====  ================================================  ========  ====================================================  ==========================================  ======

2. Status
=========

The closed findings rest on the runs below, all on the RTL at the commit
named in the README. Findings E1 to E5 rest on run 13, the release 1.1 run
(``make signoff`` on a clean checkout of commit ``f2c0423``), and on the
unit test ``tests/eco_flag`` of the same commit. E3 stayed open in release
1.1, its shortfall listed in ``signoff/pending`` of that commit; release 2.0
places a new spare grid, so the finding no longer applies from that release
on. Findings P1 to P5 rest on runs 15 to 17 of release 2.0, and S3 and S4 on
run 18 of release 2.0.1. S1 and S2, which concern the 160 MHz grade, rest on
run 21 of release 3.0 and on the tests named below.

.. table::

   =======  ==================================================================
   Finding  Evidence
   =======  ==================================================================
   R1       ``min_interval``: SYMBOL_CYCLES reads 95 at 96-cycle strobes with
            ``FBF_TAPS`` = 80; OVERRUN counts the one early strobe
   R2, C2   ``traffic``, ``core_reset`` and ``host_withdraw`` pass, and
            each fails with its fix reverted (sign-off faults
            ``stale_ack_after_host_reset`` and ``withdrawn_ack_passed``)
   C3       No simulation shows it, since a reset clears every command bit
            at once in the RTL, and the bench passes with the fix reverted.
            ``scripts/check_no_reset.py`` in ``make signoff`` holds the 78
            host-side command, address and write data registers of the final
            netlist without reset, and fails on the reverted fix (sign-off
            fault ``host_command_reset``)
   R3       ``coef_access`` passes: no torn read of a tap near 0x0000FFF8,
            exact read-back of both halves, refusal during BIST
   R8, R12  Run 06: the top's global route leaves one track of overflow, and
            detailed routing no marker; 60 of the 240 nets across the channel
            were ``u_trx_c0``'s interface, which now leaves from the north edge
   R9       Spare-distance script on the routed layouts: partition 2.02% and
            117 um worst, top 2.03% and 131 um worst (run 06)
   R4       Run 07: the bench's ``bist`` run passes on the final netlists of
            both levels, from three random starts and from all ones
   R5       Run 07: the top's shift and capture modes meet hold at every
            corner (60 of 60 slack items), with no crossing exceptions
   R6       Run 06 and 07: the four-state reset check leaves no control output
            unknown on the top's netlist with the partition's, and every bench
            run passes on both levels' netlists from random starts
   R10      ``workload``: loop delay 16 cycles at the ports
   R11      Floorplan check: five chains of 902 to 904 registers
   C1       ``traffic``: pair 0's payload stays clean while pair 1 is
            cut and retrains, and phase updates fall from two to one a symbol
   R7       Run 09: sign-off drop 0.593% at the top and 0.065% in the
            partition; flat drop of the merged grid 0.59% and 0.63% at the
            workload's power, 0.74% and 0.79% at 1.25 times it
   R13      ``loop_steps`` on the RTL: 344 updates, 26 of them at a step limit
            of 2, each moving ``phase_cmd`` by exactly 2 steps; every command,
            LOOP_PHASE and LOOP_FREQ as the bench's model predicts. Model test
            ``test_loop_tracks_offset_after_phase_step``: at +100 and -100 ppm
            after a phase step of 1,024 command steps, 16 updates at the
            limit, error within 16 steps from symbol 391 at the latest, 2.1
            steps rms over the last 1,000 symbols, shortest strobe interval
            96.64 cycles. ``test_ted_gain_matches_specification``: -0.906 per
            step. ``test_loop_rtl_matches_model``: 60,000 cycles of random
            errors, gains and limits, equal in every cycle
   E1       Run 13: ``traffic`` passes on the patched RTL and on the ECO's
            netlist from three random starts and all ones. Directions 0, 2
            and 3 read 0x00020102 after their loss; four writes of
            FRAME_STATUS[0] took 134 cycles to acknowledge against 112 for
            JB_START; direction 0 clears through the northeast stage and
            direction 2 through the southwest, each alone. The sign-off
            fault ``eco_clear_unconnected`` (the clear left unconnected)
            fails ``traffic`` on the ECO's netlist from every start
   E2       Run 13: equivalence of the ECO's netlist with the patched RTL, 6
            of 6 items (94 outputs; next states, clocks and resets of 2,774
            registers; 956 SRAM inputs). Worst setup +0.483 ns (func, slow)
            and hold +0.064 ns (shift and capture, fast), 60 of 60 slack
            items; slew, capacitance and fanout 28 of 28. Each flag's clock,
            reset and ``scan_en`` net drives 8 loads or fewer (ECO plan)
   E3       Open, listed miss. Run 13: unused spare share 1.67% (5,746 of
            344,819 um2), worst distance 130.8 um, every spare input tied
            (506 of 506)
   E4       Run 13: frozen check 10 of 10, 0 cells added, removed, resized
            and moved, 198 nets rerouted; TopVia1, TopMetal1, TopVia2,
            TopMetal2 and the base layers 0 changes. ``make mask-diff`` on
            the GDS: Metal1 to Metal5, Via1 to Via4 and the fill of Metal2 to
            Metal5 changed, every other layer and cell as released. The
            sign-off fault ``eco_cell_moved`` fails the frozen check
   E5       ``tests/eco_flag``: 2,310,344 cycles, 266 losses (52 in a clearing
            cycle), 225 clears, 1,471 direct checks, flag equal to the model
            in every cycle. With the flag set from the counter's increment
            condition it fails 13 of 1,471 checks, from the 256th loss on;
            with a clear that beats a loss it fails 105
   P1       No write-back is suppressed in release 2.0. Run 17: the locked
            bench's ``activation`` and ``pair_retrain`` runs pass on the RTL
            and on the synthesized and final netlists of both levels, from
            random starts and all ones
   P2       Specification, section 9.2: accesses counted from the duty of
            the SRAM enables in release 1.1's sign-off activity (history
            SRAM 91 stream and 89 update reads a symbol). Run 15: the
            history SRAM fell from 3.39 to 1.64 mW with one read a tap,
            against an estimate of 1.71 mW; the cycle table and the host
            slot are unchanged, ``tests/echo_ports`` checks every port
            enable in every cycle
   P3       Run 15: the tree's measures judged on routed layouts with the
            sign-off power check (skew limits 0.08, 0.15 and 0.25 ns). Run
            16: ``u_trx_n0``, ``u_trx_n1``, ``u_trx_c0`` and ``u_trx_c1``
            estimated at 21.94, 21.93, 22.00 and 21.89 mW from the same
            workload, each with its own activity
   P4       Landing checks on the fold-in commit ``bb4ce6a``: exit 0 in 41
            minutes (bench and mutants at both levels, flow to placement,
            equivalence, early sign-off, floorplan check, 159 tests passed
            and 8 listed misses). Lock check passes at both levels there and
            in run 17
   P5       Partition skew limit set from hold (run 15): 0.25 ns gave hold
            +0.065 ns against +0.073 ns at 0.15 ns, with 0.16 mW less power
            and 40 more hold buffers counted in. Run 17: hold in ``func``
            and ``shift`` at the fast corner at both levels, and flat
            timing, all met
   S3       Die 3,416.16 x 2,277.24 um, 1.5001:1 (run 18); the floorplan
            check's outline test fails on release 2.0's die (+11.14 um) and
            passes at 3:2. Run 18: the four partitions' lanes agree within
            0.15 um, the top's sign-off grid and drop pass (0.45%), the
            supply taps equal the configuration's sources, and the flat drop
            gives 0.60% and 0.61% at 1.25 times the workload
   S4       Run 18 (part c) reached its summary in 125 minutes with every
            step passed; its record gives each step's start and time. The
            views were built and read back on the same build (VIEWS PASS)
   S1       Run 21: the partition's power run in ``func160`` gave 27.66 mW,
            and the top's, which reads that figure, 114.51 mW, with each
            partition counted at 27.66 mW. The flat drop fed with both gave
            0.69% (VDD) and 0.68% (VSS) at 1.25 times. The first trial (run
            21, part a) pointed the top at the partition's power-only report,
            which the sign-off does not count, and the top came out at
            3.88 mW; the summary's check fails on that case, as its test
            shows
   S2       ``tests/loop_timing``: LOOP_TIMING's fields with eleven planted
            faults, each seen to fail. ``tests/clock160``: the loop in
            closed loop at +100 and -100 ppm with holdover and one withheld
            strobe checked in time, and the top at 6.25 ns with strobes
            112.2 cycles apart, both failing on the reset values. Run 21:
            the locked testbench passes on the RTL and the final netlists
            of both levels, which never write LOOP_TIMING
   =======  ==================================================================

An earlier issue of this table cited a bench of the register port alone
for R2, C2 and C3, which swept the acknowledge after a withdrawal and a host
reset. No such bench is in the repository, and that evidence is withdrawn.

R13 was found by the testbench's ``loop_steps`` run: 344 updates moved
LOOP_PHASE to 0xFFFEFF, as the model predicts, while ``phase_cmd`` stayed at
0x000 or 0xFFF. The fix changed the specification, the model, the RTL and
the bench's own loop model together. Run with the old arithmetic, the
closed-loop model test fails in all four cases: no update reaches the limit,
and even from a zero phase error the 100 ppm offset drifts to 1,196 command
steps in 3,000 symbols. The closed-loop test uses a linear detector with the
measured gain over the whole symbol, while the partition's detector is
linear only to about 64 steps. The phase step therefore checks the loop's
arithmetic and the strobe interval, not a pull-in that the receiver would
survive.

R7 rests on the sign-off drop at both levels and on a flat analysis of the
merged grid (run 09). Sign-off gives 0.593% at the top, with each
partition's 30.43 mW at its pins, against its 1.1% share, and 0.065% in the
partition, with ideal supplies at its straps, against 0.5%. ``make
flat-drop`` merges the routed top with the routed partition in its four
places, gives every cell its workload power and feeds each rail from the
twelve taps alone: 0.74% on ``VDD`` and 0.79% on ``VSS`` at 1.25 times the
workload's power, against 2%, and 0.59% and 0.63% at the workload's power,
below the 0.66% that the two levels add up to. The levels' figures do not
understate the drop, so the split of 1.1% and 0.5% stays. The check fails
with a tap removed or a partition's grid cut off (its tests), while one
strap cut across an edge rail moved the worst drop by 0.065 mV and does not
fail it, since the mesh carries the current around the cut. The SRAMs draw
their Liberty power at their pins, with no grid of their own.
