repair-01: the repairs of release 2.0, their tests, and the layouts of the mended RTL
===================================================================================

Release 2.0 mends four faults that releases 1.0 to 1.4 and the derivative shared and takes
the T mend into ``rtl/``, so that ``odtu_slice`` and ``odtu_slice_n40`` are built from one
source (commits 4da251f, c37bca5, 3daf34c, 1c6bffb, 230595c and 99863f4). This record gives
the story of each fault, the test that shows it, the runs of each test on the RTL with its
mend withheld and on the mended RTL, and what the mends cost in cells.

The faults
----------

ΣC8D check. *Interface of odtu_slice*, "GMP overhead", follows ITU-T G.709, clause 20.4 and
Figure 20-7: bit 1 of JC4 and JC5 is reserved (RES) and bit 1 of JC6 is OP, a one-bit odd
parity over them; the CRC-9 covers D1 to D18 alone. The decoder accepted a received ΣC8D
only when its CRC-9 was good and each of JC4, JC5 and JC6 held an even number of ones, as
the interface's JC table then said. A source that follows G.709 was therefore refused in
about seven multiframes of eight: the slice kept the previous sum, read CnD 0 and counted a
failure in ``CHAN_GMP_ERR`` bits 31:16. The interface, the model and both JC generators of
the bench had copied the same wrong reading, so no test could see it. The decoder now takes
the sum on a good CRC-9 and an odd count of ones in bit 1 of JC4 to JC6, and checks nothing
else of those octets.

MSI. G.709, clauses 20.4.1 and 20.4.1.1, carries two PSI bytes for each tributary slot, PSI[2B]
and PSI[2B + 1] for tributary slot B of an OPUC. The overhead extractor took PSI[B + 1] alone
as the MSI of slot B, so tributary slots 11 to 20 of each lane were never checked and slots 1
to 10 were compared with a byte of another slot's pair, which could squelch a correctly
configured link. Each lane now keeps the PSI byte of the frame before with its MFAS, takes
{PSI[2B], PSI[2B + 1]} when the second byte arrives in the frame after the first, and compares
all 16 bits. ``SLOT_CFG`` and ``SLOT_STATUS`` carry the expected and received MSI on bits 29:14,
which changes the register map.

A channel with no slots. *Interface of odtu_slice*, "Channels", says that a channel enabled
with ts = 0 never starts. The GMP decoder decoded every enabled channel whose last-slot field
lay in the frame, whatever its ts, and the slot demultiplexer then found it synchronized and
started it, with CnD, Cm and error counts taken from another channel's slot. Such a channel is
now left out of a frame's decodes, a decode still waiting when its channel loses its last slot
is skipped, and the start at a multiframe boundary also needs ts above 0.

Register answer under a core reset. The ring node stores the core's answer (32 data bits, the
status and the not-ready flag) from core flops at the first ring edge at which the synchronized
acknowledge is high. A core reset cleared the data and status and set the not-ready flag
without a new acknowledge, so the bits could change inside the window in which the node
samples them, and a skew within the crossing's bound could make a response of status 0 with
data that the register never held. The data and status now have no reset and change only when
an access completes; the handshake passes the not-ready flag on a port of its own, and the
node forms a not-ready response (status 1, zero data) from its own copy of it. The crossing
waiver of both sign-off configurations says this.

T. *Interface of odtu_slice*, "Rate word": T reads 0 from a core reset until the first period
is measured and keeps the last measured period across an alignment loss. Releases 1.0 to 1.4
loaded it at every multiframe start. The derivative's period mend, which loads it only when
alignment held over the whole multiframe, is now in ``rtl/`` for every configuration.

Each test fails with its mend withheld and passes with it
---------------------------------------------------------

Every run below used the bench, model and reset probes of release 2.0 (commit 7ed6778) with
the four-state simulator as the reset probes call it (``poppy sim ... --seed 1 --threads 4``,
file list as ``make reset-probes`` writes it). Each faulty source is the mended ``rtl/`` with
one mend taken out, so that the other mends keep the rest of the run valid:

* OP withheld: ``sigma_good`` in ``odtu_gmp_decode.sv`` as in c37bca5 (even parity of each octet).
* no-slot mend withheld: ``has_slots`` forced to 1 in ``odtu_gmp_decode.sv`` and
  ``odtu_slot_demux.sv`` as in c37bca5.
* MSI and answer mends withheld: ``rtl/`` of c37bca5 with the mended ``odtu_gmp_decode.sv`` and
  ``odtu_slot_demux.sv``.
* T mend withheld: the mended ``rtl/`` with the change of 4da251f to ``odtu_desync_loop.sv``
  reversed.

.. list-table::
   :header-rows: 1

   * - Test (bench run)
     - Mend withheld: first error
     - Mended RTL
   * - ``gmp_op`` alone
     - ``MISMATCH gmp_op cycle 4706: mf 0 channel 3 with bit 1 of JC4 to JC6 001: CHAN_CND
       00000000, expected sum 00bb8 and CnD 0``; 3 mismatches, BENCH FAIL
     - BENCH PASS, 59,674 cycles
   * - ``burst,gmp_op``
     - ``MISMATCH rate cycle 54048: channel 11 rate 203585 in mf 2, model 203923``; 7
       mismatches (rates and loop of channels whose sums were refused), BENCH FAIL
     - BENCH PASS, 150,889 cycles
   * - ``msi_pairs`` alone
     - ``MISMATCH msi_pairs cycle 23173: SLOT_STATUS 20 (0x154): read 00000000, expected
       0022c000``, and the same for every slot after it; BENCH FAIL
     - BENCH PASS, 62,069 cycles
   * - ``wide77,all_channels,msi_pairs``
     - ``MISMATCH rate cycle 29152: channel 26 rate 0 in mf 1, model 25765300``: channel 26 is
       squelched on its one-byte MSI in ``wide77`` before ``msi_pairs`` runs; BENCH FAIL
     - BENCH PASS, 182,214 cycles
   * - ``align,empty_slots``
     - ``MISMATCH empty_slots cycle 183139: CHAN_STATUS 7 (0x247): read 00000007, expected
       00000001``, then ``CHAN_CND 7`` 0x0fa9 and ``CHAN_CM 7`` 0x03b803b8 against 0, and the
       same for channel 9; 8 mismatches, BENCH FAIL
     - BENCH PASS, 184,469 cycles
   * - ``answer_reset`` with the reset probes
     - ``MISMATCH answer_stable at 163.908 ns: ...u_regs.u_answer_probe: answer 00d7c0120
       became 000000000 without a completed access``, at each of the core resets (14
       mismatches); BENCH FAIL
     - 0 failures, BENCH PASS, 2,991 cycles
   * - ``align,empty_slots`` (T)
     - ``MISMATCH period cycle 79178: align: T read 57360, expected 19120``
     - BENCH PASS
   * - ``core_reset,reset_values,status_reset`` (T)
     - ``MISMATCH period cycle 157670: status_reset: T read 58, expected 0``
     - BENCH PASS
   * - ``reset_race,...,answer_reset`` (T)
     - ``MISMATCH period cycle 30069: stream_after_reset: T read 4, expected 0``
     - BENCH PASS

With the T mend withheld the other nine bench runs pass. With every mend withheld at once
(``rtl/`` of c37bca5), each of the four new tests' runs fails too, but the refused sums show
first in all of them, since the bench's source sends RES 0 and OP 1 in every multiframe.
These runs are scratch runs outside the repository; the sources above are made from the
named commits by the edits given.

Cells
-----

``make synth`` and ``make n40-synth`` (gatesyn, cells with the ten macros):

.. list-table::
   :header-rows: 1

   * - Source
     - ``odtu_slice``
     - ``odtu_slice_n40``
   * - c37bca5 (T mend in, the four repairs not)
     - 59,511 cells, 13,801 registers, area 11,501.6 um²
     - 70,508 cells
   * - 3daf34c onwards (release 2.0)
     - 62,073 cells, 14,486 registers, area 11,842.9 um²
     - 71,524 cells

The two-byte MSI of 40 slots is most of the growth. With the macros the mended source fills
51.1% of the fixed core of ``odtu_slice`` by the floorplan stage's count, so the project's
floorplan check, which holds the fill to 50% within one point, fails from release 2.0 on
(*Plan of the odtu_slice block*, RTL freeze). The derivative fills 50.2%.

Layouts of the mended RTL
-------------------------

Both configurations were laid out anew from the mended source by the unchanged stage scripts
at 4 layout threads (``odtu_slice``: ``make gds``; the derivative: route-n40-02). The stage
figures of ``odtu_slice``, from the logs of the release run's build of the same commit, which
gave the same placed DEF as the one CI compares::

  global route: wns 25.0 tns 0.0 hold 0.5
  global route repaired: wns 27.1 tns 0.0 hold 10.1
  detailed route: 0 markers
  clock trunk layers: 0 nets with detours after 1 rounds, 0 markers
  routed slow: wns 31.3 tns 0.0 hold 27.2
  routed fast: wns 343.6 tns 0.0 hold 7.6
  eco: before wns 31.3 hold 8.1 limits 0
  eco: after wns 31.3 hold 8.1 limits 0
  clock layers: 0 violations in 288 tree nets
  padding: 0 violations in 35158 padded cells
  reserved tracks: 0 violations in 1247 groups of four

The ECO stage found nothing under its floors, so it changed nothing. The sign-off command's
size, placement, routing, slack, constrained, exceptions, sdc, bench and power checks were then
run with ``--only`` and ``--record`` on each final layout, all passing, and wrote the figures of
``runs/signoff.csv``: ``odtu_slice`` setup +40.1 ps at SS, hold +6.9 ps at FF, 62,063 cells
(macros left out), cell area 11,423 um², 613,074 um of wire, 101.2 mW (estimate, typical-only
macro views); ``odtu_slice_n40`` +43.6 ps, +9.7 ps, 71,514 cells, 104.2 mW. The whole sign-off
of both is release-2.0.
