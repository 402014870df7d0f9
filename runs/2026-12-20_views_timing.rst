Hand-off views timed alone in OpenSTA
=====================================

We timed the hand-off views of the layout built at commit 4c6e621 in OpenSTA
3.1.0 (``sta``) alone, and compared them with the whole sign-off run recorded in
``2026-12-20_signoff_pass.rst`` (signoff 1.6d, SIGNOFF PASS). The views were
written again by ``make views`` first, because each Liberty model now states in
its header that its arcs through the SRAMs are an estimate. Nothing else in them
changed. ``make views-timing`` ran six sessions of the netlist, the SPEF and one
mode's SDC (``func`` and ``shift`` at SS, TT and FF), and six sessions of the
corner's model inside a chip-level view of the ports.

The netlist and the SDCs give sign-off's slack. The SPEF does not, and the check
fails on it:

.. code-block:: text

   fail func slow setup: views 20.19 ps, sign-off 31.93 ps
   fail shift slow setup: views 47.22 ps, sign-off 72.04 ps
   fail func slow ahb_hclk output setup: model 2032.77 ps, sign-off 2047.98 ps (slave.hrdata[30]$_DFFE_PP_/QN to ahb_hrdata[30])
   FAIL views timing: 20 figure(s) out of tolerance or missing

Netlist, SPEF and SDC
---------------------

The session reads the corner's LVT and SLVT libraries and the SRAMs' typical
views as the flow does, then ``views/mpu.v``, ``views/mpu.spef`` and the mode's
written SDC, with its resolved reference registers. Every net with a load
carries parasitics. The last columns repeat the run with sign-off's own SPEF
(``VIEWS_SPEF=build/signoff/mpu/parasitics/SS.spef``).

.. list-table:: Worst slack (ps)
   :header-rows: 1

   * - Corner
     - Mode
     - Sign-off setup / hold
     - Views setup / hold
     - Difference
     - With sign-off's SPEF
   * - SS
     - func
     - 31.93 / 22.19
     - 20.19 / 22.45
     - -11.75 / +0.26
     - +0.00 / -0.02
   * - SS
     - shift
     - 72.04 / 22.19
     - 47.22 / 22.45
     - -24.82 / +0.26
     - +0.00 / -0.02
   * - TT
     - func
     - 164.08 / 14.72
     - 170.69 / 15.91
     - +6.61 / +1.19
     - +2.23 / +0.02
   * - TT
     - shift
     - 254.48 / 14.72
     - 239.95 / 15.91
     - -14.52 / +1.19
     - +0.00 / +0.02
   * - FF
     - func
     - 200.38 / 7.82
     - 200.12 / 8.64
     - -0.26 / +0.81
     - +1.93 / +0.00
   * - FF
     - shift
     - 346.78 / 7.82
     - 335.92 / 8.64
     - -10.86 / +0.81
     - +0.00 / +0.00

The tolerance is 3 ps. With sign-off's parasitics every figure agrees within
0.02 ps, except the two whose worst path is a ``clk_core`` port path at TT and FF.
The written SDCs count the budgets from ``cancel.upper_first[61]``, which the view
session chose at SS, and sign-off from ``sorter.prim_data[619]``. Both sit within
0.7 ps of the mean arrival at every corner, but OpenSTA takes a reference
register's late arrival for setup and its early arrival for hold, and the two
registers' spreads differ by up to 2.2 ps. The reference registers of both
modes lie within 0.84 ps of sign-off's mean arrival at every corner.

The difference is the SPEF. There is one RC corner, because the kit's
extraction rules hold one model (``DensityModel 0``), so one SPEF serves every
timing corner. Sign-off's three files ``parasitics/SS.spef``, ``TT.spef`` and
``FF.spef`` are the same file. The view sessions' own extractions at the three
corners differ in a few couplings by parts in ten thousand, with equal totals.

.. list-table::
   :header-rows: 1

   * - SPEF
     - Extraction
     - Rules
     - Total capacitance
     - Setup, func SS
   * - Sign-off
     - OpenROAD
     - kit's, ten metals
     - 111.30 pF
     - 31.93 ps
   * - OpenROAD on the final DEF
     - OpenROAD
     - derived, seven metals
     - 119.51 pF
     - 27.38 ps
   * - ``views/mpu.spef``
     - the router's
     - derived, seven metals
     - 129.76 pF
     - 20.19 ps

All three set the same via resistances (17.2 ohm for V1 to V3, 11.8 for V4 and
V5, 8.2 for V6): sign-off on the technology's cut layers, the other two by
``setRC.tcl``. OpenROAD with the kit's rules gave sign-off's SPEF again byte for
byte but for its date. The two OpenROAD files have the same sum of resistors,
and the hand-off SPEF 1.8% less. Net by net the hand-off SPEF has a median of 24% more
capacitance, and 24% more on the clock nets (3.56 against 2.87 pF). So the
derived rules add 7.4% and the router's extraction another 8.6%. Note that
``doc/technology.rst`` found the kit's rules 0.6 to 0.9% low against a
seven-metal layout on a small test design, while here the two rule files differ
by 7.4% in OpenROAD.

The largest shift is at SS in ``shift``, on the 643 ps path from ``rst_core_n``
to ``links[2].buffer.readout_count[2]`` under its bound of one core period.

Timing models
-------------

``checks/chip_wrapper.py`` writes a top that holds the model with its ports
straight through, and ``checks/chip_func.sdc`` and ``chip_shift.sdc`` constrain
it with the budgets of the specification, the block's uncertainty and the
block's port driver and loads. Each chip clock stands for the chip's own
registers, whose tree is balanced to the block's.

A first chip view put those registers at sign-off's mean arrival
(``clock_arrival`` of the report) and took the model as written. It missed the
flat netlist by up to 23 ps, for two reasons:

- The block's budgets count from a reference register, and OpenSTA takes its
  late arrival for setup and its early one for hold, at inputs and outputs
  alike. That register arrives at 239.05 and 282.39 ps at SS against a mean of
  259.88 ps. The chip's launching and capturing clocks now carry these two
  arrivals, the capturing ones swapped, since a capturing clock's minimum
  latency serves setup. The session takes them from the flat session of the
  same mode and corner.
- The model's setup and hold arcs carry the block's 5% derates, but its
  clock-to-output arcs do not: the late arc to ``prim_data[147]`` at SS is
  491.96 ps, the flat netlist's path 515.5 ps. The chip view derates the
  model's cell delays by 5% (``set_timing_derate -cell_delay`` on the
  instance), which leaves its checks as they are.

.. list-table:: ``clk_core`` ports at SS, ``func`` (ps)
   :header-rows: 1

   * - Path
     - Flat netlist
     - First chip view
     - Chip view now
   * - Input setup
     - 72.16
     - 95.23
     - 72.72
   * - Input hold
     - 22.45
     - 43.45
     - 22.62
   * - Output setup
     - 92.15
     - 93.94
     - 91.86
   * - Output hold
     - 91.04
     - 88.00
     - 91.27

Now every port group of both modes at every corner agrees with the flat netlist
within 0.61 ps (tolerance 2 ps). The comparison with sign-off takes, per clock
and direction, the worst of the ``sta.tsv`` rows that start at an input or end
at an output. The tolerance is 5 ps: 2.2 ps for the choice of reference
register and under 1 ps for the model's tables. The models inherit the hand-off
SPEF, so they miss it where the flat netlist does.

.. list-table:: Port paths in ``func`` (ps), sign-off / model / difference
   :header-rows: 1

   * - Corner
     - Clock
     - Direction
     - Setup
     - Hold
   * - SS
     - ``clk_core``
     - input
     - 79.27 / 72.72 / -6.54
     - 24.54 / 22.62 / -1.92
   * - SS
     - ``clk_core``
     - output
     - 88.82 / 91.86 / +3.04
     - 89.41 / 91.27 / +1.86
   * - SS
     - ``ahb_hclk``
     - input
     - 1917.28 / 1907.41 / -9.87
     - 22.19 / 23.46 / +1.27
   * - SS
     - ``ahb_hclk``
     - output
     - 2047.98 / 2032.77 / -15.21
     - 127.59 / 129.39 / +1.80
   * - TT
     - ``clk_core``
     - input
     - 179.54 / 173.55 / -5.99
     - 18.79 / 16.18 / -2.60
   * - TT
     - ``clk_core``
     - output
     - 164.08 / 170.57 / +6.49
     - 59.56 / 62.18 / +2.62
   * - TT
     - ``ahb_hclk``
     - input
     - 2025.53 / 2019.23 / -6.30
     - 14.72 / 15.89 / +1.17
   * - TT
     - ``ahb_hclk``
     - output
     - 2121.26 / 2110.55 / -10.71
     - 85.01 / 86.24 / +1.23
   * - FF
     - ``clk_core``
     - input
     - 232.59 / 228.14 / -4.45
     - 10.55 / 9.56 / -0.99
   * - FF
     - ``clk_core``
     - output
     - 200.38 / 200.04 / -0.34
     - 43.69 / 45.27 / +1.58
   * - FF
     - ``ahb_hclk``
     - input
     - 2085.12 / 2080.85 / -4.27
     - 7.82 / 8.59 / +0.76
   * - FF
     - ``ahb_hclk``
     - output
     - 2163.12 / 2155.47 / -7.66
     - 60.55 / 61.37 / +0.82

By hand we wrote the three models once more from sign-off's SPEF instead of the
router's extraction, with the model session of ``flow/views.tcl`` otherwise
unchanged. Timed against the flat netlist with sign-off's SPEF, every port group
of both modes then agreed with sign-off within 1.97 ps and with the flat netlist
within 0.63 ps, and the whole comparison passed. That script is not committed.

Shift mode
----------

One model for each corner serves both modes, and ``shift`` needs none of its
own. The scan flops check their scan and data inputs in both modes, and the
clock gates pass the clock in both, so the port registers are the same. Only
the chip's constraints differ (10 ns clocks, 2 ns budgets, 5 fF on every
output). With them, the functional model gave the ``shift`` port slacks
within the same differences as ``func`` (0.61 ps of the flat netlist).

Sign-off times with its own copies of the kit's SEQ libraries, which drop the
condition ``(ENA) + (!ENA * SE)`` from the falling arc of each ICG's GCLK (ten
cells in each file), and nothing else. When ``scan_en`` holds SE at 1 that
condition is true, and OpenSTA then sets aside the unconditional arc, the only
one that passes the rising edge, so every register behind a clock gate is left
unclocked in ``shift``. With the kit's files, ``shift`` at SS lost the port path
from ``link_bc0`` to ``timer.holdoff[4]`` and the hold path into
``cancel.eta_step[214]``, though its worst slacks stayed 72.04 and 22.17 ps. The
check's sessions read run-time copies with the same change. In ``func`` SE is
held at 0, and at SS the worst slacks were the same with either file.

Bad inputs
----------

``make views-timing-cases`` spoils one input at a time and requires the
comparison to refuse it. All six were refused:

.. code-block:: text

   PASS wrong_corner: fail func slow clk_core input setup: model 123.12 ps, flat netlist 72.16 ps (link_bc0 to timer.holdoff[4]$_DFFE_PP_/D)
   PASS shifted_figure: fail func fast hold: views 8.64 ps, sign-off 12.82 ps
   PASS missing_figure: fail no figure clock_arrival_ahb_hclk_shift_TT_ns in the sign-off report
   PASS no_caveat: fail build/mpu/views_timing_cases/no_caveat/views/mpu_slow.lib does not state that its SRAM arcs are an estimate
   PASS unparsed_line: fail unparsed line in build/mpu/views_timing_cases/unparsed_line/model_shift_fast.txt: ...
   PASS missing_session: fail build/mpu/views_timing_cases/missing_session/views_shift_typical.txt is missing
   6 passed, 0 failed

The wrong-corner case times the FF model in the SS sessions.

Open and unchecked
------------------

- The hand-off SPEF, and the models written from it, do not give sign-off's
  slack. Either the views take sign-off's extraction (OpenROAD with the kit's
  rules), or sign-off takes the derived rules and the views OpenROAD's
  extraction with them. Which rules are right for the seven-metal stack is open.
- The chip view asks of the outputs what sign-off asked, the reference
  register's late arrival at setup and its early one at hold. A chip that
  captures early for setup and late for hold sees the outputs tighter by the
  spread of that register, 43.3 ps on ``clk_core`` at SS and 25.0 ps at FF.
  Sign-off's output slacks cover it (88.8 and 43.7 ps).
- ``rst_core_n`` has no budget and is left out of the port groups.
  ``sta.tsv`` keeps only each endpoint's worst path, so a port path behind a
  worse register path at the same register is not counted on sign-off's side.
  With sign-off's parasitics the groups agreed within 2.2 ps, so none was hidden.
- The LEF, the GDS and the SRAM views themselves were not checked here.

After the fix
-------------

Two changes followed from the first run. The hand-off SPEF is now written by
OpenROAD's extraction (``flow/spef.tcl``), the one that sign-off runs, because the
router's extraction reads 8.6% more capacitance with the same rules. And sign-off
now reads the derived seven-metal rules at every corner (``[[corner]]`` with
``rcx`` in ``signoff/mpu.toml``), since the kit's ten-metal rules read against
the seven-metal layout found 7.4% less wire capacitance than the rules that
extract M1 to M7 as the kit does (``doc/technology.rst``). The hand-off SPEF then
equals sign-off's ``SS.spef`` but for the date line, with 119.5 pF of wire
capacitance. The models and the SDCs are written from it.

With that, sign-off's worst setup at SS in ``func`` went from 31.9 to 27.4 ps and
in ``shift`` from 72.0 to 61.9 ps, and hold at FF from 7.8 to 8.2 ps. The views
check of the release run (``2026-12-20_release.rst``, ``make signoff`` on commit
7a58932) passed every figure:

.. code-block:: text

   Netlist, SPEF and SDC against sign-off (tolerance 3 ps)
   slow     func   setup      27.38     27.38   +0.00 ok
   slow     shift  setup      61.85     61.85   +0.00 ok
   typical  func   setup     165.57    165.99   +0.42 ok
   fast     func   setup     199.95    201.50   +1.55 ok
   fast     func   hold        8.24      8.10   -0.14 ok
   ...
   Timing models against the flat netlist (tolerance 2 ps) and sign-off's port paths (5 ps)
   slow     func   clk_core  input     setup      77.35     77.35     77.95   +0.61     +0.61 ok
   slow     func   clk_core  output    setup      88.45     88.45     88.35   -0.10     -0.10 ok
   fast     func   clk_core  output    setup     199.95    201.50    201.35   -0.15     +1.40 ok
   ...
   PASS views timing

.. list-table:: Largest differences in the release run (ps)
   :header-rows: 1

   * - Comparison
     - First run
     - Release run
   * - Netlist, SPEF and SDC against sign-off, worst setup or hold
     - 24.82
     - 1.55 (FF ``func`` setup)
   * - Models against sign-off's port paths
     - 15.21
     - 1.40 (FF ``func`` ``clk_core`` output setup)
   * - Models against the flat netlist
     - 0.61
     - 0.61

The remaining differences come from the reference register. The view SDCs count
the budgets from ``cancel.in_window[101]`` and sign-off from its own choice, and
OpenSTA takes the late arrival of that register for setup and the early one for
hold. ``make views-timing-cases`` ran again on the release build and refused all
six spoiled inputs (``6 passed, 0 failed``).
