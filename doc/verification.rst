Verification
============

We verify the block at its ports against a reference model written from
``doc/interface.rst``. The model, ``model/mpu_model.py``, is a cycle model of what the
ports show: which frames commit given the cycles of their words, the release in phase 0,
the primitives and ``prim_valid`` in phase 17 of the next crossing, the counters, the
registers, the resets and the suppressed releases. It knows nothing of the pipeline
inside. It takes N from ``BEST_N`` in ``rtl/mpu_pkg.sv``, and its pair logic is the MAX,
DIS and PAIR matrices over all pairs, exactly as the interface states them.

``model/gen_cases.py`` builds the stimulus of each testbench run, runs the model on it
and writes both into ``tests/cases/RUN/``. The testbench ``tb/mpu_tb.sv`` (top
``mpu_tb``) reads the run named by ``+test=RUN``, drives the ports cycle by cycle and
compares every primitive, every ``prim_valid`` cycle and every bus response with the
model. It prints ``BENCH PASS`` last only when everything matched.

Reference model and cases
-------------------------

The model is stepped once per ``clk_core`` cycle. Register writes are given to it as the
cycle in which they land in the core domain. A write that lands in cycle w takes effect
as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register
     - Effect of a write landing in cycle w
   * - ``DEPTH``
     - From the first phase 0 after w
   * - ``WINDOW``, ``WEIGHT``
     - For every list that closes after w
   * - ``LUT``
     - For every release whose phase 4 comes after w
   * - counters
     - Cleared at the end of w, after the events of w, so the clear wins

The generator knows only when an access may start and how long it may take, so a write
can land anywhere in a window of cycles. When the outcome depends on where it lands, the
generator runs the model once for each distinct landing and merges the results. Each
expected pulse and each expected read carries a mask of the landings it belongs to. The
testbench starts with all of them possible and drops those the block contradicts. A
mismatch is reported when none is left. Runs with depth changes use this, because the
16 suppressed releases show exactly which phase 0 the new depth took.

Each run folder contains seven files, each opening with a comment that it is generated.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - File
     - Content
   * - ``meta.hex``
     - Table sizes, last cycle, landing mask, workload crossings
   * - ``frames.hex``, ``words.hex``
     - Link records (start cycle, link, flags, word count, offset, 64-cycle valid
       pattern) and their words. A new record on a link replaces the one before.
   * - ``events.hex``
     - ``link_bc0``, ``rst_core_n`` edges and stretches where outputs are not judged
   * - ``ops.hex``
     - Bus accesses with start cycle, latest end, data, address, size and flags
   * - ``prims.hex``
     - Expected pulses: cycle, landing mask, crossing, repeat count and 16 primitives
   * - ``ahb.hex``
     - Expected responses and read ranges of each access, with landing masks

Cases are regenerated with ``python3 model/gen_cases.py`` (all runs) or with run
names as arguments. The files must never be edited by hand. The model's unit cases run
with ``python3 -m pytest model/test_model.py``. They cover the two CRC examples of the
interface, a sparse crossing and empty slots, two segments of one chamber that differ
only in wire group, the tie orders of MQ, quality, rank and best-N insertion, a frame
at phase 0 that commits at depth 1, a frame that stays late when the depth is raised,
and the uncounted ``link_bc0`` that relocks.

Testbench
---------

``clk_core`` runs at the period given by ``+period_ns`` (sign-off runs it at
0.712 ns) and ``ahb_hclk`` at 4 ns with
its first rising edge at 1.7 ns, so the two clocks drift against each other. Link
inputs, ``link_bc0`` and ``rst_core_n`` are driven at the falling edge of ``clk_core``,
and the outputs are sampled at the same falling edge. Outside the pulses the outputs
must hold their last value. From four cycles after ``rst_core_n`` falls they must be
zero until the first pulse.

The bus master is AHB-Lite on ``ahb_hclk``. It drives at the falling edge and samples at
the rising edge. It issues single transfers, pipelined transfers in the data phase of
the one before, SEQ transfers, IDLE transfers with ``ahb_hsel`` high, and transfers to
another slave whose wait states hold ``ahb_hready`` low while an access to the block is
already on the bus. It checks the two-cycle ERROR response, zero-wait OKAY for IDLE,
``ahb_hreadyout`` high and ``ahb_hresp`` low during a fabric reset, and every read
value. An access to the registers must end within 10 ``ahb_hclk`` cycles and one to the
LUT within 16. The cases are scheduled on these bounds, and a slower access fails
the run.

Runs
----

``python3 model/gen_cases.py`` writes the committed case files again unchanged, and
the cycle counts below are the lengths it reports. In the whole sign-off run of
``runs/2026-12-20_signoff_pass.rst`` every run printed ``BENCH PASS`` on the RTL,
and in gate-level simulation of the synthesized and the final netlist from each
of four initial states.

.. list-table::
   :header-rows: 1
   :widths: 14 60 16 10

   * - Run
     - What it covers
     - Review items
     - Cycles
   * - ``workload``
     - Full load: 16 links, 8 segments each, 34-word frames back to back, 48
       crossings of muons, ghosts and noise. Prints the figures.
     - DR-1, DR-7
     - 9,080
   * - ``errors``
     - Every error event, two links with one event in the same cycle, a duplicate of a
       committed slot, a CRC word in the release phase, ``link_sof`` without
       ``link_valid``, a frame that stays late when the depth is raised, counters
       read, cleared and saturated, and a clear during a stream of events
     - DR-2, DR-4
     - 9,194
   * - ``core_reset``
     - Core reset in mid traffic with a LUT write in flight, an access during the
       reset, a header one cycle early and a frame at E+2, an access at the fifth
       ``ahb_hclk`` edge, the 16 suppressed releases after the lock, and a
       two-cycle reset just after the address phase of a register write
     - DR-8, DR-11, R2-3 to R2-5, R3-6, R3-8
     - 6,120
   * - ``fabric_reset``
     - Fabric resets of one to three ``ahb_hclk`` edges in mid traffic during a LUT
       write wait and during LUT read waits, and one between transfers, each followed
       by an access in the first cycle after ``ahb_hresetn`` rises
     - DR-9, R2-1, R2-2, R3-1, R3-2
     - 3,830
   * - ``depth``
     - Depth 10 with links up to eight crossings late, lowered to 5 and raised to 10
       under traffic, and CRC words one cycle before, in and after the release
     - DR-2, DR-3
     - 6,127
   * - ``bc0``
     - ``link_bc0`` early once and at points that share only the crossing or only the
       phase of the one before, on time at the start of an orbit, then early by the
       same offset in two orbits. The relock comes in phase 25, during a readout,
       with frames committed, and with frames in progress on every link whose
       segments complete in each of the four cycles before it.
     - DR-10
     - 376,240
   * - ``cancel``
     - Sparse crossing, empty slots, one chamber with two wire groups, ties in MQ,
       quality, rank and best-N, a chain of four, a PAIR of candidates 1 and 8 over
       a weaker match of candidate 1 with candidate 0, 2, 3 or 4, phi at the ends of
       its range, window edges, the MQ floor, window and weight changes, more than 16
       survivors, 44 crossings in which most of the 4N candidates match each other,
       many of them at the window edges, and a sweep that brings each pair of
       candidates and a third one close, under wide windows and at the reset values
     - DR-5, DR-6
     - 45,547
   * - ``random``
     - 80 crossings at depth 4 with gaps, latencies, stray words and random errors
     -
     - 7,540
   * - ``ahb``
     - Every register read and write, every ERROR case, a write of the depth in
       effect, LUT write and read in every station, pipelined and SEQ transfers, IDLE
       with select, another slave's wait states
     - R3-5, R3-7
     - 11,694
   * - ``reset_race``
     - Two-cycle core resets two and three ``ahb_hclk`` cycles into the wait of a
       register write
     - DR-8, R2-5, R3-6
     - 702

The ten runs took 4.9 s of RTL simulation in that sign-off run. They reach 99.84%
of the RTL's lines (625 of 626) and 99.16% of its branches (236 of 238), and the
mutant check catches 30 of 30 mutants over all modules and 20 of 20 in control
logic. The points left uncovered are the ``scan_mode`` bypass of the reset
synchronizer and one default case of ``csr``.

Other checks
------------

.. list-table:: Checks besides the bench, on the build of runs/2026-12-20_signoff_pass.rst
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Scan shift through every chain (``make scan-check``)
     - PASS, 16 chains and 14,051 flops on the final netlist, no mismatch
   * - Four-state reset simulation (``make reset-check``)
     - PASS on the RTL and on the final netlist, no control or primitive output
       unknown after reset. ``make reset-check-bad`` shows two netlists with a
       control register's data input open failing it (``prim_valid``, and
       ``ahb_hreadyout`` with ``ahb_hresp``)
   * - Equivalence of the final netlist with the RTL (``make equiv``)
     - PASS
   * - Sign-off RTL check
     - PASS with no register listed as retimed. 14,012 of 14,021 register next
       states are proved, and 9 of 44,234 compare points (the event counters of
       ``csr``) rest on 64 random runs of 20,000 cycles
   * - Sign-off clock-domain crossings
     - PASS, 82 crossings, each under a listed scheme
   * - Model unit cases (``make model-test``)
     - 14 passed, the first step of every CI run
   * - Murphi models (``make model``)
     - PASS, see ``doc/alignment_models.rst``

Figures
-------

The ``workload`` run prints these figures. The values are those of the whole sign-off
run of ``runs/2026-12-20_signoff_pass.rst``, recorded in ``runs/signoff.csv``, and
sign-off holds the first three to 35, 128 and 13.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Figure
     - Value
     - Measured as
   * - ``crossing_cycles``
     - 35
     - Largest gap between successive pulses while traffic is sustained
   * - ``segments_per_crossing``
     - 128
     - Sum of the 16 ``SEGMENTS`` counters after 48 crossings, divided by 48
   * - ``cancel_sort_latency_cycles``
     - 12
     - Pulse phase minus 5, the phase in which the lists close
   * - ``traffic_begin_ns``, ``traffic_end_ns``
     - 4,169, 5,428
     - The stretch of full load, for the power window

Link mask (release 1.2)
-----------------------

Release 1.2 adds ``LINK_MASK``. Its model, generator, unit cases and testbench are
those above with ``eco/link_mask/model.patch`` and ``eco/link_mask/bench.patch``
applied, in the copy that ``make link-mask-source`` writes to
``build/mpu_link_mask/source``. In the model a ``LINK_MASK`` write that lands in cycle
w is seen by the headers of cycle w and later, because the unpacker compares the mask
with a header in the cycle after the header is sampled. For the generator, the cycles
just after the headers of the links whose bits a write changes are the landings that
matter.

The patched generator writes the ``link_mask`` run, and the ``ahb`` run that now
expects OKAY at 0x014, into ``tests/cases/link_mask/``, and the patched testbench
reads these two runs from there. From the project's root::

   make link-mask-source
   python3 build/mpu_link_mask/source/model/gen_cases.py --cases tests/cases/link_mask ahb link_mask
   cd build/mpu_link_mask/source && python3 -m pytest -q model/test_model.py

The other nine runs are unchanged, and the patched generator writes them byte for
byte as committed. The patched testbench also fails a run that measures the figures
when a crossing takes other than 35 cycles or the cancel-and-sort latency exceeds 13.

.. list-table::
   :header-rows: 1
   :widths: 14 76 10

   * - Run
     - What it covers
     - Cycles
   * - ``link_mask``
     - Reset value and read-back of every bit, writes of the other registers and
       counter clears at word offset 5 of their pages that leave the mask, a fabric
       reset that leaves it, 0x014 mapped while 0x016, 0x018, 0x01C and a 16-bit
       access get ERROR. Full load for 12 crossings with links 2, 7, 9 and 14 masked
       (128 segments at the ports, 96 committed), then 3 crossings with the other
       twelve masked. Every error kind on masked links beside good frames and one CRC
       error on open links, and an off-phase ``link_bc0``. A mask set in an open
       frame, a mask cleared in a dropped frame, and a masked header that cuts an
       open frame. One write that masks link 3 and unmasks link 11 while both send
       three frames in its window (four landings), and headers in every cycle on two
       links while one write swaps their bits, which must count exactly one window
       error per cycle. A core reset that clears the mask.
     - 12,292

With the ``link_mask`` run the bench has eleven runs, 4.7 s of RTL simulation in
all. In the release run of release 1.2 (``runs/2026-12-21_release12.rst``) every run
passed on the patched RTL and in gate-level simulation of both netlists, the runs
covered 100% of the lines (633 of 633) and 99.6% of the branches (241 of 242), and
30 of 30 and 20 of 20 mutants were caught. The one branch not reached is the
``scan_mode`` bypass of the reset synchronizer. Sign-off's draw of mutants held no
mutant of the mask logic itself, so nine were made by hand (the mask register
without its reset, writes from the counter pages, one link's mask input stuck at 0 or
1, and 0x014 decoded as ``<= 7`` or ``<= 4``), and the ``link_mask`` run failed on
each of them. They were run once and are not kept as planted faults.

The case of one write and a header in the same cycle cannot be placed from the
ports, because the bus latency is not fixed. The run checks instead that each frame
goes whole to one side of a single landing and that the bits of one write switch
together, and the unit case ``test_mask_write_and_header_in_one_cycle`` holds the
model to the edge rule of the interface.

The sign-off configuration ``signoff/mpu_link_mask.toml`` plants three faults of the
mask in the copy, each from a patch in ``tests/cases/link_mask/``, and the bench
catches every one in the ``link_mask`` run.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Patch
     - Fault
     - Caught by
   * - ``mask_ignored.patch``
     - The unpacker ignores the mask
     - Primitives of the first loaded crossing
   * - ``mask_mid_frame.patch``
     - The mask acts on every word, so setting it cuts an open frame
     - Primitives of the crossing whose frame was open
   * - ``mask_rotated.patch``
     - ``LINK_MASK`` reads back rotated by one bit
     - Read-back of 0xA5A5

Low-power respin (release 2.0)
------------------------------

Release 2.0 must do exactly what release 1.2 does, so it is verified with release
1.2's bench, unchanged. The testbench, the cases and the model are those that
``make link-mask-source`` writes to ``build/mpu_link_mask/source`` from
``tb/``, ``tests/cases/`` and the patches of ``eco/link_mask``, and none of these
files changed for the respin. What changed is the RTL under test, ``rtl/`` with
``design.json``, and its sign-off configuration, ``signoff/mpu_lp.toml``. The
figures below come from the release run of release 2.0
(``runs/2026-12-21_release20.rst``).

In the whole sign-off run of ``signoff/mpu_lp.toml`` every one of the eleven runs
printed ``BENCH PASS`` on ``rtl/`` (6.5 s of RTL simulation in all), and every run
passed in gate-level simulation of the synthesized and of the final netlist from
each of the four initial states. The workload run measured 35 cycles a crossing,
128 segments a crossing and a cancel-and-sort latency of 12 cycles, as for release
1.2. The runs reach 100% of the lines (633 of 633) and 99.6% of the branches (241
of 242). The branch left is again the ``scan_mode`` bypass of the reset
synchronizer (``rtl/reset_sync.sv``, line 18).

Sign-off draws its mutants from the respin's RTL, so the SRAM wrappers and their
clock gates are among the candidates. The bench caught 30 of 30 mutants over all
modules and 20 of 20 in control logic. One of them held the clock of the LUT SRAM
of station 3 open (``rtl/sram_256x32.sv``), and the ``fabric_reset`` run caught it.
One mutant in each draw was proved equivalent. Sign-off sets aside, without proof,
a mutant that changes only a RAM's idle pins, unused reads or word order, or scan
mode. It set aside one mutant of the draw over all modules (an inverted address bit
of link 3's alignment SRAM) and nine more that it drew again. Note that the bench
cannot see an SRAM gate whose enable is held high, which is release 1.2's
behaviour, or whose test pin is held low, because it never raises ``scan_en``.
Such mutants fall under these rules. CI runs the same bench with mutants on the
respin's RTL at every landing (``make lp-bench``).

The equivalence check compares the SRAMs at their pins, and the SRAM clock pin is
now behind a gate, so ``rtl/`` cannot be proved equal to release 1.2's RTL. The
two are tied together only through the bench, whose eleven runs pass on both,
and through the SRAM model, in which an edge with the chip enable low changes
nothing. The netlists, on the other hand, are proved equal to ``rtl/``.

.. list-table:: Equivalence of release 2.0
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Result in the release run
   * - Sign-off, final netlist against the synthesized netlist
     - PASS. All 815 outputs, all 14,089 register next states and all 1,356 SRAM
       inputs proved equal, with ``scan_en`` and ``scan_mode`` at 0.
   * - Sign-off RTL check, synthesized netlist against ``rtl/``
     - PASS. All 815 outputs, 14,045 of 14,057 register next states, the clocks
       and edges of all 14,037 registers and all 1,356 SRAM inputs proved equal.
       12 of 44,302 compare points (event counters of ``registers``) rest on 64
       random runs of 20,000 cycles, which gave no difference.
   * - ``make equiv-lp``, final netlist against ``rtl/``
     - PASS, with ``scan_en`` and ``scan_mode`` held at 0 and the 20 SRAMs
       compared at their pins

Project checks
~~~~~~~~~~~~~~

``make signoff`` rebuilds releases 1.0 to 1.2 as inputs, builds release 2.0 with
``make lp`` and runs the whole sign-off of ``signoff/mpu_lp.toml`` and the project's
checks on it. In the release run sign-off passed every check:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 576 s
   PASS  rtl          7 of 7 items passed, 1725 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS mpu_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make signoff`` as a whole passed 15 of its 16 steps:

.. code-block:: text

   PASS lp (275 s)
   PASS lef-check-lp (57 s)
   PASS full-signoff-lp (1748 s)
   FAIL views-timing-lp (527 s)
   PASS gate-timing-lp (246 s)
   ...
   failed: views-timing-lp
   15 passed, 1 failed

.. list-table:: Project checks of release 2.0 in the release run
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Scan shift through every chain (``make scan-check-lp``)
     - PASS, 16 chains and 14,067 flops on the final netlist, no mismatch
   * - Four-state reset simulation (``make reset-check-lp``)
     - PASS on ``rtl/`` and on the final netlist
   * - Equivalence of the final netlist with ``rtl/`` (``make equiv-lp``)
     - PASS, see the equivalence table above
   * - Clock gate and scan enable timing (``make gate-timing-lp``)
     - PASS in all four runs (``doc/clocking.rst``, section "Release 2.0")
   * - Cell count (``make cell-count-lp``)
     - PASS, 81,496 placed cells (at most 82,000) and 1,404 hold repair cells
       (at most 1,500), without fillers, taps, the 195 spares and the SRAMs
   * - Abstract and notch (``make lef-check-lp``)
     - PASS, pins and notch obstructions equal to release 1.2's, and the notch
       routed by both routers with no violation
   * - Floorplan and scan targets (``make floorplan-check-lp``)
     - PASS
   * - Flow gate (``make flow-gate-lp``)
     - PASS, no router or antenna violation, hold +4.4 ps at FF
   * - Vt mix (``make vt-check-lp``)
     - PASS, 1.19% SLVT
   * - Hand-off views against sign-off (``make views-timing-lp``)
     - FAIL. The Liberty models differ from the flat netlist by up to 3.52 ps on
       the ``clk_core`` ports, where 2 ps is allowed (``doc/integration.rst``,
       section "Release 2.0")

New checks
~~~~~~~~~~

Three checks came with the respin. Each has a bad input that it must reject,
kept under ``tests/cases/`` or made by a committed script.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Check
     - Passes when
     - Bad input (outside ``make signoff``)
   * - ``checks/gate_timing.tcl`` (``make gate-timing-lp``)
     - Every clock gate's enable meets setup and hold in ``func`` and
       ``shift`` at SS and FF, and in ``shift`` ``scan_en``, timed as an input
       at the 100 MHz shift clock, meets them at every gate's SE pin and every
       scan flop's SE pin. Sign-off holds ``scan_en`` by case analysis in both
       modes, so this is the only place where it is timed.
     - ``make gate-timing-case``: a scan enable that settles 10 ps before the
       next shift edge (``tests/cases/gate_timing/late_scan_en.sdc``) must fail
       on an SE pin.
   * - ``checks/cell_count.py`` (``make cell-count-lp``)
     - The final DEF has at most 82,000 placed cells without fillers, taps,
       spares and SRAMs, and at most 1,500 hold repair cells (instances named
       ``hold<N>``). It also prints the utilization with and without the spares.
     - ``make cell-count-case``: a sound DEF that passes and fails on goals below
       its counts, and seven faulty DEFs (cut inside COMPONENTS, a wrong entry
       count, an unparsed statement, an unplaced cell, an unknown master, a
       wrong outline, a missing file), made by
       ``tests/cases/cell_count/make_cases.py``.
   * - ``checks/abstract_same.py`` (in ``make lef-check-lp``)
     - Every pin of the respin's abstract, and every obstruction within 5 um of
       the notch edges, equals release 1.2's.
     - ``make abstract-same-case``: release 1.0's abstract, whose link pins stop
       short of the notch edge, must fail on a link pin.

The three bad-input cases are not steps of ``make signoff`` and were not run in the
release run.

Open points of the interface
----------------------------

None is left. The interface now states when a ``WINDOW`` or ``WEIGHT`` write is used
and that LUT accesses are served while the timer is unlocked (section "Requests that
meet"). It also states that a transfer whose acknowledge reaches the slave before the
core-in-reset flag ends with OKAY, although the reset may clear what it wrote. The
cases accept either response for a register write that a core reset cuts, and
``reset_race`` passes with that rule.

Known misses
------------

* A counter clear and an increment in the same cycle cannot be placed from the ports,
  because the latency from the bus to the core is not fixed. The ``errors`` run clears
  during a stream of events and checks the count against the range of landing cycles.
* ``SEGMENTS`` wrapping at 16 bits needs 8,192 full crossings and is not run.
* A relock between the list close and the pulse is not run. The relock of ``bc0``
  comes in phase 25, after the pulse.
* A frame that stays open for a whole orbit (found 4 of the alignment models) is not
  run at full size. ``errors`` and a model unit case cover a frame that stays late
  when the depth is raised.
* An IDLE or BUSY transfer during a core reset, a core reset in the cycle after a
  read's acknowledge, and two depth writes within one crossing are not run.
* Access latencies are checked only against the bounds above.

Release 2.1
-----------

Release 2.1 has release 2.0's RTL, bench and model, so everything above holds for
it. ``make signoff`` now rebuilds releases 1.0 to 2.0 as inputs, compares release
2.1's placed DEF with release 2.0's (``make place-same-lp21``), builds release 2.1
with ``make lp21`` and runs the whole sign-off of ``signoff/mpu_lp21.toml`` and the
project's checks on it (``runs/2026-12-21_release21.rst``).

.. list-table:: Project checks of release 2.1 in the release run
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Earlier releases as inputs (``make release-inputs``)
     - PASS, the final DEFs and netlists of releases 1.0 to 2.0 equal to their
       checksums
   * - Placement against release 2.0's (``make place-same-lp21``)
     - PASS, the same placed DEF (sha256 8167a798...)
   * - Hand-off views against sign-off (``make views-timing-lp21``)
     - PASS, models within 0.57 ps of the flat netlist and 1.19 ps of sign-off,
       netlist with SPEF within 1.03 ps of sign-off
   * - Clock gate and scan enable timing (``make gate-timing-lp21``)
     - PASS in all four runs
   * - Cell count (``make cell-count-lp21``)
     - PASS, 81,458 placed cells and 1,498 hold repair cells
   * - Abstract and notch (``make lef-check-lp21``)
     - PASS, the abstract the same file as release 2.0's and equal to release
       1.2's, and the notch routed by both routers with no violation
   * - Scan shift, reset, equivalence, floorplan, flow gate, Vt mix
     - PASS, as for release 2.0; 4.27% SLVT

The clock tree and final stages stop when a clock pin drives anything but one
buffer within ``clock_root_reach``. ``make clock-root-case`` runs that check
(``tests/cases/clock_root/release20.tcl``) on release 2.0's final database with
release 2.1's reach, and it must fail on the ``clk_core`` root, 83.4 um from its
pin. It did so in development. It is not a step of ``make signoff``.

Release 2.2
-----------

Release 2.2 keeps ``DEPTH``, ``WINDOW``, ``WEIGHT`` and ``LINK_MASK`` through a core
reset, resets them from a synchronizer of ``ahb_hresetn`` and reads revision 1 in
``INFO`` (``interface.rst``, "Resets"). Its RTL, bench and model are patches in
``eco/config_keep``, applied to a copy of ``rtl/`` with release 1.2's bench and
model (``make config-keep-source``), so the locked bench of releases 1.2 to 2.1
stays as it is. The copy's model takes the four registers as unknown until the
first fabric reset, applies the reset values in cycles G+2 to R+1 (G to R-1 in scan
mode) as writes that a header or phase 0 of that cycle already sees, and drops
writes that land in those cycles. Its unit tests grew from 22 to 31.

The bench has twelve runs, the most that sign-off takes. Six of them read their
cases from ``tests/cases/config_keep``, written by the patched generator
(``python3 build/mpu_config_keep/source/model/gen_cases.py --cases
tests/cases/config_keep core_reset fabric_reset ahb reset_race link_mask
config_keep``): ``core_reset``, ``reset_race`` and ``link_mask``, whose masks now
survive a core reset, ``ahb``, which reads revision 1, ``fabric_reset``, whose
resets now start in a set cycle, and the new run ``config_keep``. The other six are
release 1.2's cases byte for byte. The cases of the specification are sections of
those runs:

.. list-table:: Release 2.2's cases in the bench
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Run and what it checks
   * - Power-up with both resets
     - ``config_keep``: the core reset released well after the fabric reset, the
       reset values read back, the configuration written before the first lock.
       Every run starts from both resets.
   * - A core reset keeps all four registers
     - ``config_keep``: after a core reset in mid traffic the registers read back,
       releases run at depth 5 with the narrow window, and masked links stay
       dropped. ``core_reset`` and ``link_mask`` check the same with their own
       traffic.
   * - A fabric reset clears them
     - ``config_keep`` and ``fabric_reset``: reset values read back after it
   * - A fabric reset alone while locked
     - ``config_keep``: the timer stays locked, depth 5 returns to 2 with 16
       suppressed releases, the next list takes the reset window, and of the
       masked headers at G to G+3 the first two are dropped (the mask clears at
       G+2)
   * - A fabric reset with a write in flight
     - ``config_keep``: three writes cut at three distances from their address
       phase, each cleared
   * - A fabric reset inside a core reset
     - ``config_keep``
   * - Scan mode
     - ``config_keep``: with ``scan_mode`` high the mask clears at G, so of the
       masked headers at G-1 to G+1 only the first is dropped
   * - ``INFO`` reads revision 1
     - ``ahb`` and ``config_keep``

Planted faults, each a patch of the copy listed in ``signoff/config_keep_faults.toml``
and caught by the bench: a core reset that still clears the mask
(``mask_core_reset.patch``, caught by ``link_mask``), registers reset straight from the
port (``sync_bypassed.patch``) or from one flop (``sync_one_flop.patch``), both caught
by ``config_keep``, and ``INFO`` bit 16 stuck at 0 (``revision_zero.patch``, caught by
``ahb``). ``make ck-bench`` runs the model tests and sign-off's lock, design, bench,
coverage, mutants and faults on the copy, and it is the first step of ``make ci``.

Known weakness: that the four registers hold their reset values until R+1 cannot be
tested from the ports. With this bridge a configuration write that a fabric reset cuts
off reaches the core at G or G+1, before the reset takes hold at G+2, so no run makes
a write land between G+2 and R+1. A hand-made change that let a write beat the reset
passed all twelve runs, while three other hand-made changes to the new logic were
caught. A fabric reset while ``clk_core`` is stopped is not simulated either, since
the bench cannot stop ``clk_core``.

The layout is release 2.1's final database with the change wired from spare cells
(``eco/config_keep.tcl``, ``runs/2026-12-21_release22.rst``). Sign-off's ``equiv``
compares its netlist with the synthesis of the patched RTL, and ``rtl`` with the RTL
itself, ``frozen`` holds it to release 2.1's cells and places, and ``make
mask-compare-ck`` compares the masks with release 2.1's. ``make scan-check-ck`` and
``make reset-check-ck`` run the scan shift and the four-state reset check on it, the
latter on the patched RTL and on the final netlist.
