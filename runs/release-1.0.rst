release-1.0: the release run
============================

The release bars of the sign-off command on the layout of signoff-04 (route-06), with the
hand-off folder, its checks, the integration trial and the project's other checks on the
same build.

How it was run
--------------

The stages through the GDS were rebuilt from an empty build folder at 8 threads in a
checkout of e36c138 (signoff-04's build). ``signoff run signoff/odtu_slice.toml -j 12
--release`` then ran in a checkout of 6528425, which adds the recorded figures of
signoff-04 and no input of a stage. During the run the checkout moved to c52d3a6, which
adds the integration trial, the new abstract writer and the make targets, none of which the
sign-off command reads, and ``make views handoff check-handoff check-handoff-bad
integration-trial integration-trial-bad`` ran there at 3 threads. The other own checks and
the port report had run on e36c138 beside signoff-04. ``make signoff`` runs the same steps in
one call; it was not run as one call here, because the trial scripts landed while the
sign-off command was running. The release is cut from c52d3a6.

From the last lines of the report::

  PASS  mutants      2 of 2 items passed, 2764 s
  PASS  ir           2 of 2 items passed, 3073 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  figures: ... die_area_um2=24147 ... power_mw=100.83 period_ns=0.941 setup_slack_ns=0.047839 hold_slack_ns=0.009932
  SIGNOFF PASS odtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The hand-off folder and its checks::

  reserved tracks opened: 480 on M6, 767 on M7, 29734 M6 and 21286 M7 shapes of the block shown beside them
  reserved tracks: 0 violations in 1247 groups of four      (rules.rpt)
  PASS: the abstract matches the database
  PASS: every port path and clock latency within 1.0 ps, clock port capacitance within 1%
  PASS: the netlist is the database's, instance for instance and pin for pin
  FAIL: 42 differences between the abstract and the database      (check-handoff-lef-bad)
  FAIL: 18 misses beyond 1.0 ps ...                                (check-handoff-liberty-bad, unextracted view)
  FAIL: 2 misses beyond 1.0 ps ...                                 (check-handoff-liberty-bad, one output 2 ps late)
  FAIL: 7 differences                                              (check-handoff-netlist-bad)

The integration trial passed on both tops and failed on its bad case (trial-01). The
Liberty views agreed with the block's own port timing within 0.66 ps at SS and 0.24 ps at
FF.

Not run or not judged: the sign-off DRC deck ran on 52 of the die's 260 windows, as the
sign-off command samples them; the trial's deck ran on M5 to M8 only; the sign-off command
lists the scan-mode reset bypass crossing as taken on its reason and not verified.
