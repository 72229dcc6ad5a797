Release 1.0 of odtu_slice
=========================

Release 1.0 is the block as signed off in signoff-04 and in the release run release-1.0,
cut from commit c52d3a6. The chip team builds it from that commit with
``make signoff`` and takes the folder that ``make handoff`` writes.

Hand-off set
------------

``build/handoff/`` holds the GDS, the LEF abstract with the reserved M6 and M7 tracks open,
the final netlist, Liberty at SS, TT and FF, SPEF for each corner, the constraints of both
modes with the files they source, the rule-check report and the checksums of all of them.
*Integration notes for odtu_slice* lists each file with its use and the command that
builds it, and gives the ports, clocks, resets, scan chains, power and routing rules.

Verdict
-------

``signoff run signoff/odtu_slice.toml --release`` gave SIGNOFF PASS: 29 checks passed, the
figures within the record of signoff-04, nothing open in ``signoff/pending``, and frozen,
antenna, rebuilt, levels and faults not applicable. In the same build the hand-off folder
was written, each hand-off check passed and failed on its bad case, the integration trial
passed and failed on its bad case, and the other own checks passed with their bad cases
failing (run release-1.0). The figures below come from signoff-04 and release-1.0, which
read the same layout.

Targets against the release figures
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release figure
   * - Core clock at SS with 5% OCV, both modes at every corner
     - 941 ps
     - setup +47.8 ps, hold +9.9 ps
   * - Core clock insertion delay and skew
     - at most 350 ps and 80 ps
     - 293.4 ps and 46.4 ps at SS (221.2 and 35.0 at TT, 180.3 and 28.7 at FF)
   * - Outline
     - 1.6:1, die area at most 24,147.4 um²
     - 196.56 x 122.85 um, 24,147 um²
   * - Cells
     - at most 100,000
     - 59,257 synthesized, 69,795 after the ECO stage
   * - SLVT share
     - at most 35%
     - 8.9%
   * - Manufacturability rules (clock layers, padding, reserved tracks)
     - 0 violations each
     - 0, 0 and 0
   * - Static IR drop, each rail
     - at most 2.5%
     - 1.54% on VDD, 1.40% on VSS (estimate)
   * - Throughput of the workload
     - 2.0 slot words a cycle
     - 2.0
   * - Coverage, lines and branches
     - at least 90%
     - 99.2% and 97.8%
   * - Mutants, all and control
     - 85% and 70%
     - 93.3% and 100%
   * - Power on the workload at TT
     -
     - 100.8 mW (estimate)

Open and unchecked
------------------

* The register files have typical views only, so timing through them, power and IR drop
  are estimates, and the GDS holds no layout for them.
* The loop corrects each channel's fill once a multiframe, so the multiframe period may
  change by at most 0.2% between multiframes.
* Two mutants survive the bench: a status counter that differs only after 254 underflows
  of one channel, beyond any run, and the reset term of the handshake's settle flag, for
  which no run was written.
* The integration trial routed no via from a reserved track, and the kit's deck does not
  judge M7 tip-to-tip spacing. Chip wire ends beside the block's own wire ends rely on the
  chip's router and the metal that the abstract shows.
* The router leaves 73 loops on M1 at clock leaf pins. Its DRC and the sign-off routing
  check pass.
* The crossing entry for the scan-mode reset bypass is taken on its reason, and the
  sign-off command lists it as not verified.
* The sign-off DRC runs the deck on 52 of the die's 260 windows.
* The three SPEF files are one extraction, and the constraints source the sign-off
  command's helper by its installed path.
