Clocking of the mpu block
=========================

The mpu block has two clocks, ``clk_core`` for the whole data path and
``ahb_hclk`` for the AHB-Lite slave and the fabric half of the register bridge.
Both trees are built after placement by ``flow/cts.tcl``, which also rebuilds the
``scan_en`` net as a buffer tree and hangs the SRAM clock pins on the register
tree. The constraints are then read again so that the port delays count from the
mean clock arrival at the registers, and timing is repaired at the SS and FF
corners together.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period (``func``, ``shift``)
     - Registers
     - Clock gates
     - Root
   * - ``clk_core``
     - ``clk_core``, bottom edge, centre
     - 712.7 ps, 10 ns
     - about 13,960, and 20 SRAMs
     - 12 ICG cells in ``ghost_cancel`` and ``rank_sorter``
     - BUFx24
   * - ``ahb_hclk``
     - ``ahb_hclk``, bottom edge, left of centre
     - 4 ns, 10 ns
     - 90
     - none
     - BUFx24

The core tree
-------------

Registers on port paths sit at both ends of the die. The link input registers
stand by the notch and the primitive output registers along the left edge, 180
to 260 um away, and the specification allows these registers 30 ps around the mean
arrival at every corner. We therefore balance the whole ``clk_core`` tree across
the L rather than let it lean towards either end, and bound its skew with
``clock_max_skew`` (20 ps). The tree builder keeps part of that limit in hand for
legalization and routing, and the tree it builds has under 10 ps of skew of its
own.

The tree is built of BUFx4 to BUFx12f cells under a BUFx24 root at the bottom
centre. Leaves drive up to 64 register clock pins and aim at a slew of about
33 ps at SS. The gated branches behind the twelve clock gates are balanced
against the free ones, so a gate's own clock pin is reached about 180 ps before
the registers. Timing reports count that as skew on the gate's enable path, which
is expected and leaves that path about 100 ps of slack at SS.

Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``). The
platform's own clock wire value is nearly three times as resistive as M5 and
would overstate the delay of the leaf nets. The trunks are priced by the layers
they will be routed on in any case.

The SRAM clocks
---------------

The tree builder puts macros on a tree of their own, clocked well before the
registers around them. Each SRAM clock pin is therefore taken off the net before
the tree is built. Afterwards each SRAM gets a BUFx12f of its own beside its
clock pin, driven from the net one level above the nearest leaf buffer of the
ungated tree. The SRAM is thus clocked one stage before the registers around it,
about 15 ps at FF and 20 ps at SS before their mean arrival.

This early clock is deliberate. An SRAM input needs 50 ps of hold at every corner,
and a write path from a register of the align buffer to the SRAM pins is short,
so most inputs needed hold buffers when the SRAMs were clocked with the
registers. The read paths out of the SRAMs have over 300 ps of setup slack, so
they can give up the time.

The fabric tree
---------------

``ahb_hclk`` reaches 90 registers near the bottom edge, left of the centre, where
the AHB pins are. Its tree has two levels and about 1 ps of skew. Paths between
the two clocks are bounded by ``set_max_delay`` with ``-ignore_clock_latency``, so
the two trees need no balancing against each other.

The scan enable tree
--------------------

``scan_en`` is no clock, but it reaches every scan flop and clock gate (about
14,060 pins) and is rebuilt in the same stage. Electrical repair in placement had left it
as chains of buffers and inverter pairs 15 to 19 deep. ``flow/cts.tcl`` removes
those cells and splits the pins by place into clusters: each leaf buffer
(BUFx6f) drives at most 32 pins, each BUFx12f of the levels above drives at most
8 buffers, and the port buffer, also a BUFx12f, drives the top level. That gives
440, 55 and 7 buffers in three levels below the port buffer. The tree is then
marked to be kept as it is. Both modes hold ``scan_en`` constant, so the timing
repair would otherwise take it for spare area, resize and remove its buffers,
and leave chains of leaf buffers behind, as it did in a first run.

Port budgets after the tree
---------------------------

The constraints place every port delay against the register nearest the mean
clock arrival (``at_mean_arrival``). Before the tree this is the bare clock, and
after it a reference pin. ``flow/cts.tcl`` sets ``::clock_tree_built`` and reads
``constraints/mpu_func.sdc`` again before any timing repair, so that the repair
already sees the budgets that sign-off applies. The later stages read the
constraints once with the tree in place.

Hold
----

Hold is repaired at SS and FF together with a margin of 10 ps
(``hold_margin``), after the tree and again on the global routes. The repair may
use the kit's delay cells HB1 to HB4, which the platform otherwise bars with the
other small cells. Freeing them and clocking the SRAMs early together took the
hold cells of a first run (at ``BEST_N`` = 5) from 8,750 to 4,840.

Most hold cells sit on scan paths, where a scan flop's output drives the next
flop's scan input directly. In the functional constraints those inputs are
still timed, so the shift mode gets its hold repair from the same run. The
final layout holds about 5,070 hold cells, and its worst hold slack is 8.7 ps
at FF.

Results
-------

The figures below are from sign-off on the routed layout (extracted parasitics,
5% derates, clocks propagated). Latency is the mean arrival at a clock's
registers. The port skew is the largest distance of a register on a port path
from that mean, and the register skew the largest between two registers joined
by a path, both over all corners. The slew is taken at TT, as the limit is.

.. list-table::
   :header-rows: 1

   * - Latency
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 269 ps
     - 200 ps
     - 161 ps
   * - ``ahb_hclk``
     - 78 ps
     - 59 ps
     - 48 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Limit
   * - register skew, ``clk_core``
     - 18 ps
     -
   * - port register skew from the mean
     - 9 ps
     - 30 ps
   * - clock slew at register pins
     - 25 ps
     - 60 ps

.. list-table::
   :header-rows: 1

   * - Tree
     - Buffers
     - Levels
     - Wire
   * - ``clk_core``
     - 848, and 20 SRAM buffers
     - 7 to 8
     - 22 mm
   * - ``ahb_hclk``
     - 6
     - 2
     - 0.3 mm
   * - ``scan_en``
     - 502, and the port buffer
     - 3
     -

The SRAM timing rests on their typical-only views with 10% derates, so every
figure on a path to or from an SRAM is an estimate.
