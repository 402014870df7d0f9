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
timing figures from the whole sign-off run unless a table says otherwise. That text
describes the clocking of releases 1.0 to 1.2, and the section `Release 2.0`_ at the
end gives what the low-power respin changes, with the figures of its own release
run. Release 2.1, last, only adds a buffer beside each clock pin (`Release 2.1`_).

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

Release 2.0
-----------

Release 2.0 builds release 1.2's function again from the RTL with clock gating
for power. The trees are built by the same stage (``flow/cts.tcl``) with the
settings of ``flow/settings_lp.tcl``, and the ``ahb_hclk`` tree, the ``scan_en``
tree and the port budgets work as described above. What changes is how the SRAMs
are clocked, the number of clock gates, the order of the scan chains and the hold
margin. The ``scan_en`` tree reaches 14,168 pins with 443, 56 and 7 buffers in its
three levels. The figures below come from the release run of release 2.0
(``runs/2026-12-21_release20.rst``). Sign-off figures are from its whole sign-off
run, and the arrivals from ``flow/clock_latency.tcl`` on its hand-off netlist and
SPEF.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each SRAM wrapper (``rtl/sram_128x64.sv``, ``rtl/sram_256x32.sv``) puts a clock
gate (``rtl/clock_gate.sv``, one ICG cell) in front of the macro's clock pin. The
gate's enable is the SRAM's chip enable and its test enable is ``scan_en``, as
for the 12 gates in ``ghost_cancel`` and ``rank_sorter``. The macro's clock pin
draws the same energy on every edge, enabled or not, so the macro now sees an
edge only in the cycles in which it is enabled.

In the layout the gate takes the place of release 1.2's BUFx12f. The clock tree
stage takes the gate's CLK pin off the net before the tree is built, so that the
tree builder does not put the SRAMs on a macro tree of their own. Once the tree
is built, the gate is resized to ICGx5, placed beside the SRAM clock pin and
driven from the net three buffer levels above the nearest ungated leaf of
``clk_core`` (``sram_clock_levels``). In the release run the nearest leaf stood
1.8 to 6.9 um from the SRAM clock pin. The alignment SRAMs of links 8 and 9 and
the four LUT SRAMs found a leaf each, and the other fourteen alignment SRAMs
share seven leaves in pairs (links 0 and 2, 1 and 3, 4 and 6, 5 and 7, 10 and 11,
12 and 13, 14 and 15).

We need three levels because a gate is slower than the buffer that it replaces.
With an ICGx2 one level up, the SRAMs were clocked about 25 ps after the
registers around them at SS, and hold repair in the clock tree stage grew from
2,426 to 3,603 cells. With an ICGx5 two levels up they were 40 ps early at SS,
but at FF only about 10 ps ahead of the gated registers that drive their data,
and 878 hold cells sat on SRAM inputs. Three levels took that to 191 and left
the read paths enough setup slack (``runs/2026-12-21_lowpower.rst``).

Register clock gates
~~~~~~~~~~~~~~~~~~~~

Synthesis puts clock gates on the register groups that load on few cycles
(``doc/power.rst``, "Power recovery"). A group gets a gate when one load enable
serves at least 8 bits and is true in at most half of the traffic cycles, and
when the group has no synchronous clear. One gate serves up to 64 bits, so each
group gets one gate and one leaf of the tree. In the release run synthesis put in
69 gates for 1,446 bits:

.. list-table::
   :header-rows: 1

   * - Registers
     - Gates
     - Bits a gate
   * - ``links[*].buffer.read_bits``
     - 16
     - 37
   * - ``links[*].unpacker.segment_high``
     - 16
     - 16
   * - ``links[*].unpacker.segment_middle``
     - 16
     - 16
   * - ``links[*].unpacker`` frame registers (``frame_slot``, ``frame_count``,
       ``count_bad``, ``window_bad``)
     - 16
     - 10
   * - ``stations[*].converter`` LUT port (``port_write``, ``port_entry``,
       ``port_write_data``)
     - 4
     - 41
   * - ``timer.pending_phase``, ``pending_crossing``
     - 1
     - 18

Note that the synthesis script names the frame registers by the outputs that
they drive (``commit_slot``, ``commit_segments``), while the register record of
synthesis keeps their RTL names. The groups with a synchronous clear (the best-N
lists, the segment counters, the window and mask registers and the timer's other
registers) stay on their feedback multiplexers, and so do the slot tables, whose
enables are 4 bits wide. The hold registers of the alignment buffers stay ungated
too. On a gated branch of their own, their data inputs took about 240 hold cells,
a third of the feedback cells that the gate saved.

Synthesis ties each gate's test pin low. The floorplan stage joins it to
``scan_en`` with the scan flops (``flow/scan_swap.tcl``, 69 test pins in the
release run), so that every gate is open while ``scan_en`` is high. The block
then has 101 clock gates: the 12 of ``ghost_cancel`` and ``rank_sorter``, the 20
SRAM gates and the 69 from synthesis.

Clock arrival
~~~~~~~~~~~~~

.. list-table:: Clock arrival in ``func``, ps, mean over the pins (earliest to latest)
   :header-rows: 1

   * - Pins
     - SS
     - TT
     - FF
   * - ``clk_core`` registers (13,979)
     - 272.6 (260.5 to 297.3)
     - 203.2 (192.2 to 222.5)
     - 163.9 (153.7 to 180.7)
   * - SRAM clock pins (20), estimate
     - 217.4 (202.4 to 236.0)
     - 161.9 (150.9 to 175.6)
     - 130.3 (121.5 to 141.6)
   * - Clock gates (101)
     - 200.9 (117.3 to 230.2)
     - 150.4 (88.7 to 173.1)
     - 121.8 (72.6 to 141.2)
   * - ``ahb_hclk`` registers (90)
     - 81.6 (80.2 to 85.8)
     - 61.4 (60.0 to 64.7)
     - 49.6 (47.8 to 52.4)

The SRAMs are now clocked 55.2 ps before the register mean at SS, 41.3 ps at TT
and 33.6 ps at FF, where release 1.2's buffers gave about 28, 20 and 16 ps. The
latest SRAM is the alignment SRAM of link 0 and the earliest the LUT SRAM of
station 2. Each arrival is taken midway between the early and the late edge, as
in the table of `The SRAM clocks`_. The SRAM row is an estimate, because the
SRAM's clock pin capacitance comes from its typical view.

The earliest gate is one of the 12 stage gates of ``ghost_cancel``. The latest is
the gate of link 6's frame registers, which also clocks the latest registers.

Scan chains by clock leaf
~~~~~~~~~~~~~~~~~~~~~~~~~

In releases 1.0 to 1.2 the chains follow placement. Most hops then cross from one
leaf to another, and each such hop needs hold cells for the skew between the two
leaves. Release 2.0 cuts the chains again in the clock tree stage, after the SRAM
gates are hung and before any repair (``flow/scan_order.tcl``).

The scan flops are grouped by clock leaf. The ``clk_core`` leaves are dealt into
15 columns of about equal flop count, from left to right. Each column is walked up
its left half and down its right half in bands 20 um high, so every column starts
and ends near the bottom edge, where the scan pins are. Inside a band the leaves
go from the latest clock arrival to the earliest. A hop between two leaves then
launches no earlier than it captures and needs no hold cell, except where the walk
leaves a band. Inside a leaf the flops are walked nearest first. The order is cut
into the 15 ``clk_core`` chains, equal within one flop, and the ``ahb_hclk``
flops form chain 15 by the same rule. A chain never ends on the first stage of a
synchronizer, and the 26 spare flops are on no chain.

In the release run the 14,067 scan flops sat on 598 ``clk_core`` leaves and 8
``ahb_hclk`` leaves. The cut removed 79 repeaters that had been left without loads.

.. list-table:: Scan chains before and after the cut, release run
   :header-rows: 1

   * - Figure
     - In placement order
     - By leaf
   * - Hops in one leaf
     - 7,426
     - 13,448
   * - Hops across leaves
     - 6,625
     - 603
   * - Hop wire
     - 49.2 mm
     - 30.1 mm
   * - Chain lengths (flops)
     - 931 (chain 0), 932 (chains 1 to 14), 88 (chain 15)
     - the same

The core chains differ by one flop, 0.1% of their length. By leaf, each core chain
crosses leaves on 30 to 57 hops and has 1.56 to 2.16 mm of hop wire. Chain 15
crosses leaves on 7 hops.

Hold margin
~~~~~~~~~~~

Hold repair runs at SS and FF together as before, with a margin of 4 ps instead
of 10 ps (``hold_margin``). In the layout of releases 1.0 to 1.2 the last repair,
after global routing, left +10.0 ps at FF, and sign-off read +8.2 ps in release 1.0
and +8.5 ps in release 1.2. Routing and the ECOs therefore took at most 1.8 ps, and
4 ps keeps about 2 ps in hand at sign-off (``doc/power.rst``, "Hold cells and the
scan order"). The 10 ps had been set before any layout and kept since.

In the release run the final layout holds 1,404 hold repair cells
(``checks/cell_count.py``), against 3,752 in release 1.2 and a target of 1,500.
They are 959 HB1, 97 HB2, 259 HB3 and 81 HB4 cells, 6 BUFx2 and 2 BUFx4. The
worst hold slack at sign-off is +4.4 ps at FF, on the AHB-Lite input
``ahb_hwdata[20]`` into ``slave.access_write_data[20]``, and +22.0 ps at SS.

Clock gate enables
~~~~~~~~~~~~~~~~~~

A gate's enable and test pin must meet setup and hold at the gate's clock like a
flop's data input, or the gate can pass a short pulse. Sign-off times the enables
with the rest of ``func``, but it holds ``scan_en`` by case analysis in both of its
modes, so a check of ours times the test pins (``checks/gate_timing.tcl``,
``make gate-timing-lp``). It times every gate's enable too, on the hand-off netlist
and SPEF at SS and FF in both modes. In ``shift`` it frees ``scan_en`` and drives it from each domain's own
shift clock with the tester's budget of 2 ns, so that every gate's test pin and
every scan flop's SE pin gets a setup and a hold check. All four runs passed in the
release run.

.. list-table:: Worst slack into the clock gates and SE pins, release run (ps)
   :header-rows: 1

   * - Pins
     - Enable setup, ``func``, SS
     - Enable hold, ``func``, FF
     - ``scan_en`` setup, ``shift``, SS
     - ``scan_en`` hold, ``shift``, FF
   * - SRAM gates (20)
     - +57.5
     - +134.9
     - +7,473.5
     - +165.5
   * - Register gates from synthesis (69)
     - +121.5
     - +72.0
     - +7,523.8
     - +132.2
   * - Stage gates of ``ghost_cancel`` and ``rank_sorter`` (12)
     - +143.6
     - +82.6
     - +7,439.5
     - +174.0
   * - Scan flop SE pins (14,093)
     -
     -
     - +7,563.0
     - +61.8

The SRAM gate enables are the tightest. The worst runs from
``links[6].unpacker.commit_segments[0]`` into the gate of link 6's alignment SRAM,
and a gate hung higher up the tree would take its clock earlier and cut into that
slack. The 14,093 SE pins include those of the 26 spare flops, which are tied low.

Sign-off figures
~~~~~~~~~~~~~~~~

.. list-table:: Release 2.0 against release 1.2, sign-off
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.0
     - Limit
   * - Mean latency, ``clk_core``, SS, TT and FF (ps)
     - 262.0, 199.7, 164.3
     - 272.6, 203.2, 163.9
     -
   * - Mean latency, ``ahb_hclk``, SS, TT and FF (ps)
     - 69.9, 52.6, 42.5
     - 81.6, 61.4, 49.6
     -
   * - Largest skew between two registers joined by a path (ps)
     - 30.0
     - 36.8
     -
   * - Port register skew from the mean, ``clk_core``, SS, TT and FF (ps)
     - 11.3, 9.6, 9.8
     - 18.3, 14.3, 12.1
     - 35.6
   * - Port register skew from the mean, ``ahb_hclk``, SS, TT and FF (ps)
     -
     - 4.2, 3.3, 2.8
     - 200
   * - Clock slew at register pins, TT (ps)
     - 46.7
     - 28.4
     - 60
   * - Setup slack, ``func``, SS (ps)
     - +24.6
     - +36.5
     - 0
   * - Setup slack, ``shift``, SS (ps)
     - +47.5
     - +83.4
     - 0
   * - Hold slack, FF and SS (ps)
     - +8.5, +23.3
     - +4.4, +22.0
     - 0
   * - Clock gates
     - 12
     - 101
     -
   * - Hold repair cells
     - 3,752
     - 1,404
     - 1,500

Release 1.2's figures are those of its release run (``runs/2026-12-21_release12.rst``
and ``doc/integration.rst``). Every figure on a path to or from an SRAM rests on the
typical-only SRAM views and is an estimate.

Release 2.1
-----------

Release 2.1 is release 2.0 with each clock's root buffer beside its clock pin.
Everything in the section above holds, except where this one gives a new figure.
The figures come from the release run of release 2.1
(``runs/2026-12-21_release21.rst``).

The tree builder puts its root where the top of the tree lies, and it buffers the
pin's wire only where that wire is long. In release 2.0 the ``clk_core`` top came
out 83 um of wire from the pin, so the pin drove that wire itself. The chip's
driver then saw 13.5 fF, and the block's own latency depended on that driver. The
Liberty models lump such a wire into the pin capacitance, and they missed their
fit to the flat netlist by up to 3.5 ps.

The clock tree stage now finds each clock's port from its source in the
constraints. Where the root lies farther than ``clock_root_reach`` (10 um of wire,
``flow/settings_lp21.tcl``) from the pin, a BUFx24 is put beside the pin to drive
the builder's root, and its net takes the root net's non-default rule. The tree
stage and the final stage both stop if a clock pin drives anything but one buffer
within that reach. Releases 1.0 to 2.0 keep the reach at 0.

.. list-table:: Clock roots of release 2.1
   :header-rows: 1

   * - Clock
     - Pin
     - Pin drives
     - Wire
     - Pin load, SS to FF
   * - ``clk_core``
     - (111.80, 0.10) um
     - ``clk_core_root_buffer``, BUFx24 at (110.97, 1.08) um
     - 1.9 um
     - 2.46 to 2.92 fF
   * - ``ahb_hclk``
     - (108.78, 0.10) um
     - ``ahb_hclk_root_buffer``, BUFx24 at (108.32, 1.08) um
     - 1.5 um
     - 2.43 to 2.89 fF

Each new buffer drives the builder's root over the old wire, 83 um for
``clk_core`` to ``clkbuf_0_clk_core`` and 31 um for ``ahb_hclk`` to
``clkbuf_0_ahb_hclk``. The trees below are release 2.0's. The pin loads come
from ``flow/clock_latency.tcl`` on the hand-off netlist and SPEF, and are below
release 1.2's 3.55 fF.

.. list-table:: Release 2.1 against release 2.0, sign-off
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
     - Limit
   * - Mean latency, ``clk_core``, SS, TT and FF (ps)
     - 272.6, 203.2, 163.9
     - 280.7, 212.5, 174.1
     -
   * - Mean latency, ``ahb_hclk``, SS, TT and FF (ps)
     - 81.6, 61.4, 49.6
     - 98.9, 75.5, 62.1
     -
   * - Edge at the first buffer, ``clk_core``, SS (ps)
     - 56.4
     - 16.0
     -
   * - Port register skew from the mean, ``clk_core``, SS, TT and FF (ps)
     - 18.3, 14.3, 12.1
     - 23.3, 18.6, 16.3
     - 35.6
   * - Largest skew between two registers joined by a path (ps)
     - 36.8
     - 40.4
     -
   * - Clock slew at register pins, TT (ps)
     - 28.4
     - 28.2
     - 60
   * - Setup slack, ``func``, SS (ps)
     - +36.5
     - +57.8
     - 0
   * - Hold slack, FF and SS (ps)
     - +4.4, +22.0
     - +5.6, +23.4
     - 0
   * - Hold repair cells
     - 1,404
     - 1,498
     - 1,500

The new buffer adds 8 to 10 ps to the ``clk_core`` latency and 12 to 17 ps to the
``ahb_hclk`` latency, whose tree had no trunk before. The hold margin stays at
4 ps. Hold repair put in 94 more cells than in release 2.0, mostly on the data
inputs of the link unpackers and alignment buffers, with the same placement and
the same trees below the root.
