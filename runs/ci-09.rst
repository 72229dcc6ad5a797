ci-09: make ci with the own checks reported one line each
=========================================================

``.ci/run`` in a fresh clone of 7ec9ce6 (release 2.2's make rules) with an empty home folder
and an empty build folder, on this machine with nothing else running. It passed in 1,784 s
(exit 0), against 3,568 s for ci-08 of 720bdcd on an earlier machine; the jobs and their
thread counts are the same, so the difference is the machine's.

The bad cases that CI runs mark their findings and end on their PASS line, for example::

  bad input: MISS: bank macro u_bank0.u_mem_lo.u_macro is R0, not MY
  PASS check-layout-bad: the check failed on its bad input, as it must
  PASS n40-check-channels-bad: the check failed on its bad input, as it must
  bad input: build/flow/check/placed_bad/odtu_slice.def: FAILED
  PASS check-placed-bad: the check failed on its bad input, as it must
  bad input: MISMATCH event_saturation cycle 5112282 (4815769000): channel 31 events 0000fd00, expected gmp 0 msi 0 under 254 over 0
  PASS event-saturation-bad: the check failed on its bad input, as it must

Every sign-off job of CI ended SIGNOFF PARTIAL with its checks passed, as CI runs some
groups only. CI stays over its 20-minute aim.
