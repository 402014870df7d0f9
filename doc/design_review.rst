Design review
=============

The plan was reviewed against the requirements by reviewers who had no part in it.
They worked concrete cases through it and reported faults with a failing case each.
The tables keep every finding, its fix or the reason for none, and the test or run
that covers it with that run's result. Bench runs are named by their ``+test``
plusarg (``doc/verification.rst``). "Sign-off run" stands for the whole sign-off runs
of the release (``runs/2026-12-20_release.rst``, SIGNOFF PASS with and without
``--release``), in which all ten bench runs passed on the RTL and in gate-level
simulation of both netlists. The earlier whole run of
``runs/2026-12-20_signoff_pass.rst`` on the same layout passed them too.

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 27 28

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by, result
   * - DR-1
     - high
     - The release cleared the count that the readout compares against, so at full
       load only 4 of 128 segments got through.
     - The released counts are copied into a readout count register, then cleared.
     - Bench ``workload`` (128 segments per crossing, every primitive checked), PASS
       in the sign-off run. Murphi models, PASS (``doc/alignment_models.rst``).
   * - DR-2
     - high
     - A CRC word in its slot's release cycle had no defined order, so a crossing could
       leave 16 crossings late under the wrong number.
     - A frame commits only if its CRC word comes before the release cycle. Later, it
       is dropped and counted as late.
     - Bench ``depth`` (CRC word one cycle before, in and after the release) and
       ``errors``, PASS in the sign-off run. Murphi models, PASS (``doc/alignment_models.rst``).
   * - DR-3
     - high
     - Lowering the depth from 10 to 5 left stale committed slots that later left as
       wrong crossings.
     - Every phase 0 clears all slots of age D or more, and 16 releases after a depth
       change are suppressed.
     - Bench ``depth`` (10 to 5 and back under traffic), PASS in the sign-off run.
       Murphi models, PASS (``doc/alignment_models.rst``).
   * - DR-4
     - medium
     - A second frame for a committed slot overwrote entries before its CRC failed.
     - Header checks drop the whole frame before any write.
     - Bench ``errors`` (duplicate frame for a committed slot), PASS in the sign-off
       run.
   * - DR-5
     - high
     - Two unmatched candidates (MQ 0) became a MAX pair by the index tie-break.
     - MAX and PAIR require MQ above zero, and a pair needs both members present,
       in the specification, model and RTL alike.
     - Bench ``cancel`` (sparse crossing, empty slots), PASS in the sign-off run.
       Model unit cases ``test_sparse_crossing_keeps_unmatched_candidates`` and
       ``test_empty_slots_form_no_pairs``, PASS in every CI run (``make model-test``).
   * - DR-6
     - high
     - The LUT address held chamber and strip only, so two muons in one chamber got the
       same eta and one was cancelled as a ghost.
     - The LUT is addressed by chamber and upper wire-group bits, and one more stage
       adds strip and lower wire-group bits.
     - Bench ``cancel`` (one chamber, wire groups 8 and 44), PASS in the sign-off run.
       Model unit case ``test_two_segments_one_chamber_differ_in_wire_group``, PASS in
       every CI run (``make model-test``).
   * - DR-7
     - high
     - Differences, windows and MQ in one cycle needed 805 to 845 ps at SS, and binary
       row trees 1,275 ps in two cycles.
     - MQ over two cycles on differences kept to the width that the windows allow,
       and 4-input row trees over two cycles. The plan counted 11 stages. The bench
       measures 12 cycles to ``prim_valid``, within 13.
     - Setup at SS in the sign-off run, +28.4 ps on the worst path in this network
       (the block's worst is +27.4 ps, in the register bridge). Bench ``workload``
       latency figure 12, PASS against 13.
   * - DR-8
     - high
     - A core reset alone let the fabric stall the bus and replay a transfer on reset
       registers, and a 2 ns reset could be missed.
     - A core-in-reset flag set asynchronously by ``rst_core_n``. Forwarded
       transfers end with ERROR, and the core half waits to see the request low.
     - Bench ``core_reset`` and ``reset_race``, PASS in the sign-off run.
   * - DR-9
     - high
     - A fabric reset during a LUT write cleared the held address, so a wrong LUT word
       was written.
     - The core half captures address, data and direction at the synchronized
       request's edge. The fabric raises a request only while the acknowledge is low.
     - Bench ``fabric_reset`` (reset during a LUT write wait, entry read back), PASS
       in the sign-off run.
   * - DR-10
     - medium
     - A ``link_bc0`` one crossing early moved the count under committed slots.
     - A disagreeing ``link_bc0`` is counted. The count moves only when the same
       offset repeats one orbit later, and a relock flushes and suppresses 16
       releases.
     - Bench ``bc0``, PASS in the sign-off run.
   * - DR-11
     - medium
     - An asynchronous reset just before a LUT write edge could corrupt a LUT entry.
     - Reset synchronizers and synchronous resets everywhere but the core-in-reset
       flag.
     - Bench ``core_reset`` (LUT write in flight when the reset falls, the entry and
       ten neighbours read back), PASS. Sign-off crossings check (reset schemes of
       ``rst_core_n``), PASS. Both in the sign-off run.
   * - DR-12
     - medium
     - Output multiplexers in the left band needed 1.7 times its vertical tracks.
     - Multiplexers sit beside the cancel input registers, and only output registers
       fill the left band.
     - Global routing of ``runs/2026-12-20_eco.rst`` (the signed-off layout) finds no
       overfull gcell within 20 um of the left edge, and detailed routing leaves 0
       markers. Sign-off routing check, PASS.
   * - DR-13
     - medium
     - The ghost-cancel network needs about twice the area the first floorplan gave it.
     - It takes the central block across both bands.
     - Placement of ``runs/2026-12-20_eco.rst`` is legal and meets setup, and the
       sign-off placement and routing checks PASS in the sign-off run.
   * - DR-14
     - medium
     - N = 6 gives about the whole one-level cell ceiling before placement adds buffers.
     - N is chosen by the placed count that each N gives. N = 4.
     - ``runs/2026-12-20_first_synthesis.rst``: N = 5 gave 100,209 cells and 115,124
       placed instances, N = 4 gave 75,265 cells. The signed-off layout has 85,191
       placed instances, 6% over the 80,000 target, which stays open.
   * - DR-15
     - medium
     - SRAM pin edges could not face the unpackers, and 4.9 um channels left no room
       for hold buffers.
     - Station tiles of back-to-back SRAM pairs with pins facing 10 um channels.
     - Floorplan check (pin edges face east or west, none faces a macro within
       10 um), PASS in ``runs/2026-12-20_signoff_pass.rst``. Hold cells fell from
       8,750 to 4,840 (``runs/2026-12-20_first_route.rst``), and the signed-off
       layout has 3,751.

Second review of the plan
-------------------------

A second reading of the plan found five more cases, and each of them held. R2-4 was
fixed in the timer and the others in the configuration path.

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 27 28

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by, result
   * - R2-1
     - high
     - After a fabric reset, the acknowledge of an old LUT read that was still waiting
       for a free phase completed the new access.
     - The core half finishes an access whose request fell without an acknowledge, and
       only then takes the waiting request.
     - Bench ``fabric_reset`` (resets during LUT read waits, then reads of other
       entries), PASS in the sign-off run.
   * - R2-2
     - high
     - A transfer in the first cycle after ``ahb_hresetn`` rose was accepted by the bus
       while the synchronized slave was still in reset, and was lost.
     - The slave is reset directly and synchronously by ``ahb_hresetn``.
     - Bench ``fabric_reset`` (an access in the first cycle after each fabric reset),
       PASS in the sign-off run.
   * - R2-3
     - medium
     - The asynchronously set core-in-reset flag reached several slave flops inside
       their setup window.
     - The flag passes ``sync_2ff`` on ``ahb_hclk`` before any slave logic uses it.
     - Sign-off crossings check (the synchronized flag as a synchronizer crossing)
       and bench ``core_reset``, PASS in the sign-off run.
   * - R2-4
     - medium
     - After a core reset the block sent wrongly numbered empty crossings with
       ``prim_valid`` until the timer locked.
     - Releases are suppressed until the first ``link_bc0`` locks the timer, and for
       16 releases after that.
     - Bench ``core_reset`` (16 suppressed releases after the lock), PASS in the
       sign-off run.
   * - R2-5
     - high
     - A short core reset cleared the request synchronizer, which then showed a false
       new request, so an access answered with ERROR was executed afterwards.
     - The core-side request synchronizer has no reset.
     - Bench ``core_reset`` (two-cycle reset in a register write wait) and
       ``reset_race``, PASS in the sign-off run.

Review of the reset, handshake and lock changes
-----------------------------------------------

The fixes above changed the architecture: the fabric side is reset directly by
``ahb_hresetn``, both handshake synchronizers lost their reset, the core half
finishes an abandoned access silently, and the timer starts unlocked after a core
reset. A reviewer who had only the requirements and the change worked cases through
it. Checked and found sound in the same review: the transfer at the first edge after
a fabric reset, the ``ahb_hresetn`` budget (2.28 ns), operand stability at capture,
core reset with a request high, the flag's release order, a 1 ns core reset, wait
states, the 16 suppressed releases after a lock, and depth changes in either
direction.

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 27 28

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by, result
   * - R3-1
     - high
     - A one-cycle fabric reset while a LUT write waits, then a write to another LUT:
       capturing the new request at its edge would hand the old access new operands,
       and ignoring it would hang the bus.
     - None needed. The core half takes a waiting request only after the abandoned
       access has finished, from operands that the fabric still holds.
     - Bench ``fabric_reset`` (resets of one to three edges in LUT waits, each
       followed by an access), PASS in the sign-off run. The exact case, a write to
       another LUT after a one-cycle reset in a write wait, is not run.
   * - R3-2
     - high
     - A one-cycle fabric reset with an acknowledge still in the synchronizer: the
       first read after the reset completed with the old read's data.
     - The fabric raises no request for three cycles after its reset.
     - Bench ``fabric_reset`` (one-edge and two-edge resets in LUT read waits, then
       reads), PASS in the sign-off run.
   * - R3-3
     - medium
     - A core reset in the fabric cycle after a read's acknowledge cleared the read
       data before the fabric sampled it.
     - None needed. The read data register has no reset and loads only when a read
       completes.
     - No test. No bench run resets the core in the cycle after a read's
       acknowledge.
   * - R3-4
     - medium
     - AHB-Lite allows ``ahb_hresetn`` to fall asynchronously, and reset skew could
       forward a request with a half-cleared address.
     - None in the block. Integration must assert and release ``ahb_hresetn``
       synchronously to ``ahb_hclk``, as ``doc/integration.rst`` states, because
       ASAP7 scan flops have no asynchronous reset.
     - Sign-off timing of the AHB inputs, ``ahb_hresetn`` included, against the
       1.6 ns budget, PASS in the sign-off run (1.9 ns of slack at SS).
   * - R3-5
     - low
     - An IDLE or BUSY transfer while the core is in reset would get ERROR.
     - None needed. Only NONSEQ and SEQ transfers are taken.
     - Bench ``ahb`` (IDLE with ``ahb_hsel`` high gets a zero-wait OKAY), PASS in the
       sign-off run. No run sends IDLE or BUSY during a core reset.
   * - R3-6
     - low
     - A transfer ended with ERROR by a core reset may still have been carried out.
     - Stated in ``doc/interface.rst``: software rewrites such a transfer.
     - Bench ``core_reset`` and ``reset_race`` (either outcome accepted, the
       register read back after the reset), PASS in the sign-off run.
   * - R3-7
     - low
     - Two depth writes in one crossing (10, then the depth in effect) could leave a
       depth other than the last written.
     - None needed. The timer compares the written depth with the depth in effect at
       each phase 0.
     - Not run as found. Bench ``ahb`` (a write of the depth in effect restarts no
       suppression) and ``depth``, PASS in the sign-off run.
   * - R3-8
     - low
     - Words of a frame open across the first lock were not specified.
     - Stated in ``doc/interface.rst``: they are ignored without a count, and a header
       in the lock cycle is kept.
     - Bench ``core_reset`` (a header one cycle before the lock is ignored, the frame
       in the lock cycle is taken), PASS in the sign-off run.

Review of the bump map change
-----------------------------

The static drop failed on the plan's 50 um bump arrays, so each pad now feeds its
own net's M7 straps along its whole height and the arrays went to a 40 um pitch per
rail, with the grid unchanged (``doc/power.rst``). A reviewer who had only the
requirements and the change recomputed the bump map and the figures. Checked and
found sound in the same review: the generator reproduces ``signoff/bumps.toml``,
every pad lies over the L and off the notch, opposite-rail pads are 4 um apart,
every feed point lies on a strap of its own net inside the core, and the drop split,
power totals and densities add up.

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 27 28

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by, result
   * - R4-1
     - high
     - A 16 um pad drawn on M7 at (12, 14) would cover six VSS straps and short them
       to VDD, and would break M7's width rule. The pad-length feed then has no
       structure behind it.
     - The block draws no pad. Each pad is on the chip's pad layer above M7 and
       lands via arrays only on its own net's straps, along the pad's height, as
       ``doc/integration.rst`` states, with the pad vias' resistance left to the chip.
     - Sign-off drop with the feed points of ``signoff/bumps.toml``, VDD 2.15% and
       VSS 2.02%, PASS in the sign-off run (estimate).
   * - R4-2
     - medium
     - Two grids with M6 at 2.688 um met 3% at the estimated power, so "the grid
       alone cannot meet the limit" rested on one failed route.
     - Reworded. Neither meets the 20% margin on the SRAM estimates (21.8 mV), and
       the one grid that does needs M6 at 2.176 um and failed global routing.
     - ``runs/2026-12-20_ir_drop.rst``: that grid's global routing failed with 4,606
       overflows on M6.
   * - R4-3
     - medium
     - The 45 um array has as many VSS bumps as the 40 um one but drops 25.8 mV
       against 14.3 mV, with no origin recorded.
     - Origins recorded. Its nearest VSS bump is 40 um from the SRAM clock buffers
       of links 0 and 2, where its worst point lies.
     - Grid plan on the layout of ``runs/2026-12-20_ir_drop.rst`` (trial table of
       ``doc/power.rst``). Sign-off was not run on the 45 um array.
   * - R4-4
     - medium
     - No tolerance on the array offset: 4 um to the right drops the VDD column at
       x = 212.
     - The offset and the left-out positions are stated in
       ``doc/integration.rst``, with the drop at shifted offsets.
     - Grid plan at offsets shifted by 2 and 4 um on the layout of
       ``runs/2026-12-20_ir_drop.rst`` (``doc/power.rst``). Sign-off was not run at a
       shifted offset.
   * - R4-5
     - medium
     - The whole 3% is claimed for this block, while the requirements share the
       limit between levels.
     - None. The block is one flat level, and the plan gives it the whole limit.
       The chip's grid and pads are outside the figure (``doc/integration.rst``).
     - No test covers it.
   * - R4-6
     - low
     - The trial table showed VSS only, while VDD binds with 40 um bumps (19.2 mV
       with 20% more SRAM power).
     - The table shows both rails.
     - ``runs/2026-12-20_ir_drop.rst`` (40 um: VDD 16.2 mV, and 19.2 mV with 20%
       more SRAM power).
   * - R4-7
     - low
     - The percentages of the change (2.15%, 2.02%) differed from the documents'
       16.2 and 14.3 mV.
     - The first are sign-off's on the signed-off layout, the second the grid plan's
       on the earlier layout. Both are now named with their layout.
     - Sign-off run (2.15%, 2.02%) and ``runs/2026-12-20_ir_drop.rst`` (16.2 and
       14.3 mV).
   * - R4-8
     - low
     - The overflow was placed in the lower band, but its worst spot (132, 47) um
       lies among station 2's link SRAMs.
     - Corrected.
     - ``runs/2026-12-20_ir_drop.rst`` (tightest area from (132.2, 46.7) to
       (134.5, 49.0) um).

Review of the pin ECO and the model derates
-------------------------------------------

Release 1.1 carries the 289 link pins out to the notch edges by a metal-only ECO,
pulls the M4 and M5 notch obstructions back by 0.072 um, and gives the Liberty
models the block's derates on every arc (``runs/2026-12-20_pin_eco.rst``,
``runs/2026-12-20_model_derates.rst``). A reviewer who had only the requirements
and a description of the change worked it through against the kit's rules. Checked
and found sound in the same review: pin width, length and area, the 0.072 um from
each pin end to the obstruction, end-of-line, end-to-end and keep-out rules at the
edge, the inner corner where M4 and M5 pins meet on different layers, tip-to-tip
and parallel-run spacing to the block's own wires, antennas (the kit has no
antenna rules) and the input budget.

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 27 28

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by, result
   * - R5-1
     - high
     - The notch is 87.48 um high, 1822.5 M4 pitches, so a receiver with the kit's
       track offset at the notch corner has its M4 tracks 0.024 um off the block's.
       Facing pins then touch only at a corner, which the kit's deck flags
       (M4.AUX.3) and the chip's router takes as connected.
     - The integration notes give the receiver's pin positions in its own
       coordinates: M4 pin centres at 0.036 um modulo 0.048 um from its lower
       edge, M5 pin centres at 0.012 um modulo 0.048 um from its left edge, so the
       receiver's M4 tracks must be laid out with that offset.
     - ``make lef-check-eco``: the stand-in receiver's pins lie on the block's
       tracks, and both routers route every link net with no violation.
   * - R5-2
     - high
     - The abstract writer copies every obstruction of the block into the LEF, the
       notch's included, so the receiver would sit under the block's obstructions.
     - None needed. ``flow/abstract_lef.py`` redraws the obstructions over the L
       only, as in release 1.0.
     - ``make lef-check-eco``: no stand-in shape overlaps a block obstruction.
   * - R5-3
     - medium
     - A pin pitch of about 0.59 um (12 tracks) does not fit the lower edge: 144
       pins need 82.4 um of the 74.52 um edge.
     - None needed in the design. The lower edge's pins are 10 or 11 tracks apart,
       and the pin tables of ``doc/integration.rst`` and the abstract give each
       pin's place. The figure came from the change's description only.
     - ``make lef-check-eco`` (pins against the DEF).
   * - R5-4
     - low
     - ``link_bc0`` described at y = 87.98 um, between two M4 tracks.
     - None needed. The pin is on the track at y = 87.996 um, as the integration
       notes give it.
     - ``make lef-check-eco`` (pins against the DEF).
   * - R5-5
     - high
     - One Liberty value per arc cannot serve hold with 0.95 and setup with 1.05,
       and no factor on a finished check gives sign-off's late data against early
       clock.
     - The writer gives each output two clock-to-output arcs, an early and a late
       one, and ``flow/model_derate.py`` scales each by its own factor. The checks
       already carry the derates. The chip derates the instance by nothing.
     - ``make views-timing``: every port group within 1.40 ps of sign-off;
       ``make views-timing-cases`` refuses a model without the output derates. A
       chip timer that does not read two parallel arcs as early and late would need
       split libraries, which are not delivered.
   * - R5-6
     - medium
     - The port registers are promised within 30 ps of the mean arrival, while
       sign-off applies 35.6 ps, and the abutted two-pin link nets leave the chip no
       room to repair hold on them.
     - None needed in the design. Sign-off measures 11.4 ps, and the link inputs
       keep +10.4 ps of hold at FF with a zero-length net. The integration notes ask
       the chip to keep each link net as a direct connection without buffers.
     - Release 1.1 sign-off run of the ECO (``runs/2026-12-20_release11.rst``: port skew 11.4 ps; link hold +10.4 ps at FF).
   * - R5-7
     - low
     - The frozen table leaves M4 and M5 wires free, though the ECO changes none.
     - Kept as the change asks, because the pins themselves are on M4 and M5. The
       frozen check counts no rerouted net.
     - Release 1.1 sign-off run of the ECO (``runs/2026-12-20_release11.rst``: frozen 18 of 18, nets_rerouted 0).

Review of the link mask
-----------------------

Release 1.2 adds the per-link mask register ``LINK_MASK`` by an all-layer ECO on
release 1.1's layout (``runs/2026-12-21_link_mask.rst``). A reviewer who had only
the requirements, the specification and the change (the RTL patch, the function as
asked and the ECO script) worked cases through it in simulation of the patched RTL
and by timing the ECO's layout. Checked and found sound in the same review: a masked
header opens no frame and leaves no segment, commit, slot, count or event of its
own, back to back headers in either order, flush and relock, lateness, a cleared bit
letting a frame of the same crossing commit without ``ERR_DUPLICATE``, one landing
edge for all bits of a write (headers placed one edge before, at and after it), the
register map (0x014 read back, bits 31:16 ignored, ERROR at 0x016, 0x018, 0x01C, at
the aliases 0x094, 0x114 and 0xF94 and for byte and half-word transfers), the ECO's
gates against the patched RTL, the slave's remapped address check, the new flops on
ungated clock leaves, and the new wires across the die (42 to 177 um, setup at least
+167 ps and hold at least +42 ps at the unpackers).

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 27 28

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by, result
   * - R6-1
     - high
     - The specification had no ``LINK_MASK`` when it was reviewed. It still
       answered ERROR at 0x014, said that every header inside an open frame starts
       a new frame, and gave no outcome where requests meet on the register.
     - The interface now has the register, a section on the mask with its timing
       against a header (the landing edge W and the rule at the bus), the ERROR
       rules of each release, and five rows in "Requests that meet".
     - Bench run ``link_mask`` on the patched RTL and both netlists
       (``runs/2026-12-21_release12.rst``).
   * - R6-2
     - high
     - The bench and model patches were still empty. The ``ahb`` run on the patched
       RTL failed twice ("access 39 (read 0014) ... ended with OKAY, expected
       ERROR"), and the ``link_mask`` run had no cases.
     - The model, generator and bench patches are written. The ``ahb`` run is
       regenerated into ``tests/cases/link_mask/ahb`` for the patched design, and
       the root's cases stay as they were.
     - Bench runs ``ahb`` and ``link_mask``, and the three planted faults of the
       mask (``runs/2026-12-21_release12.rst``).
   * - R6-3
     - medium
     - A frame is open on link 3 when the link goes dead. Its bit is set, and a
       masked header then arrives. ``ERR_SOF`` counts once and the open frame is
       dropped, while the request says that a masked frame counts no error.
     - None in the design. The count belongs to the open frame, which was not
       masked and is cut as any header would cut it, and it happens at most once
       for each setting of the bit. Gating the count would drop a frame without
       the one error that every dropped frame counts. The interface states it, in
       "Link mask" and in "Requests that meet".
     - Bench run ``link_mask``: a masked header that cuts an open frame counts
       ``ERR_SOF`` exactly once.
   * - R6-4
     - low
     - All 16 new scan flops went into chain 10, which grows from 931 to 947 flops,
       so a pattern load takes 16 more shifts (1.7%).
     - None in the design: each flop goes in front of the nearest flop of a core
       chain, as the ECO asks. The chain table of the integration notes has the new
       length.
     - Scan shift simulation of the ECO's netlist: 16 chains, 14,067 flops, chain
       10 at 947 (``runs/2026-12-21_release12.rst``).
   * - R6-5
     - low
     - A core reset clears the mask, so a masked noisy link is taken again once
       ``link_bc0`` locks the timer, unless software writes the mask again. A fabric
       reset keeps the mask, and a mask write cut short by a fabric reset still
       completes in the core.
     - The interface gives the core reset's outcome in "Requests that meet", and
       the integration notes ask software to write ``LINK_MASK`` again after a core
       reset, before ``link_bc0`` (words are ignored while the timer is unlocked),
       and to read it back after a fabric reset.
     - Bench run ``link_mask``: a core reset clears the mask and the formerly
       masked links commit again; the fabric reset leaves it.

Review of the low-power respin
------------------------------

Release 2.0 builds release 1.2's function again from RTL to GDS with less power
(``doc/power.rst``, "Power recovery"): a clock gate in front of each SRAM,
opened by its chip enable and by ``scan_en``, clock gates that synthesis puts on
the register groups of the plan, the SRAM gates hung three tree levels above the
leaf, scan chains cut again by clock leaf after the tree, a hold margin of 4 ps,
and spare-cell clusters. A reviewer who had only the requirements, the
specification, the power plan and the change worked cases through the first
respin layout with static timing and simulation of its netlist. Checked and found
sound in the same review: every gate's test pin on the ``scan_en`` tree, scan
shift through all 16 chains of the final netlist, no chain ending on a
synchronizer's first stage, four states after reset on the final netlist, no
register with a reset behind a synthesized gate, the SRAM enables low through a
core reset so that the LUTs keep their contents, LUT writes and ``LINK_MASK``
writes through the gated SRAM clocks (bench runs ``ahb``, ``link_mask``,
``core_reset`` and ``reset_race`` on the respin's RTL), no synthesized gate on a
crossing register, setup and hold on the SRAM inputs, the port registers around
the mean arrival, all 1,197 pins equal to release 1.2's, the locked bench
unchanged, and the drop in shift mode with every gate open (the 20 SRAM clocks
then take about 5.4 mW at 100 MHz, against 75.6 mW at the workload).

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 27 28

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by, result
   * - R7-1
     - high
     - The ``cell-count-lp`` step of ``make signoff`` ran ``checks/cell_count.py``,
       which the reviewed commit did not hold, so the step failed on every run and
       the cell and hold-cell targets were judged nowhere.
     - The script is in, with the rule for hold repair cells (instances named
       ``hold<N>``) and the utilization with and without spares. ``make
       cell-count-case`` shows it failing on eight faulty DEFs.
     - ``make cell-count-lp`` in the release run: PASS, 81,496 cells and 1,404
       hold repair cells (``runs/2026-12-21_release20.rst``).
   * - R7-2
     - high
     - CI checked nothing of release 2.0. A change that tied an SRAM gate's test
       pin low in ``rtl/sram_256x32.sv`` would have landed.
     - CI runs the respin's bench with coverage of mutants (``make lp-bench``) and
       its flow through detailed routing (``make lp-route``).
     - CI from a clean clone of the release commit with an empty home: 16 of 16
       steps in 22 minutes, ``lp-bench`` and ``lp-route`` among them.
   * - R7-3
     - medium
     - Both sign-off modes hold ``scan_en`` by case analysis, so no run timed it to
       the 117 test pins of the clock gates or to the scan flops' SE pins. A scan
       enable that falls inside a gate's setup window before the first capture
       edge could give a short clock pulse.
     - ``checks/gate_timing.tcl`` times ``scan_en`` at the shift clock, from each
       domain's own clock, to every gate's SE pin and every scan flop's SE pin,
       and every gate's enable in both modes, at SS and FF. ``make
       gate-timing-case`` shows it failing on a scan enable that settles 10 ps
       before the next edge.
     - ``make gate-timing-lp`` in the release run: all four runs pass; the worst
       SE setup is +7,439.5 ps at SS and the worst SE hold +61.8 ps at FF.
   * - R7-4
     - low
     - The SRAM gates' enables are the thinnest margin of the change. The worst,
       from ``timer.locked`` into the gate of link 0, had +47.2 ps at SS, and each
       further tree level would cost it 35 to 40 ps.
     - The gates stay three levels up. ``make gate-timing-lp`` reports the enable
       slack of each kind of gate in every run.
     - ``make gate-timing-lp`` in the release run: SRAM gate enables +57.5 ps
       setup at SS and +134.9 ps hold at FF.
   * - R7-5
     - low
     - The plan proposed 21 groups and 9.80 mW. Synthesis gated 14 of them (2,150
       bits, 85 gates) and saves about 4.5 mW of the plan's figures. The plan listed
       the bridge and slave access registers, which are crossing registers, and the
       script names the unpackers' frame registers by their output names.
     - The plan now states which groups are gated and why the rest are not
       (a synchronous clear, 4-bit slot enables, crossing registers, and the hold
       cost of the alignment buffers' hold registers, found after the review),
       and the script says why it names the frame registers so. The respin gates
       six groups with 69 gates (1,446 bits), about 3.0 mW by the plan.
     - Sign-off power run of the release: 96.5 mW against the goal of 130 mW
       (``runs/2026-12-21_release20.rst``).
   * - R7-6
     - low
     - ``doc/clocking.rst`` still described a BUFx12f beside each SRAM one level
       up, release 1.2's arrivals, placement-order chains and a 10 ps margin.
     - The clocking notes describe the gates, their levels and arrivals, the chain
       order and the margin of release 2.0.
     - ``doc/clocking.rst``, section "Release 2.0".
   * - R7-7
     - low
     - With ``scan_en`` high every gate is open, and the SRAM enables come from
       shifting flops, so a scan test writes the LUTs and alignment SRAMs at
       random. Release 1.2 behaves the same way.
     - The interface says that the LUTs must be loaded again after a scan test.
     - ``doc/interface.rst``, section "Scan test", and the software notes of
       ``doc/integration.rst``, section "Release 2.0".
   * - R7-8
     - note
     - The equivalence check compares the SRAMs at their pins, and the SRAM clock
       pin is now gated, so the respin's RTL is not proved equal to release 1.2's.
     - None in the design. The respin's function rests on the locked bench, whose
       runs all pass on its RTL and both netlists, and on the SRAM model, in which
       an edge with the enable low changes nothing. The netlists are proved equal
       to the respin's RTL.
     - Bench and gate-level runs of the release run.
   * - R7-9
     - note
     - Two mutants of an SRAM gate cannot be seen by the bench: its enable held
       high (release 1.2's behaviour) and its test pin held low (the bench never
       raises ``scan_en``).
     - None needed if sign-off sets them aside by its rules for power-saving
       enables and for test pins held by ``[[inserted]]``.
     - Mutants of the release run: 30 of 30 and 20 of 20 caught; one set aside
       and nine redrawn by these rules (``doc/verification.rst``).
   * - R7-10
     - note
     - Each alignment buffer reads its SRAM eight times a crossing even for an
       empty slot, which keeps the SRAM enable high on at least 22.9% of the
       cycles, about 13.8 mW of the SRAM clock power that is left.
     - Not taken. It is an RTL change that the plan did not ask for, and power is
       well below its target without it. It stays listed as the next saving.
     - none

Review of the clock roots
-------------------------

Release 2.1 puts a BUFx24 beside each clock pin whose tree root lies more than
10 um of wire away, after the trees are built, and changes nothing else. A
reviewer who had only the requirements, a description of the change with its
trial figures and the clock tree stage read the script and the constraints, and
ran no tool. Checked and found sound in the same review: the ports found from the
clocks' sources, which skips generated and virtual clocks, the single load before
the insertion, the new net's clock type and non-default rule, the two buffers'
places, the crossings (timed by ``set_max_delay -ignore_clock_latency`` with hold
set aside, so the new latencies do not touch them), the SRAMs still clocked three
levels above their leaf, and scan shift, where no chain crosses the two domains.

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 27 28

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by, result
   * - R8-1
     - high
     - The trial figures showed the pin loads, but not the 20 model figures that
       had failed, so the fix was not yet shown to work.
     - ``make views-timing-lp21`` is a step of ``make signoff``.
     - Release run: PASS, every model figure within 0.57 ps of the flat netlist
       (``runs/2026-12-21_release21.rst``).
   * - R8-2
     - high
     - A bug-fix release moves the clock latencies at the chip's boundary by more
       than the 3.5 ps that it fixes: ``clk_core`` by 8.1 ps and ``ahb_hclk`` by
       17.3 ps at SS. A chip tree balanced to release 2.0 loses that much hold on
       the link inputs.
     - Taken as the price of the fix, since the chip takes new views anyway. The
       integration notes give the new latencies, pin loads and edges at every
       corner, with the change from release 2.0, and say that the chip must
       balance again.
     - ``doc/integration.rst``, section "Release 2.1".
   * - R8-3
     - medium
     - The check after legalizing called the root lookup in every release, so a
       release whose clock pin drove two cells would have stopped, where it used
       to build.
     - The check runs only where ``clock_root_reach`` is set.
     - Releases 1.0 to 2.0 rebuilt byte for byte in the release run
       (``runs/release_inputs.sha256``).
   * - R8-4
     - medium
     - The reach was checked once, before the last legalization, repair, routing
       and the ECO stage, any of which could move the new buffer.
     - The tree stage checks it again at its end, and the final stage on the final
       database. Neither stage found it moved.
     - ``4_cts.log`` and ``6_final.log`` of the release run: 1.9 and 1.5 um.
   * - R8-5
     - medium
     - ``ahb_hclk`` gets a buffer although its models fitted, and pays 17.3 ps of
       latency at SS for it.
     - Kept. Its pin drove 31 um of wire and 6.1 fF, so its latency also
       depended on the chip's driver. One rule for both clocks is what the
       integrator expects.
     - ``ahb_hclk`` models within 0.46 ps of the flat netlist in the release run.
   * - R8-6
     - medium
     - Hold repair cells rose from 1,404 to 1,498 against a goal of 1,500, which a
       common delay alone does not explain.
     - Not changed. Hold cells by path class show the rise on the data inputs of
       the link unpackers and alignment buffers, with the same placement and
       trees, so it is the spread of the repair itself. The margin stays 4 ps.
     - ``flow/power_plan.py --classes-only --netlist`` in the run record; the goal
       is met by 2 cells.
   * - R8-7
     - low
     - The trial quoted a mean over register and SRAM clock pins, while the port
       budgets count from one reference register near the register mean.
     - The records quote sign-off's register means, which the reference
       registers match within 0.6 ps.
     - ``make views-timing-lp21``, reference registers against sign-off's mean.
   * - R8-8
     - low
     - A clock pin on an edge of the notch would be drawn into the notch, which has
       no rows, and the names of bus ports are not cleaned.
     - Not changed: both clock pins sit on the bottom edge and are plain names. A
       buffer that lands far from its pin stops the stage, and a taken name now
       stops it with its own message.
     - The reach check of the tree and final stages.
   * - R8-9
     - low
     - The claim that placement is release 2.0's had no checksum behind it.
     - ``make place-same-lp21`` compares the two placed DEFs in ``make signoff``.
     - Release run: the same file, sha256 8167a798....

Review of the configuration reset ECO
-------------------------------------

Release 2.2 keeps ``DEPTH``, ``WINDOW``, ``WEIGHT`` and ``LINK_MASK`` through a core
reset, resets them from a synchronizer of ``ahb_hresetn`` in the ``clk_core`` domain,
and reads revision 1 in ``INFO``, all wired from release 2.0's spare cells on release
2.1's database. A reviewer who had only the requirements, the specification patch,
the RTL patch and the plan of the ECO with its netlist difference reviewed them
before the mapping. The reviewer timed the new input in OpenSTA on a small case and
simulated two power-up orders on the patched RTL. Checked and found sound in the
same review: the synchronizer's timing against the specification (reset at every
edge from G+2 to R+1), the bypass logic, the chain's inversion parity, the 35
registers and their 43 reset pins, the shared NAND2 that stays with the timer's
depth, the INFO decode, the timer's own depth copy after a core reset, depth, mask,
window and weight changes by a reset acting as writes, and the bridge after a fabric
reset.

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 27 28

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by, result
   * - R9-1
     - high
     - ``ahb_hresetn`` carries an input delay of 1600 ps (2000 ps in shift mode)
       against ``ahb_hclk``, so its new path into the first stage falls under the
       712.7 ps bound from ``ahb_hclk`` to ``clk_core`` and misses it by 914 ps.
       In shift mode the bypass reaches the 35 registers the same way.
     - ``constraints/mpu_config_keep_func.sdc`` and ``_shift.sdc`` bound the paths
       from the port at one core period after its input delay, with hold set
       aside, and are read for release 2.2 alone (its sign-off modes, the ECO and
       its views).
     - Sign-off ``constrained`` and ``slack`` in both modes.
   * - R9-2
     - high
     - The new crossing into the synchronizer was not declared for sign-off.
     - A ``[[crossing]]`` of scheme reset from ``ahb_hresetn`` to the first stage,
       by its output net ``config_reset_sync.stage1_n``, in release 2.2's
       configuration alone.
     - Sign-off ``crossings``.
   * - R9-3
     - high
     - A fabric reset while ``clk_core`` is still stopped, then a core reset and a
       lock, leaves the four registers unknown (simulated: ``prim_valid`` unknown
       in 24 cycles). A core reset released first lets the timer lock with random
       settings.
     - The specification requires the fabric reset to meet its rule before
       ``rst_core_n`` is released, so both resets are held from power-on until both
       clocks run, and the integration notes repeat it.
     - The bench's ``config_keep`` run starts with that power-up order; the
       four-state reset check applies both resets with both clocks running.
   * - R9-4
     - high
     - The scan shift check counted no spare flop, so the chains would hold two
       flops more than it expects.
     - ``tools/scan_shift.sh`` counts a spare flop once its clock has left the
       cluster's tie cell.
     - ``make scan-check-ck``: 16 chains, 14,069 flops, chain 8 two longer.
   * - R9-5
     - medium
     - ``doc/integration.rst`` still said that ``ahb_hresetn`` has no synchronizer,
       that the resets need no order and that a core reset clears ``LINK_MASK``.
       The specification said metal-only releases keep their timing views, but
       release 2.2's models gain the new bound.
     - The integration notes have a section on release 2.2. The specification
       promises outline and pins only.
     - ``make views-timing-ck`` on release 2.2's views.
   * - R9-6
     - medium
     - The new reset fans out over about 105 um from x1 and x2 spares, where the
       old tree had sized buffers, and may be tight at SS.
     - The AOI21 drives an inverter and a buffer only, and each group of loads has
       a BUFx2 of its own.
     - The ECO's timing of the changed paths and sign-off ``slack``.
   * - R9-7
     - medium
     - The two new chain hops sit on one leaf, and no spare buffer is left in
       cluster r1_c2 for a hold repair.
     - None needed unless a hold miss shows. Cluster r2_c1 and r1_c1 keep both
       their buffers.
     - The ECO's hold at FF on the new SI pins and sign-off ``slack`` in shift
       mode.
   * - R9-8
     - low
     - A write that a second fabric reset cuts off while the core half is still
       busy with an older access can land at the fifth ``clk_core`` edge, not the
       fourth. "Well after R+1" gave no number. A reset that ``ahb_hclk`` samples
       low at one edge alone may release too early.
     - The specification states the outcome, gives five edges and about 20 edges
       after R+1, and asks for a reset sampled low at two edges or more.
     - The bench's ``config_keep`` run cuts three configuration writes with a
       fabric reset. That a write cannot beat the reset through R+1 is not
       testable from the ports with this bridge (``doc/verification.rst``).
   * - R9-9
     - low
     - A fabric reset while ``clk_core`` is stopped does set the registers if the
       clock stops after G+1. The scan test paragraph was unclear.
     - The specification says only a reset that meets the rule is sure to set
       them, and a scan test is followed by both resets as at power-up.
     - Not testable in the bench, which cannot stop ``clk_core``.
   * - R9-10
     - high
     - The bench, model and faults were not yet patched, and the ``[frozen]``
       table was missing.
     - Patched model, 12 runs with six from ``tests/cases/config_keep``, four
       planted faults, and the frozen table with ``base_layers``.
     - Sign-off ``bench``, ``mutants``, ``faults``, ``frozen``.
   * - R9-11
     - medium
     - The netlist difference rested on tracing and random simulation, and the
       plan's count of tree nets (95) was out of date (116).
     - Sign-off ``equiv`` compares the final netlist with the synthesis of the
       patched RTL, and ``rtl`` with the RTL.
     - Sign-off ``equiv`` and ``rtl``.
