Release 2.0: the low-power respin from a clean checkout
=======================================================

Release 2.0 is commit 26a24f2. We cloned the repository into a new folder with no
``build/`` and ran the release as a new user would:

.. code-block:: sh

   make signoff LP_SIGNOFF_FLAGS=--record
   signoff run signoff/mpu_lp.toml --release

``make signoff`` rebuilt releases 1.0, 1.1 and 1.2 and checked them against their
checksums, since the frozen check compares the respin with release 1.2, then built
the respin from its RTL to GDS and ran its whole sign-off and every project check.
It took 60.6 minutes with a peak of 12.3 GB. 15 of the 16 steps passed:

.. code-block:: text

   PASS gds (270 s)
   PASS pin-eco (205 s)
   PASS link-mask-eco (230 s)
   PASS release-inputs (9 s)
   PASS lp (275 s)
   PASS lef-check-lp (57 s)
   PASS full-signoff-lp (1748 s)
   FAIL views-timing-lp (527 s)
   PASS gate-timing-lp (246 s)
   PASS floorplan-check-lp (10 s)
   PASS flow-gate-lp (4 s)
   PASS equiv-lp (31 s)
   PASS scan-check-lp (5 s)
   PASS reset-check-lp (5 s)
   PASS vt-check-lp (6 s)
   PASS cell-count-lp (8 s)
   15 passed, 1 failed

The failed step is the project's comparison of the hand-off timing models with
the flat netlist. It is described below and stays open.

Earlier releases as inputs
--------------------------

.. code-block:: text

   sha256sum -c runs/release_inputs.sha256
   build/mpu/6_final.def: OK
   build/mpu/6_final.v: OK
   build/mpu_pin_eco/6_final.def: OK
   build/mpu_pin_eco/6_final.v: OK
   build/mpu_link_mask/6_final.def: OK
   build/mpu_link_mask/6_final.v: OK

The respin's final DEF is byte for byte the one of the last development build of
``runs/2026-12-21_lowpower.rst`` (sha256 1ba0b078...).

Sign-off
--------

The whole run of ``signoff/mpu_lp.toml`` with ``--record`` gave SIGNOFF PASS and
wrote its 18 figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 153 s
   PASS  coverage     3 of 3 items passed, 344 s
   PASS  mutants      2 of 2 items passed, 398 s
           note: all: set aside by rule, without proof, and redrawn: 9. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   PASS  equiv        6 of 6 items passed, 402 s
   PASS  slack        42 of 42 items passed, 491 s
   PASS  frozen       4 of 4 items passed, 576 s
   PASS  crossings    8 of 8 items passed, 594 s
   PASS  lvs          7 of 7 items passed, 824 s
   PASS  gatesim      22 of 22 items passed, 1139 s
   PASS  routing      6 of 6 items passed, 1236 s
   PASS  power        4 of 4 items passed, 1336 s
   PASS  drc          3 of 3 items passed, 1375 s
   PASS  clocks       16 of 16 items passed, 1503 s
   PASS  ir           2 of 2 items passed, 1659 s
   PASS  rtl          7 of 7 items passed, 1725 s
           note: not a full proof: 12 of 44302 compare points rest on 20000 random cycles (registers.event_count[11], ...)
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=96.483 period_ns=0.7127 setup_slack_ns=0.036485 hold_slack_ns=0.004355 ...
   SIGNOFF PASS mpu_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found no change of ports, pin order, pins or outline against
release 1.2's final DEF. It also counts what the respin built anew: 7,374 cells
added, 10,981 removed, 47,357 resized, 74,298 moved and 93,241 nets routed again,
which is a new layout, as intended.

Then ``signoff run signoff/mpu_lp.toml --release`` in the same checkout, with those
rows in place, gave SIGNOFF PASS in 29.5 minutes (12.9 GB peak), with every figure
within 2% of the record:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 524 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mpu_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 2.0 against release 1.2
-------------------------------

Release 1.2's figures are those of ``runs/2026-12-21_release12.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.0
   * - Power at the workload (mW)
     - 155.9
     - 96.5
   * - Setup, ``func``, SS (ps)
     - +24.6
     - +36.5
   * - Hold, FF and SS (ps)
     - +8.5, +23.3
     - +4.4, +22.0
   * - Setup, ``shift``, SS (ps)
     - +47.5
     - +83.4
   * - Port registers around the mean arrival at SS (ps)
     - 11.3
     - 18.3
   * - Static drop, VDD and VSS
     - 2.15%, 2.03%
     - 1.30% (9.1 mV), 1.45% (10.1 mV)
   * - Placed cells, without fillers, taps, spares and SRAMs
     - 85,298
     - 81,496
   * - Hold repair cells (``hold<N>``)
     - 3,752
     - 1,404
   * - Spare cells
     - 0
     - 195 in 13 clusters
   * - Clock gates
     - 12
     - 101 (12 of the RTL's stages, 20 SRAM gates, 69 from synthesis)
   * - Utilization of the L (cells and SRAMs of the final layout)
     - 62.15%
     - 61.30% without spares, 61.37% with them
   * - Lines, branches covered
     - 100%, 99.6%
     - 100%, 99.6%
   * - Mutants caught
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The utilization that sizes the outline, that of the synthesized netlist and the
SRAMs, fell from 56.0% to 55.2% (``2_floorplan.log``), since the outline stays as
it is for the chip. No cell was added to raise it.

Power by class
--------------

Split of each sign-off power run by ``flow/power_plan.py --classes-only``. Release
1.2's is the power run of the plan (``doc/power.rst``). Every SRAM figure rests on
the SRAMs' typical-only views and the specification's SRAM estimate, so it is an
estimate.

.. list-table:: Workload power by class (mW)
   :header-rows: 1

   * - Class
     - Release 1.2
     - Release 2.0
   * - SRAM clock pins
     - 75.56
     - 18.94
   * - SRAM access
     - 0.22
     - 0.21
   * - SRAM leakage
     - 2.58
     - 2.58
   * - SRAM estimate added by sign-off
     - 56.00
     - 56.00
   * - Flip-flops
     - 13.21
     - 10.82
   * - Clock tree, clock gates included
     - 6.34
     - 6.04
   * - Combinational cells, hold cells and buffers
     - 1.88
     - 1.76
   * - Standard-cell leakage
     - 0.14
     - 0.12
   * - All
     - 155.93
     - 96.48

Measures, estimate against result
---------------------------------

.. list-table:: Each measure, the plan's estimate and the release run
   :header-rows: 1

   * - Measure
     - Estimate (``doc/power.rst``)
     - Result
   * - SRAM clock gates
     - -56.6 mW
     - SRAM clock pins -56.62 mW, from 75.56 to 18.94 mW
   * - Register clock gates
     - -9.80 mW for 21 groups; about -3.0 mW for the six groups that synthesis
       gates without the hold registers
     - flip-flops -2.39 mW and clock tree -0.30 mW, -2.69 mW together
   * - Chains by leaf after the tree, hold margin 4 ps
     - hold cells from 3,752 to about 1,100
     - 1,404 hold repair cells
   * - Placed cells
     - 79,488, if synthesis drops the feedback cells of all 21 groups
     - 81,496
   * - Spare cells
     - +0.002 mW a thousand
     - 195 cells, 0.21 uW
   * - Threshold voltage
     - at most -0.13 mW, not taken
     - not taken; SLVT 1.19%
   * - Power at the workload
     - 89.5 mW
     - 96.48 mW

The SRAM gates saved what the plan said. The register gates saved less because
synthesis gated six of the 21 groups (``doc/power.rst``), and the hold cells came
out higher than the plan's estimate because the gated branches and the SRAM gates
add skew against the registers around them (``runs/2026-12-21_lowpower.rst``).

Scan chains
-----------

The chains were cut again after the clock tree (``4_cts.log``). Hops across clock
leaves fell from 6,625 to 603 and the hop wire from 49.2 mm to 30.1 mm.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Hops in a leaf
     - Hops across leaves
   * - 0
     - 931
     - 900
     - 30
   * - 1 to 14
     - 932 each
     - 874 to 898
     - 33 to 57
   * - 15 (``ahb_hclk``)
     - 88
     - 80
     - 7

New gates, worst paths
----------------------

From ``make gate-timing-lp`` on the hand-off netlist and SPEF:

.. code-block:: text

   gates: func slow sram ENA setup 20 pins worst 57.5 ps from links[6].unpacker.commit_segments[0]$_DFFE_PP_/QN to links[6].buffer.u_sram.u_clock_gate.u_cell/ENA
   gates: func fast sram ENA hold 20 pins worst 134.9 ps from links[12].unpacker.frame_open$_DFF_P_/QN to links[12].buffer.u_sram.u_clock_gate.u_cell/ENA
   gates: func slow register ENA setup 69 pins worst 121.5 ps from timer.crossing[1]$_DFFE_PP_/QN to timer.clockgate$_1/ENA
   gates: func fast register ENA hold 69 pins worst 72.0 ps from links[10].buffer.read_issued$_DFF_P_/QN to links[10].buffer.clockgate$_1/ENA
   gates: shift slow sram SE setup 20 pins worst 7473.5 ps from scan_en to links[7].buffer.u_sram.u_clock_gate.u_cell/SE
   gates: shift fast scan flop SE hold 14093 pins worst 61.8 ps from scan_en to slave.access_write_data[26]$_DFFE_PP_/SE

Views timing, not passed
------------------------

The netlist, SPEF and SDCs gave sign-off's slack within 1.4 ps at every corner, and
the reference registers' arrivals within 1.0 ps. The Liberty models met the 5 ps
that the chip is promised against sign-off at every port group (at most 3.5 ps),
but 20 figures of the ``clk_core`` ports missed the project's 2 ps fit to the flat
netlist, by up to 3.52 ps:

.. code-block:: text

   slow     func   clk_core  input     setup      64.50     64.50     67.79   +3.29     +3.29 FAIL
   slow     func   clk_core  output    hold       95.63     95.63     98.98   +3.35     +3.35 FAIL
   slow     shift  clk_core  output    hold       85.84     85.84     89.36   +3.52     +3.52 FAIL
   fast     func   clk_core  input     hold        8.64      9.23      7.16   -2.07     -1.48 FAIL
   FAIL views timing: 20 figure(s) out of tolerance or missing

The ``ahb_hclk`` figures fit within 1 ps. The ``clk_core`` models err both ways
by 2 to 3.5 ps, input setup and output hold high and output setup and input hold
low, which is the pattern of a clock latency that the model takes about 3 ps away
from the flat netlist's. The likely cause is the clock pin's wire. The tree
builder put the ``clk_core`` root buffer at (84.6, 56.2) um, about 80 um of wire
from the pin, where release 1.2 had it beside the pin. The model lumps that wire
into a pin capacitance of 13.5 fF (3.55 fF in release 1.2), while the flat netlist
drives the wire itself, and the edge at the root buffer is 56.4 ps at SS against
19.4 ps. Release 1.2's models fit within 0.7 ps. The model writer has no setting
for this, and the fix, a root buffer held beside the pin, changes the layout, so
it waits for the next layout. The step stays failed, and the chip team is told to
time the block with the netlist and SPEF where 2 ps matter
(doc/integration.rst).

Not run
-------

The grid plan at 20% more SRAM power (``make grid-plan``) and the bad-input cases
of the older checks were not run again for this release. ``make gate-timing-case``,
``make cell-count-case`` and ``make abstract-same-case`` were run in development
and failed as they must.
