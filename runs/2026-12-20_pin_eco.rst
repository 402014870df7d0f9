Pin ECO: link pins on the notch edges
======================================

Release 1.0 left each link pin 0.144 um inside the notch edge, so a receiver
abutting the notch could not reach the pins on its own side of the edge. The
change for release 1.1 is a metal-only ECO on release 1.0's final database
(``eco/pin_eco.tcl``, ``make pin-eco``). It writes its own database, DEF,
netlist, GDS and views into ``build/mpu_pin_eco``, and ``make`` still rebuilds
release 1.0's layout byte for byte, since no flow script changed.

What the ECO does
-----------------

Each of the 289 link pins keeps its track and its inner end, where the router's
wire meets it, and is lengthened outward until it ends on the notch edge it
faces. The M4 pins of lanes 0 to 7 and ``link_bc0`` now span x = 148.704 to
149.040 um, and the M5 pins of lanes 8 to 15 span y = 87.144 to 87.480 um. No
wire needs to change, because every wire already ends on the part of the pin
that stays.

The notch obstructions stood flush with the edges, and a pin that ends on the
edge then touches them. We tried the pins alone first, in a scratch session on
the released database, and the router's rule check along the two edges found
294 and 292 end-of-line markers, one per pin against the obstruction:

.. code-block:: text

   violation type: Lef58SpacingEndOfLine
           srcs: net:link_bc0 obstruction:
           bbox = (149.0400, 87.9440) - (149.0400, 88.0480) on Layer M4

The M4 and M5 obstructions therefore start 0.072 um beyond the edge that their
layer's pins end on. That is the spacing of the technology LEF's table for wide
metal, which the router applies to an obstruction. The strip left open is too
narrow for a wire of minimum width with its spacing on both sides, so the notch
stays closed to the router. The obstructions of every other layer stay flush
with the edges. With that change the same check found no marker:

.. code-block:: text

   pin_eco: 289 link pins extended to the notch edges
   pin_eco: M4 notch obstruction starts 0.072 um east of the edge
   pin_eco: M5 notch obstruction starts 0.072 um north of the edge
   pin_eco: 289 pins changed, all of them link pins, each ending on the notch edge
   pin_eco: 0 router rule violations along the notch edges

No pin needed another layer to reach the edge, so the frozen layers are every
metal and via layer but M4 and M5, as planned.

Sign-off
--------

``signoff run signoff/mpu_pin_eco.toml`` on the ECO layout from commit ea85ca1
passed every check but the record, which had no row yet for the new
configuration (``runs/signoff.csv has no row for mpu_pin_eco``). The frozen
check compared the final DEF with release 1.0's:

.. code-block:: text

   PASS  frozen       18 of 18 items passed, 659 s
   goals: cells_added 0 (at most 0), cells_removed 0 (at most 0), cells_resized 0
          (at most 0), cells_moved 0 (at most 0), nets_rerouted 0 (at most 289)
   SIGNOFF FAIL mpu_pin_eco (not signed off): 29 passed; failed: record

Logic, placement, base layers, pin order, outline and clock tree showed no
change, nor did any of the twelve frozen layers. The timing figures equal
release 1.0's to the femtosecond, because the extraction reads the nets' wires
and not the pin shapes. The added metal, 0.144 um of a minimum-width wire on
each pin, is about 0.03 fF, beside the 0.31 fF input of the delay cell behind
each pin (``HB1xp67``) and the wire to it.

.. list-table:: Link input paths, worst slack (ps), release 1.0 and the ECO
   :header-rows: 1

   * - Corner
     - Setup, 1.0
     - Setup, ECO
     - Hold, 1.0
     - Hold, ECO
   * - SS
     - +77.3 (``link_bc0``)
     - +77.3
     - +35.6 (``link_data[83]``)
     - +35.6
   * - TT
     - +176.6
     - +176.6
     - +21.8 (``link_data[154]``)
     - +21.8
   * - FF
     - +231.4
     - +231.4
     - +10.4 (``link_data[154]``)
     - +10.4

The whole block keeps release 1.0's figures: setup +27.4 ps at SS, hold +8.2 ps
at FF, port skew 11.4 ps, drop 2.15% on VDD and 2.03% on VSS, and no DRC or LVS
fault. The release record of 1.1 gives the run from a clean checkout.

Not done
--------

The ECO's database is checked by sign-off's routing check and by the router's
rule check along the two edges only. The flow's own final report (markers of
the whole die, antennas, limits) was not rerun on it, because no wire changed.
