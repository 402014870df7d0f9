Runs
====

One row per run that decided something. Slack is at the SS corner in ``func`` for
setup and at FF for hold, from the flow's own timing on extracted wires unless the
row says sign-off. Overflow counts gcell edges over the router's derated capacity
(none was short of real tracks unless stated). Instances exclude fillers.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Instances
     - Cell area (um2)
   * - First synthesis, N = 5 (`record <2026-12-20_first_synthesis.rst>`__)
     - 9df4ae6
     - synthesis
     - not timed
     -
     -
     -
     -
     - 100,209
     - 21,342
   * - N = 5, borders dissolved
     - 9df4ae6
     - placement
     - -109.8
     - -21.8
     -
     -
     -
     - not counted
     -
   * - N = 5, link and station borders kept, setup repair
     - 9df4ae6
     - placement
     - +35.6
     - 0
     -
     - 2% of the die over 100%
     -
     - 115,124
     -
   * - N = 4, trial synthesis
     - 19df61f
     - synthesis
     - not timed
     -
     -
     -
     -
     - 75,265
     - 17,683
   * - N = 4, first outline (`record <2026-12-20_first_route.rst>`__)
     - 933189e
     - GDS
     - +28.6 (sign-off +38.0)
     - 0
     - +9.0 (sign-off +8.7)
     - 13 edges, 1 track each
     - 0
     - 92,429
     - 12,737
   * - N = 4, freeze outline at 56% (`record <2026-12-20_first_route.rst>`__)
     - b4710cf
     - GDS
     - +22.7
     - 0
     - +9.1
     - 600 edges, 0 short
     - 0
     - see record
     - see record
   * - Whole sign-off, then the failed checks again (`record <2026-12-20_signoff.rst>`__)
     - b4710cf, de1a8a5
     - sign-off
     - +26.4 (sign-off)
     - 0
     - +6.6 (sign-off)
     -
     - 0 router markers; DRC and LVS pass
     - 85,709
     - 12,639
