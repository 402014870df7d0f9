Mansehra-MPU design plan
========================

The mpu block unpacks sixteen chamber links, aligns their segments by bunch crossing,
converts them to global coordinates per station, cancels ghosts among the best
candidates and sends out sixteen sorted primitives per crossing. It runs on one core
clock of 1.403 GHz, 35 times the 40.08 MHz crossing clock, so a crossing lasts 35
cycles. Every unit takes one crossing in and gives one crossing out in each 35-cycle
period. The behaviour at the ports is specified in ``doc/interface.rst``, and this
document describes how the block is built and how its main sizes were found.

The block is one flat level, ``mpu``. It fits one sign-off run with room to spare,
and a partition would cost port budgets, views and a split of the IR-drop limit
without a capacity reason.

Unless a figure names another run, the as-built figures below come from the whole
sign-off run recorded in ``runs/2026-12-20_signoff_pass.rst`` (SIGNOFF PASS), on the
layout of ``runs/2026-12-20_eco.rst`` (commit 8dae788). Figures on a path to or from
an SRAM, and every power and drop figure, rest on the SRAMs' typical-only views and
the specification's estimated macro powers, so they are estimates.

Main sizes
----------

The period follows from the crossing clock. The specification asks for 1.403 GHz,
which is 712.76 ps, and we constrain 712.7 ps. That is a little tighter than 35
cycles of the 40.08 MHz crossing clock (712.87 ps), so the block keeps step with the
crossing clock.

A link delivers one 16-bit word per cycle. A full frame is a header, four words for
each of 8 segments and a CRC word, 34 words in all, so it fits a crossing with one
idle cycle. Sixteen links at full load bring 128 segments per crossing. The four
stations read them out in phases 0 to 31, one segment per station and cycle, which is
the 4 x 32 = 128 reads a crossing needs.

The SRAM sizes follow from the slots and the lookup:

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - SRAM
     - Contents
     - Words x bits
     - Count
   * - fakeram7_128x64
     - 16 slots (depths 1 to 15 and the crossing being written) of 8 segments,
       each segment's bits 63:27 in one word
     - 128 x 64
     - 16, one per link, because each link writes and is read on its own schedule
   * - fakeram7_256x32
     - chamber (4 bits) and wire group bits 6:3 (4 bits) select a 12-bit phi base
       and an 8-bit eta base, 12 bits stored and read back only
     - 256 x 32
     - 4, one per station, because each station looks up one segment per cycle

The 20 SRAMs take 7,183 um2 at their LEF size (16 x 16.72 x 21.6 um and
4 x 8.36 x 42 um). This area and the cell area fix the outline
(``doc/floorplan.rst``).

The pair network grows with (4N)^2 and dominates the cell count, so trial synthesis
set N. The specification planned N = 6 and accepts 4 to 7. At N = 5 (190 pairs) the
first synthesis gave 100,209 cells and placement 115,124 instances, far above the
80,000 placed instances of the target, so we set N = 4 (120 pairs), which gave 75,265
cells (``runs/2026-12-20_first_synthesis.rst``). N = 6 and 7 were not synthesized,
since each has more pairs than N = 5.

.. list-table:: Plan against the signed-off design
   :header-rows: 1
   :widths: 34 26 22 18

   * - Quantity
     - Plan
     - As built
     - Limit
   * - Candidates per station (N)
     - 6
     - 4
     - 4 to 7
   * - Synthesized cells
     - about 110,000 at N = 6
     - 74,237 (14,053 registers)
     -
   * - Placed instances besides fillers and taps
     - about 80,000
     - 85,191 (Vt check of ``runs/2026-12-20_signoff_pass.rst``)
     - about 80,000
   * - SLVT share of placed instances
     -
     - 3.07% (same check)
     - at most 25%
   * - Cancel-and-sort latency
     - 11 cycles
     - 12 cycles (bench figure)
     - 13 cycles
   * - Cycles between crossings (bench figure)
     - 35
     - 35
     - 35
   * - Segments per crossing at full load (bench figure)
     - 128
     - 128
     - at least 128

The placed count is 6% over the target. Clock-tree, hold, input and repair buffers
add about 11,000 instances to the synthesized cells, and N = 4 is the smallest N
the specification accepts.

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
       release and close strobes, suppression of releases, and the released slot
       and stale-slot mask of the next release, registered one cycle ahead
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
     - AHB-Lite slave on ``ahb_hclk``, error decode
   * - ``reg_bridge``
     - 1
     - Four-phase request and acknowledge between ``ahb_hclk`` and ``clk_core``
   * - ``csr``
     - 1
     - Configuration registers, counters, LUT access
   * - ``reset_flag``
     - 1
     - Core-in-reset flag on ``ahb_hclk``, set asynchronously by ``rst_core_n``
   * - ``sram_128x64``, ``sram_256x32``, ``clock_gate``, ``sync_2ff``,
       ``reset_sync``
     -
     - Wrappers of the SRAMs, clock gates and synchronizers. Only the SRAM and
       clock-gate wrappers name kit cells or macros.

Links 4s to 4s+3 belong to station s.

Schedule of a crossing
----------------------

The link inputs are registered once, in each unpacker, so the block runs one cycle
behind the ports. Inside the block we label each cycle with the port phase of the
link word that sits in the input registers, and the table below uses those labels.
Release crossing L starts in phase 0 of crossing L.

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

Slots are indexed by the free-running sequence counter, not by the crossing number
modulo 16, because an orbit of 3564 crossings is not a multiple of 16. A frame with
age a is written to slot (sequence - a) mod 16, and the release in phase 0 takes slot
(sequence - D) mod 16. The release copies that slot's count into a readout count
register, which the readout compares entries against through phase 31. In the same
cycle it clears the count and committed flag of each slot whose age is D or more.
This keeps a smaller depth from leaving stale slots behind. The timer forms the
released slot and the mask of stale slots one cycle ahead, so the sixteen buffers
take them from registers rather than after a long broadcast and a subtraction.

Segments are written to the SRAM as they complete and become visible only when the
CRC word matches, so a bad frame does not touch committed data. The SRAM is single
port. Each link's SRAM is read once every four cycles during the readout, and
segments complete at most once every four cycles, so a write that collides with its
link's read waits one cycle in a single hold register.

The readout compares each entry with the readout count in the cycle its SRAM data
returns, because the count copied in phase 0 is only visible from phase 1. A relock
can put phase 0 one cycle after a read, so the readout makes no read in the cycle of a
lock or relock, whose slot has just been flushed. With that rule the single hold
register is enough.

The two Murphi models in ``murphi/`` check these rules (``doc/alignment_models.rst``).

Station converters
------------------

The readout segment is registered, and its LUT address (chamber, wire group bits 6:3)
is applied to the station's 256x32 SRAM. The LUT word gives the phi base and the eta
of that wire-group band. One more stage adds the strip to phi and wire group bits 2:0
to eta, so both coordinates depend on both measurements. Lookups use the SRAM in
phases 3 to 34, so AHB accesses to a LUT use phases 0 to 2.

The best-N list is a one-cycle compare-and-shift loop. Each entry compares the new
quality with its own, and the new segment enters below each entry of equal or higher
quality.

Ghost cancel and sort
---------------------

The cancel input register holds steady for the whole crossing, so every stage is an
ordinary single-cycle path and only the control flows down the pipeline. Each stage
loads once per crossing and sits behind a clock gate of its own, which makes 12 ICG
cells with the input register.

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

The lists close at the edge that ends port phase 5, and the primitive registers load
11 edges later, at the end of port phase 16. ``prim_valid`` is high in the following
cycle, port phase 17. The specification counts from the close to registered
primitives and allows 13 cycles. The plan counted the 11 stages, while the bench
figure ``cancel_sort_latency_cycles`` counts to the cycle in which ``prim_valid`` is
high and reads 12, one more than the plan's count and one under the limit.

The cancel input register holds, besides the candidates, each candidate's window
reach (phi plus its window, eta plus its window) and its coordinates times the
weights. A weight times a difference is the difference of the weighted
coordinates, so no pair needs a multiplier, and the window and weight settings of a
crossing are those of its close cycle. Each held coordinate bit fans out to about
2(4N - 1) = 30 comparators, which placement has to buffer.

We compute MAX with one max-and-index tree per candidate row. Pair (i, j) is MAX when
each row's winner is the other and its MQ is above zero. MAX pairs do not share a
candidate, so DIS(i, j) is "i or j is matched, and (i, j) is not MAX". A disabled pair
always loses to the MAX pair that disables it, so PAIR(i, j) is the same test as MAX
over a second set of row trees that leave out disabled pairs. Within row i, pair
order by (lower index, higher index) is the same as the order of the other index, so
the trees break ties towards the lower column. The row trees use 4-input nodes, three
levels over two cycles.

The worst setup path of the signed-off layout is still in this network. It runs
from the sign of pair 97's weighted phi difference through the weighted sum into
the match-quality registers that feed the row trees (stage 2), with 31.9 ps of
slack at SS.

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
first edge after it. The only asynchronous flops are the two of the fabric's
core-in-reset flag in ``reset_flag``, which ``rst_core_n`` sets. The flag is released
through two ``ahb_hclk`` edges and passes a ``sync_2ff`` before any slave logic uses
it.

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
one, and is bounded at one core period. Timing is signed off in both modes at SS, TT
and FF, with 5% derates on cells and wires and 10% on the typical-only SRAM views.

Scan is full scan with 16 chains: chains 0 to 14 on ``clk_core`` and chain 15 on
``ahb_hclk``, never mixed. Flops are swapped to scan flops after the floorplan and the
chains are stitched by location after the first global placement. The clock gates are
ICG cells behind ``clock_gate`` with the test enable on ``scan_en``.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers, so the tree latency
does not eat into them, but a port register's distance from the mean does. What is
left of a period for the block's own part of a port path is the period less the port
delay and the setup uncertainty.

.. list-table:: Port budgets at SS, ``func``
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Interface
     - Port delay
     - Left for the block
     - Setup slack
     - Worst path
   * - Links
     - 250 ps in
     - 441.7 ps
     - 145.0 ps
     - ``link_data[28]`` into link 1's input register
   * - ``link_bc0``
     - 250 ps in
     - 441.7 ps
     - 79.3 ps
     - into the timer's release suppression, through the lock decision
   * - Primitives
     - 360 ps out
     - 331.7 ps
     - 88.8 ps
     - ``prim_data[164]`` from its output register
   * - AHB-Lite
     - 1.6 ns in and out
     - 2,280 ps
     - 1,917 ps
     - ``ahb_htrans[1]`` into the slave's state

``link_bc0`` is the tightest port, because the lock decision takes it straight from
the port so that the cycle in which it sits in its input register is already phase 0.

Margins against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Worst slack of the signed-off layout
   :header-rows: 1
   :widths: 36 14 14 36

   * - Check
     - Corner
     - Slack
     - Endpoint or note
   * - Setup, ``func``
     - SS
     - 31.9 ps
     - ``cancel.leaf[2220]``, 4.5% of the period
   * - Setup, ``func``
     - TT, FF
     - 164.1 ps, 200.4 ps
     - primitive outputs
   * - Hold, both modes
     - FF
     - 7.8 ps
     - ``slave.hrdata[31]`` scan input, after the 8 ps hold uncertainty
   * - Hold, both modes
     - SS
     - 22.2 ps
     - same endpoint
   * - Setup, ``shift``
     - SS
     - 72.0 ps
     - ``rst_core_n`` within its one-period bound, reset synchronizers bypassed
   * - SRAM inputs, setup (estimate)
     - SS
     - 39.9 ps
     - address of station 2's LUT SRAM
   * - SRAM inputs, hold (estimate)
     - FF
     - 12.0 ps
     - write data of station 0's LUT SRAM
   * - LUT read paths, setup (estimate)
     - SS
     - 406.1 ps
     - LUT read data of station 1
   * - Clock-domain crossings, setup
     - SS
     - 534.9 ps
     - write data captured by the core half, bound 712.7 ps

The SRAM figures come from the sign-off timing tables of the same run
(``timing/func/*/sta.tsv`` in the sign-off output).

Floorplan, clocks and power
---------------------------

The outline, station tiles, pins and scan chains are derived in
``doc/floorplan.rst``, the clock trees in ``doc/clocking.rst``, the power grid and
bump map in ``doc/power.rst``, and the seven-metal technology in
``doc/technology.rst``. The main figures are below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Plan
     - As built
   * - Die, notch
     - near 230 x 175 um
     - 223.56 x 174.96 um, notch 74.52 x 87.48 um
   * - Utilization of the L (synthesized cells and SRAMs)
     - 56%
     - 55.9%
   * - ``clk_core`` mean latency at SS, TT, FF
     -
     - 259.9, 198.2, 163.1 ps
   * - Port register skew from the mean
     - 30 ps
     - 11.1 ps (sign-off limit 35.6 ps)
   * - M6 and M7 strap pitch per rail
     - about 5.4 um
     - 3.456 and 2.688 um
   * - Bump array pitch per rail
     - 50 um
     - 40 um
   * - Static drop per rail (estimate)
     - 3% (21 mV)
     - VDD 15.0 mV (2.15%), VSS 14.2 mV (2.02%)
