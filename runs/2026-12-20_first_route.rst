First routed layouts at N = 4
=============================

The first pass took the N = 4 netlist from placement through the clock trees,
routing, fill and the GDS merge. The flow runs on eight pinned threads, and each
stage took under a minute (placement 23 s, tree 27 s, routing 38 s, final 13 s,
GDS 35 s).

First outline
-------------

This run still used the outline derived at N = 5 (267.30 um wide), so the L was
only 46.7% full. The clock tree leaves the SRAM clock pins off the builder's macro
tree and hangs each on its own buffer, fed one level above the nearest ungated
leaf, so the SRAMs are clocked 15 to 20 ps early. With the kit's delay cells freed
for hold repair this cut the hold cells from 8,750 in a first try to 4,840.
``scan_en`` got a buffer tree of 440, 55 and 7 buffers, kept out of the setup
repair, because an earlier repair had chained its buffers.

The router left 32 M4 spacing and corner-spacing markers where stacked SRAM rows
stood 0.024 um apart: the macros' M4 obstructions cover them whole and need
0.072 um. A copy of the macro script with that gap routed clean, and the sign-off
run on it (slack, electrical, clocks, sdc, constrained, placement and routing)
passed every item:

.. code-block:: text

   PASS  placement    utilisation_pct 43.8, placed_cells 86805
   PASS  routing      router_violations 0, wire_length_um 667808
   PASS  slack        setup_slack_func_SS_ns 0.038  hold_slack_func_FF_ns 0.0087
                      setup_slack_shift_SS_ns 0.081
   PASS  clocks       clock_skew_ns 0.018  port_skew_ns 0.0091  clock_slew_ps 24.6

Freeze outline
--------------

At RTL freeze the outline was worked out again from the frozen netlist for 56%
of the L (``doc/floorplan.rst``): 223.56 x 174.96 um. The macro gap went into
``flow/macros.tcl``, and the M6 and M7 straps were made denser for the drop
limit (``doc/power.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - First outline
     - Freeze outline
   * - utilization of the L (synthesized cells and SRAMs)
     - 46.7%
     - 55.9%
   * - setup WNS at SS, flow (ps)
     - +28.6
     - +22.7
   * - hold WNS at FF, flow (ps)
     - +9.0
     - +9.1
   * - router markers
     - 32, then 0 with the gap
     - 0
   * - instances besides fillers and taps
     - 87,310
     - 85,709
   * - rows filled
     - 1,920
     - 1,918

The smaller die costs about 6 ps of setup. Global routing reports 600 gcell edges
over the derated capacity, none short of real tracks, and the detailed router
leaves no marker. The worst setup path is still the ghost-cancel network's
weighted sum into ``match_quality``. The placed count of 85,709 cells is 7% above
the 80,000 of the target, because the tree, hold and repair buffers add about
10,000 to the 75,265 synthesized cells.

Not run in this record: the whole sign-off (drc, lvs, power, ir, gatesim and the
logic checks), which has a record of its own.
