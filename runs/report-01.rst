report-01: the own checks of make signoff, one line each, on e6bacfc's databases
===============================================================================

``make signoff`` at commit e6bacfc ended with exit 2, and its output did not say why: the own
checks of each configuration ran in one ``make -k`` whose joint output followed the sign-off
command's. The bad cases printed their checks' findings on the bad inputs unmarked (from the
derivative's run: ``clock layers: 1 violations in 364 tree nets``, ``padding: 2 violations in
40167 padded cells``, ``reserved tracks: 8 violations in 1326 groups of four``, ``FAIL:
insertion delay over the limit at slow``, ``FAIL: 7 differences``, ``FAIL
odtu_slice_trial_cross: 1 wires off track or open``), and the port report's table came last.
Each of those lines comes from a bad case that passed. The one check that failed, the
floorplan check of ``odtu_slice``, was named nowhere near the end.

Commit a54e601 runs each own check in a make of its own with its log in
``signoff/own_checks/``, gives each one PASS or FAIL line, marks the bad cases' findings
``bad input:`` and ends each configuration on a summary. To try it before the release run,
two fresh clones of e6bacfc were built to their hand-off folders (``make gds views
handoff-files``, 4 layout threads, one clone for each configuration), the make rules of
a54e601 copied over them, and ``make signoff-config`` run in each with the sign-off command
held to its lock check (``SIGNOFF_ARGS="--only lock"``), so that the own checks ran in full
beside a short sign-off run.

Result
------

``odtu_slice`` (exit 2)::

  odtu_slice: SIGNOFF PARTIAL odtu_slice (not signed off): 1 passed; not run: design, ...
  odtu_slice: FAIL check-layout, log build/signoff/own_checks/check-layout.log:
  odtu_slice:   MISS: synthesized cells and macros fill 51.1% of the core, not 50%
  odtu_slice: PASS check-layout-bad: the check failed on its bad input, as it must
  ...
  odtu_slice: PASS integration-trial-bad: the check failed on its bad input, as it must
  odtu_slice: PASS port-report
  odtu_slice: own checks: 18 passed, 1 failed

``odtu_slice_n40`` (exit 0)::

  odtu_slice_n40: PASS n40-equivalence-bad: the check failed on its bad input, as it must
  odtu_slice_n40: PASS port-report
  odtu_slice_n40: own checks: 23 passed, 0 failed

So at e6bacfc the floorplan check of ``odtu_slice`` (51.1% fill against 50% within one point,
a listed miss) is the only own check that fails, and it alone makes ``make signoff`` exit 2;
the underflow saturation check, new in ``make signoff`` since release 2.1, passes on both
configurations with its bad case. A bad case's log now reads, for example::

  bad input: FAIL: insertion delay over the limit at slow
  bad input: FAIL: skew over the limit at slow
  PASS check-clock-bad: the check failed on its bad input, as it must

In the clone of ``odtu_slice``, ``check-placed-bad`` and ``n40-check-channels-bad`` (CI's
bad cases outside ``make signoff``) passed with marked findings, and the loop given a target
that does not exist printed ``FAIL no-such-check`` with make's message and failed.

Not run here: the whole sign-off command, which the release run release-2.2 runs.
