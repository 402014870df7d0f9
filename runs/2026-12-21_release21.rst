Release 2.1: clock roots beside the clock pins
==============================================

Release 2.1 is release 2.0 with each clock's root buffer beside its clock pin.
The RTL, synthesis, floorplan and placement are release 2.0's, and the clock
trees and everything after them were built again by the flow's own rules. The
fix closes the one step that failed in release 2.0's run, the fit of the
``clk_core`` Liberty models to the flat netlist.

Cause
-----

The tree builder puts its root buffer where the top of the tree lies and buffers
the wire from the pin only where that wire is long. In release 1.2 (and 1.0, whose
trees 1.2 kept) the top lay at (74.3, 74.0) um, about 116 um of wire from the
``clk_core`` pin at (111.80, 0.10) um. The builder then put its root beside the pin
and a second BUFx24 at the top. In release 2.0 the top came out at (84.6, 56.2) um,
83 um from the pin, and the builder drove it from the pin directly. The final DEFs
show it:

.. code-block:: text

   release 1.2   clkbuf_0_clk_core       BUFx24 + SOURCE TIMING + PLACED ( 116748 4320 )
   release 1.2   clkbuf_1_0__f_clk_core  BUFx24 + SOURCE TIMING + PLACED ( 74304 73980 )
   release 2.0   clkbuf_0_clk_core       BUFx24 + SOURCE TIMING + PLACED ( 84564 56160 )
   release 2.0   clkbuf_1_0__f_clk_core  BUFx12f + SOURCE TIMING + PLACED ( 54972 121500 )

and the clock tree stage of release 2.0, rebuilt here with the new report line:

.. code-block:: text

   cts: clk_core pin drives clkbuf_0_clk_core (BUFx24_ASAP7_75t_L) at (84.56, 56.16) um, 83.4 um of wire from the pin
   cts: ahb_hclk pin drives clkbuf_0_ahb_hclk (BUFx24_ASAP7_75t_L) at (98.82, 21.06) um, 31.0 um of wire from the pin

It is not a setting, since both releases build the trees with the same cell
lists, skew limit and wire estimate. Nor is it the gated branches. In a trial on
release 2.0's placement, in a scratch copy of the tree stage that is not kept,
we joined every register behind the 81 gates that the tree builder sees
straight to the gates' clock nets, and the root still went to the middle, at
(80.6, 52.5) um, 84 um from the pin. Where the top of the tree falls comes from
the builder's clustering of the sinks, which moved with release 2.0's new
placement (gates, SRAM gates, spare cells). The sinks' centroid hardly moved
(123.1, 84.4 um in release 1.0, 118.5, 86.7 um in release 2.0). From the two
layouts the builder's limit for a far port lies between 84 and 116 um. We did
not search for it, because the fix must not rest on it.

Fix
---

The clock tree stage (``flow/cts.tcl``) now looks up each clock's port from its
source in the constraints after the trees are built. Where the root lies farther
than ``clock_root_reach`` (10 um, ``flow/settings_lp21.tcl``) of wire from the
pin, a buffer of the root cell (BUFx24) goes in beside the pin and drives the
builder's root over a net that takes the root net's non-default rule. The tree
stage and the final stage both check that every clock pin drives exactly one
buffer within the reach, and stop otherwise. Releases 1.0 to 2.0 leave the reach
at 0, and their layouts rebuild byte for byte.

.. code-block:: text

   cts: clk_core root clkbuf_0_clk_core lay 83.4 um of wire from the pin; clk_core_root_buffer put beside the pin to drive it
   cts: ahb_hclk root clkbuf_0_ahb_hclk lay 31.0 um of wire from the pin; ahb_hclk_root_buffer put beside the pin to drive it
   final: clk_core pin drives clk_core_root_buffer (BUFx24_ASAP7_75t_L) at (110.97, 1.08) um, 1.9 um of wire from the pin
   final: ahb_hclk pin drives ahb_hclk_root_buffer (BUFx24_ASAP7_75t_L) at (108.32, 1.08) um, 1.5 um of wire from the pin

The builder's trees below the root are release 2.0's, and so are the SRAM gate
hook-up and the scan chains (the ``scan_order`` lines of both tree stages are
equal). The hold margin stays at 4 ps. No figure of the new trees asked for
another value, since hold at FF came out at +5.6 ps.

The placed DEF before the tree is release 2.0's byte for byte. ``make
place-same-lp21`` compares the two:

.. code-block:: text

   8167a79894bc2cd4a784b5d76a22737d0afa25c7df81fe762c41afebfe487915  build/mpu_lp/3_place.def
   8167a79894bc2cd4a784b5d76a22737d0afa25c7df81fe762c41afebfe487915  build/mpu_lp21/3_place.def

Clock pins before and after
---------------------------

From ``make clock-report-lp`` and ``make clock-report-lp21`` (``flow/clock_latency.tcl``
on the hand-off netlist and SPEF, ``func``). The load is the port net's pins and
wire, and the edge is at the input of the buffer that the pin drives. The chip's
driver is the SDC's BUFx4 in both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - ``clk_core`` pin drives
     - ``clkbuf_0_clk_core`` at (84.6, 56.2) um, 83.4 um
     - ``clk_core_root_buffer`` at (111.0, 1.1) um, 1.9 um
   * - ``clk_core`` pin load, SS, TT and FF (fF)
     - 13.51, 13.69, 13.97 (wire 11.24)
     - 2.46, 2.64, 2.92 (wire 0.20)
   * - ``clk_core`` edge at that buffer, SS, TT and FF (ps)
     - 56.4, 42.4, 35.8
     - 16.0, 11.3, 8.9
   * - ``ahb_hclk`` pin drives
     - ``clkbuf_0_ahb_hclk`` at (98.8, 21.1) um, 31.0 um
     - ``ahb_hclk_root_buffer`` at (108.3, 1.1) um, 1.5 um
   * - ``ahb_hclk`` pin load, SS, TT and FF (fF)
     - 6.09, 6.27, 6.55 (wire 3.83)
     - 2.43, 2.61, 2.89 (wire 0.17)
   * - ``ahb_hclk`` edge at that buffer, SS, TT and FF (ps)
     - 27.5, 19.5, 15.6
     - 16.0, 11.2, 8.9

Release 1.2's ``clk_core`` pin loaded the chip with 3.55 fF and gave a 19.4 ps edge
at SS (``runs/2026-12-21_release20.rst``). Release 2.1's pins load less than that,
since the root now stands 1.9 um from the pin where release 1.2's stood about 9 um
away.

Latency and slew, sign-off
--------------------------

Mean register arrival of the whole sign-off runs. Release 2.0's run was made again
here on its rebuilt layout, and its figures equal those of its release record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Mean latency, ``clk_core``, SS, TT and FF (ps)
     - 272.6, 203.2, 163.9
     - 280.7, 212.5, 174.1
   * - Mean latency, ``ahb_hclk``, SS, TT and FF (ps)
     - 81.6, 61.4, 49.6
     - 98.9, 75.5, 62.1
   * - Port registers around the mean, ``clk_core``, SS, TT and FF (ps)
     - 18.3, 14.3, 12.1
     - 23.3, 18.6, 16.3
   * - Port registers around the mean, ``ahb_hclk``, SS, TT and FF (ps)
     - 4.2, 3.3, 2.8
     - 3.7, 2.7, 2.2
   * - Largest skew between two registers joined by a path (ps)
     - 36.8
     - 40.4
   * - Clock slew at register pins, TT (ps)
     - 28.4
     - 28.2

The ``clk_core`` latency grew by 8 to 10 ps and the ``ahb_hclk`` latency by 12 to
17 ps, the delay of the new buffer and its wire to the old root. The ``ahb_hclk``
tree had no trunk to speak of, so the buffer adds a whole stage there. The latest
port register is ``links[12].unpacker.word[9]`` in both releases, and it now lies
23.3 ps after the mean at SS (35.6 ps allowed). We did not trace why its distance
grew by 5 ps. Sign-off judged it.

Views timing before and after
-----------------------------

``make views-timing-lp`` on release 2.0's rebuilt views and ``make views-timing-lp21``.
Largest difference of each corner's Liberty models from the flat netlist, over
both modes and every port group (2 ps allowed), and from sign-off's port paths
(5 ps allowed):

.. list-table::
   :header-rows: 1

   * - Corner, clock
     - Release 2.0, to netlist
     - Release 2.0, to sign-off
     - Release 2.1, to netlist
     - Release 2.1, to sign-off
   * - SS, ``clk_core``
     - 3.52 (6 figures over 2 ps)
     - 3.52
     - 0.57
     - 0.57
   * - SS, ``ahb_hclk``
     - 0.98
     - 0.98
     - 0.44
     - 0.44
   * - TT, ``clk_core``
     - 3.06 (6 over)
     - 2.64
     - 0.26
     - 0.72
   * - TT, ``ahb_hclk``
     - 0.91
     - 0.91
     - 0.46
     - 0.72
   * - FF, ``clk_core``
     - 2.95 (8 over)
     - 2.36
     - 0.18
     - 1.19
   * - FF, ``ahb_hclk``
     - 0.74
     - 0.77
     - 0.42
     - 0.67

Release 2.0's run failed on 20 figures, as in its release record, and release 2.1's
passed:

.. code-block:: text

   release 2.0  slow  func  clk_core  output  hold   95.63   95.63   98.98   +3.35   +3.35 FAIL
   release 2.0  FAIL views timing: 20 figure(s) out of tolerance or missing
   release 2.1  slow  func  clk_core  output  hold   94.59   94.59   94.72   +0.12   +0.13 ok
   release 2.1  PASS views timing

Every figure of the release 2.1 models lies within 0.6 ps of the flat netlist and
within 1.2 ps of sign-off, and the netlist with its SPEF and SDCs within 1.03 ps of
sign-off (3 ps allowed). The ``ahb_hclk`` figures fit in both releases.

Cells, hold and chains
----------------------

.. list-table::
   :header-rows: 1

   * - Figure (``checks/cell_count.py``)
     - Release 2.0
     - Release 2.1
   * - Placed cells without fillers, taps, spares and SRAMs (goal 82,000)
     - 81,496
     - 81,458
   * - Hold repair cells (goal 1,500)
     - 1,404
     - 1,498
   * - Spare cells
     - 195 in 13 clusters
     - 195 in 13 clusters
   * - Utilization of the L, without and with spares
     - 61.30%, 61.37%
     - 61.45%, 61.53%

Hold cells by path class, from ``flow/power_plan.py --classes-only --netlist`` on
each final netlist:

.. list-table::
   :header-rows: 1

   * - Path class
     - Release 2.0
     - Release 2.1
   * - Scan Q to SI, across leaves
     - 221
     - 228
   * - Scan SI, other driver
     - 18
     - 21
   * - Functional D
     - 1,051
     - 1,137
   * - SRAM inputs
     - 46
     - 55
   * - Other (port buffers and the like)
     - 68
     - 57
   * - All
     - 1,404
     - 1,498

The 94 more hold cells sit mostly on the data inputs of the link unpackers (+49)
and the alignment buffers (+51 on their registers, +13 on their SRAMs). The
placement and the builder's trees are release 2.0's, so this is the spread of
hold repair itself when the latencies it starts from move, about 7%. It stays 2
cells under the goal, so the margin of 4 ps was kept. The scan chains are release
2.0's: 931 and 932 flops in chains 0 to 14 and 88 in chain 15, with 603 hops
across leaves.

Timing, power and drop
----------------------

.. list-table::
   :header-rows: 1

   * - Figure (whole sign-off run)
     - Release 2.0
     - Release 2.1
   * - Setup, ``func``, SS (ps)
     - +36.5
     - +57.8
   * - Hold, FF, TT and SS (ps)
     - +4.4, +11.5, +22.0
     - +5.6, +11.8, +23.4
   * - Setup, ``shift``, SS (ps)
     - +83.4
     - +98.1
   * - SRAM gate enables, setup at SS (``make gate-timing-lp21``, ps)
     - +57.5
     - +82.7
   * - Power at the workload (mW)
     - 96.48
     - 96.63
   * - Clock tree power (mW)
     - 6.05
     - 6.07
   * - Static drop, VDD and VSS
     - 1.30%, 1.45%
     - 1.30% (9.1 mV), 1.45% (10.2 mV)
   * - Router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

Setup at SS gained 21 ps. The tree stage's repair already started from more slack
(+34.6 ps against +23.6 ps after the tree), and we did not trace it further. The
two buffers add 0.03 mW to the clock tree.

Release run
-----------

Release 2.1 is commit cbabe5f. We cloned the repository into a new folder with no
``build/`` and ran the release as a new user would:

.. code-block:: sh

   make signoff LP_SIGNOFF_FLAGS=--record
   signoff run signoff/mpu_lp21.toml --release

``make signoff`` rebuilt releases 1.0 to 2.0 and checked their final DEFs and
netlists against ``runs/release_inputs.sha256``, which now holds release 2.0's
too, compared release 2.1's placement with release 2.0's, then built release 2.1
and ran its whole sign-off and every project check. It took 89.4 minutes
with a peak of 13.7 GB, while a CI run shared the machine for its first 46 minutes.
Every step passed:

.. code-block:: text

   PASS gds (263 s)
   PASS pin-eco (229 s)
   PASS link-mask-eco (265 s)
   PASS lp-final (214 s)
   PASS release-inputs (22 s)
   PASS place-same-lp21 (63 s)
   PASS lp21 (395 s)
   PASS lef-check-lp21 (78 s)
   PASS full-signoff-lp21 (2580 s)
   PASS views-timing-lp21 (779 s)
   PASS gate-timing-lp21 (371 s)
   PASS floorplan-check-lp21 (15 s)
   PASS flow-gate-lp21 (7 s)
   PASS equiv-lp21 (43 s)
   PASS scan-check-lp21 (8 s)
   PASS reset-check-lp21 (8 s)
   PASS vt-check-lp21 (8 s)
   PASS cell-count-lp21 (18 s)
   18 passed, 0 failed

.. code-block:: text

   sha256sum -c runs/release_inputs.sha256
   build/mpu/6_final.def: OK
   build/mpu/6_final.v: OK
   build/mpu_pin_eco/6_final.def: OK
   build/mpu_pin_eco/6_final.v: OK
   build/mpu_link_mask/6_final.def: OK
   build/mpu_link_mask/6_final.v: OK
   build/mpu_lp/6_final.def: OK
   build/mpu_lp/6_final.v: OK

Release 2.1's final DEF is the one of the development build, byte for byte
(sha256 986f57e5...). The whole run of ``signoff/mpu_lp21.toml`` with
``--record`` gave SIGNOFF PASS and wrote its 18 figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 849 s
   PASS  rtl          7 of 7 items passed, 2554 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... power_mw=96.626 period_ns=0.7127 setup_slack_ns=0.057784 hold_slack_ns=0.005595 ...
   SIGNOFF PASS mpu_lp21: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Then ``signoff run signoff/mpu_lp21.toml --release`` in the same checkout, with
those rows and with release 2.0's project row in ``signoff/pending``, took 36.1
minutes:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 830 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mpu_lp21: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not run
-------

``make signoff-2.0`` was not run as a whole. Its sign-off run and its views
timing were run on release 2.0's rebuilt layout in development, for the tables
above, and gave SIGNOFF PASS and the 20 failed model figures of its release
record. The bad-input cases of the older checks were not run again. ``make
clock-root-case`` was run in development and failed as it must. The power plan
(``make power-plan``) was not run again after its hold-cell classes moved into
functions of their own, since it needs release 1.2's sign-off power run. Its
``--classes-only --netlist`` form gave the hold tables above.
