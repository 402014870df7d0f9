Integration notes
=================

The mpu block is delivered as a hard macro for the muon sector processor, one per
30-degree endcap sector. Its ports and registers are specified in ``interface.rst``.
This note lists what the chip around it must provide.

Placement and pins
------------------

The block is L-shaped. The link receiver sits in the notch at the top right, which is
one third of the bounding box's width and half of its height, and it abuts the block
there. The notch is a placement and routing blockage on every layer of the block, so
the receiver owns all of it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - Notch, vertical inner edge
     - Link lanes 0 to 7, from the top down, in the receiver's lane order
   * - Notch, inner corner
     - ``link_bc0``
   * - Notch, horizontal inner edge
     - Link lanes 8 to 15, away from the corner
   * - Left
     - ``prim_data``, ``prim_valid``, ``prim_crossing``
   * - Bottom
     - AHB-Lite, scan, ``clk_core`` (centre), ``rst_core_n``

Signals use M1 to M7 only. The block has no shape on M8, M9 or their vias.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget inside the block
     - Remark
   * - Links
     - 250 ps input delay
     - The receiver abuts the block
   * - Primitives
     - 360 ps output delay
     - To the distant global trigger interface, 10 fF load
   * - AHB-Lite
     - 1.6 ns input and output delay at 250 MHz
     -
   * - Scan
     - 2.0 ns input and output delay at 100 MHz
     - ``shift`` mode only

Port delays count from the mean clock arrival at the block's registers.

Clocks and resets
-----------------

``clk_core`` runs at 1.403 GHz and must be 35 times the crossing clock, with
``link_bc0`` aligned to it. ``ahb_hclk`` runs at 250 MHz and is asynchronous to it.
Both clocks must run while their resets are asserted, because every register resets
synchronously.

``rst_core_n`` may be asserted and released at any time, and must stay low for at
least two ``clk_core`` periods. ``ahb_hresetn`` must be asserted and released
synchronously to ``ahb_hclk``, within its 1.6 ns input budget, because the fabric
side uses it with no synchronizer. A system that asserts it asynchronously must pass it
through a reset synchronizer on ``ahb_hclk`` first.

Test
----

``scan_mode`` and ``scan_en`` must be low in functional use. In shift mode both clocks
run at 100 MHz. Chains 0 to 14 shift on ``clk_core`` and chain 15 on ``ahb_hclk``. The
two flops of the core-in-reset flag have an asynchronous set and are not on a chain.

Power
-----

The block is fed from bumps on a 40 um array for each rail, with 16 um pads. The VSS
array sits half a pitch off the VDD array in both directions, and the arrays stand
at a fixed offset from the block's origin, with a VDD bump at (12, 14) um:

.. list-table:: Bump centres (um), from the block's origin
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

That is 20 VDD and 16 VSS bumps. The other array positions are left out, because
their pads would cross the die's edge or the notch: VSS at (152, 114) and
(152, 154) beside the notch, and the rows and columns beyond the edges. The
block draws no pad. Each pad sits on the chip's pad layer above M7 and must land
via arrays on every M7 strap of its own net under it, along the pad's whole
height. The other net's straps and the signal wires on M7 pass under the pad and
must not be touched. The block's drop figures take the pad as fed at points 2 um
apart along each such strap, and leave the resistance of the pad's vias, like the
chip's grid above the bumps, to the chip.

The array must stand at this offset. A shift of 2 um in both directions moves the
worst drop by the amounts in ``power.rst``, and a shift of 4 um or more to the
right takes the VDD column at x = 212 off the die, which leaves VDD over its limit
near link 14.

The pitch was 50 um in the plan. It is 40 um because the SRAMs' power, as sign-off
counts it, leaves the drop over the limit on a 50 um array with any grid that meets
it with a 20% margin on the SRAM estimates and still routes (``power.rst``). The
plan gives the whole static IR-drop limit of 3% per rail to this level, so the
chip's own grid down to the bumps, and the pads, are outside that figure.

Views
-----

``make views`` builds the hand-off views from the routed layout: GDS, LEF, Liberty for
the slow, typical and fast corners, the netlist, SPEF and the SDC of each mode.

Abstract
~~~~~~~~

The LEF abstract (``views/mpu.lef``) keeps the bounding box as its size, 223.56 x
174.96 um, and draws the L through its obstructions. Every layer that the block
uses (the four Vt implants and M1 to M7) is obstructed over the L, and the notch
carries no shape at all, so the receiver's cells and wires can use it on every
layer. The pins are those of the final layout, exactly as placed, with VDD and VSS
on their M7 straps.

A chip router reaches a signal pin through a slot in the obstruction of the pin's
layer. The slot is the pin grown by the layer's spacing (0.024 um on M4 and M5) on
every side and carried out to the outline, so a link pin, which stands 0.144 um
inside the notch edge, gets a slot 0.072 um wide and 0.36 um deep. On M4 and M5
the obstruction has a design-rule width of 0.024 um. Without it the router takes
the obstruction as wide metal and keeps 0.072 um from it, and no wire fits in the
slot. We do not widen the slots instead, because the block has wires of its own
on the tracks beside some pins. Slots with 0.072 um beside each pin would uncover
123 of their shapes. Supply pins get no slot, because the bumps reach them from
the pad layer above M7. Cut layers are not obstructed, because the metal on both
sides of every via is.

The L is given as rectangles: two on each layer without pins, and 1,790 on M4
and 273 on M5 around the slots. The OVERLAP layer cannot state it, because the
kit's technology LEF has none. OpenROAD reads an OVERLAP shape in a macro as an
undefined layer and then drops every obstruction of the macro. Placement checks
(``check_placement``) still see the macro as its bounding box and report any
block in the notch as an overlap, so the chip should judge the notch by routing
checks, not by those.

``make lef-check`` checks the abstract three ways, and ``make lef-check-bad``
shows that it rejects faulty copies. ``make signoff`` runs the first, and CI runs
neither.

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - ``checks/abstract_pins.py``
     - Every pin of ``6_final.def`` is in the abstract on the same layer and
       shape, and no shape of the abstract reaches into the notch.
   * - ``checks/abstract_layout.tcl``
     - Every wire, via, cell and SRAM shape of the routed layout within 1 um of
       the outline is covered by an obstruction, or lies in the slot of a pin of
       its own net, and no layer is open deeper inside.
   * - ``checks/abstract_notch.tcl``
     - A stand-in receiver (``tests/cases/link_receiver.lef``, the notch less
       1.08 um on its inner edges, 289 link pins) placed in the notch touches no
       shape of the abstract, and the router connects its pins to the block's
       link pins with no violation and no open.

The stand-in spreads its pins evenly along its own edges, so most wires must jog
between its pins and ours. That routes cleanly with a gap of 1.08 um or 0.54 um,
but not with the stand-in abutting the notch (54 violations), where only the
0.144 um in front of our pins is left. A receiver that abuts the block should
therefore face each of our link pins on the same track. We have not tried such a
receiver.

The detailed router of OpenROAD 26Q2 finds no access point in slots this narrow
(DRT-0073). With 0.048 um beside each pin it routes them, but such slots would
uncover 116 shapes of the block's wires. A chip that routes with it needs the
abstract rebuilt with ``flow/abstract_lef.py --slot-spacing`` and its own check
of those wires.

GDS
~~~

The GDS holds the block's own layout with the kit's standard cells merged in. Its
die area on DIEAREA (235/0) is the L-shaped outline, and nothing on any layer
lies in the notch or above M7. The SRAM cells (``fakeram7_128x64``, 16 placed,
and ``fakeram7_256x32``, 4 placed) are empty, because the kit has only LEF
abstracts for them, so the chip's own SRAM layout must be merged in by cell
name. Drawn from the kit's LEF, their pins break the kit's M4 rules for
horizontal width and spacing (M4.W.5 and M4.S.2).

``make gds-check`` holds a GDS to these rules and fails on any shape in the notch
or beyond the die, on any layer and datatype, on a shape above M7, and on an empty
cell other than the two SRAMs. A shape that only touches the notch's edge, as the
link pins do, passes. ``make gds-case`` shows each of those failures on damaged
copies of the final GDS. On the final GDS the outline check prints:

.. code-block:: text

   gds_outline: PASS build/mpu/6_final.gds, top cell mpu: no shape in the notch
   (149.04,87.48;223.56,174.96) um or outside the die on 38 layers; 192 cells,
   empty: fakeram7_128x64 (16 placed), fakeram7_256x32 (4 placed); SRAMs drawn: none
