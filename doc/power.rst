Power grid
==========

mpu has one supply pair, VDD and VSS, fed from bumps on M7. The grid is built
by ``flow/pdn.tcl``, which the floorplan stage sources once the SRAMs are
placed and the rows and taps exist. It holds the static drop of each rail
within 3% of the supply, and the whole of that limit belongs to this level.
On the signed-off layout (``runs/2026-12-20_eco.rst``) the whole sign-off run of
``runs/2026-12-20_signoff_pass.rst`` reads 15.0 mV (2.15%) on VDD and 14.2 mV
(2.02%) on VSS, with 155.8 mW at the workload. Those figures rest on the
specification's estimated SRAM powers, so they are estimates.

Structure
---------

The cell rows get the usual M1 and M2 followpin rails. The mesh above them is
horizontal M6 and vertical M7 straps, 0.544 um wide, which is the widest
width in the M6 and M7 width tables, so more metal means a finer pitch. Each
pitch below is for one rail, with the other rail's strap half a pitch away, and
every pitch is a whole number of its layer's tracks. The first VDD strap lies
1.368 um from the core's corner, on a track. The plan started from straps every
5.4 um on both layers, and the freeze outline (commit b4710cf) took them to the
pitches below.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch per rail (um)
   * - M1, M2
     - followpin rails
     - 0.018
     - 0.54
   * - M5
     - vertical risers
     - 0.12
     - 5.376
   * - M6
     - horizontal straps
     - 0.544
     - 3.456
   * - M7
     - vertical straps, the block's supply pins
     - 0.544
     - 2.688
   * - M5 over each SRAM
     - vertical straps across its M4 supply stripes
     - 0.216
     - 2.4

The rails do not climb straight to M7. OpenROAD's grid generator builds no
via stack from M2 to M7 through an M6 strap, and a rail under a horizontal M6
strap stays under it along its whole length, so such stacks left those rails
with no connection at all. The rails therefore climb by M2 to M5 stacks to
thin M5 risers, which meet the M6 straps with V5 arrays, and M6 meets M7 with
V6 arrays. The V6 arrays use a cut
pitch of 78 nm in both directions, because the generator's own 66 nm pitch
leaves 34 nm between cuts and the deck asks for 45 nm.

Over each SRAM a macro grid lays M5 straps across the M4 supply stripes that
run the width of the macro, with V4 where they cross and V5 up to the M6
straps. The straps start 1.2 um inside the supply pins, so they stay clear of
the signal pins on the macro's edge in either mirror orientation. The SRAMs
are found by query, as every instance whose master is a block.

The notch is kept free by the floorplan, which ends its rows 0.54 um short of
it and puts an obstruction over it on every layer. The grid generator stops
its straps at those obstructions. ``flow/pdn.tcl`` then looks for the hard
placement blockage at the die's top right corner and stops the run if any
grid shape enters it.

Sizing
------

The limit is 3% of the 0.7 V typical supply, 21 mV on each rail, at the
typical corner that sign-off uses for the drop. The specification gives 3 mW
for each fakeram7_128x64 and 2 mW for each fakeram7_256x32 as estimates.
Sign-off adds those figures to the SRAMs' own Liberty power, which at the
workload is 3.9 mW for either SRAM (its clock pin energy and leakage), so each
link SRAM counts 6.9 mW and each LUT SRAM 5.9 mW. In the whole sign-off run the
SRAMs take 134.4 mW of the 155.8 mW and the logic 21.4 mW. The power run of
``runs/2026-12-20_ir_drop.rst`` had the same SRAM power and 156.2 mW in all. The
first sizing assumed 56 mW of SRAM power and 51 mW of logic spread evenly
(``runs/2026-12-20_ir_drop.rst``), so it put less than half of the real load on
the SRAM tiles, where the worst points are. Every SRAM figure, and so every drop
figure here, is an estimate.

.. list-table:: Workload power by region in the whole sign-off run, each SRAM counted where its centre lies
   :header-rows: 1

   * - Region
     - SRAMs
     - SRAM power (mW)
     - Logic power (mW)
     - Density (W/mm2)
   * - Upper arm beside the notch (x 74.5 to 149.0 um, y above 87.5 um)
     - 10
     - 67.2
     - 5.5
     - 11.1
   * - Lower band south of the notch (x above 149.0 um, y below 87.5 um)
     - 7
     - 47.4
     - 6.1
     - 8.2
   * - The rest of the L
     - 3
     - 19.7
     - 9.8
     - 1.5

We size the grid with ``flow/grid_plan.tcl`` (``make grid-plan``). It runs
OpenROAD's static solver on the final layout with the instance powers of a
sign-off power run, the kit's sheet and cut resistances (M6 0.380 and M7 0.401
ohm a square, V5 11.8 and V6 8.2 ohm a cut) and the feed points of
``signoff/bumps.toml``, and it can make layers ideal, replace the grid or
scale the SRAM powers. On the layout of ``runs/2026-12-20_ir_drop.rst`` it gives
sign-off's figures (VSS 36.7 mV, VDD 24.9 mV).
The router's own solver disagreed with sign-off on the same input, so the plan
does not use it.

Where the drop comes from
~~~~~~~~~~~~~~~~~~~~~~~~~

The figures in this section and the next come from ``flow/grid_plan.tcl`` on the
layout and power run recorded in ``runs/2026-12-20_ir_drop.rst``, the
freeze-outline layout rebuilt at commit 5dbc887 with its 50 um bump map. Making the
layers from M7 down ideal one group at a time splits the worst drop into its
segments. The drop left with a group ideal is the share of the layers below it.

.. list-table:: Worst drop in mV with the layers above each level ideal, 50 um bumps fed on the pad's centre line
   :header-rows: 1

   * - Ideal layers
     - VSS
     - VDD
   * - none
     - 36.7
     - 24.9
   * - M7
     - 8.6
     - 11.9
   * - M7, V6, M6
     - 4.6
     - 5.5
   * - M7 to M5
     - 4.4
     - 5.2
   * - M7 to M4
     - 4.2
     - 4.9

The bump feeds and the M7 straps carry 28.1 of the 36.7 mV on VSS and 13.0 of
24.9 mV on VDD. M6 and V6 add 4.0 and 6.4 mV, the M5 risers and the SRAMs' M4
stripes with their V4 and V5 less than 1 mV together, and the rails and their
stacks about 4 mV. So no resistance was missing from the first model. The
feed and the long way along M7 dominate, and the SRAM load made them count
more. Each bump used to feed its straps at one point on the pad's centre
line, and the 50 um map had only 11 VSS bumps, none within 40 um of link 12's
SRAM.

The pads are not drawn in this block. Each sits on the chip's pad layer above
M7 and lands via arrays on every M7 strap of its own net under it, along the
pad's whole height, while the other net's straps and the signal wires under it
pass untouched (``doc/integration.rst``). So ``flow/bumps.py`` now feeds every
strap of the pad's net under a pad at eight points 2 um apart. That alone takes
VSS from 36.7 to 24.6 mV and VDD from 24.9 to 17.6 mV. The resistance of the
pad's own vias is left to the chip, like its grid above the bumps.

Grid or bumps
~~~~~~~~~~~~~

With that feed, denser straps were tried first, since they are the block's
own. The origin of each bump array is the one ``flow/bumps.py`` picks for its
pitch, and a blank is a rail or a power that was not run. The run record keeps the
rows of the grid as built, the best strap trial and the M6 at 2.688 um trials on
VSS, and the 45 um VSS figure. The other figures were taken in the same trials and
are kept only here.

.. list-table:: Worst drop in mV, pad-length feeds, layout of runs/2026-12-20_ir_drop.rst
   :header-rows: 1

   * - Trial
     - VSS
     - VDD
     - VSS, SRAMs at 1.2x
     - VDD, SRAMs at 1.2x
   * - Grid as built (M6 3.456, M7 2.688 um), 50 um bumps
     - 24.6
     - 17.6
     - 29.2
     -
   * - M7 at 2.176 um
     - 22.1
     -
     -
     -
   * - M7 at 1.792 um
     - 21.6
     -
     -
     -
   * - M6 at 2.688, M7 at 1.792 um
     - 18.7
     -
     -
     -
   * - M6 at 2.688, M7 at 1.792 um, M5 risers 0.216 um every 2.688 um
     - 18.4
     - 11.2
     - 21.8
     -
   * - M6 at 2.176, M7 at 1.792 um
     - 17.2
     - 13.3
     - 20.5
     - 14.8
   * - Grid as built, 45 um bumps, VDD bump at (34, 8)
     - 25.8
     - 16.3
     - 30.2
     - 19.4
   * - Grid as built, 40 um bumps, VDD bump at (12, 14)
     - 14.3
     - 16.2
     - 16.5
     - 19.2

Two grids with M6 at 2.688 um meet 3% at the estimated SRAM power, but not
with 20% more (21.8 mV for the better one). The only grid that met both needs M6
at 2.176 um, where the straps take half of M6. Its global routing capacity on
M6 then falls from 369,000 to 224,000 in the router's count, and global routing
ends with 4,606 overflows on M6, worst at (132, 47) um among the link SRAMs of
station 2 (``runs/2026-12-20_ir_drop.rst``). M6 is already the most crowded
layer, so the margin cannot come from the grid, and the bump array goes to a
40 um pitch on each rail with the grid as built. The 45 um array has as many VSS
bumps, but the SRAM clock buffers of links 0 and 2 beside the notch are 40 um
from the nearest one (27 um with 40 um bumps), and its worst point lies there.

With 40 um bumps VDD is the weaker rail: 16.2 mV against 14.3 mV on VSS, and
19.2 mV against 16.5 mV with 20% more SRAM power, which leaves 1.8 mV. The
bump feeds and M7 still carry most of it (9.8 mV on VDD, 8.4 mV on VSS), and
the rails about 4 to 5 mV. On the signed-off layout, which came from a later
netlist, the whole sign-off run of ``runs/2026-12-20_signoff_pass.rst`` reads
15.0 mV on VDD at the SRAM of link 1 and 14.2 mV on VSS at the SRAM clock buffer of
link 2 (2.15% and 2.02%). VDD keeps 6.0 mV of the 21 mV.

Bump map
--------

Each rail has a 40 um bump array with 16 um pads, and the VSS array sits half a
pitch off the VDD array in both directions, so the nearest bump of the other
rail is 28 um away and the pads are 4 um apart. A bump is kept where its whole
pad lies over the L. ``flow/bumps.py`` places the two arrays so that the
farthest point of the L from its nearest bump of either rail is as close as
it can be, which puts a VDD bump at (12, 14). Every point of the L then lies
within 45.2 um of a bump of each rail.

.. list-table:: Bump centres (um)
   :header-rows: 1

   * - Rail
     - y
     - x
   * - VDD
     - 14 and 54
     - 12, 52, 92, 132, 172, 212
   * - VDD
     - 94 and 134
     - 12, 52, 92, 132
   * - VSS
     - 34 and 74
     - 32, 72, 112, 152, 192
   * - VSS
     - 114 and 154
     - 32, 72, 112

That is 20 VDD and 16 VSS bumps. The chip must place its bump array at this
offset from the block's origin, and each pad must meet every M7 strap of its
net under it along the pad's whole height. The drop moves with the offset as
below (``flow/grid_plan.tcl`` on the layout of ``runs/2026-12-20_ir_drop.rst``, SRAMs
as estimated). At 4 um to the right the VDD column at x = 212 leaves the die. These
offset figures are kept only here.

.. list-table:: Worst drop in mV with the arrays shifted
   :header-rows: 1

   * - VDD bump at (um)
     - VDD bumps
     - VDD
     - VSS
   * - (12, 14), as placed
     - 20
     - 16.2
     - 14.3
   * - (10, 12)
     - 20
     - 16.0
     - 16.9
   * - (14, 16)
     - 20
     - 14.4
     - 14.0
   * - (16, 14)
     - 18
     - 28.5
     - 11.3

Each bump feeds every M7 strap of its own net that runs under its pad, at
points 2 um apart over the pad's height: 960 points for VDD and 752 for VSS.
``flow/bumps.py`` reads the outline from ``flow/floorplan.cfg`` and the strap
width, M7 pitch and offset from the top of ``flow/pdn.tcl``, and writes them
as ``power.sources`` in ``signoff/bumps.toml``, which ``signoff/mpu.toml``
includes. It must run again after any change to either (``make bumps``).

What was checked
----------------

In the whole sign-off run of ``runs/2026-12-20_signoff_pass.rst`` the grid check
finds both supplies fed and no pin or shape cut off, the drop passes on both rails
with the 960 and 752 feed points of ``signoff/bumps.toml``, and DRC and LVS pass.
The deck ran on 83 of the die's 414 windows, as sign-off does by default.

When the grid was written, OpenROAD's connectivity check found every shape of VDD
and VSS connected on the floorplans of both outlines, and nothing of the grid in
the notch. The kit's DRC deck, run then on a 70 x 60 um window of the first outline
around the inner corner of the notch and stations 2 and 3, found the via-array
markers that stock grids also have (``V2.M3.AUX.2`` to ``V6.M7.AUX.2``), markers on
shapes cut by the window's edge, and ``M4.W.3`` on the V4 landing pads. Those pads
are the overlap of an M5 strap with an SRAM's 96 nm supply stripe, and the SRAMs
have no layout, so the deck sees a pad of a width it forbids on its own. Sign-off
counts such markers inside a macro's pins as the abstract's and leaves them out.

Not run: sign-off's drop with 20% more SRAM power. Only the grid plan has been run
at that power, on the layout of ``runs/2026-12-20_ir_drop.rst``.

Power recovery
--------------

Release 2.0 is the same design as release 1.2 with less power and fewer cells.
The plan below is measured on release 1.2 before any layout of 2.0 is built.
Its figures come from one sign-off power run of release 1.2 (``signoff run
signoff/mpu_link_mask.toml --only power,ir``, 155.93 mW at the workload), from
release 1.2's final netlist and parasitics, and from the bench's workload run on
release 1.2's RTL. ``make power-plan`` prints every table of this section from
those inputs with ``flow/power_plan.py`` (``POWER_RUN`` names the sign-off run
folder). The script stops on a missing file or an unread line, and ``make
power-plan-case`` holds it to that with a run whose instance table ends in the
middle of a line. Every SRAM figure is an estimate, because the SRAMs have
typical views only and sign-off adds the specification's estimated SRAM powers.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

We split each instance's power from the run's ``instances.tsv``. An SRAM's clock
power is its clock pin energy from Liberty (1.345 pJ a transition for either
SRAM) times the clock's 2.809e9 transitions a second, which gives 3.778 mW for
every SRAM. The rest of its Liberty power is access power and leakage. The SRAM
estimate is the fixed 3 mW or 2 mW that sign-off adds to each SRAM. Clock tree
power is that of the clock buffers, the SRAM clock buffers and the 12 clock
gates. The classes add up to the run's 155.93 mW.

.. list-table:: Workload power by class, release 1.2
   :header-rows: 1

   * - Class
     - Power (mW)
   * - SRAM clock pins
     - 75.56
   * - SRAM access
     - 0.22
   * - SRAM leakage
     - 2.58
   * - SRAM estimate added by sign-off
     - 56.00
   * - Flip-flops
     - 13.21
   * - Clock tree
     - 6.34
   * - Combinational cells, hold cells and buffers
     - 1.88
   * - Standard-cell leakage
     - 0.14
   * - All
     - 155.93

.. list-table:: Workload power by unit, release 1.2
   :header-rows: 1

   * - Unit
     - SRAMs (mW)
     - Logic (mW)
   * - Alignment buffers (16)
     - 110.71
     - 5.23
   * - Station converters (4), without their best-N lists
     - 23.64
     - 2.50
   * - Clock tree
     -
     - 6.33
   * - Unpackers (16)
     -
     - 3.75
   * - Best-N lists (4)
     -
     - 1.34
   * - Registers
     -
     - 0.93
   * - Ghost cancel
     -
     - 0.50
   * - Repair buffers
     -
     - 0.39
   * - Crossing timer
     -
     - 0.23
   * - Sorter, bridge, hold cells, port buffers, AHB slave, others
     -
     - 0.37

So 134.4 mW of the 155.9 mW is SRAM power, and 56 mW of that is the fixed
estimate, which no change of ours can reduce. What we can recover is mainly the
SRAM clock pins, which take 75.6 mW although the SRAMs are enabled on a small
part of the cycles, and then the clocks of the flip-flops that hold their value.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each SRAM gets a clock gate whose enable is the SRAM's own chip enable, with
``scan_en`` as its test enable like the 12 existing gates. The macro then sees a
clock edge only in the cycles in which it is enabled. The duty below counts the
cycles in which ``ce_in`` is high in the workload run, and it equals the
fraction of time high in the sign-off run's activity. The saving is the clock
pin power of the cycles without the enable, less 0.73 uW for each gate, which is
the mean of the 12 existing gates in the same run.

.. list-table:: SRAM enables at the workload and the saving of a clock gate on each
   :header-rows: 1

   * - SRAMs
     - Cycles with the enable, whole run (%)
     - Same, traffic only (%)
     - Clock pin power each (mW)
     - Saving each (mW)
     - Saving in all (mW)
   * - Alignment SRAMs (16)
     - 27.1
     - 44.5 to 44.6
     - 3.778
     - 2.755
     - 44.08
   * - Lookup SRAMs (4)
     - 17.1
     - 86.8
     - 3.778
     - 3.132
     - 12.53

The gates save 56.6 mW at the workload. Note that the workload carries traffic
in only 1,769 of its 9,079 cycles (4,169 to 5,428 ns), and sign-off averages
over the whole run. With the enables of the traffic window all the time, the
gates would save 35.5 mW, because every segment takes a lookup. A gate placed
ahead of each SRAM's clock buffer also stops that buffer, which saves up to
0.38 mW more. The gate sits in the SRAM's clock path, so the clock tree must balance it,
or the 436 hold cells that already guard the SRAM inputs will grow.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

Synthesis keeps 5,913 registers with a load enable outside the 12 existing
clock gates. Each holds its value through a feedback cell in front of D, an
AO32 with an inverter of the register's own output in most cases. We measured
the enable of every group but the four control flip-flops of the bridge, in the
workload run, by evaluating its RTL enable expression at every rising edge,
synchronous resets included
(``flow/enable_duty.sv``, which instantiates the bench unchanged). A group
is worth a gate when one enable serves at least 8 bits and the enable is true in
at most half of the traffic cycles. A gate costs about a third of one
register's clock power, so below 8 bits the enable timing and the extra clock
tree work are not worth the few microwatts. Above half the cycles, the register
no longer holds its value on most cycles, and the 86.8% of the converter
pipeline and 89.5% of the CRC stay ungated for that reason. The power of a group
is that of its flip-flops plus 0.449 uW a register for the clock tree, which is
the tree's power over its 14,101 sinks.

.. list-table:: Register groups to gate, release 1.2 workload
   :header-rows: 1

   * - Registers
     - Bits a gate
     - Gates
     - Flip-flops
     - Duty, whole run (%)
     - Duty, traffic (%)
     - Power (mW)
     - Saving (mW)
     - Feedback cells
   * - ``links[*].buffer.slot_count``, one gate a link
     - 64
     - 16
     - 1,024
     - 0.53
     - 2.71
     - 2.236
     - 2.213
     - 0
   * - ``links[*].buffer.slot_committed``, one gate a link
     - 16
     - 16
     - 256
     - 3.47
     - 5.43
     - 0.567
     - 0.536
     - 0
   * - ``links[*].buffer.hold_data``, ``hold_address``
     - 44
     - 16
     - 704
     - 0.86
     - 4.41
     - 1.544
     - 1.519
     - 703
   * - ``links[*].buffer.read_bits``
     - 37
     - 16
     - 592
     - 4.23
     - 21.71
     - 1.295
     - 1.229
     - 624
   * - ``links[*].unpacker.segment_high``
     - 16
     - 16
     - 256
     - 4.23
     - 21.71
     - 0.558
     - 0.523
     - 256
   * - ``links[*].unpacker.segment_middle``
     - 16
     - 16
     - 256
     - 4.23
     - 21.71
     - 0.561
     - 0.525
     - 256
   * - ``links[*].unpacker`` header registers (``frame_slot``, ``frame_count``, ``count_bad``, ``window_bad``)
     - 10
     - 16
     - 160
     - 0.53
     - 2.71
     - 0.351
     - 0.337
     - 143
   * - ``stations[*].candidate_list`` entries, one gate a position
     - 44
     - 16
     - 704
     - 6.75
     - 22.40
     - 1.560
     - 1.443
     - 642
   * - ``stations[*].converter`` LUT port (``port_write``, ``port_entry``, ``port_write_data``)
     - 41
     - 4
     - 164
     - 0.18
     - 0
     - 0.357
     - 0.353
     - 165
   * - ``stations[*].converter.base_word[11:0]``
     - 12
     - 4
     - 48
     - 0.18
     - 0
     - 0.107
     - 0.103
     - 57
   * - ``registers.segment_counter``, one gate a link
     - 16
     - 16
     - 256
     - 0.63
     - 2.71
     - 0.562
     - 0.547
     - 309
   * - ``registers.access_read_data``
     - 32
     - 1
     - 32
     - 0.97
     - 0
     - 0.107
     - 0.105
     - 15
   * - ``registers.link_mask``
     - 16
     - 1
     - 16
     - 0.10
     - 0
     - 0.036
     - 0.035
     - 0
   * - ``registers.phi_window``, ``eta_window``
     - 11
     - 1
     - 11
     - 0.10
     - 0
     - 0.026
     - 0.026
     - 9
   * - ``timer`` crossing count and close registers
     - 38
     - 1
     - 38
     - 2.96
     - 2.88
     - 0.097
     - 0.093
     - 24
   * - ``timer.release_crossing``
     - 12
     - 1
     - 12
     - 2.97
     - 2.88
     - 0.026
     - 0.024
     - 11
   * - ``timer.pending_phase``, ``pending_crossing``
     - 18
     - 1
     - 18
     - 0
     - 0
     - 0.040
     - 0.039
     - 16
   * - ``bridge`` access registers
     - 44
     - 1
     - 44
     - 0.97
     - 0
     - 0.095
     - 0.093
     - 35
   * - ``slave`` address and write data, ``hrdata`` (``ahb_hclk``)
     - 12 to 32
     - 3
     - 76
     - 1.49 to 5.45
     - 0
     - 0.057
     - 0.054
     - 72

The 21 groups save 9.80 mW with 162 gates (9.00 mW with the enables of
the traffic window), and they make up to 3,337 feedback cells unnecessary. That
count is an upper bound, because a register with a synchronous reset keeps its
reset gate. The slot table counts of a link share one gate, whose enable is
``commit_request``, and the slot select stays as a load enable, so their
feedback cells stay. The other enable registers are narrower than 8 bits or
busier than half the traffic cycles. ``make power-plan`` lists them all.

What the respin takes of this list is set by what synthesis can gate and by the
hold cells that a gate brings. Synthesis turns a load enable into a gate only
where the register has no synchronous clear, so the best-N lists, the segment
counters, the window and mask registers and the timer's crossing registers keep
their multiplexers. The slot tables have one 4-bit enable a slot, below the
8-bit minimum, and a gate a link would take an RTL change that the targets do
not need. The bridge and slave access registers are crossing registers
(``signoff/mpu_common.toml``), whose capture must stay as it is, so they are
left out too. The alignment buffers' hold registers were gated in the first
builds, but on their gated branch of the tree their data inputs took about 240
hold cells, and they stay ungated to meet the hold target
(``runs/2026-12-21_lowpower.rst``). The respin therefore gates six groups of
the table: ``read_bits`` of the alignment buffers, ``segment_high``,
``segment_middle`` and the header registers of the unpackers, the converters'
LUT port registers, and the timer's pending crossing. Each group gets one gate
of up to 64 bits a link or station, 69 gates in all (``tools/synth_lp.tcl``).
By the table above these save about 3.0 mW.

Hold cells and the scan order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold repair names its cells ``hold<N>``. Release 1.2 has 3,752 of them (3,737
HB1 to HB4 and 15 BUFx2 and BUFx4). The HB cells named ``input<N>`` are port
buffers and are not counted. We follow each chain of hold cells to its
endpoints and back to its driver. A chain that ends on a scan input and starts
at a flip-flop output is a Q to SI hop, on the same clock leaf when both
flip-flops have the same CLK net.

.. list-table:: Hold cells of release 1.2 by path class
   :header-rows: 1

   * - Path class
     - Hold cells
   * - Scan, Q to SI on the same leaf
     - 2
   * - Scan, Q to SI across leaves
     - 2,599
   * - Scan, SI driven by other than a flip-flop
     - 41
   * - Functional D inputs
     - 628
   * - SRAM inputs
     - 436
   * - Other endpoints
     - 46

``flow/hold_paths.tcl`` times release 1.2's final netlist and parasitics in the
functional mode at FF and SS. It reads +8.66 ps at FF and +23.62 ps at SS where
sign-off reads +8.5 ps and +23.3 ps. The intrinsic slack of a hop is its slack
with the delay of its hold cells taken out. The chains follow placement, so 5,000
of the 13,026 hops cross leaves, and those hops hold almost every scan hold cell.

.. list-table:: Intrinsic hold slack of Q to SI hops in ps, with the 8 ps uncertainty
   :header-rows: 1

   * - Hops
     - Corner
     - Count
     - Worst
     - 5th percentile
     - Median
   * - Same leaf
     - FF
     - 8,026
     - +8.5
     - +15.0
     - +18.4
   * - Same leaf
     - SS
     - 8,026
     - +22.4
     - +40.2
     - +46.5
   * - Across leaves
     - FF
     - 5,000
     - -12.0
     - -0.7
     - +13.9
   * - Across leaves
     - SS
     - 5,000
     - +2.3
     - +15.8
     - +38.6

A same-leaf hop with no hold cell has at least +8.5 ps at FF and +22.4 ps at SS,
so once the chains run leaf by leaf, only the hops between leaves need repair.
With 503 leaves and 16 chains that is about 519 hops.

The margin of 10 ps was set before any layout. In the layout that releases 1.0
to 1.2 share, the last repair, after global routing, left +10.0 ps at FF, and
sign-off read +8.2 ps in release 1.0 and +8.5 ps in release 1.2. Routing and
the ECOs therefore took at most 1.8 ps. We set the margin of release 2.0 to
4 ps, which keeps about 2 ps at sign-off. The table
scales each chain by the part of its deficit that a lower margin leaves.

.. list-table:: Hold cells that release 1.2's chains would keep at a lower margin, FF
   :header-rows: 1

   * - Path class
     - 10 ps
     - 5 ps
     - 4 ps
     - 2 ps
   * - Scan, Q to SI across leaves
     - 2,599
     - 1,075
     - 926
     - 709
   * - Functional D inputs
     - 628
     - 505
     - 488
     - 455
   * - SRAM inputs
     - 436
     - 435
     - 434
     - 434
   * - Others, including scan on the same leaf
     - 89
     - 79
     - 78
     - 78
   * - All
     - 3,752
     - 2,094
     - 1,927
     - 1,676

At 4 ps with the chains ordered by leaf, the 519 crossing hops need about 96
cells and the other paths about 1,000, so about 1,100 in all.

Leakage and threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Leakage at the typical corner is 2.72 mW. The SRAMs take 2.58 mW of it
(128.9 uW each in Liberty), the 82,669 LVT cells 0.112 mW and the 2,629 SLVT
cells 0.028 mW. Moving every LVT and SLVT cell to RVT would save at most
0.128 mW, less than 0.1% of the total, so Vt recovery does not pay and the mix
stays as it is.

Spare cells
~~~~~~~~~~~

Spare cells have their inputs tied, so they draw leakage only, about 1.6 nW a
cell at the release 1.2 mean. A thousand of them cost 0.002 mW. They are placed
but do not count toward the cell target.

Estimate for release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Release 2.0 estimate from release 1.2 figures
   :header-rows: 1

   * - Measure
     - Power (mW)
     - Placed cells
     - Hold cells
   * - Release 1.2, signed off
     - 155.9
     - 85,298
     - 3,752
   * - SRAM clock gates
     - -56.60
     - +20
     -
   * - Register clock gates, 21 groups
     - -9.80
     - +162, up to -3,337
     -
   * - Scan order by leaf, hold margin 4 ps
     - -0.05
     - -2,655
     - -2,655
   * - Spare cells
     - +0.002 a thousand
     - not counted
     -
   * - Release 2.0
     - 89.5
     - 79,488
     - 1,097

The placed cells are the standard cells without fillers and taps. The targets
are 130 mW, 82,000 cells and 1,500 hold cells. Power stays below its target
even with the enables of the traffic window all the time (about 111 mW), and
the cell count without any feedback cell removed would be 82,825, so the cell
target rests on synthesis dropping at least 825 of them once the enables move
to the gates.

Release 2.0 as built
~~~~~~~~~~~~~~~~~~~~

The release run of release 2.0 (``runs/2026-12-21_release20.rst``) gives 96.48 mW at
the workload, 81,496 placed cells and 1,404 hold repair cells, against the plan's
89.5 mW, 79,488 cells and about 1,100 hold cells. ``flow/power_plan.py
--classes-only`` splits its power run by the classes above.

.. list-table:: Workload power by class, release 1.2 and release 2.0 (mW)
   :header-rows: 1

   * - Class
     - Release 1.2
     - Release 2.0
   * - SRAM clock pins
     - 75.56
     - 18.94
   * - SRAM access
     - 0.22
     - 0.21
   * - SRAM leakage
     - 2.58
     - 2.58
   * - SRAM estimate added by sign-off
     - 56.00
     - 56.00
   * - Flip-flops
     - 13.21
     - 10.82
   * - Clock tree, clock gates included
     - 6.34
     - 6.04
   * - Combinational cells, hold cells and buffers
     - 1.88
     - 1.76
   * - Standard-cell leakage
     - 0.14
     - 0.12
   * - All
     - 155.93
     - 96.48

The SRAM gates saved 56.62 mW of clock pin power, as the plan said. The register
gates saved 2.69 mW in flip-flops and clock tree together, less than the 3.0 mW of
the six groups they serve, and the cells and hold cells came out above the plan
because fewer feedback cells went and the gated branches add skew
(``runs/2026-12-21_lowpower.rst``). At the workload the static drop is 1.30% on
VDD and 1.45% on VSS, with the bump map unchanged.
