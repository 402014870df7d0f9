Mansehra-MPU design plan
========================

The mpu block unpacks sixteen chamber links, aligns their segments by bunch crossing,
converts them to global coordinates per station, cancels ghosts among the best
candidates and sends out sixteen sorted primitives per crossing. It runs on one core
clock of 1.403 GHz, 35 times the 40.08 MHz crossing clock, so a crossing lasts exactly
35 cycles. Every unit takes one crossing in and gives one crossing out in each
35-cycle period. The behaviour at the ports is specified in ``interface.rst``. This
document describes how the block is built.

The block is one flat level, ``mpu``. At the planned size it fits one sign-off run, and
a partition would cost port budgets, views and a split of the IR-drop limit without a
capacity reason.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Module
     - Copies
     - Job
   * - ``crossing_timer``
     - 1
     - Phase 0 to 34, crossing 0 to 3563, 4-bit sequence, lock to ``link_bc0``,
       release and close strobes, suppression of releases
   * - ``link_unpacker``
     - 16
     - Input registers, frame parsing, CRC-16, window and slot checks, segment
       assembly, error events
   * - ``align_buffer``
     - 16
     - Slot table (16 slots of 8 segments), one ``sram_128x64``, write hold register,
       readout count register, release
   * - ``station_converter``
     - 4
     - 4:1 readout select, phi and eta lookup in one ``sram_256x32``, best-N list
   * - ``best_n_list``
     - 4
     - One-cycle compare-and-shift insertion by quality
   * - ``ghost_cancel``
     - 1
     - Cancel input register, match quality of every pair, MAX, DIS and PAIR,
       cancellation
   * - ``rank_sorter``
     - 1
     - Survivor positions, slot select, output registers
   * - ``ahb_slave``
     - 1
     - AHB-Lite slave on ``ahb_hclk``, error decode, core-in-reset flag
   * - ``reg_bridge``
     - 1
     - Four-phase request and acknowledge between ``ahb_hclk`` and ``clk_core``
   * - ``csr``
     - 1
     - Configuration registers, counters, LUT access
   * - ``sram_128x64``, ``sram_256x32``, ``clock_gate``, ``sync_2ff``,
       ``reset_sync``
     -
     - Wrappers, the only modules that name kit cells or macros

Links 4s to 4s+3 belong to station s.

Schedule of a crossing
----------------------

The link inputs are registered once at the notch, so the block runs one cycle behind
the ports. Inside the block we label each cycle with the port phase of the link word
that sits in the input registers, and the table below uses those labels. Release
crossing L starts in phase 0 of crossing L.

.. list-table::
   :header-rows: 1

   * - Internal phase
     - Step
   * - 0
     - Release: the released slot's counts are copied, stale slots are cleared
   * - 0 to 31
     - Station s reads link 4s + (p mod 4), entry p div 4
   * - p + 2
     - Segment arrives at the station
   * - p + 3
     - LUT lookup
   * - p + 7
     - Insertion into the best-N list (phases 7 to 38)
   * - 39 (4 of L+1)
     - The lists close into the cancel input register and clear
   * - 40 to 50
     - Cancel and sort pipeline, 11 stages
   * - 51 (16 of L+1)
     - ``prim_valid`` is high at the ports in port phase 17

The next crossing's first insertion is at phase 42, three cycles after the close, so
one list per station is enough.

Alignment
---------

Slots are indexed by the free-running sequence counter, never by the crossing number
modulo 16, because an orbit of 3564 crossings is not a multiple of 16. A frame with
age a is written to slot (sequence - a) mod 16, and the release in phase 0 takes slot
(sequence - D) mod 16. The release copies that slot's count into a readout count
register, which the readout compares entries against through phase 31. In the same
cycle it clears the count and committed flag of every slot whose age is D or more.
This keeps a smaller depth from leaving stale slots behind.

Segments are written to the SRAM as they complete and become visible only when the
CRC word matches, so a bad frame never touches committed data. The SRAM is single
port. Each link's SRAM is read once every four cycles during the readout, and
segments complete at most once every four cycles, so a write that collides with its
link's read waits one cycle in a single hold register.

The readout compares each entry with the readout count in the cycle its SRAM data
returns, because the count copied in phase 0 is only visible from phase 1. A relock
can put phase 0 one cycle after a read, so the readout makes no read in the cycle of a
lock or relock, whose slot has just been flushed. With that rule the single hold
register is enough.

The two Murphi models in ``murphi/`` check these rules (``alignment_models.rst``).

Station converters
------------------

The readout segment is registered, and its LUT address (chamber, wire group bits 6:3)
is applied to the station's 256x32 SRAM. The LUT word gives the phi base and the eta
of that wire-group band. One more stage adds the strip to phi and wire group bits 2:0
to eta, so both coordinates depend on both measurements. Lookups use the SRAM in
phases 3 to 34, so AHB accesses to a LUT use phases 0 to 2.

The best-N list is a one-cycle compare-and-shift loop. Each entry compares the new
quality with its own, and the new segment enters below every entry of equal or higher
quality.

Ghost cancel and sort
---------------------

The cancel input register holds steady for the whole crossing, so every stage is an
ordinary single-cycle path and only the control flows down the pipeline. Each stage
loads once per crossing and sits behind its own clock gate.

.. list-table::
   :header-rows: 1

   * - Cycle after close
     - Stage
   * - 1
     - Window flags, weighted differences, quality order of each pair
   * - 2
     - Sum of the weighted differences, clamp to MQ
   * - 3, 4
     - First row trees (first level, then the last two levels and the winner), MAX
   * - 5
     - Matched flags, DIS
   * - 6, 7
     - Second row trees over pairs that are not disabled, PAIR
   * - 8
     - Cancellation, survivor ranks
   * - 9
     - Position counts
   * - 10
     - Slot select
   * - 11
     - Output multiplexers into the primitive registers

The cancel input register holds, besides the candidates, each candidate's window
reach (phi plus its window, eta plus its window) and its coordinates times the
weights. A weight times a difference is the difference of the weighted
coordinates, so no pair needs a multiplier, and the window and weight settings of a
crossing are those of its close cycle. Each held coordinate bit fans out to about
2(4N - 1) comparators, which placement has to buffer.

We compute MAX with one max-and-index tree per candidate row. Pair (i, j) is MAX when
each row's winner is the other and its MQ is above zero. MAX pairs never share a
candidate, so DIS(i, j) is "i or j is matched, and (i, j) is not MAX". A disabled pair
always loses to the MAX pair that disables it, so PAIR(i, j) is the same test as MAX
over a second set of row trees that leave out disabled pairs. Within row i, pair
order by (lower index, higher index) is the same as the order of the other index, so
the trees break ties towards the lower column. The row trees use 4-input nodes, three
levels over two cycles.

Configuration path
------------------

All registers, counters and LUT ports live in the core domain. The AHB-Lite slave
forwards each access over ``reg_bridge``, a four-phase request and acknowledge, and
holds ``ahb_hreadyout`` low until the acknowledge returns. The fabric raises a request
only while its synchronized acknowledge is low. The core half captures address, data
and direction at the synchronized request's rising edge. Both handshake synchronizers
have no reset, so each side always sees the other's real level.

The core half ignores a request after its own reset until it has seen it low. If the
request falls before an access finishes (a fabric reset), the core half finishes the
access silently and only then takes a waiting request. The AHB side decodes the error
cases itself.

Resets
------

``rst_core_n`` passes through ``reset_sync`` and every core register resets
synchronously. ASAP7 scan flops have no asynchronous reset, and a synchronous reset
keeps the SRAM enables from changing between clock edges when a reset arrives.
``ahb_hresetn`` resets the fabric side directly and synchronously, because AHB-Lite
releases it synchronously to ``ahb_hclk`` and the slave must take a transfer at the
first edge after it. The only asynchronous flop is the fabric's core-in-reset flag,
which ``rst_core_n`` sets. It is released through two ``ahb_hclk`` flops and passes a
``sync_2ff`` before any slave logic uses it.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Setup, hold uncertainty
   * - ``clk_core``
     - ``clk_core``
     - 712.7 ps
     - 10 ns
     - 21 ps, 8 ps
   * - ``ahb_hclk``
     - ``ahb_hclk``
     - 4 ns
     - 10 ns
     - 120 ps, 8 ps

The clocks are asynchronous. Every crossing path is a synchronizer or is qualified by
one, and is bounded at one core period. Timing is signed off in both modes at SS and
FF with 5% derates, and 10% more on the typical-only SRAM views.

Scan is full scan with 16 chains: chains 0 to 14 on ``clk_core`` and chain 15 on
``ahb_hclk``, never mixed. Flops are swapped to scan flops after the floorplan and the
chains are stitched by location after the first global placement. The clock gates are
ICG cells behind ``clock_gate`` with the test enable on ``scan_en``.
