.. ----------------------------------------------------------------------------
.. r05_bench_mutants.rst    Testbench passes and the first mutant draws
.. ----------------------------------------------------------------------------

==============================================
Run 05: Testbench and Mutants
==============================================

1. Registers that missed their reset
====================================

The first full runs of the testbench failed in data mode from the
simulator's all-zero start. FFE ``c_0`` read ``0x0044c100`` after 300
symbols instead of about 4.0, and ERROR_LEVEL read 0 after reset instead of
``0x7FFF``. Both are registers with a nonzero reset value behind a clock
gate. The simulator acts on clock edges, and with the gate shut and the
synchronized reset already low at the start it saw no edge at all, so the
register kept its start value. Every clock gate now opens while its domain is
in reset (``rtl/common/clock_gate.sv``), except the host port's command and
read-data gates, whose registers have no reset on purpose. The RTL-to-model
comparison passed unchanged after the edit.

2. The testbench's line receivers
=================================

With the design past reset, the workload, jitter and pair-retrain runs still
failed: about 3,000 symbols after enable the bench's receiver on
``afe_c0_tx_data`` had found one sync word, and it needs two, 2,852 nibbles
apart. A probe inside the design (outside the testbench) showed all four
frame regenerators sending the sync word as nibbles 0 and 1 and ending their
first frames with CRC ``0x13``. The bench's descrambler had settled on the
zero entered at enable and the filter's three symbols of delay, which are not
scrambled data, and so lost the first sync word. The receivers now skip
those four on-time samples (and check that they are zero), start
descrambling on the fifth, and lock on one sync word confirmed by its frame's
CRC.

3. Results
==========

The table below gives the suite from the sign-off command's bench check on
the partition (both levels share the bench).

.. table::

   ===================  =========================  =========================
   Figure               Before                     After
   ===================  =========================  =========================
   Runs passing         0 of 11                    11 of 11
   ``payload_kbps``     0                          5,696 (all directions)
   ``loop_latency``     not measured               16 cycles
   ``symbol_cycles``    95                         95
   Run time             168 s                      about 87 s
   ===================  =========================  =========================

The partition's first mutant draw caught 26 of 30 over all modules and 13 of
20 in control logic (65%, against 70%). New checks from the specification (an
exact one-symbol FFE update after BIST, reset values of every partition
register, a core reset during BIST with read-back across each memory, and
adaptation away from a host-written coefficient) raised this to 29 of 30 and
16 of 20. The survivors left change only idle SRAM pins (106), an internal
nibble register that the top samples with its strobe (110), filter products
at request spacings that the specification forbids (111), the cycle count
at odd lengths (98), and a BIST compare that only a faulty memory would
exercise (27).

The top's draw caught 19 of 30 and 10 of 20. Extending the exact FFE step to
all four partitions, exact frame-status counts, read-back in data mode and
step-limit checks raised it to 21 of 30 and 12 of 20, still under the bars
(85% and 70%). The survivors left need a test-mode run (reset synchronizer,
reset bypass, clock mux), bit-exact transmit samples at the ports, competing
sync candidates on the line, or memory faults that the ports cannot inject;
they stay open in the pending list.

4. Not checked
==============

Coverage, gate-level runs and the top's mutants after the new checks were
not run. The suite's run time is over the 40 s guideline, mostly the frame
error run (about 30 s, four frames of line signal) and the workload (about
20 s, three frames).
