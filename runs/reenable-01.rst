reenable-01: a channel enabled again between the Cm latch and the multiframe start
================================================================================

The demultiplexer latches each channel's Cm and GMP synchronization for the next multiframe
at the end of round 951, and a waiting channel starts at the multiframe start when the
latched flag is set. *Interface of odtu_slice*, "Squelch", says that a channel enabled
again starts with its GMP sink unsynchronized and no ΣC8D accepted. A channel disabled and
enabled again after the latch and before the next multiframe start finds the old flag.

The test
--------

The bench's test ``reenable_gap`` (``make reenable-gap``) runs channels 6 and 21 and pauses
the stream for 400 cycles once in every multiframe, so that T stays the same. Channel 6 is
disabled and enabled again in a pause after its JC (the control case), channel 21 in the
pause right after the last payload word of a multiframe. Each must come back waiting with an
empty FIFO and no event, skip the next multiframe start and start at the one after. The
model already treated an enable as the interface does and was not changed.

On the RTL of release 2.1 the control case passes and channel 21 starts at once::

  MISMATCH reenable_gap cycle 59084 (55657000): channel 21 state 2 fill 2, expected 1 and empty
  MISMATCH restart cycle 60257 (56762000): channel 21: got mf 3 round 11 pos 0, restart allowed in mf 1073741824 to -1
  CHECK reenable_gap 19 checks 1 failures
  RUN test=reenable_gap cycles=61085 valid=59751 words_out=359 ring_responses=29
  BENCH FAIL

A copy of the RTL outside the repository in which a channel starts only while its live GMP
sync is also set passes the test (84,040 cycles, 51 checks, 0 failures)::

  -      start_now[c] = st_mf_boundary & (chan_state[c] == STATE_WAITING) & enable & (cfg_chan_ts[c] != '0) & sync_active[c]
  +      start_now[c] = st_mf_boundary & (chan_state[c] == STATE_WAITING) & enable & (cfg_chan_ts[c] != '0) & sync_active[c] & gmp_sync[c]

Clearing the latched flag while the channel is disabled passes as well, but it also stops
the latched Cm of ``CHAN_CM`` bits 25:16 following the sink while the channel is disabled.

Reach
-----

The two ring writes are sent one after the other, and the enable reaches the core over 90
cycles after the disable (93 in this run). The interface's input-stream rules keep the valid
cycles within 32 of their even share at every cycle, which allows no pause of that length
at the end of a multiframe, so no stream within the rules reaches the fault. The test
pauses for longer, as the squelch and saturation tests do to provoke their underflows.

The RTL is not changed: the mend belongs to a release that changes ``rtl/``. Until then
``make reenable-gap`` fails and is a listed miss, outside the own checks of ``make signoff``
and CI. The twelve sign-off bench runs print the same lines with the test added (``--only
design,bench`` on both trees, workload 49,917 cycles). The test was run at 32 channels only.
