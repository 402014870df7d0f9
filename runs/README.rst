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
   * - Drop split by segment, bump map trials (`record <2026-12-20_ir_drop.rst>`__)
     - 5dbc887
     - sign-off power and ir
     - +22.7
     - 0
     - +9.1
     - 600 edges, 0 short
     - 0
     - 85,709
     - 12,639
   * - Trial grid, M6 every 2.176 um and M7 every 1.792 um (`record <2026-12-20_ir_drop.rst>`__)
     - 3ee9714 with the trial pitches
     - global route, failed
     - +24.5 (tree)
     -
     - +10.0 (tree)
     - 4,606 on M6, 7% of the die over 100%
     -
     - not counted
     -
   * - Array bits named over the whole array, 3 threads (`record <2026-12-20_rtl_check_names.rst>`__)
     - b1f0a02 and 8dae788
     - GDS without drc and lvs
     - +13.0 (sign-off +24.6)
     - 0
     - +8.9 (sign-off +7.8)
     - not recorded
     - 0
     - 85,210
     - not recorded
   * - Same netlist, 8 threads, ECO stage mends setup (`record <2026-12-20_eco.rst>`__)
     - 8dae788
     - GDS
     - -17.6 routed, +19.6 after the ECO
     - 0 after the ECO
     - +8.1
     - 1,055 edges, 0 short
     - 0
     - 85,191
     - 12,784
   * - Whole sign-off, 40 um bump map, pending rows removed (`record <2026-12-20_signoff_pass.rst>`__)
     - 8dae788 (layout), 6105745 (run)
     - sign-off, SIGNOFF PASS
     - +31.9 (sign-off)
     - 0
     - +7.8 (sign-off)
     - 1,055 edges, 0 short
     - 0 router markers; DRC and LVS pass
     - 85,191
     - 12,635
   * - Abstract LEF over the L, with pin slots (`record <2026-12-20_views_lef.rst>`__)
     - 8dae788 (layout)
     - views and ``make lef-check``
     - layout unchanged
     -
     -
     -
     - 0 on the link nets beside a stand-in receiver
     - 85,191
     -
   * - GDS view with the SRAM abstracts drawn, notch cleared (`record <2026-12-20_views_gds.rst>`__)
     - 8dae788 (layout)
     - sign-off drc and lvs
     - unchanged
     -
     - unchanged
     -
     - 308 DRC markers in SRAM cells (M4.S.2, M4.W.5); LVS passes
     - 85,191
     - 12,635
   * - Hand-off views timed alone in OpenSTA (`record <2026-12-20_views_timing.rst>`__)
     - 4c6e621
     - views
     - +20.2 (views), +31.9 (sign-off)
     -
     - +8.6 (views), +7.8 (sign-off)
     -
     -
     - 85,191
     -
   * - Release 1.0: ``make signoff`` from a clean checkout, then ``--release`` (`record <2026-12-20_release.rst>`__)
     - 7a58932
     - sign-off, SIGNOFF PASS twice; views checked
     - +27.4 (sign-off, seven-metal extraction)
     - 0
     - +8.2 (sign-off)
     -
     - 0 router markers; DRC and LVS pass
     - 85,191
     - 12,635
   * - Pin ECO: link pins carried out to the notch edges (`record <2026-12-20_pin_eco.rst>`__)
     - ea85ca1
     - ECO and its sign-off run, all passed but the record (no row yet)
     - +27.4 (sign-off)
     - 0
     - +8.2 (sign-off)
     -
     - 0 router markers along the notch edges (294 and 292 with the obstructions flush)
     - 85,191
     - 12,635
   * - Timing models with the derates in every arc, on release 1.0's layout (`record <2026-12-20_model_derates.rst>`__)
     - 71d8107
     - views
     - +27.4 (sign-off, slack only)
     -
     - +8.2 (sign-off, slack only)
     -
     -
     - 85,191
     -
   * - Release 1.1 abstract beside a stand-in that fills the notch, both routers (`record <2026-12-20_pin_eco_notch.rst>`__)
     - 2b4d491
     - views and ``make lef-check-eco``
     - layout unchanged
     -
     -
     -
     - 0 on 1,195 nets with each router
     - 85,191
     -
   * - Release 1.1: ``make signoff`` from a clean checkout on both layouts, then ``--release`` on the ECO's (`record <2026-12-20_release11.rst>`__)
     - 2b4d491
     - sign-off, SIGNOFF PASS on both layouts and with ``--release``; views checked
     - +27.4 (sign-off, both layouts)
     - 0
     - +8.2 (sign-off, both layouts)
     -
     - 0 router markers; DRC and LVS pass; notch test 0 with each router
     - 85,191
     - 12,635
   * - Link-mask ECO, first route, frozen and logic checks only (`record <2026-12-21_link_mask.rst>`__)
     - ccac9f7 with the script before 49b8420
     - ECO routed; sign-off ``frozen``, ``equiv``, ``rtl`` pass, ``goals`` fail: 544 nets routed against at most 300
     - +17.5 (flow)
     - 0
     - +7.8 (flow)
     -
     - 0 router markers
     - 85,318
     -
   * - Link-mask ECO, pins held apart from the router, sign-off without the bench (`record <2026-12-21_link_mask.rst>`__)
     - 49b8420
     - sign-off, fails ``electrical`` (slew 0.3313 ns on a trunk of the scan enable tree)
     - +24.4 (sign-off)
     - 0
     - +8.8 (sign-off)
     -
     - 0 router markers; DRC and LVS pass; 255 nets routed
     - 85,316
     - 12,650
   * - Link-mask ECO, new loads on tree leaves, whole sign-off run (`record <2026-12-21_link_mask.rst>`__)
     - 9d0c2b8
     - sign-off, 30 checks pass, record has no row yet
     - +24.6 (sign-off)
     - 0
     - +8.5 (sign-off)
     -
     - 0 router markers; DRC and LVS pass; 294 nets routed
     - 85,318
     - 12,650
   * - Release 1.2: ``make signoff`` from a clean checkout (releases 1.0 and 1.1 rebuilt byte for byte, the link-mask ECO, its sign-off and checks), then ``--release`` (`record <2026-12-21_release12.rst>`__)
     - 04de6b3
     - sign-off, SIGNOFF PASS with ``--record`` and with ``--release``; 13 of 13 steps
     - +24.6 (sign-off)
     - 0
     - +8.5 (sign-off)
     -
     - 0 router markers; DRC and LVS pass; notch test 0 with each router; 127 cells added, 294 nets routed
     - 85,318
     - 12,650
   * - Release 2.0 development: spare clusters on release 1.0's netlist, before legalization (`record <2026-12-21_spares.rst>`__)
     - b21f83c
     - final
     - +32.9
     -
     - +9.4
     -
     - 0 router markers
     - 86,179
     - not counted
   * - Release 2.0 development: the respin's builds, SRAM gates, register gates, chains by leaf, the build that ships last (`record <2026-12-21_lowpower.rst>`__)
     - 26a24f2
     - final
     - +30.4
     -
     - +4.4
     -
     - 0 router markers
     - 81,711
     - 12,403
   * - Release 2.0: ``make signoff`` from a clean checkout (releases 1.0 to 1.2 rebuilt byte for byte, the respin, its sign-off and checks), then ``--release`` (`record <2026-12-21_release20.rst>`__)
     - 26a24f2
     - sign-off, SIGNOFF PASS with ``--record`` and with ``--release``; 15 of 16 steps, views timing failed
     - +36.5 (sign-off)
     - 0
     - +4.4 (sign-off)
     -
     - 0 router markers; DRC and LVS pass; notch test 0 with each router
     - 81,711
     - 12,403
   * - Release 2.1: ``make signoff`` from a clean checkout (releases 1.0 to 2.0 rebuilt byte for byte, release 2.1 with the clock roots beside the pins, its sign-off and checks), then ``--release`` (`record <2026-12-21_release21.rst>`__)
     - cbabe5f
     - sign-off, SIGNOFF PASS with ``--record`` and with ``--release``; every step of ``make signoff`` passed
     - +57.8 (sign-off)
     - 0
     - +5.6 (sign-off)
     -
     - 0 router markers; DRC and LVS pass; notch test 0 with each router
     - 81,673
     - 12,454
   * - Release 2.2: ``make signoff`` from a clean checkout (releases 1.0 to 2.1 rebuilt byte for byte, the metal-only ECO on release 2.1's database, its sign-off, the mask comparison and the project's checks), then ``--release`` (`record <2026-12-21_release22.rst>`__)
     - 376c6b8
     - sign-off, SIGNOFF OPEN on one pending item (the bound of ``ahb_hresetn`` into ``clk_core``), on which ``--release`` fails; 21 of 22 steps of ``make signoff``, ``equiv-ck`` failed and listed
     - +57.8 (sign-off)
     - 0
     - +5.6 (sign-off)
     -
     - 0 router markers; DRC and LVS pass; masks M2 to M7 and V1 to V6 alone changed
     - 81,673
     - 12,454
   * - Landing checks on release 2.2: ``make ci`` from a clean checkout, the flow of ``rtl/`` through detailed routing and release 2.2's ECO on it, in two lanes (`record <2026-12-22_landing_checks.rst>`__)
     - 96f2a98
     - final layout of ``rtl/`` and release 2.2's ECO; 22 steps passed, ``equiv-ck`` listed, 968 s
     - +54.0
     - 0
     - +5.9
     -
     - 0 router markers
     - 81,673
     - 12,454
   * - The same with release 2.2's equivalence run proven through a map of its two synchronizer flops (`record <2026-12-22_landing_checks.rst>`__)
     - e04d93a
     - as above; 23 steps passed, 638 s
     - +54.0
     - 0
     - +5.9
     -
     - 0 router markers
     - 81,673
     - 12,454
