Power grid
==========

mpu has one supply pair, VDD and VSS, fed from bumps on M7. The grid is built
by ``flow/pdn.tcl``, which the floorplan stage sources once the SRAMs are
placed and the rows and taps exist. It holds the static drop of each rail
within 3% of the supply, and the whole of that limit belongs to this level.

Structure
---------

The cell rows get the usual M1 and M2 followpin rails. The mesh above them is
horizontal M6 and vertical M7 straps, 0.544 um wide, which is the widest
width in the M6 and M7 width tables, so more metal means a finer pitch. Each pitch below is for one rail, with the other rail's strap
half a pitch away, and every pitch is a whole number of its layer's tracks.
The first VDD strap lies 1.368 um from the core's corner, on a track.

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
typical corner that sign-off uses for the drop. The SRAMs draw 3 mW for each
fakeram7_128x64 and 2 mW for each fakeram7_256x32, 56 mW in all. Both figures
are estimates, since the SRAM views are abstracts with no power model. The
logic has no power figure before the first power run, so we spread 51 mW
(1.6 W/mm2 over the L) evenly over the free sites as a stand-in. That figure
is an estimate too.

We sized the straps with OpenROAD's static solver on the floorplan of the
frozen netlist (223.56 x 174.96 um), with the kit's sheet and via resistances
as sign-off takes them (M6 0.380 and M7 0.401 ohm a square, V5 11.8 and V6
8.2 ohm a cut).
Every free site was filled and the logic power shared out over the fill by
area. The feed points were those of ``signoff/bumps.toml``, and a point that
covers no node of the solver is moved along its strap to the nearest node, as
sign-off does.

.. list-table:: Worst static drop, in mV (% of 0.7 V)
   :header-rows: 1

   * - M6 / M7 pitch (um)
     - VDD, SRAMs only
     - VSS, SRAMs only
     - VDD, with logic
     - VSS, with logic
   * - 5.376 / 5.376
     - 12.7
     - 27.7
     - 18.2
     - 33.6 (4.80%)
   * - 4.224 / 4.224
     - 10.3
     - 20.9
     - 13.8
     - 25.3 (3.62%)
   * - 4.224 / 2.688
     - 8.0
     - 15.8
     - 10.9
     - 19.0 (2.71%)
   * - 3.456 / 2.688
     - 8.6
     - 14.5
     - 11.9
     - 17.6 (2.51%)
   * - 2.688 / 2.688
     - 6.9
     - 12.5
     - 8.9
     - 15.1 (2.16%)

In the trials other than the chosen one the M5 risers had the M7 pitch,
which made little difference. The worst point is at station 3, in the lower
arm under the notch, where the SRAMs draw 14 mW and no bump can stand close,
because the pads must keep off the notch and the die's edge. On the first,
wider outline a denser SRAM grid (0.408 um every 1.2 um) took only 2 mV off,
while the mesh pitch counts for nearly all of the drop. The M7 pitch matters
most, since the bumps feed M7.

We take 3.456 um on M6 and 2.688 um on M7. That leaves 3.4 mV, so the grid
still meets the limit with about 23% more SRAM power than estimated, or with
about 55 mW more logic power than the stand-in, since each milliwatt of evenly
spread logic adds 0.06 mV at the worst point. The cost is routing, since the
straps take 31% of M6 and 40% of M7. If the router runs short of M6, the M6
pitch can go back to 4.224 um (26% of M6) at 2.71%.

Bump map
--------

Each rail has a 50 um bump array with 16 um pads, and the VSS array sits half a
pitch off the VDD array in both directions. A bump is kept where its whole
pad lies over the L. ``flow/bumps.py`` places the two arrays so that the
farthest point of the L from its nearest bump of either rail is as close as
it can be, which puts a VDD bump at (34, 16). Every point of the L then lies
within 50.2 um of a bump of each rail.

.. list-table:: Bump centres (um)
   :header-rows: 1

   * - Rail
     - y
     - x
   * - VDD
     - 16 and 66
     - 34, 84, 134, 184
   * - VDD
     - 116 and 166
     - 34, 84, 134
   * - VSS
     - 41
     - 9, 59, 109, 159, 209
   * - VSS
     - 91 and 141
     - 9, 59, 109

That is 14 VDD and 11 VSS bumps. An array centred on the die puts 16 bumps on
one rail and 10 on the other, and the weaker rail then drops 2.90% instead of
2.51%. The chip must place its bump array at this
offset from the block's origin.

Each bump feeds every M7 strap of its own net that runs under its pad, at
the point where the strap crosses the pad's centre line: 84 points for VDD
and 63 for VSS. ``flow/bumps.py`` reads the outline from ``flow/floorplan.cfg``
and the strap width, M7 pitch and offset from the top of ``flow/pdn.tcl``, and
writes them as ``power.sources`` in ``signoff/bumps.toml``, which
``signoff/mpu.toml`` includes. It must run again after any change to either:

.. code-block:: sh

   python3 flow/bumps.py

What was checked
----------------

On the floorplans of both outlines, OpenROAD's connectivity check finds every
shape of VDD and VSS connected, and nothing of the grid lies in the notch. The
kit's DRC deck, run on a 70 x 60 um window of the first outline around the
inner corner of the notch and stations 2 and 3, finds the via-array markers that stock
grids also have (``V2.M3.AUX.2`` to ``V6.M7.AUX.2``), markers on shapes cut by
the window's edge, and ``M4.W.3`` on the V4 landing pads. Those pads are
exactly the overlap of an M5 strap with an SRAM's 96 nm supply stripe, and
the SRAMs have no layout, so the deck sees a pad of a width it forbids on its
own. Sign-off counts such markers inside a macro's pins as the abstract's and
leaves them out. Sign-off's own drop analysis needs the routed block and the
workload's power, and has not been run yet. The figures above rest on
estimated SRAM and logic power.
