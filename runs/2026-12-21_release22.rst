Release 2.2: configuration kept through a core reset
====================================================

Release 2.2 is release 2.1 with ``DEPTH``, ``WINDOW``, ``WEIGHT`` and ``LINK_MASK``
kept through a core reset and set by a synchronized fabric reset instead, and with
revision 1 in ``INFO`` bits 23:16 (``doc/interface.rst``, "Resets"). The change went
in as a metal-only ECO on release 2.1's final database: eleven of release 2.0's
spare cells were wired in and 43 reset pins moved, and no cell was added, removed,
resized or moved. Only the metal and via masks M2 to M7 and V1 to V6 are made again.

Netlist difference
------------------

We synthesized the patched RTL (``eco/config_keep/rtl.patch``) with release 2.0's
script (``make config-keep-synth``), the reference netlist of the ECO, and traced
release 2.1's final netlist against the patched RTL before mapping anything. An
equivalence run of release 2.1's netlist against the patched RTL marked the 35
configuration registers as resting on two registers without a partner, the new
synchronizer, and the rest followed from tracing. The new and changed functions:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Function
     - In release 2.1's netlist
     - Spare cells it needs
   * - Synchronizer ``config_reset_sync.stage1``, ``stage2`` on ``clk_core``, D from
       ``ahb_hresetn``
     - none
     - two SDFHx1, one INVx2 between them so that the second stage stores the
       register's own value
   * - ``config_reset = scan_mode ? !ahb_hresetn : !stage2`` and its inverse
     - none
     - NOR2x1 and AOI21x1 (the bypass), INVx2 (the inverse)
   * - Next state of the 35 configuration registers: the reset term moves from the
       core reset to ``config_reset``
     - The core reset (OA21 ``_6081_``) reaches 116 nets of a buffer tree. The
       registers read it at 43 pins: 30 AO32.A2 (inverted reset, bits that reset to
       0), four AO21.B of the write enables of ``DEPTH``, ``WINDOW``, ``WEIGHT``
       and ``LINK_MASK`` (whose outputs reach only these registers), and AO332.B2/B3
       and AO221.C of the bits that reset to 1. Every tree net there also feeds
       other logic, so the pins move and no buffer does.
     - one BUFx2 for each of three groups of loads
   * - ``depth_setting[1]``: NAND2 ``_6094_`` (its QN and the inverted reset) is
       shared with ``timer.depth[1]``, which still resets on the core reset
     - one gate for two registers
     - NAND2x1, a copy for the configuration register
   * - ``access_read_data[16]``: INFO bit 16 reads 1
     - AO32 ``_4142_`` loads ``_1849_``, the LUT's bit 16 qualified by the LUT's
       answer. The INFO read is ``_1252_`` (register access on the main page) and
       ``_1592_`` (word 0), both existing nets, matched by random simulation.
     - AO22x1: ``_1849_ | _1252_ & _1592_``

Mapping
-------

``eco/config_keep.tcl`` finds each pin from the netlist itself (the core reset's
scan bypass, its buffer tree and polarity, the configuration registers' next-state
cones, shared gates and who else they reach) and stops where the structure differs
from the above. It takes spares by cluster: r1_c2 at (86.7, 53.7) um, central to the
loads and 7 um from the read data gate, and r3_c1 at (51.6, 123.9) um for the
depth register. The synchronizer goes on the core clock leaf and scan enable net of
``registers.access_read_data[28]``, 4.8 um away, and into its chain in front of it,
which grows by two flops with the same inversion parity.

.. list-table:: Spare cells taken (``config_keep_summary.txt``)
   :header-rows: 1

   * - Spare
     - Function
     - Place (um)
     - Farthest load (um)
   * - ``spare_r1_c2_sdfh_0``
     - ``config_reset_sync`` first stage, D from ``ahb_hresetn`` after its hold buffer
     - 87.6, 54.1
     - 1.4
   * - ``spare_r1_c2_inv_0``
     - first stage QN to the second stage's D
     - 86.9, 53.9
     - 2.3
   * - ``spare_r1_c2_sdfh_1``
     - second stage
     - 89.0, 54.1
     - 6.8
   * - ``spare_r1_c2_nor2_0``, ``spare_r1_c2_aoi21_0``
     - scan bypass, ``config_reset``
     - 88.1, 53.9 and 90.3, 53.9
     - 2.3 and 3.2
   * - ``spare_r1_c2_inv_1``
     - ``config_reset_n``
     - 87.2, 53.9
     - 101.8
   * - ``spare_r1_c2_buf_0``
     - ``config_reset`` to the 12 pins of reset polarity
     - 90.7, 53.9
     - 89.0
   * - ``spare_r1_c2_buf_1``
     - ``config_reset_n`` to 27 pins (mask, windows, weights)
     - 86.8, 54.1
     - 89.2
   * - ``spare_r3_c1_buf_0``
     - ``config_reset_n`` to the depth register's 4 pins
     - 55.6, 124.1
     - 31.6
   * - ``spare_r3_c1_nand2_0``
     - copy of ``_6094_`` for ``depth_setting[1]``
     - 52.3, 124.1
     - 34.1
   * - ``spare_r1_c2_ao22_0``
     - INFO bit 16
     - 89.9, 53.9
     - 12.2

Pins rewired: the 43 reset pins, ``_3827_.A2`` (depth bit 1, to the NAND2 copy),
``_4142_.B2`` (read data bit 16, to the AO22) and the SI pin of
``registers.access_read_data[28]`` (to the second stage). The spare pool keeps 171
cells in 13 clusters, r1_c2 with one AOI22, two NAND2, one NOR2 and one OAI22 left.

Routing
-------

The changed nets lost their wires and were routed again by the router's ECO mode
from the routed database (``global_route -start_incremental`` and
``-end_incremental``, then ``detailed_route``): 36 nets, 0 router markers, in under
two minutes on eight threads. Sign-off's frozen check counts 39 nets whose wires
differ from release 2.1's, three of them neighbours that the router moved. No
timing repair was needed, so no further spare was taken.

Timing of the changed paths, the ends being the 35 configuration registers' D pins,
read data bit 16, the second stage's D and SI and the SI of the flop behind it, on
the ECO's extraction (``config_keep_ends.txt``):

.. code-block:: text

   slow   setup    45.0  registers.phi_window[0]$_DFFE_PP_/D
   fast   setup   345.4  registers.phi_window[0]$_DFFE_PP_/D
   slow   hold     46.4  spare_r1_c2_sdfh_1/SI
   fast   hold     18.2  spare_r1_c2_sdfh_1/SI

The fabric reset into the first stage could not be bounded within the one-period
limit on ``set_max_delay``. Three attempts: a false path, which sign-off's
``constrained`` check fails as an unbounded crossing; timing ``ahb_hresetn`` as an
asynchronous input like ``rst_core_n``, which OpenSTA refuses because its input
delay has a reference pin, and which would drop its fabric budget and hold check;
and the bound that stands, one core period after the port's input delay
(``constraints/mpu_config_keep_func.sdc``, 2.3127 ns, met with 537 ps to spare at
SS), which fails the limit and stands in ``signoff/pending``.

Masks
-----

``checks/mask_compare.py`` compares the GDS of release 2.2 with release 2.1's layer
by layer: placements of cells and vias in the top cell, the shapes of every cell by
name (klayout's XOR), and the top cell's own shapes (XOR). Where only placements of
vias differ on a layer that must stay, it compares the merged shapes inside their
boxes, since a via's pad can lie within a cell's pin.

.. code-block:: text

   mask_compare: M2 20/0            differs: 428 placements of VIA_VIA23; 189 placements of VIA_VIA12; 290 polygons of the top cell, 2.271 um2
   mask_compare: V1 21/0            differs: 189 placements of VIA_VIA12
   mask_compare: M7 70/0            differs: 69 placements of VIA_VIA67; 32 polygons of the top cell, 9.470 um2
   mask_compare: 12 layers changed (M2 20/0, V1 21/0, V2 25/0, M3 30/0, V3 35/0, M4 40/0, V4 45/0, M5 50/0, V5 55/0, M6 60/0, V6 65/0, M7 70/0), 26 the same
   mask_compare: PASS

M1, the front-end layers, the pin and label layers and the boundary are the same.
The new V1 cuts land within the cells' M1 pins, so the M1 mask does not change,
although sign-off's frozen check counts those vias as M1 wiring (it holds no layer
in ``frozen.layers`` for that reason). ``make mask-compare-case`` runs the script on
release 2.0's GDS against release 2.1's, which must fail, and does, on the base
layers where the clock tree stage of release 2.1 placed new buffers.

Sign-off and checks
-------------------

The release run is one ``make signoff CK_SIGNOFF_FLAGS=--record`` in a clean clone
of commit 376c6b8 with an empty ``build/``, then ``signoff run
signoff/mpu_config_keep.toml --release`` (started beside the last steps, with its own
output folder). ``make release-inputs`` found the final DEFs and netlists of
releases 1.0 to 2.1 equal to their checksums, and release 2.2's final DEF and netlist
came out as in development (sha256 e1a0dea9... and 70ac7ed3...). ``make signoff``
took 133.9 min and 13.4 GB at most, with 21 of 22 steps passed and ``equiv-ck``
failed (below). ``--release`` gave SIGNOFF FAIL on the same ``sdc`` item, since a
release run counts no pending row, with 30 checks passed and the record 20 of 20
(47.2 min). Sign-off of
``signoff/mpu_config_keep.toml`` in the release run (SIGNOFF OPEN, 29 passed, open:
sdc):

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  crossings    9 of 9 items passed
   PASS  frozen       5 of 5 items passed
         figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=39
   FAIL  sdc          21 of 23 items passed
         fail limits/func: set_max_delay: 2.3127 (at most 0.7127)
         fail limits/shift: set_max_delay: 2.7127 (at most 0.7127)
   PASS  faults       4 of 4 items passed

.. list-table:: Release 2.1 and release 2.2, sign-off figures unless stated
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - Setup at SS, ``func`` (ps)
     - +57.8
     - +57.8
   * - Hold at FF and SS (ps)
     - +5.6, +23.4
     - +5.6, +23.4
   * - Setup in ``shift`` at SS (ps)
     - +98.1
     - +98.7
   * - ``clk_core`` port registers around the mean at SS (ps)
     - 23.3
     - 23.3
   * - Clock skew, clock slew at TT (ps)
     - 40.4, 28.2
     - 40.4, 28.2
   * - Power at the workload (mW, estimate)
     - 96.63
     - 96.63
   * - Static drop, worst rail (estimate)
     - 1.45%
     - 1.45%
   * - Placed cells, hold repair cells (``checks/cell_count.py``)
     - 81,458, 1,498
     - 81,458, 1,498, with 11 spares taken and 171 left
   * - SLVT share (``checks/vt_mix.py``)
     - 4.27%
     - 4.27%
   * - Registers, scan flops in the chains
     - 14,069, 14,067
     - 14,071, 14,069
   * - Line and branch coverage, mutants
     - 100%, 99.6%; 30 of 30, 20 of 20
     - 100%, 100%; 30 of 30, 20 of 20
   * - Clock pins to their root buffers (um)
     - 1.9, 1.5
     - 1.9, 1.5

Views
-----

The LEF abstract is the same file as release 2.1's and 1.2's (sha256 c91f18ac...),
and ``make lef-check-ck`` passes with the notch routed by both routers. The timing
models carry the new crossing as a setup arc of ``ahb_hresetn`` against ``clk_core``.
That arc counts the clock latency, which the bound ignores, so a chip session with
the same bound read +822 ps at SS where the flat netlist gives +442 ps, and the
``func`` models lack the scan bypass of ``shift`` (+101 ps flat). The first run of
``make views-timing-ck`` failed on those six figures. The check now compares each
port's paths within its own clock on all three sides (the flat session names the
crossings, and the comparison leaves sign-off's rows of them out), and it passes:
models within 0.57 ps of the flat netlist and 1.38 ps of sign-off, netlist with SPEF
within 1.22 ps of sign-off. Clock latencies, pin loads and edges are release 2.1's
within 0.1 ps (``make clock-report-ck``).

What stays open or went unchecked
---------------------------------

- The bound of ``ahb_hresetn`` into ``clk_core`` (above), listed in
  ``signoff/pending``. With it the run is SIGNOFF OPEN, and ``--release`` fails on
  the same item.
- The project's own equivalence run (``make equiv-ck``) ends with no answer: no
  relation found between the registers within its budget, also with a budget of
  1,500 s, the resets named, or release 2.1's synthesis stages as hints. Sign-off's
  ``equiv`` and ``rtl`` pass and stand in. Listed in ``signoff/pending``.
- The timing models carry the new crossing as a setup arc that counts the clock
  latency, which the bound ignores (+822 ps against +442 ps flat at SS), and lack
  the scan bypass of ``shift``. ``make views-timing-ck`` therefore compares each
  port's paths within its own clock, and the chip must apply the bound itself.
- The bench cannot show that a write is held off until R+1, nor run a fabric reset
  with ``clk_core`` stopped (``doc/verification.rst``).
- ``make signoff-2.1`` was not run as a whole after the changes to the shared
  sign-off files (the modes moved to ``signoff/modes.toml``); its steps are those of
  release 2.1's release run.
