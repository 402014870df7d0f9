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
