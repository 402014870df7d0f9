Floorplan of the mpu block
==========================

The mpu block is an L: a rectangle with its top right corner cut away for the
link receiver, which sits in that notch at chip level. Data enters on the two
inner edges of the notch, flows through the four station tiles that wrap
around it, crosses the ghost-cancel network in the middle of the die and
leaves on the left edge. The AHB-Lite port, the scan ports, the core clock and
the core reset are on the bottom edge.

.. code-block:: text

   +----------------------------------------------+-------------------+
   | output      ghost cancel      LUT0  [st. 0 ] |                   |
   | registers   and output              [      ] |      notch        |
   | (left       multiplexers      LUT1  [st. 1 ] |  (link receiver)  |
   |  edge)                              [      ] |                   |
   |                                       +------+-+------+----+-----+
   |                                       | [st. 2 ]   [st. 3 ]      |
   |                                       | [      ]   [      ]      |
   |             AHB slave, bridge, csr    | LUT2       LUT3          |
   +------------------------------------------------------------------+

Positions and counts below are those of the signed-off layout, built in
``runs/2026-12-20_eco.rst`` and signed off in ``runs/2026-12-20_signoff_pass.rst``.
The floorplan stage places the SRAMs and pins from the script alone, so they follow
from ``flow/floorplan.cfg`` and do not change with the netlist.

Outline
-------

The die is the bounding box of the L, and the notch takes one third of its
width and half of its height, as the specification asks. The notch is kept free
of everything: it has no rows, a hard placement blockage covers it, and every
routing and cut layer has an obstruction over it, so neither cells, nor the
power grid, nor signal wires enter it. Rows stop 0.54 um short of it, so that no
rail runs along its edge.

The height is set by the station tiles. West of the notch two tiles stand one
above the other, each two SRAM rows of 21.6 um, and four rows make 86.4 um. With a
core margin of 1.08 um that band gives a notch of 87.48 um (324 rows), and the die,
twice as high, is 174.96 um. The rows of a tile stand 0.072 um apart, the M4
spacing between the macros' obstructions, and each is moved by less than one track
so that its pins lie on M4 tracks. The stack is therefore 86.62 um high, and the
lower row of station 1 reaches 0.22 um below the notch's lower edge, into the lower
band, which is full width there.

The width then follows from the utilization of 56% over the L. With a core
margin m, width W and height H, the area of the L inside the core is

.. math::

   A_L = (W - 2m)(H - 2m) - (W/3 - m)(H/2 - m) = 144\,W - 279.9\ \mathrm{um^2}

for H = 174.96 um. The utilization counts the synthesized netlist's cells and
the SRAMs at their LEF size, before scan flops, taps and repair buffers go in.
The outline was fixed at RTL freeze (commit b4710cf) from the frozen netlist at
N = 4, which had 10,653 um2 of cells, and the SRAMs take 7,183 um2. For 56% A_L
must then be 31,850 um2, and W comes to 223.1 um. We took 223.56 um, the nearest
width whose third is a whole number of rows, so every value in
``flow/floorplan.cfg`` is a multiple of 0.27 um.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
   * - die
     - 223.56 x 174.96 um (39,114.1 um2)
   * - notch
     - 74.52 x 87.48 um, at the top right corner
   * - core margin
     - 1.08 um
   * - L inside the core
     - 31,913 um2
   * - utilization, frozen netlist (10,653 um2 of cells)
     - 55.9%
   * - utilization, signed-off netlist (10,665 um2 of cells)
     - 55.9%

The second utilization is the floorplan check of ``runs/2026-12-20_signoff_pass.rst``.

The first outline, 267.30 um wide, was derived the same way from the first
synthesis at N = 5, and at N = 4 it was only 46.7% full
(``runs/2026-12-20_first_route.rst``).

``checks/floorplan_check.py`` recomputes the utilization from the current netlist
and fails when it is more than one point away from 56%, which would mean that
``flow/floorplan.cfg`` needs the width worked out again with the formula above.

Station tiles
-------------

Each link has one fakeram7_128x64 as its alignment buffer. That SRAM has all
its signal pins on one 21.6 um edge, on M4. The four SRAMs of a station form a
2 x 2 block of back-to-back pairs: the west column (R0 below MX) has its pins
on its west edge, the east column (MY below R180) on its east edge. Each pin
edge thus faces a logic channel of 10 um, which holds the unpacker of that
link, the write hold and readout registers and room for about five hold
buffers on each SRAM input. No SRAM pin edge faces another macro within that
distance.

Stations 0 and 1 stand west of the notch's vertical edge, station 0 on top,
with a 2 um strip beside the notch and then the 10 um east channel. Their LUT
SRAMs (fakeram7_256x32, pins on the west edge) stand further west, 14 um from
the block, with their pins towards the converter logic and the ghost-cancel
network. Stations 2 and 3 stand south of the notch's horizontal edge, with 20 um
between them for the two channels that face each other, and with their LUT SRAMs
below them, in the west column.

.. list-table:: Lower left corners (um)
   :header-rows: 1

   * - Station
     - Links (top row, bottom row)
     - Block
     - LUT
   * - 0
     - 0 east, 1 west; 2 east, 3 west
     - (103.60, 130.61)
     - (81.24, 131.18)
   * - 1
     - 4 east, 5 west; 6 east, 7 west
     - (103.60, 87.26)
     - (81.24, 87.84)
   * - 2
     - 8 west, 10 east; 9 west, 11 east
     - (125.60, 43.20)
     - (125.60, 1.10)
   * - 3
     - 12 west, 14 east; 13 west, 15 east
     - (179.04, 43.20)
     - (179.04, 1.10)

The lanes of stations 0 and 1 come down the notch edge, so the top row takes
the lower lanes and the east column, next to the pins, takes the lower lane of
each row. The lanes of stations 2 and 3 run away from the corner, so the west
column takes the lower two lanes. ``flow/macros.tcl`` finds each SRAM by its
master and its link or station index in the instance name, places it, and then
moves it down or up by less than one track so that its pins lie on M4 tracks.

The ghost-cancel network needs most of the die and is left to the placer in
the open area west and south of the tiles, where its all-to-all candidate bus
has the most room. Synthesis keeps the borders of the link and station units,
so that each copy keeps its logic next to its SRAM instead of sharing logic with
the other fifteen across the die.

The placer puts each link's input registers beside its unpacker rather than in
the strip at the notch. On the signed-off layout they lie from about 5 to 78 um
(mean per link) from their pins, and the link input paths still have 145 ps of
setup slack at SS (``doc/plan.rst``, port budgets).

Pins
----

Pins on the upright edges are on M4 and those on the horizontal edges on M5,
each on a track. M6 and M7 carry the power straps, so no pin uses them. The flow
places the pins on the notch 0.144 um back from its obstructions, so that its router
reaches them without touching those. The pin ECO of release 1.1
(``eco/pin_eco.tcl``) then carries each of them out to the notch edge and pulls the
M4 and M5 obstructions back by 0.072 um (``runs/2026-12-20_pin_eco.rst``). The block
has 1,195 signal ports.

.. list-table::
   :header-rows: 1
   :widths: 20 30 20 30

   * - Edge
     - Ports
     - Pins, spacing
     - Order
   * - notch, vertical
     - lanes 0 to 7 (``link_data``, ``link_valid``, ``link_sof``)
     - 144, 0.59 um within a lane
     - lane 0 at the top, each lane's data from bit 15 down, then valid and
       start of frame
   * - notch, inner corner
     - ``link_bc0``
     - 1
     - 0.5 um above the corner
   * - notch, horizontal
     - lanes 8 to 15
     - 144, 0.50 um within a lane
     - lane 8 at the corner, away from it in lane order
   * - left
     - ``prim_valid``, ``prim_crossing``, ``prim_data``
     - 781, 0.22 um
     - ``prim_valid`` at the top, ``prim_data[0]`` at the bottom
   * - bottom, centre
     - ``clk_core``, ``rst_core_n``
     - 2
     - ``clk_core`` at the middle of the die's width
   * - bottom, left of centre
     - AHB-Lite
     - 89, 0.76 um
     - read data and response first, ``ahb_hclk`` nearest the centre
   * - bottom, right of centre
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 34, 1.2 um
     - each chain's input beside its output

The left edge is the densest. Its 781 pins over 171 um take one M4 track in
about 4.6 (48 nm pitch), which leaves the router room to reach the output
registers from the side.

Scan
----

Synthesis maps every register to DFFHQNx1 to x3, which have the scan twins
SDFHx1 to x3. The two asynchronously set flops of the core-in-reset flag are
the only others and stay off the chains. After the floorplan, each DFFHQN is
rebuilt as the SDFH of the same drive and Vt under its own name, with SE on
``scan_en``, and timing repair may later upsize it to SDFHx4. SDFH has only QN,
so every stage of a chain inverts.

After a first placement by wire length the chains are cut by place. Chains 0
to 14 take the 13,963 ``clk_core`` flops in upright columns of equal count, 930
or 931 each, and chain 15 takes the 88 ``ahb_hclk`` flops. Each chain runs up the
left half of its column and down the right half, so both its ends lie near the
scan pins. No chain ends on the first stage of a synchronizer. ``scan_en``
gets a buffer tree in the clock-tree stage (``doc/clocking.rst``). The chain
lengths are those that the scan shift check of
``runs/2026-12-20_signoff_pass.rst`` shifted through without a mismatch.

Spare cells
-----------

Spare cells let a later change go in on the metal layers alone. We sized the
pool from the link-mask change of release 1.2, which took 103 cells for one
16-bit register with its decode and mask gates, 16 of them scan flops and 87
other logic. The pool must hold at least that much again: 16 scan flops and 87
logic cells.

``flow/spares.tcl`` puts the spares in clusters on a grid with a pitch of
35.1 um (130 rows, 650 sites) in x and y, starting half a pitch in from the
lower left corner of the core. A grid point is skipped where its cluster
(4.32 um wide, three rows high) would touch the notch or its 0.54 um keep-out,
or come within 10 um of an SRAM, which keeps clusters out of the halos and the
logic channels in front of the SRAM pins. The clusters go in during the
placement stage, after timing repair and just before legalization. The global
placement is then the same as without them, and the scan stitcher never sees
the spare flops. They are marked firm, so the legalizer moves the cells around
them and no later stage moves them. Every cluster contains the cells below.

.. list-table::
   :header-rows: 1

   * - Type
     - Cell
     - Per cluster
     - In 13 clusters
   * - inverter
     - INVx2
     - 2
     - 26
   * - NAND2
     - NAND2x1
     - 2
     - 26
   * - NOR2
     - NOR2x1
     - 2
     - 26
   * - AOI22
     - AOI22x1
     - 1
     - 13
   * - OAI22
     - OAI22x1
     - 1
     - 13
   * - AO22
     - AO22x1
     - 1
     - 13
   * - AOI21
     - AOI21x1
     - 1
     - 13
   * - buffer
     - BUFx2
     - 2
     - 26
   * - scan flop
     - SDFHx1
     - 2
     - 26
   * - tie low
     - TIELOx1
     - 1
     - 13

The kit has no multiplexer, so an AO22 with an inverter takes that role.
The drives are the smallest that the dont_use list allows (it bars the x1p and
xp cells). Thirteen grid points of thirty are kept, which gives 156 logic cells
and 26 flops, 1.8 and 1.6 times the link-mask change.

Each instance and net is named ``spare_r<row>_c<column>_<type>_<index>`` (for
example ``spare_r1_c2_nand2_0``), with the tie cell ``spare_r1_c2_tielo`` and
its net ``spare_r1_c2_tie``. Every input of the cluster is on that net, the
flops' CLK, SE, SI and D included, and every output is left open. The logic
cells, the tie cell and the tie net are dont_touch, so repair neither sizes nor
removes them. The flops are not, because the tree builder stops at a dont_touch
flop, and with the clock tied low nothing times them. The scan checks skip
names that begin with ``spare_``.

Note that no cluster stands in the SRAM tiles or their channels, where the
unpackers are, and none east of x = 62 um in the upper band. A change at a
link's unpacker takes its cells from the clusters of column 2 (x = 86.7 um,
rows 0 and 1) or from ``spare_r0_c4`` below station 2, up to about 100 um away.

Clocking
--------

The ``clk_core`` root enters at the bottom centre and its tree is balanced
across the whole L, because registers on port paths sit both near the notch
(link inputs) and at the left edge (primitive outputs). The plan allowed them
30 ps around the mean clock arrival, and sign-off allows 35.6 ps (5% of the
period). The SRAM clock pins are hung on the register tree rather than on a
macro tree of their own. ``ahb_hclk`` has a small tree near the bottom edge,
where the AHB slave and the fabric half of the bridge sit.
