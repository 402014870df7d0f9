Spare cell clusters in the placement stage
==========================================

Release 2.0 puts 13 clusters of spare cells on the layout for later metal-only
changes (``flow/spares.tcl``, rule and contents in ``doc/floorplan.rst``, section
"Spare cells"). We ran release 1.0's synthesized netlist and floorplan through
placement to final with the spares put in at two points of ``flow/place.tcl``,
and twice without them, all on two threads. The run without spares and seed 1
gave release 1.0's final DEF exactly, so the flow does not depend on the thread
count and every difference below comes from the change made.

These runs were made on a development copy of the flow in which the clusters
were always placed. In the committed flow only release 2.0's settings place them
(``spare_clusters`` in ``flow/settings_lp.tcl``), so releases 1.0 to 1.2 rebuild
as before.

Where the spares go in
----------------------

We first put the clusters in right after scan stitching (run A), as firm cells
that the timing-driven global placement had to work around. That changed the
whole placement, and the first global route came out 120 ps short:

.. code-block:: text

   global route: slow setup slack -120.3 ps at registers.access_read_data[1]$_DFFE_PP_/D
   detailed route: slow setup slack -6.8 ps at registers.error_counter[26]$_DFF_P_/D
   eco: round 1 changed cells (1 new, 1 resized, 0 moved, 0 rewired) and took out the wires of 4 nets

In run B they go in after setup repair, just before legalization, so the global
placement is that of the flow without spares. The legalizer moved cells by 15,279
um in all against 15,242 um without spares, and the route needed no ECO round:

.. code-block:: text

   spares: 13 clusters, 17 grid points skipped
   detailed route: slow setup slack 32.9 ps at registers.error_counter[75]$_DFF_P_/D
   eco: slow setup slack (ps)              32.9       32.9

We kept B. In both runs every spare cell kept its master, place and orientation
from placement to final, the tie nets were routed, and repair left them alone.
The repair prints one warning for them at each call, which is expected:

.. code-block:: text

   [WARNING RSZ-9918] 13 constant output(s), such as spare_r0_c0_tielo/L, hold too many pins ...

Results
-------

Cells are counted by ``checks/cell_count.py`` on the final DEF, without fillers,
taps, spares and SRAMs. Slacks are the final stage's, on extracted wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - No spares, seed 1 (release 1.0)
     - No spares, seed 2
     - A, after stitching
     - B, before legalization
   * - Placed cells
     - 85,171
     - 85,394
     - 86,500
     - 85,964
   * - Hold repair cells
     - 3,751
     - 4,122
     - 4,659
     - 4,544
   * - Spare cells
     - 0
     - 0
     - 195
     - 195
   * - Utilization of the L, without and with spares
     - 62.10%
     - 62.02%
     - 62.38%, 62.46%
     - 62.31%, 62.38%
   * - Setup slack at SS (ps)
     - +19.6
     - +23.6
     - +15.8
     - +32.9
   * - Hold slack at FF (ps)
     - +8.1
     - +8.8
     - +8.9
     - +9.4
   * - Router markers after the ECO stage
     - 0
     - 0
     - 0
     - 0

The spares add 25.0 um2, 0.08 points of utilization. The hold repair count moves
by some 400 to 900 cells with small changes of placement. Both runs with spares
lie above both runs without them, but four runs cannot tell how much of that the
spares cause, so the hold margin should be set on the flow with spares in.

Sign-off of run A passed ``placement``, ``lvs``, ``routing`` and ``electrical``
(its ``constrained`` check did not end within the session's time for it and is
not counted). Run B has the
same spare cells in the same places. Its early sign-off run on the placed DEF
passed ``constrained``, so the spare flops, with their clock tied low, are
neither unclocked registers nor unconstrained endpoints, and the equivalence
check of its final netlist with the RTL passed. With the goals of release 2.0
(``--max-cells 82000 --max-hold 1500``) the cell count check fails on run B,
since this netlist has none of the other low-power changes yet. Not run on
either: the scan shift check and a whole sign-off run. Both run on release 2.0's
own layout.
