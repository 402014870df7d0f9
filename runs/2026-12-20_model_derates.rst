Derates in the hand-off timing models
=====================================

The Liberty models of release 1.0 carried the block's 5% derates in their setup
and hold arcs but not in their clock-to-output arcs, and the integration notes
asked the chip to derate the instance's cell delays to make up for it. A chip
that also derates checks would have counted the 5% twice on the inputs. We made
every arc of the models carry the derates, so the chip now applies none.

We ran this on release 1.0's layout (build of commit 7a58932) from commit
ea85ca1 with the changes below, against a slack-only sign-off run of that layout
with the present configuration (``signoff run signoff/mpu.toml --only slack``).

What the model writer does with derates
---------------------------------------

We wrote the SS model six times in one session, with all the derates of
``constraints/mpu_func.sdc``, with none, with only the early or only the late
ones, and with only the cell or only the net ones. Compared arc by arc with the
model written without derates:

.. list-table:: SS model, change of each kind of arc with all derates (ps, over every table entry)
   :header-rows: 1

   * - Arcs
     - Smallest
     - Median
     - Largest
   * - Setup (``setup_rising``)
     - +4.1
     - +19.9
     - +31.1
   * - Hold (``hold_rising``)
     - +4.9
     - +20.2
     - +27.5
   * - Minimum period, minimum pulse width
     - +6.1
     - +24.6
     - +32.8
   * - Clock-to-output (``rising_edge``), both arcs, and their transitions
     - 0
     - 0
     - 0
   * - Clock tree paths (``min_clock_tree_path``, ``max_clock_tree_path``)
     - 0
     - 0
     - 0

The early derates alone raise the setup arcs by a median 12.7 ps and the late
ones by 7.4 ps, and the other way round for hold, so the checks hold a late data
path against an early clock path as sign-off does. The cells give about 18 ps of
the 20 and the wires about 2. The clock-to-output and clock tree arcs are the
same bit for bit. The TT and FF models, written with and without derates, show
the same (setup arcs up by a median 14.9 and 11.9 ps, clock-to-output arcs
unchanged). At both ends of every table, each output's arc with an
``sdf_cond`` is no slower than its other arc, so it holds the early delay.

Fix
---

``flow/model_derate.py`` scales the clock-to-output tables by 0.95 for the early
arc and 1.05 for the late one, and the clock tree paths the same way. It takes
the factors from the design-wide ``set_timing_derate`` lines of the constraints
and stops if the cell and net factors differ. ``flow/views.tcl`` stops if a path
from an SRAM reaches an output, since the SRAMs' 10% would not fit one factor.
None does. The chip views (``checks/chip_func.sdc``, ``chip_shift.sdc``) no
longer derate the instance. The models as written stay in ``build/mpu`` as
``views_CORNER_model.lib``. They are byte for byte those of the release, and
``make views-timing-cases`` now times the SS one as a bad input.

The alternative, no derate anywhere in the model and the chip derating the
instance, was timed with the models written without derates:

.. code-block:: text

   slow     func   clk_core  input     setup      77.35     77.35    104.94  +27.59    +27.59 FAIL
   slow     func   clk_core  input     hold       25.44     25.44     42.72  +17.28    +17.28 FAIL

Derating the instance's checks as well (``-cell_check``) moved the worst to
input hold, +26.60 ps at SS, because a single factor cannot scale the data and
the clock part of a check in opposite directions.

Results
-------

.. list-table:: Largest difference of a port group, model against sign-off (ps), ``func`` / ``shift``
   :header-rows: 1

   * - Models and chip view
     - SS
     - TT
     - FF
   * - Release models, chip derates nothing
     - +24.69 / +23.96
     - +18.09 / +17.80
     - +15.90 / +15.36
   * - Release models, chip derates the instance's delays (before)
     - +0.63 / +0.63
     - +0.74 / +0.74
     - +1.40 / +1.26
   * - No derate in the models, chip derates the instance's delays
     - +27.59 / +27.59
     - +20.31 / +20.31
     - +15.36 / +15.36
   * - The same, and the instance's checks
     - +26.60 / +26.60
     - +20.43 / +20.43
     - +16.65 / +16.65
   * - Every arc derated, chip derates nothing (after)
     - +0.63 / +0.63
     - +0.74 / +0.74
     - +1.40 / +1.26
   * - Every arc derated, chip derates its own cells, wires and checks by 5% and sets the instance to 1
     - -0.66 / -0.66
     - -0.56 / -0.56
     - -1.39 / -1.39

Before and after agree within 0.001 ps in every port group, as they must,
because OpenSTA scales an arc's looked-up delay by the instance's factor, which
equals scaling the table. Against the flat netlist the largest difference after
the change is 0.63 ps (tolerance 2 ps), and the netlist against sign-off 1.55 ps
(tolerance 3 ps). The bad inputs:

.. code-block:: text

   PASS wrong_corner: fail func slow clk_core input setup: model 126.26 ps, flat netlist 77.35 ps (link_bc0 to timer.holdoff[4]$_DFFE_PP_/D)
   PASS no_output_derate: fail func slow clk_core output setup: model 113.14 ps, flat netlist 88.45 ps (sorter.prim_data[164]$_DFF_P_/QN to prim_data[164])
   PASS shifted_figure: fail func fast hold: views 8.10 ps, sign-off 13.24 ps
   FAIL missing_figure: the case could not be made: 'clock_arrival_ahb_hclk_shift_TT_ns'
   6 passed, 1 failed

Failed and unchecked
--------------------

- The slack-only sign-off run has no ``clock_arrival`` figures, so
  ``make views-timing`` fails its twelve reference register rows (``FAIL views
  timing: 12 figure(s) out of tolerance or missing``) before and after, and the
  ``missing_figure`` case cannot be made. Every other row passes. With the
  ``clock_arrival`` figures of an earlier whole sign-off run of the same layout
  added to a copy of the report, the
  whole comparison passed (largest reference register difference +2.00 ps) and
  so did ``missing_figure``. A whole sign-off run of this layout will settle it.
- The chip views are OpenSTA's. Another chip timer that does not read the two
  clock-to-output arcs as early and late would need the models split into
  early and late libraries, which we have not made.
