Clocking of the mpu block
=========================

The mpu block has two clocks, ``clk_core`` for the whole data path and
``ahb_hclk`` for the AHB-Lite slave and the fabric half of the register bridge.
Both trees are built after placement by ``flow/cts.tcl``, which also rebuilds the
``scan_en`` net as a buffer tree and hangs the SRAM clock pins on the register
tree. The constraints are then read again so that the port delays count from the
mean clock arrival at the registers, and timing is repaired at the SS and FF
corners together.

Figures in this document are those of the signed-off layout, built in
``runs/2026-12-20_eco.rst`` and signed off in ``runs/2026-12-20_signoff_pass.rst``.
Tree counts come from the clock-tree stage of that build and from its final DEF, and
timing figures from the whole sign-off run unless a table says otherwise.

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
     - 13,963, and 20 SRAMs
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
stand near the notch and the primitive output registers along the left edge,
up to about 220 um apart, and sign-off allows these registers 35.6 ps (5% of the
period) around the mean arrival at every corner. The plan had 30 ps. We
therefore balance the whole ``clk_core`` tree across the L rather than let it
lean towards either end, and bound its skew with ``clock_max_skew`` (20 ps). The
tree builder keeps part of that limit in hand for legalization and routing, and
the tree it built has 14.3 ps of skew of its own.

The tree is built of BUFx4 to BUFx12f cells under a BUFx24 root, and the tree
builder used BUFx24 for 13 more of its buffers. Leaves drive up to 64 register clock pins and aim at a
slew of about 33 ps. The twelve clock gates are reached well before the registers
behind them, 64 to 144 ps before the mean register arrival at SS. Timing reports
count that as skew on the gate's enable path, which is expected. Those paths keep
at least 159 ps of setup slack at SS. The worst is the synchronized core reset
into the output gate, and the stage enables have about 305 ps.

Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``). The
platform's own clock wire value is 2.7 times as resistive as M5 and would
overstate the delay of the leaf nets. The trunks are priced by the layers they
will be routed on in any case.

The SRAM clocks
---------------

The tree builder puts macros on a tree of their own, clocked well before the
registers around them. Each SRAM clock pin is therefore taken off the net before
the tree is built. Afterwards each SRAM gets a BUFx12f beside its clock pin,
driven from the net one level above the nearest leaf buffer of the ungated tree.
The SRAM is thus clocked one stage before the registers around it. Links 1 and 3
and the LUT of station 0 hang on a branch that is earlier still.

.. list-table:: Clock arrival at the 20 SRAM clock pins and the registers, ps, estimate
   :header-rows: 1

   * - Corner
     - Registers, mean
     - SRAMs, mean
     - SRAMs, earliest and latest
   * - SS
     - 260.7
     - 231.9
     - 212.0 and 241.1
   * - TT
     - 198.1
     - 177.1
     - 161.9 and 183.6
   * - FF
     - 162.6
     - 145.9
     - 133.7 and 151.7

This early clock is deliberate. An SRAM input needs 50 ps of hold at every corner,
and a write path from a register of the align buffer to the SRAM pins is short,
so most inputs needed hold buffers when the SRAMs were clocked with the
registers. The registers that take the SRAMs' read data have at least 167 ps of
setup slack at SS on any path into them (406 ps on the LUT reads), so the read
paths can give up the time. The worst hold slack on an SRAM input is 12.0 ps at
FF. These SRAM figures are estimates, since the SRAM views are typical only.

The table comes from ``flow/clock_latency.tcl`` on the hand-off netlist and SPEF,
each arrival taken midway between its early and late value
(``runs/2026-12-20_handoff_figures.rst``). Its register means are within 0.8 ps of
sign-off's below.

The fabric tree
---------------

``ahb_hclk`` reaches 90 registers near the bottom edge, left of the centre, where
the AHB pins are. Its tree is a BUFx24 root and ten BUFx8 leaves, two levels with
1.2 ps of skew. Paths between the two clocks are bounded by ``set_max_delay`` with
``-ignore_clock_latency``, so the two trees need no balancing against each other.

The scan enable tree
--------------------

``scan_en`` is no clock, but it reaches every scan flop and clock gate (14,063
pins) and is rebuilt in the same stage. Electrical repair in placement had left it
as chains of buffers and inverter pairs, 319 cells on the signed-off layout.
``flow/cts.tcl`` removes those cells and splits the pins by place into clusters.
Each leaf buffer (BUFx6f) drives at most 32 pins, each BUFx12f of the levels above
drives at most 8 buffers, and the port buffer, also a BUFx12f, drives the top
level. That gives 440, 55 and 7 buffers in three levels below the port buffer.
The tree is then marked to be kept as it is. Both modes hold ``scan_en``
constant, so the timing repair would otherwise take it for spare area, resize and
remove its buffers, and leave chains of leaf buffers behind, as it did in a first
run.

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
other small cells. On the first routed layout (N = 4, first outline), freeing them
and clocking the SRAMs early together took the hold cells from 8,750 to 4,840
(``runs/2026-12-20_first_route.rst``).

Most hold cells sit on scan paths, where a scan flop's output drives the next
flop's scan input directly. In the functional constraints those inputs are
still timed, so the shift mode gets its hold repair from the same run. The
signed-off layout holds 3,751 hold cells, 3,736 of them HB1 to HB4, and its worst
hold slack is 7.8 ps at FF, on the scan input of ``slave.hrdata[31]``.

Results
-------

The figures below are from the whole sign-off run (extracted parasitics, 5%
derates, clocks propagated). Latency is the mean arrival at a clock's registers.
The port skew is the largest distance of a register on a port path from that
mean, and the register skew the largest between two registers joined by a path,
both over all corners. The slew is taken at TT, as the limit is.

.. list-table:: Mean clock latency
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 259.9 ps
     - 198.2 ps
     - 163.1 ps
   * - ``ahb_hclk``
     - 69.6 ps
     - 52.3 ps
     - 42.3 ps

.. list-table:: Skew and slew
   :header-rows: 1

   * - Figure
     - Result
     - Limit
   * - register skew, ``clk_core``
     - 25.9 ps
     -
   * - port register skew from the mean, ``clk_core``
     - 11.1 ps (SS), 9.9 ps (TT), 10.0 ps (FF)
     - 35.6 ps
   * - port register skew from the mean, ``ahb_hclk``
     - 1.0 ps or less
     - 200 ps
   * - clock slew at register pins
     - 45.7 ps
     - 60 ps

.. list-table:: Trees of the signed-off layout
   :header-rows: 1

   * - Tree
     - Buffers
     - Levels
     - Routed wire
   * - ``clk_core``
     - 598, and 20 SRAM buffers
     - 6 to 8
     - 22.0 mm
   * - ``ahb_hclk``
     - 11
     - 2
     - 0.19 mm
   * - ``scan_en``
     - 502, and the port buffer
     - 3
     - 17.8 mm

The SRAM timing rests on their typical-only views with 10% derates, so every
figure on a path to or from an SRAM is an estimate.
