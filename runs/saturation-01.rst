saturation-01: a test for the surviving mutant of the event counters
====================================================================

The sign-off command's mutant check of release 2.0 left one survivor on both configurations::

  survivor 1 (all): rtl/odtu_regs.sv:494: u_regs.g_chan[31].g_count[1].base[1] inverted in
  'base != '1', in the logic of u_regs.events (Yosys's $ne, pin A, bit 1 of 8)

With bit 1 of the count inverted in the compare, the underflow count of channel 31
(``CHAN_EVENTS`` bits 15:8) stops at 253 instead of 255. Each underflow squelches the
channel, which starts again only at a later multiframe start, so 254 underflows take 254
multiframes of 19,120 valid words. No sign-off bench run comes near that.

The test
--------

The bench's test ``event_saturation`` runs channels 31 and 0 and stops the stream for 1,000
cycles soon after each multiframe start, once both have started again, so both run dry and
underflow once a multiframe, 260 times. Every multiframe has the gap, so T stays at 20,120
cycles and neither channel overflows. The gap is longer than the interface's input-stream
rules allow (valid cycles within 32 of their even share). After each underflow the test reads ``CHAN_EVENTS``,
``CHAN_STATUS`` and the start rate of both channels against the model, which now holds each
count at 255, and never writes them until the 258th underflow. It then writes
``CHAN_EVENTS`` once and reads 0, 1 and 2 over the next underflows. The watchdog limit became
a variable that this test raises. The twelve runs of the sign-off bench print the same
lines as before (the workload's ``FIGURE cycles`` is 49,917 before and after, bench check 16
of 16 with ``--only design,bench`` on both trees).

Results
-------

The check runs the test in the four-state simulator on the RTL of each configuration, and
its bad case on a copy of the RTL with ``tests/cases/event_count_saturates_early.patch``
(the mutant written as RTL).

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Wall time
   * - ``make event-saturation`` (2 threads)
     - ``BENCH PASS``, 2,629 checks, 0 failures
     - 26.0 s
   * - ``make event-saturation-bad`` (2 threads)
     - fails as it should, see below
     - 23.8 s
   * - ``make CONFIG=odtu_slice_n40 event-saturation`` (2 threads)
     - ``BENCH PASS``
     - 27.8 s
   * - ``make CONFIG=odtu_slice_n40 event-saturation event-saturation-bad`` (1 thread)
     - pass, and the bad case fails as it should
     - 52.3 s for both

The bad case's run, on both configurations::

  MISMATCH event_saturation cycle 5112282 (4815769000): channel 31 events 0000fd00, expected gmp 0 msi 0 under 254 over 0
  BENCH FAIL

The run takes 5,235,449 cycles on both configurations. On the Verilator bench that the
sign-off command builds it also passes, in 274 s on one thread, against the command's
budget of 40 s for all runs together, so the test is not among the sign-off bench's runs and
the sign-off mutant check still counts the survivor. The check runs in ``make signoff``'s
own checks and in CI instead.

Not covered
-----------

Only the underflow counts of channels 31 and 0 are driven to saturation. The overflow, MSI
and GMP synchronization loss counts reach 255 in no run.
