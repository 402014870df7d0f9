Abstract LEF over the L outline
===============================

The hand-off abstract of the signed-off layout (commit 8dae788) obstructed the
whole bounding box on each of its 11 layers (the four Vt implants and M1 to M7),
notch included, because ``write_abstract_lef -bloat_occupied_layers`` covers the
die on every layer in use. Without that option the abstract carries the
floorplan's notch obstructions instead, so neither form leaves the notch free.
Read back beside a stand-in receiver that fills the notch less 1.08 um, the old
abstract gives:

.. code-block:: text

   pins: 11 shapes reach into the notch
   notch: 296 overlaps of stand-in shapes with the block's shapes
   [ERROR GRT-0116] Global routing finished with congestion.
   FAIL abstract in the notch: box.lef beside link_receiver.lef

``flow/abstract_lef.py`` now redraws the obstructions over the L from
``flow/floorplan.cfg``. A first trial drew the L as one POLYGON per layer, which
both the layout tool and OpenROAD split into the same two rectangles, and an
OVERLAP shape made OpenROAD drop every obstruction of the macro. The L alone was
not enough, though, because the link pins stand 0.144 um inside the notch edge,
under the obstruction. The router began with a spacing violation between nearly
every link pin's wire and the obstruction (294 on M4 and M5) and ended with 889 on
the 289 link nets. A slot at each signal pin (the pin grown by the layer's
spacing, out to the outline) still ended with 651, since the router takes the
obstruction as wide metal and asks for 0.072 um beside it. With a design-rule
width of 0.024 um on the M4 and M5 obstructions the nets route cleanly. Slots with
0.072 um beside each pin route cleanly without it too, but they uncover 123 shapes
of the block's own wires beside the pins (``make lef-check-bad``, case
``wide_slots``).

.. code-block:: text

   pins: 1197 of 1197 as placed in 6_final.def (1195 signal, supplies VDD VSS), on M4 M5 M7
   PASS abstract pins: mpu.lef against 6_final.def
   layout: 19943 shapes within 1.0 um of the outline compared, 0 in openings of the abstract
   PASS abstract against the layout: mpu.lef
   notch: stand-in at (150.120 88.560) (223.560 174.960), notch from (149.040 87.480)
   notch: 0 overlaps of stand-in shapes with the block's shapes
   notch: placement check on bounding boxes, not counted: DPL-0033 (lef_check/check_placement.rpt)
   notch: 0 router violations, 0 of 289 nets without wire, 0 wiring faults
   PASS abstract in the notch: mpu.lef beside link_receiver.lef

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole-box abstract
     - L, no slots (trial)
     - L with slots (trial)
     - L with slots, design-rule width
   * - Obstruction on M1 to M3, M6, M7 and the implants (um2 per layer)
     - 39,114.1
     - 32,595.0
     - 32,595.0
     - 32,595.0
   * - Obstruction on M4 / M5 (um2)
     - 39,114.1 / 39,114.1
     - 32,595.0 / 32,595.0
     - 32,579.1 / 32,589.4
     - 32,579.1 / 32,589.4
   * - Rectangles on M4 / M5
     - 1 / 1
     - 2 / 2
     - 1,790 / 273
     - 1,790 / 273
   * - Shapes in the notch
     - 11
     - 0
     - 0
     - 0
   * - Stand-in shapes on the block's shapes
     - 296
     - 0
     - 0
     - 0
   * - Router violations left on the link nets
     - global route stopped
     - 889
     - 651
     - 0
   * - Pins as placed
     - 1,197 of 1,197
     - 1,197 of 1,197
     - 1,197 of 1,197
     - 1,197 of 1,197

``make lef-check-bad`` runs the three checks on four faulty inputs, and each is
rejected: the whole-box abstract (pins and notch checks), ``link_bc0`` moved up by
one track (pins check, and 2 router violations), slots with 0.072 um beside each
pin (layout check, 123 shapes) and a stand-in 1.08 um too large, reaching into
the L (notch check, 1,806 overlaps, global route stopped).

.. code-block:: text

   === box
   FAIL abstract pins: box.lef against 6_final.def
   PASS abstract against the layout: box.lef
   FAIL abstract in the notch: box.lef beside link_receiver.lef
   === moved_pin
   FAIL abstract pins: moved_pin.lef against 6_final.def
   PASS abstract against the layout: moved_pin.lef
   FAIL abstract in the notch: moved_pin.lef beside link_receiver.lef
   === wide_slots
   PASS abstract pins: wide_slots.lef against 6_final.def
   FAIL abstract against the layout: wide_slots.lef
   PASS abstract in the notch: wide_slots.lef beside link_receiver.lef
   === oversize_receiver
   PASS abstract pins: mpu.lef against 6_final.def
   PASS abstract against the layout: mpu.lef
   FAIL abstract in the notch: mpu.lef beside oversize_receiver.lef
   PASS lef-check rejects every faulty case

On cores 0 to 3 with 4 threads, ``make views`` took 71 s for all six views, and
the abstract's rule alone 11.5 s, of which 4.9 s is the extraction for the SPEF
and about 4 s the checksums of the stages. ``make lef-check`` took 9.5 s and
``make lef-check-bad`` 32 s.

Not checked
-----------

- The placement check reports the stand-in as overlapping the block
  (DPL-0033) for every abstract, because it takes the macro as its bounding box.
  It is printed and not counted.
- OpenROAD 26Q2 crashes in ``check_placement`` on the test top (signal 11), and
  its detailed router finds no access point in these slots (DRT-0073). It routes
  the link nets cleanly with 0.048 um beside each pin, and such slots uncover 116
  shapes of the block.
- The slots on the left and bottom edges are checked against the layout, but no
  wire was routed into them, because the test top ends at the die.
- The supply pins stay under the M7 obstruction, and the bump vias from the pad
  layer are not modelled.
- A stand-in abutting the notch left 54 violations, because its pins do not face
  ours. A receiver with pins on our tracks was not tried.
- Sign-off was not run again. The layout and the netlist are unchanged, and the
  timing views were rebuilt from them by the unchanged parts of
  ``flow/views.tcl``.
