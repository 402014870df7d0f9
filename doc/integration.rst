Integration notes
=================

The mpu block is delivered as a hard macro for the muon sector processor, one per
30-degree endcap sector. Its ports and registers are specified in ``interface.rst``.
These notes give what the chip around it must provide, and what the chip gets at the
block's edge.

These notes describe release 1.2. Its layout is release 1.1's with the per-link mask
register ``LINK_MASK`` added by an all-layer ECO (``eco/link_mask.tcl``,
``runs/2026-12-21_link_mask.rst``). The ECO placed 127 new cells in free sites and
routed 294 nets again, and it moved, resized or removed no cell. It kept the ports,
pins, pin order and outline, so the pins are those of release 1.1, and so is the
abstract, byte for byte. That release carried the link pins of release 1.0 (commit 7a58932) out to the notch
edges by a metal-only ECO (``runs/2026-12-20_pin_eco.rst``).

The figures come from the release build of release 1.2
(``runs/2026-12-21_release12.rst``). Unless a table names another source, a figure is
from the whole sign-off run of the ECO's layout in that build. The rest were taken
from the hand-off views that ``make link-mask-eco`` builds from that same layout into
``build/mpu_link_mask/views``, with two scripts of ours. ``flow/integration_tables.py``
prints the pin, strap, chain, power and port slack tables, and
``flow/clock_latency.tcl`` times the hand-off netlist and SPEF at one corner per
session. The SRAMs have typical-only timing views and estimated powers, so every
figure that rests on them is an estimate and is marked as one. That covers the SRAM
clock arrival, the power and the static drop. Release 1.1's views are still built by
``make pin-eco`` into ``build/mpu_pin_eco/views``, and release 1.0's by
``make views`` into ``build/mpu/views``.

Release 2.0, the low-power respin, takes release 1.2's place with the same outline,
pins and bump map and with new views. Release 2.1 is release 2.0 with a buffer
beside each clock pin. Release 2.2 is release 2.1 with the configuration kept
through a core reset, made on the metal layers alone, and it is the release that
ships. The next three sections give what changes for the chip, release 2.2's
first, and the sections after them hold wherever these give no new figure.

Release 2.2
-----------

Release 2.2 keeps ``DEPTH``, ``WINDOW``, ``WEIGHT`` and ``LINK_MASK`` through a core
reset. The fabric reset sets them instead, through a two-flop synchronizer on
``clk_core`` with a ``scan_mode`` bypass, and ``INFO`` bits 23:16 read the revision
code 1 (0 in every earlier release). A core reset therefore no longer obliges
software to write the configuration again before ``link_bc0`` locks the timer. The
change was wired from eleven spare cells of release 2.0 on release 2.1's database,
so only the masks of M2 to M7 and V1 to V6 are made again. ``make
config-keep-eco`` builds it into ``build/mpu_config_keep``. The figures of this
section come from the release run of release 2.2 (``runs/2026-12-21_release22.rst``),
and those that rest on the SRAMs' typical-only views or estimated powers are
estimates.

Resets the chip must keep
~~~~~~~~~~~~~~~~~~~~~~~~~

Until a fabric reset that meets the rule below, the four registers hold unknown
values, and a core reset does not set them. At power-up the chip must therefore
hold both resets from power-on until both clocks run, and release ``ahb_hresetn``
no earlier than five ``clk_core`` edges after ``clk_core`` starts and no later than
``rst_core_n``. A core reset released first would let the timer lock with unknown
settings. A fabric reset sets the four registers, and clears a configuration write
that it cuts off, when it is sampled low at two ``ahb_hclk`` edges or more with
``clk_core`` running. A fabric reset sampled low at one edge alone, or one while
``clk_core`` is stopped, is allowed, but software then writes the four registers.
After one while ``clk_core`` is stopped, software starts no access until ``clk_core``
has run again for at least four cycles, because the core half finishes a cut access
only then. After a scan test both resets are applied as at power-up. Later core resets keep the
configuration, so software writes it only after a fabric reset, which now also
clears the mask. The edges are in ``interface.rst``, section "Resets".

Software tells release 2.2 from earlier ones by ``INFO`` bits 23:16. A driver that
rewrote the configuration after every core reset still works, since the writes only
repeat the values.

What stays and what is new
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Against release 2.1
   * - Outline, notch, pins, pin order, supply pins, bump map
     - The same (sign-off's frozen check: 0 changes of ports, pins, pin order and
       outline, the same cells in the same places)
   * - LEF abstract
     - The same file as releases 1.2, 2.0 and 2.1 (sha256 c91f18ac...)
   * - GDS
     - New masks M2 to M7 and V1 to V6 alone; every other layer the same
       (``make mask-compare-ck``)
   * - Netlist, SPEF, Liberty models, SDC
     - New. The SDCs of release 2.2 add one bound, from ``ahb_hresetn`` into
       ``clk_core`` (``constraints/mpu_config_keep_func.sdc`` and ``_shift.sdc``)
   * - Clock latency to balance against
     - Within 0.1 ps of release 2.1 at SS, TT and FF for both clocks
       (``clk_core`` 280.7, 212.6, 174.1 ps; ``ahb_hclk`` 98.9, 75.5, 62.1 ps), with
       the same pin loads and edges
   * - Port registers around the mean, setup, hold, power, drop
     - See the table below

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 2.1
     - Release 2.2
   * - Setup at SS, hold at FF (ps)
     - +57.8, +5.6
     - +57.8, +5.6
   * - ``clk_core`` port registers around the mean at SS (ps)
     - 23.3
     - 23.3
   * - Power at the workload (mW, estimate)
     - 96.63
     - 96.63
   * - Static drop, VSS (estimate)
     - 1.45%
     - 1.45%

The sign-off run of release 2.2 stays open on one item: the new bound from
``ahb_hresetn`` into ``clk_core`` counts from the port's fabric input delay of
1.6 ns (2.0 ns in shift), so it is 2.3127 ns and over the one-period limit on
bounds. It is met with 537 ps to spare at the first stage at SS
(``signoff/pending``).

The chip must give that path the same bound as the block's constraints
(``checks/chip_config_keep_func.sdc`` and ``_shift.sdc`` show it at the chip). The
Liberty models carry it as a setup arc of ``ahb_hresetn`` against ``clk_core``, and
since the bound ignores clock latency while the arc counts it, the model reads
+822 ps at SS where the flat netlist gives +442 ps. The models are written in
``func``, so they also lack the scan bypass from ``ahb_hresetn`` to the four
registers in ``shift`` (+101 ps flat at SS). The views timing check therefore
compares each port's paths within its own clock only, and this path stands on the
flat netlist and sign-off. Every other port path of the models fits as in release
2.1.

Release 2.1
-----------

Release 2.1 has release 2.0's function, outline, notch, pins, pin order, supply
pins and bump map, and release 2.0's placement up to the clock trees. The clock
tree stage now puts a BUFx24 beside each clock pin whose tree root lay more than
10 um of wire away, so each clock pin drives a few microns of wire into one
buffer and the block drives the rest (``clocking.rst``, section "Release 2.1").
``make lp21`` builds it into ``build/mpu_lp21``. The figures of this section come
from the release run of release 2.1 (``runs/2026-12-21_release21.rst``), and those
that rest on the SRAMs' typical-only views or estimated powers are estimates.

What the chip takes in anew
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - View
     - Against release 2.0
   * - GDS
     - New. Two clock buffers at the bottom edge, and new hold cells and wires
   * - LEF abstract
     - The same file as release 2.0's and 1.2's (sha256 c91f18ac...)
   * - Liberty models at SS, TT and FF
     - New. Clock pin capacitance 2.46 fF (``clk_core``) and 2.43 fF
       (``ahb_hclk``) at SS, in place of 13.5 and 6.1 fF
   * - Netlist and SPEF
     - New
   * - SDC of ``func`` and ``shift``
     - New. The port budgets count from ``links[5].unpacker.segment_index[3]``
       (``clk_core``) and ``slave.access_write_data[29]`` (``ahb_hclk``)

``make views-timing-lp21`` passes. Every figure of the models lies within 0.6 ps
of the flat netlist (2 ps allowed) and within 1.2 ps of sign-off (5 ps allowed),
for both clocks at SS, TT and FF in both modes. The netlist with its SPEF and SDCs
gives sign-off's slack within 1.03 ps (3 ps allowed). The chip can therefore time
the block with the models again, without the 3.5 ps margin that release 2.0's
models needed on the ``clk_core`` ports.

Clocks
~~~~~~

The chip must balance its trees again, against the latencies below. The pins
load the chip's drivers with less than release 1.2's pin did (3.55 fF).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clk_core``
     - ``ahb_hclk``
   * - Latency to balance against, SS, TT and FF (ps)
     - 280.7, 212.5, 174.1
     - 98.9, 75.5, 62.1
   * - Change from release 2.0 (ps)
     - +8.1, +9.3, +10.2
     - +17.3, +14.1, +12.5
   * - Pin load, SS, TT and FF (fF)
     - 2.46, 2.64, 2.92
     - 2.43, 2.61, 2.89
   * - Transition at the first buffer's input, SS, TT and FF (ps)
     - 16.0, 11.3, 8.9
     - 16.0, 11.2, 8.9

The latencies are sign-off's register means, and the loads and transitions come
from ``flow/clock_latency.tcl`` on the hand-off netlist and SPEF with the BUFx4
that the SDC puts at each clock port. Inside the block the ``clk_core`` port
registers lie within 23.3 ps of the mean at SS, 18.6 ps at TT and 16.3 ps at FF
(35.6 ps allowed), and the clock slew at register pins is 28.2 ps at TT.

.. list-table:: Port budgets and margins of release 2.1
   :header-rows: 1

   * - Interface
     - Setup slack at SS (ps)
     - Hold slack at FF (ps)
   * - Links in
     - 104.4
     - 17.6
   * - Primitives out
     - 114.0
     - 44.1
   * - AHB-Lite in, ``ahb_hresetn`` included
     - 1926.6
     - 6.1 (``ahb_hwdata[24]``)
   * - AHB-Lite out
     - 1991.5
     - 59.6
   * - Scan in, ``shift``
     - 7717.9
     - 19.8
   * - Scan out, ``shift``
     - 7712.1
     - 51.0

The slacks are the worst over each interface's paths in the sign-off run's timing
reports, printed by ``flow/integration_tables.py``. The block's worst hold is
now +5.6 ps at FF, on a scan hop inside link 11's alignment buffer. Power at the workload is
96.63 mW, and the static drop 1.30% on VDD and 1.45% on VSS with the same bumps,
both estimates as for release 2.0.

Release 2.0
-----------

Release 2.0 is the low-power respin of release 1.2. It has release 1.2's function
exactly, ``LINK_MASK`` included, and takes release 1.2's place on the chip with the
same outline, notch, pins, pin order, supply pins and bump map. Inside the L every
cell and wire is new. ``make lp`` builds it from its RTL (``rtl/``) into
``build/mpu_lp``, with a clock gate in front of each SRAM, clock gates on the
register groups that load on few cycles, scan chains cut again by clock leaf, a
hold margin of 4 ps and 13 clusters of spare cells (``clocking.rst``, section
"Release 2.0").

The figures of this section come from the release run of release 2.0
(``runs/2026-12-21_release20.rst``). Unless a table names another source, a figure
is from the whole sign-off run of its layout. Every figure that rests on the SRAMs'
typical-only views or estimated powers is an estimate, as for release 1.2.

What the chip takes in anew
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every hand-off view of release 2.0 replaces release 1.2's. ``make lp`` writes them
into ``build/mpu_lp/views``, with the merged GDS as ``build/mpu_lp/6_final.gds``.

.. list-table::
   :header-rows: 1

   * - View
     - Against release 1.2
   * - GDS
     - New. Every cell and wire inside the L is new, with the 13 spare clusters.
   * - LEF abstract
     - Byte for byte release 1.2's in the release run (sha256 c91f18ac...),
       because the pins are the same and the obstructions cover the whole L on
       every layer. It is handed off with the other views all the same.
   * - Liberty models at SS, TT and FF
     - New. The trees and the paths of every port register are new.
   * - Netlist
     - New, with 101 clock gates where release 1.2 has 12
   * - SPEF
     - New
   * - SDC of ``func`` and ``shift``
     - New. The ``clk_core`` port budgets count from another reference register,
       ``stations[1].converter.insert_payload[23]``, in place of
       ``links[7].buffer.slot_count[60]``. The ``ahb_hclk`` one is still
       ``slave.hrdata[15]``.

``make views-timing-lp`` times release 2.0's views against its whole sign-off run,
as `Timing views`_ describes for release 1.2, and in the release run it failed. The
netlist with the SPEF and each mode's SDC came within 1.39 ps of sign-off (3 ps
allowed), the reference registers within 0.99 ps of sign-off's mean arrival (3 ps
allowed), and the models within 3.52 ps of sign-off's port paths (5 ps allowed).
Against the flat netlist, however, the models missed the 2 ps tolerance on 20
figures, every one of them on the ``clk_core`` ports. The ``ahb_hclk`` ports stay
within 0.98 ps.

.. list-table:: Largest differences of the models, ``clk_core`` ports, release run (ps)
   :header-rows: 1

   * - Corner and mode
     - Check
     - Sign-off
     - Flat netlist
     - Model
   * - SS, ``func``
     - link input setup (``link_bc0``)
     - 64.50
     - 64.50
     - 67.79
   * - SS, ``func``
     - primitive output hold
     - 95.63
     - 95.63
     - 98.98
   * - SS, ``shift``
     - primitive output hold
     - 85.84
     - 85.84
     - 89.36
   * - FF, ``func``
     - link input hold (``link_data[24]``)
     - 8.64
     - 9.23
     - 7.16

The models are optimistic by up to 3.52 ps against sign-off on link input setup
and primitive output hold, and pessimistic on link input hold at FF. Until the
models are within tolerance, a chip that times the block with them should keep
3.5 ps of margin on the ``clk_core`` port paths, or time the netlist with the SPEF
instead, which agrees with sign-off.

What stays
~~~~~~~~~~

The sign-off run holds the layout to release 1.2's final DEF in its frozen check
(``signoff/mpu_lp.toml``), which found no change of the ports, the pin order, the
pins or the outline. ``make lef-check-lp`` compares the abstract with release
1.2's (``checks/abstract_same.py``), and all 1,197 pins, the supply pins included,
and all 1,219 obstructions within 5 um of the notch edges are equal. In the same
step the layout tool and OpenROAD each routed the abstract to a stand-in receiver
that fills the notch, 1,195 nets with no violation. Sign-off fed the grid from the
same bump points as for release 1.2 (960 for VDD, 752 for VSS). The notch, the pin
table, the supply straps and the bump map of these notes therefore hold for release
2.0 as they stand.

Clock latency and port margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip balances against the register means below, which sign-off and
``flow/clock_latency.tcl`` on the hand-off views give alike. The SRAM and clock gate
arrivals are in ``clocking.rst``, section "Release 2.0".

.. list-table:: What changes in `What the chip must provide`_
   :header-rows: 1

   * - Figure
     - ``clk_core``
     - ``ahb_hclk``
   * - Latency to balance against, SS, TT and FF
     - 272.6, 203.2 and 163.9 ps
     - 81.6, 61.4 and 49.6 ps
   * - Transition at the root buffer's input as signed off, SS, TT and FF
     - 56.4, 42.4 and 35.8 ps
     - 27.5, 19.5 and 15.6 ps

The ``clk_core`` latency is 10.6 ps longer at SS than in release 1.2 and the
``ahb_hclk`` latency 11.7 ps longer, so a chip tree built for release 1.2 must be
balanced again. The ``clk_core`` root buffer now stands at (84.6, 56.2) um, 56 um
above the clock pin and 27 um to its left, so with the same BUFx4 drive at the pin
the edge at its input is slower than in release 1.2. The ``clk_core`` pin now
loads the chip's clock driver with 13.5 fF (3.55 fF in release 1.2), as the
Liberty models state, and the chip's tree must be sized for that.

Inside the block, the port registers lie within 18.3 ps of the mean at SS, 14.3 ps
at TT and 12.1 ps at FF (sign-off allows 35.6 ps), any two registers joined by a
path are within 36.8 ps of each other, and the clock slew at register pins is
28.4 ps at TT.

.. list-table:: Port budgets and margins of release 2.0
   :header-rows: 1

   * - Interface
     - Setup slack at SS (ps)
     - Hold slack at FF (ps)
   * - Links in
     - 64.5 (``link_bc0``)
     - 8.6 (``link_data[24]``)
   * - Primitives out
     - 79.9
     - 45.3
   * - AHB-Lite in, ``ahb_hresetn`` included
     - 1930
     - 4.4 (``ahb_hwdata[20]``)
   * - AHB-Lite out
     - 1986
     - 58.6
   * - Scan in, ``shift``
     - 7700
     - 20.9 (``scan_in[15]``)
   * - Scan out, ``shift``
     - 7712
     - 51.0

The budgets are those of `Port budgets and margins`_. The slacks are the worst
over each interface's paths in the timing reports of the sign-off run. The
hold slack of 4.4 ps on ``ahb_hwdata[20]`` is the block's worst hold, so on the
AHB-Lite inputs the chip's launching flops must not be clocked earlier than the
block's mean ``ahb_hclk`` arrival by more than that.

Power and drop
~~~~~~~~~~~~~~

Sign-off computes the power in the same way as for release 1.2, at TT in ``func``
from the activity of the bench's workload run, with the same estimates added for the
SRAMs. The table sums the run's power of each instance by the unit that its name
gives, as for release 1.2. The register clock gates are counted with their units,
and the 20 SRAM clock gates with the clock trees.

.. list-table:: Power by unit at the workload, release 2.0 (mW)
   :header-rows: 1

   * - Unit
     - Instances
     - Power
   * - Alignment buffer SRAMs, 16 fakeram7_128x64, estimate
     - 16
     - 66.6 (18.6 from Liberty, 48.0 estimated)
   * - Lookup SRAMs, 4 fakeram7_256x32, estimate
     - 4
     - 11.1 (3.1 from Liberty, 8.0 estimated)
   * - Link unpackers (``links[*].unpacker``)
     - 7,927
     - 2.62
   * - Alignment buffer logic (``links[*].buffer``)
     - 10,918
     - 4.24
   * - Timer (``timer``)
     - 431
     - 0.19
   * - Station converters (``stations[*].converter``)
     - 5,918
     - 3.56
   * - Ghost cancel (``cancel``)
     - 33,730
     - 0.49
   * - Rank sorter (``sorter``)
     - 8,984
     - 0.10
   * - Registers, bridge, slave and reset synchronizers
     - 3,008
     - 1.02
   * - Clock trees, with the 20 SRAM clock gates
     - 745
     - 5.99
   * - Repair, hold and port buffers and the ``scan_en`` tree at the top level
     - 9,835
     - 0.54
   * - Spare cells
     - 195
     - 0.0002
   * - Total, estimate
     - 81,711
     - 96.5

The SRAMs take 77.7 mW and the logic 18.7 mW, against 134.4 mW and 21.6 mW in
release 1.2. Almost all of the saving is the SRAM clock pins, which now see an edge
only when the SRAM is enabled. At 0.7 V the 96.5 mW are 137.8 mA on each rail,
6.9 mA per VDD bump and 8.6 mA per VSS bump on average.

.. list-table:: Static drop at the workload power, release 2.0, estimate
   :header-rows: 1

   * - Rail
     - Worst drop
     - Where
     - Average
     - Left of 21 mV
   * - VDD
     - 9.09 mV (1.30%)
     - SRAM of link 1, at (111.96, 163.08)
     - 0.89 mV
     - 11.9 mV
   * - VSS
     - 10.1 mV (1.45%)
     - clock leaf buffer ``clkbuf_leaf_23_clk_core``, at (142.45, 145.26)
     - 1.10 mV
     - 10.9 mV

Both rest on the estimated SRAM powers, as for release 1.2.

Scan chains
~~~~~~~~~~~

The chains keep their ports, clocks and count, but the clock tree stage cuts them
again by clock leaf (``clocking.rst``, section "Release 2.0"), so every chain has a
new order and length and the test patterns must be generated again from release
2.0's netlist. Every stage still inverts, so a chain inverts when its length is odd.
The lengths and polarities below are those that the scan shift simulation of the
release run measured on the final netlist (``make scan-check-lp``), and they agree
with the clock tree stage's log.

.. list-table:: Scan chains of release 2.0
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - ``scan_out`` against ``scan_in``
   * - 0
     - ``clk_core``
     - 931
     - inverted
   * - 1 to 14
     - ``clk_core``
     - 932
     - same
   * - 15
     - ``ahb_hclk``
     - 88
     - same

The chains hold the same 14,067 flops as in release 1.2, and the 26 spare flops are
on none of them. A pattern load takes 932 shifts, 15 fewer than release 1.2's 947.
The shift mode, its budgets and the reset bypass are as `Shift`_ describes. The
chains now end on other flops, and which ``scan_out`` bits stay unknown after reset
(`After reset`_) was not measured again for release 2.0.

Spare cells
~~~~~~~~~~~

Release 2.0 holds 13 clusters of spare cells for later changes on the metal
layers alone. Each cluster contains the same 15 cells on two rows, 4.32 um wide from
its origin: two INVx2, two NAND2x1, two NOR2x1, one each of AOI22x1, OAI22x1, AO22x1
and AOI21x1, two BUFx2, two SDFHx1 scan flops and the TIELOx1 that ties them. The
pool therefore holds 26 each of INVx2, NAND2x1, NOR2x1, BUFx2 and SDFHx1, 13 each of
AOI22x1, OAI22x1, AO22x1 and AOI21x1, and 13 tie cells, 195 cells in all
(``checks/cell_count.py`` on the final DEF).

Each instance is named ``spare_r<row>_c<column>_<type>_<index>`` after its place on
the grid, for example ``spare_r1_c2_nand2_0``. The types are ``inv``, ``nand2``,
``nor2``, ``aoi22``, ``oai22``, ``ao22``, ``aoi21``, ``buf`` and ``sdfh``, the tie
cell is ``spare_r<row>_c<column>_tielo`` and its net ``spare_r<row>_c<column>_tie``.
Every input of a cluster is on that net, the flops' CLK, SE, SI and D included, and
every output is open. The cells are fixed in the final DEF, and no scan chain holds
the flops. The grid has a pitch of 35.1 um, and a grid point is left out where a
cluster would come near an SRAM or the notch (``floorplan.rst``, section "Spare
cells").

.. list-table:: Spare clusters, origin of the lower left cell in um, from the final DEF
   :header-rows: 1

   * - Cluster
     - x
     - y
   * - ``spare_r0_c0``
     - 16.47
     - 18.63
   * - ``spare_r0_c1``
     - 51.57
     - 18.63
   * - ``spare_r0_c2``
     - 86.67
     - 18.63
   * - ``spare_r0_c4``
     - 156.87
     - 18.63
   * - ``spare_r1_c0``
     - 16.47
     - 53.73
   * - ``spare_r1_c1``
     - 51.57
     - 53.73
   * - ``spare_r1_c2``
     - 86.67
     - 53.73
   * - ``spare_r2_c0``
     - 16.47
     - 88.83
   * - ``spare_r2_c1``
     - 51.57
     - 88.83
   * - ``spare_r3_c0``
     - 16.47
     - 123.93
   * - ``spare_r3_c1``
     - 51.57
     - 123.93
   * - ``spare_r4_c0``
     - 16.47
     - 159.03
   * - ``spare_r4_c1``
     - 51.57
     - 159.03

A change near the links' unpackers finds the nearest spares in column 2 (rows 0
and 1) or in ``spare_r0_c4`` below station 2, since no cluster stands in the SRAM
tiles or their channels. The clusters draw leakage only, 0.21 uW in all at the
workload.

Software
~~~~~~~~

With ``scan_en`` high every clock gate of the block is open, the SRAM gates
included, and the SRAM enables come from registers that are shifting. A scan test
therefore writes the alignment and LUT SRAMs at random, and software must apply
both resets and load every LUT entry again after one (``interface.rst``, section
"Scan test"). Release 1.2 behaves the same way, because its SRAMs are clocked on
every edge. Everything else that software does is as for release 1.2 (`Resets`_).

Outline and notch
-----------------

The die is the 223.56 x 174.96 um bounding box of the L, with its origin at the lower
left corner. The notch is cut from the top right corner and spans x = 149.04 to
223.56 um and y = 87.48 to 174.96 um. The link receiver sits in the notch and abuts
the block along the notch's two inner edges.

The receiver may place cells and route on every layer inside the notch. The block
has nothing there. In the final DEF no component origin and none of the 2.9 million
wire and via points lies in the notch, and the grid script stops if a supply shape
enters it.

Nothing of the chip may route over the L. M7 is the top metal of the stack, and the
block uses every layer from M1 to M7 across the whole L. On M7 it has its supply
straps, two of 0.544 um in every 2.688 um (40% of the layer), and 45.8 mm of signal
wire. The chip's wires therefore go around the L or end on its pins, and its bump
pads sit on the chip's pad layer above M7 (see `Bumps`_).

The hand-off abstract matches. It keeps the bounding box as the macro's size and
puts the obstructions of M1 to M7 and of the Vt layers over the L only, so the notch
is free for the receiver (`Abstract`_).

From release 1.1 on, every link pin ends on the notch edge. The M4 pins on the
upright edge span x = 148.704 to 149.040 um and the M5 pins on the horizontal edge
y = 87.144 to 87.480 um, each on its track and in lane order. The receiver abuts the
block along both edges and meets each pin from the notch on the pin's own layer and
track, so none of its wires enters the L. The notch is 1822.5 M4 pitches high, so
in the receiver's own coordinates, from the notch's inner corner, the M4 pin
centres lie at 0.036 um modulo 0.048 um from its lower edge and the M5 pin centres
at 0.012 um modulo 0.048 um from its left edge. The receiver's M4 tracks must be
laid out with that offset. Release 1.0's pins stood 0.144 um back from the edges,
and the receiver's wires had to reach them through slots in the abstract
(`Abstract`_).

Each link net should run straight from the receiver's output to our pin, without a
buffer of the chip's. The block's input budget already counts the receiver's launch
(`Port budgets and margins`_), the link inputs keep +8.7 ps of hold at FF with a zero
minimum input delay, and their port registers lie within 11.3 ps of the mean clock
arrival, so the block needs no repair on these nets from the chip.

Pins
----

Every signal pin is a minimum-width stub on M4 on the upright edges and on M5 on the
horizontal ones, centred on a track. The pins are 0.192 um long, except the link pins,
which from release 1.1 on are 0.336 um long and end on the notch edge. No pin uses M6
or M7. The coordinates below are pin centres in um from the block's origin. Within a
lane, each bus runs from its top bit down.

.. list-table:: Upright notch edge, x = 148.872, M4, from the top down
   :header-rows: 1

   * - Lane
     - Pins in order
     - First pin, y
     - Last pin, y
   * - 0
     - ``link_data[15:0]``, ``link_valid[0]``, ``link_sof[0]``
     - 173.676
     - 163.596
   * - 1
     - ``link_data[31:16]``, ``link_valid[1]``, ``link_sof[1]``
     - 162.972
     - 152.892
   * - 2
     - ``link_data[47:32]``, ``link_valid[2]``, ``link_sof[2]``
     - 152.268
     - 142.188
   * - 3
     - ``link_data[63:48]``, ``link_valid[3]``, ``link_sof[3]``
     - 141.612
     - 131.532
   * - 4
     - ``link_data[79:64]``, ``link_valid[4]``, ``link_sof[4]``
     - 130.908
     - 120.828
   * - 5
     - ``link_data[95:80]``, ``link_valid[5]``, ``link_sof[5]``
     - 120.252
     - 110.172
   * - 6
     - ``link_data[111:96]``, ``link_valid[6]``, ``link_sof[6]``
     - 109.548
     - 99.468
   * - 7
     - ``link_data[127:112]``, ``link_valid[7]``, ``link_sof[7]``
     - 98.844
     - 88.764
   * -
     - ``link_bc0``
     - 87.996
     -

.. list-table:: Horizontal notch edge, y = 87.312, M5, from the inner corner to the right
   :header-rows: 1

   * - Lane
     - Pins in order
     - First pin, x
     - Last pin, x
   * - 8
     - ``link_data[143:128]``, ``link_valid[8]``, ``link_sof[8]``
     - 150.348
     - 158.796
   * - 9
     - ``link_data[159:144]``, ``link_valid[9]``, ``link_sof[9]``
     - 159.420
     - 167.868
   * - 10
     - ``link_data[175:160]``, ``link_valid[10]``, ``link_sof[10]``
     - 168.492
     - 176.940
   * - 11
     - ``link_data[191:176]``, ``link_valid[11]``, ``link_sof[11]``
     - 177.516
     - 186.012
   * - 12
     - ``link_data[207:192]``, ``link_valid[12]``, ``link_sof[12]``
     - 186.588
     - 195.084
   * - 13
     - ``link_data[223:208]``, ``link_valid[13]``, ``link_sof[13]``
     - 195.660
     - 204.108
   * - 14
     - ``link_data[239:224]``, ``link_valid[14]``, ``link_sof[14]``
     - 204.732
     - 213.180
   * - 15
     - ``link_data[255:240]``, ``link_valid[15]``, ``link_sof[15]``
     - 213.804
     - 222.252

.. list-table:: Left edge, x = 0.096, M4, from the top down
   :header-rows: 1

   * - Pins in order
     - First pin, y
     - Last pin, y
   * - ``prim_valid``
     - 172.956
     -
   * - ``prim_crossing[11:0]``
     - 172.764
     - 170.316
   * - ``prim_data[767:0]``
     - 170.124
     - 1.980

.. list-table:: Bottom edge, y = 0.096, M5, from left to right
   :header-rows: 1

   * - Pins in order
     - First pin, x
     - Last pin, x
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - 41.772
     - 66.924
   * - ``ahb_hwdata[31:0]``
     - 67.644
     - 91.260
   * - ``ahb_haddr[12:0]``, ``ahb_htrans[1:0]``, ``ahb_hsize[2:0]``
     - 92.028
     - 104.988
   * - ``ahb_hwrite``, ``ahb_hsel``, ``ahb_hready``, ``ahb_hresetn``, ``ahb_hclk``
     - 105.756
     - 108.780
   * - ``clk_core``
     - 111.804
     -
   * - ``rst_core_n``
     - 113.772
     -
   * - ``scan_en``, ``scan_mode``
     - 116.796
     - 117.996
   * - ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]``, and so on to ``scan_out[15]``
     - 119.196
     - 156.780

That is 145 pins on the upright notch edge, 144 on the horizontal one, 781 on the left
edge and 125 on the bottom edge. Pins stand 0.576 to 0.768 um apart on the upright
notch edge, 0.480 to 0.624 um on the horizontal one, 0.192 to 0.240 um on the left edge
and 0.72 um or more on the bottom edge.

Clocks
------

Each clock drives a tree of its own inside the block from its pin on the bottom edge.
The chip delivers each clock to its pin and balances its own flops against the
latency of the block's registers, given below.

.. list-table:: Clock latency from the pin in ``func``, ps, mean over the sinks (smallest to largest)
   :header-rows: 1

   * - Sinks
     - SS
     - TT
     - FF
   * - ``clk_core`` registers (13,979)
     - 262.0 (253.5 to 283.5)
     - 199.7 (193.1 to 219.3)
     - 164.3 (157.8 to 183.1)
   * - ``clk_core`` SRAM clock pins (20), estimate
     - 234.1 (214.3 to 243.1)
     - 179.4 (164.2 to 186.4)
     - 148.2 (136.0 to 154.5)
   * - ``clk_core`` clock gates (12)
     - 154.9 (120.1 to 198.8)
     - 120.6 (94.2 to 152.5)
     - 100.8 (79.0 to 125.9)
   * - ``ahb_hclk`` registers (90)
     - 69.9 (69.4 to 70.4)
     - 52.6 (51.8 to 53.3)
     - 42.5 (41.6 to 43.4)

The register rows are from the sign-off run. The SRAM and clock gate rows were timed
with ``flow/clock_latency.tcl`` on the hand-off netlist and SPEF of the release build,
whose register means equal sign-off's. A latency is taken midway between the early and
the late arrival, which differ by the 5% derates. The SRAMs are clocked one stage
early on purpose (``clocking.rst``), about 28 ps before the register mean at SS, 20 ps
at TT and 16 ps at FF in the same sessions. Their arrival is an estimate only because
the SRAM's clock pin capacitance comes from its typical view.

In shift the trees are the same, and so are the latencies. The sign-off run gives
the same register means in ``shift`` as in ``func`` at every corner, and
``flow/clock_latency.tcl`` gives the same SRAM figures. Note that the kit's ICG model
does not pass the rising clock edge through a clock gate when ``scan_en`` is tied
high, because of the when condition on its CLK to GCLK arc. Timed with the kit's
libraries as installed, the 6,952 registers behind the 12 clock gates have no clock in
``shift``. Sign-off times ``shift`` with that condition taken out of the model, and a
chip that times the block's netlist in shift must do the same.

What the chip must provide
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clk_core``
     - ``ahb_hclk``
   * - Period in ``func``
     - 712.7 ps (1.403 GHz)
     - 4 ns (250 MHz), asynchronous to ``clk_core``
   * - Period in ``shift``
     - 10 ns
     - 10 ns
   * - Duty cycle as signed off
     - 50%
     - 50%
   * - Smallest pulse at the pin, SS, high and low (Liberty model)
     - 97 ps and 112 ps
     - 52 ps and 54 ps
   * - Latency to balance against, SS, TT and FF
     - 262.0, 199.7 and 164.3 ps
     - 69.9, 52.6 and 42.5 ps
   * - Uncertainty inside the block's budgets, setup and hold
     - 21 ps and 8 ps
     - 120 ps and 8 ps
   * - Transition at the root buffer's input as signed off, SS, TT and FF
     - 19.4, 13.7 and 10.8 ps
     - 23.1, 16.3 and 12.7 ps

The constraints drive every input, the clocks included, with a BUFx4, which gives the
transitions in the last row (``flow/clock_latency.tcl``). A slower edge at the pin
delays every sink by about the same amount, so it moves the latency to balance against
but hardly the skew inside the block. The Liberty models give the clock tree paths
against the input transition, from 0 ps up. At SS both the earliest and the latest
path grow by about 6 ps for each 20 ps of transition.

Inside the block, the clock slew at register pins is 46.7 ps at TT (sign-off limit
60 ps). The registers on port paths lie within 11.3 ps of the mean at SS, 9.6 ps at TT
and 9.8 ps at FF (``clocking.rst`` allows 30 ps), and any two registers joined by a
path are within 30.0 ps of each other.

The port budgets count from the mean clock arrival at the block's registers, not from
the clock pin. A link input delay of 250 ps means that the data must be at the block's
pin 250 ps after the clock edge reaches the block's registers, taking that edge at
their mean latency. The chip's own flops on these paths, the receiver's launching
flops and the capturing flops on the primitive outputs, should therefore see the clock
at that same latency. For example, at SS a clock edge that reaches the ``clk_core`` pin
at time T reaches the block's registers at T + 262.0 ps. A receiver flop clocked at
T + 262.0 ps has the whole 250 ps for its clock-to-output and wire. Clocked 30 ps
later, it has 220 ps. Clocked earlier, it eats into the hold margin instead, of which
the block has little on the link inputs (next table).

In the chip's clock tree synthesis this means giving the block's two clock pins the
latencies above as insertion delays, rather than taking them as ordinary sinks. The
block's latency moves from 164 ps at FF to 262 ps at SS, and a chip tree of another
make will not scale the same way, so the chip must balance against the block at SS
and at FF.

Port budgets and margins
------------------------

The budgets below are those of the block's constraints, and the slack is what
sign-off found beyond them. With the budget fully used, the setup slack is how much
later than the block's mean arrival a launching flop of the chip may be clocked on an
input, or how much earlier a capturing flop on an output. The hold slack is the same
in the other direction.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget inside the block
     - Setup slack at SS (ps)
     - Hold slack at FF (ps)
   * - Links in
     - 250 ps input delay, BUFx4 driver
     - 76.6 (``link_bc0``)
     - 8.7 (``link_data[154]``)
   * - Primitives out
     - 360 ps output delay, 10 fF load
     - 89.1
     - 49.4
   * - AHB-Lite in, ``ahb_hresetn`` included
     - 1.6 ns input delay at 250 MHz
     - 1913
     - 9.1 (``ahb_hresetn``)
   * - AHB-Lite out
     - 1.6 ns output delay, 5 fF load
     - 2039
     - 60.9
   * - Scan in, ``shift``
     - 2.0 ns input delay at 100 MHz
     - 7721
     - 8.5 (``scan_in[15]``)
   * - Scan out, ``shift``
     - 2.0 ns output delay, 5 fF load
     - 7713
     - 45.6

The minimum delay of every port is zero, so hold at a port assumes that the data
changes no earlier than the mean clock arrival. Paths between ``clk_core`` and
``ahb_hclk`` are bounded at one core period inside the block and need no balancing
between the two trees. Paths through the SRAMs are estimates, but no path of the link,
primitive, AHB-Lite or scan ports passes through one.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Inside the block
     - Assertion and release
     - Minimum
   * - ``rst_core_n``
     - Two-flop synchronizer on ``clk_core``, then synchronous reset of every core
       register. Sets the fabric's core-in-reset flag asynchronously.
     - At any time, asynchronous to both clocks
     - Low for two ``clk_core`` periods, with ``clk_core`` running
   * - ``ahb_hresetn``
     - No synchronizer. Synchronous reset of the slave and the fabric half of the
       bridge. From release 2.2 also a two-flop synchronizer on ``clk_core`` for
       ``DEPTH``, ``WINDOW``, ``WEIGHT`` and ``LINK_MASK``.
     - Both synchronous to ``ahb_hclk``, within the 1.6 ns input budget
     - One ``ahb_hclk`` edge, with ``ahb_hclk`` running. From release 2.2 two
       edges with ``clk_core`` running too, for the four registers to be set, and
       released no later than ``rst_core_n`` at power-up (section "Release 2.2")

Each clock must run while its own reset is asserted, because the registers reset
synchronously. The two flops of the core-in-reset flag are the only ones with an
asynchronous set. A system that asserts ``ahb_hresetn`` asynchronously, as AHB-Lite
allows, must pass it through a reset synchronizer on ``ahb_hclk`` first.

In releases 1.0 to 2.1 the two resets need no order. A core reset alone keeps the LUT
contents, and a fabric reset alone leaves the core untouched. Release 2.2 needs the
order of section "Release 2.2" at power-up. After ``rst_core_n`` rises, the first link words
taken are those sampled two ``clk_core`` edges after the first edge that samples it
high. A transfer whose address phase is sampled from the fifth ``ahb_hclk`` edge after
the rise completes normally. Earlier transfers end with ERROR, as does every transfer
while the core is in reset, so software starts after those five edges or repeats an
access that ended with ERROR. The exact edges are in ``interface.rst``, section
"Resets".

In releases 1.2 to 2.1 a core reset also clears ``LINK_MASK`` (0x014), so every link is
taken again. Software writes the mask again after a core reset and before ``link_bc0``
locks the timer. No frame of a masked link gets through in the meantime, because link
words are ignored while the timer is unlocked. A fabric reset leaves the mask as it
was, but a mask write that a fabric reset cut short may still complete in the core, so
software reads ``LINK_MASK`` back after a fabric reset. In release 2.2 a core reset keeps
the mask and a fabric reset clears it, together with the other three registers. The register is specified in
``interface.rst``, section "Link mask".

Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V typical. Both enter through
bumps that the chip places over the block and that feed the block's M7 straps.

Supply pins
~~~~~~~~~~~

The supply pins are the M7 straps themselves. Each net has 82 straps, 0.544 um wide,
one every 2.688 um, with each VSS strap 1.344 um to the right of a VDD strap. The
straps from x = 148.944 um rightwards stop at y = 87.408 um, below the notch.

.. list-table:: M7 supply pins (um), from the hand-off abstract
   :header-rows: 1

   * - Net
     - Straps
     - Centre of the first and last
     - From y to y
   * - VDD
     - 55
     - 2.448 to 147.600
     - 1.071 to 173.889
   * - VDD
     - 27
     - 150.288 to 220.176
     - 1.071 to 87.408
   * - VSS
     - 54
     - 3.792 to 146.256
     - 1.071 to 173.889
   * - VSS
     - 28
     - 148.944 to 221.520
     - 1.071 to 87.408

Bumps
~~~~~

Each rail has its own bump array at a 40 um pitch, with 16 um pads. The VSS array
sits half a pitch off the VDD array in both directions, so pads of opposite rails are
4 um apart. The arrays stand at a fixed offset from the block's origin, with a VDD
bump at (12, 14) um.

.. list-table:: Bump centres (um), from the block's origin
   :header-rows: 1

   * - Rail
     - y
     - x
   * - VDD
     - 14 and 54
     - 12, 52, 92, 132, 172, 212
   * - VDD
     - 94 and 134
     - 12, 52, 92, 132
   * - VSS
     - 34 and 74
     - 32, 72, 112, 152, 192
   * - VSS
     - 114 and 154
     - 32, 72, 112

That is 20 VDD and 16 VSS bumps. The other array positions are left out, because their
pads would cross the die's edge or the notch (VSS at (152, 114) and (152, 154) beside
the notch, and the rows and columns beyond the edges).

The block draws no pad. Each pad sits on the chip's pad layer above M7 and must land
via arrays on every M7 strap of its own net under it, along the pad's whole height.
That is six straps under each pad, five under the two VSS pads at x = 192. The other
net's straps and the signal wires on M7 pass under the pad and must not be touched. The
block's drop figures take each such strap as fed at points 2 um apart along the pad
(960 points for VDD, 752 for VSS), and they leave the resistance of the pad's vias, like
the chip's grid above the bumps, to the chip.

The array must stand at this offset. A shift of 2 um in both directions moves the
worst drop by the amounts in ``power.rst``, and a shift of 4 um or more to the right
takes the VDD column at x = 212 off the die, which leaves VDD over its limit near
link 14.

Power at the workload
~~~~~~~~~~~~~~~~~~~~~

Sign-off computes the power at TT in ``func`` from the activity of the bench's
sustained workload (6,464 ns), with extracted wires. The SRAMs count their Liberty
power plus the specification's estimates of 3 mW for each fakeram7_128x64 and 2 mW for
each fakeram7_256x32, so the SRAM rows and the total are estimates. The activity comes
from a simulation without cell delays, which leaves glitch power out.

.. list-table:: Power by unit at the workload (mW)
   :header-rows: 1

   * - Unit
     - Instances
     - Power
   * - Alignment buffer SRAMs, 16 fakeram7_128x64, estimate
     - 16
     - 110.7 (62.7 from Liberty, 48.0 estimated)
   * - Lookup SRAMs, 4 fakeram7_256x32, estimate
     - 4
     - 23.6 (15.6 from Liberty, 8.0 estimated)
   * - Link unpackers (``links[*].unpacker``)
     - 9,209
     - 3.75
   * - Alignment buffer logic (``links[*].buffer``)
     - 11,613
     - 5.22
   * - Timer (``timer``)
     - 478
     - 0.23
   * - Station converters (``stations[*].converter``)
     - 6,200
     - 3.84
   * - Ghost cancel (``cancel``)
     - 33,433
     - 0.50
   * - Rank sorter (``sorter``)
     - 8,962
     - 0.10
   * - Registers, bridge, slave and reset synchronizers
     - 3,150
     - 1.06
   * - Clock trees, with the 20 SRAM clock buffers
     - 629
     - 6.33
   * - Repair, hold and port buffers and the ``scan_en`` tree at the top level
     - 11,624
     - 0.54
   * - Total, estimate
     - 85,318
     - 155.9

The SRAMs take 134.4 mW and the logic 21.6 mW. The clock gates are counted with the
cancel and sorter units that own them, and the ECO's 127 cells with the link unpackers
(16), the registers (87) and the top-level buffers (24). Fillers, taps and row end
cells (394,772) draw nothing. At 0.7 V the 155.9 mW are 222.8 mA on each rail, 11.1 mA
per VDD bump and 13.9 mA per VSS bump on average. How the current divides between the
bumps was not measured.

Static drop
~~~~~~~~~~~

The plan gives this level the whole static drop limit of 3% on each rail, 21 mV of
the 0.7 V supply at TT. As stated, the limit therefore leaves no share for the chip's
own grid, bumps and pad vias, which come on top of the block's figures.

.. list-table:: Static drop at the workload power, estimate
   :header-rows: 1

   * - Rail
     - Worst drop
     - Where
     - Average over the 85,318 instances
     - Left of 21 mV
   * - VDD
     - 15.0 mV (2.15%)
     - SRAM of link 1, at (111.96, 163.08)
     - 1.21 mV
     - 6.0 mV
   * - VSS
     - 14.2 mV (2.03%)
     - SRAM clock buffer of link 2, at (138.73, 151.74)
     - 1.60 mV
     - 6.8 mV

Both rest on the estimated SRAM powers. With 20% more SRAM power the grid plan gives
19.2 mV on VDD (``power.rst``, on the layout of the first sign-off run), and sign-off
has not been run at that power.

Test
----

Full scan has 16 chains. Every stage inverts, because the scan flop (SDFH) has only a
QN output, and the inverters on the scan paths between flops cancel out on every
chain. A chain therefore inverts when its length is odd. The lengths were counted on
the hand-off netlist, from each ``scan_out`` back to its ``scan_in``
(``flow/integration_tables.py``). The scan shift simulation of release 1.2's
netlist (``make scan-check-lm``, ``runs/2026-12-21_release12.rst``) measured the
same lengths and polarities.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - ``scan_out`` against ``scan_in``
   * - 0 and 7
     - ``clk_core``
     - 930
     - same
   * - 1 to 6, 8, 9, 11 to 14
     - ``clk_core``
     - 931
     - inverted
   * - 10
     - ``clk_core``
     - 947
     - inverted
   * - 15
     - ``ahb_hclk``
     - 88
     - same

The chains hold 14,067 flops, every register of the block but the two flops of the
core-in-reset flag, which have an asynchronous set and stay off the chains. The ECO
put each of the 16 ``LINK_MASK`` flops in front of the nearest flop of a ``clk_core``
chain, and all of them landed on chain 10, which grew from 931 flops in release 1.1
to 947. A pattern load therefore takes 16 more shifts.

Shift
~~~~~

``scan_mode`` is high for the whole test and ``scan_en`` is high while shifting. With
``scan_en`` high, every scan flop loads its scan input and the 12 clock gates are
open. Both clocks shift at up to 100 MHz (10 ns) with a 50% duty cycle. No chain
crosses between the clocks, so chains 0 to 14 and chain 15 can shift together or one
after the other. ``scan_in`` has a 2.0 ns input delay and ``scan_out`` a 2.0 ns output
delay, both counted from the mean arrival of the chain's own clock, as
``constraints/mpu_shift.sdc`` sets them. With ``scan_mode`` high the core reset synchronizer is bypassed, so
``rst_core_n`` acts on the core registers at the next ``clk_core`` edge and the tester
drives it as an ordinary test input.

Only shift is a timed test mode. Capture with ``scan_en`` low has no constraints of its
own, and capture at speed was not timed.

In functional use ``scan_mode`` and ``scan_en`` must be low. The functional constraints
hold both at zero.

After reset
~~~~~~~~~~~

Once both resets have acted, ``prim_valid``, ``prim_crossing`` and ``prim_data`` are
zero, ``ahb_hreadyout`` is high and ``ahb_hresp`` is low. The reset check of the
release (``make reset-check-lm``, ``tools/xsim.sh``) shows these outputs known after
reset in a four-state simulation of the patched RTL and of the final netlist, with its
scan flops, clock gates and clock trees and the SRAM models. Two copies of the netlist
with the data input of the ``prim_valid`` or of an AHB state register left open fail
it (``make reset-check-bad``).

Two groups of outputs stay unknown. ``ahb_hrdata`` has no reset and is unknown until
the first read completes. In the layout every ``scan_out[i]`` is driven by the last
flop of chain i, not by the RTL's constant zero, so in functional use it follows that
flop. We ran the reset check's stimulus once more on release 1.1's final netlist with
every output watched, which the committed check does not do, because these outputs are
data. Besides ``ahb_hrdata``, it found ``scan_out[1]`` to ``scan_out[12]`` and
``scan_out[15]`` unknown over the 140 core cycles that the check watches, because
those chains end on flops without a reset. Only ``scan_out[0]``, ``[13]`` and ``[14]``
were known. The link-mask ECO left the last flop of every chain in place, so release
1.2 drives the same outputs from the same flops. The chip must not use ``scan_out``
outside test, and its own four-state simulation will see these bits unknown.

Views
-----

``make link-mask-eco`` builds release 1.2's hand-off views from the ECO's layout into
``build/mpu_link_mask/views``, with the merged GDS as
``build/mpu_link_mask/6_final.gds``. ``make pin-eco`` builds release 1.1's the same
way into ``build/mpu_pin_eco``, and ``make views`` and ``make gds`` build release
1.0's into ``build/mpu``, by the same rules. None of them is kept in the repository.
The SRAMs have no layout in the kit, so they are empty cells in the GDS and must be
replaced by the chip's SRAM layout.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corners
     - How checked
   * - GDS
     - ``6_final.gds``
     - none
     - The checks of ``make gds-check``, which make also runs on every GDS that it
       writes: nothing in the notch or outside the die, nothing above M7, no empty
       cell but the SRAMs. ``make gds-case`` shows six damaged copies failing
       (``runs/2026-12-20_views_gds.rst``). Sign-off's DRC and LVS on the same file.
   * - LEF abstract
     - ``mpu.lef``
     - none
     - ``make lef-check-lm`` (``make lef-check-eco`` and ``make lef-check`` for
       releases 1.1 and 1.0): pins equal to the final DEF, obstructions against the
       routed layout, and a stand-in receiver that fills the notch, routed to the
       block by the layout tool and by OpenROAD with no violation.
       ``make lef-check-bad`` shows six faulty copies failing
       (``runs/2026-12-20_views_lef.rst``, ``runs/2026-12-20_pin_eco_notch.rst``).
   * - Liberty timing models
     - ``mpu_slow.lib``, ``mpu_typical.lib``, ``mpu_fast.lib``
     - SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
     - ``make views-timing-lm``: port slack in a chip-level view, in both modes,
       within 5 ps of sign-off's at each corner. Each header states the SRAM
       estimate (``runs/2026-12-20_views_timing.rst``).
   * - Netlist
     - ``mpu.v``
     - none
     - ``make views-timing-lm``, with the SPEF and SDC below. The final netlist
       that it is written from is proved equal to the patched RTL
       (``make equiv-lm``).
   * - SPEF
     - ``mpu.spef``
     - one RC corner for all three, from the seven-metal extraction rules
     - Equal to sign-off's extraction. ``make views-timing-lm``: worst setup and
       hold of each mode and corner within 3 ps of sign-off's.
   * - SDC
     - ``mpu_func.sdc``, ``mpu_shift.sdc``
     - none
     - ``make views-timing-lm``, as for the SPEF

The Liberty models were written from the functional constraints without the port
drivers (``mpu_func_model.sdc`` beside them), since the clock port's driving cell
would otherwise be counted into every arc and make hold at the chip look better
than it is. Each model was written in a session with only its own corner's
libraries loaded. ``scan_en`` and ``scan_mode`` have no arcs in them. Every arc
through an SRAM comes from its typical view, at each corner, and is an estimate.
The SDC files are the block's own constraints for timing the netlist alone, with
the port budgets tied to a reference register near the mean clock arrival. At
chip level the real paths replace the port delays.

Abstract
~~~~~~~~

The LEF abstract (``views/mpu.lef``) keeps the bounding box as its size, 223.56 x
174.96 um, and draws the L through its obstructions. Every layer that the block
uses (the four Vt implants and M1 to M7) is obstructed over the L, and the notch
carries no shape at all, so the receiver's cells and wires can use it on every
layer. The pins are those of the final layout, exactly as placed, with VDD and VSS
on their M7 straps.

A chip router reaches a signal pin through an opening in the obstruction of the pin's
layer. From release 1.1 on, every signal pin ends on the outline, so nothing lies in
front of it. The opening is the pin grown by the layer's spacing (0.024 um on M4 and
M5) on both sides and behind its inner end, and by 0.048 um behind the inner end of an
M4 pin. OpenROAD's detailed router needs that on M4, which is the reach of the layer's
end-of-line keep-out. With 0.024 um there it found no access point on the left edge
pins (DRT-0073), and with the left edge mended it left Lef58EolKeepOut markers at the
inner end of 62 link pins. On M5 the spacing is kept, because three VSS straps of the
block end 0.072 um below link pins on the horizontal notch edge, and a deeper opening
would come within the wide-metal spacing of their ends.

On M4 and M5 the obstruction has a design-rule width of 0.024 um. Without it the
router takes the obstruction as wide metal and keeps 0.072 um from it, and no wire
fits beside the pin. We do not widen the openings instead, because the block has wires
of its own on the tracks beside some pins. In release 1.1's layout, even 0.025 um
beside each pin would have uncovered 106 of their shapes. Supply pins get no opening,
because the bumps reach them from the pad layer above M7. Cut layers are not
obstructed, because the metal on both sides of every via is.

Release 1.0's link pins stand 0.144 um inside the notch edge, so each of them gets a
slot 0.072 um wide and 0.36 um deep, carried out to the outline. That abstract keeps
the layer's spacing behind every pin and is rebuilt unchanged, because only the
builds of releases 1.1 and 1.2 pass ``--end-spacing M4=0.048`` to
``flow/abstract_lef.py``.

The L is given as rectangles: two on each layer without pins, and 1,790 on M4
and 273 on M5 around the openings. The OVERLAP layer cannot state it, because the
kit's technology LEF has none. OpenROAD reads an OVERLAP shape in a macro as an
undefined layer and then drops every obstruction of the macro. Placement checks
(``check_placement``) still see the macro as its bounding box and report any
block in the notch as an overlap, so the chip should judge the notch by routing
checks, not by those.

``make lef-check-lm`` checks release 1.2's abstract three ways against its own
layout, ``make lef-check-eco`` and ``make lef-check`` do the same for releases 1.1
and 1.0, and ``make lef-check-bad`` shows that they reject faulty copies.
``make signoff`` runs the first, ``make signoff-1.1`` and ``make signoff-1.0`` the
other two, and CI runs none of them.

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - ``checks/abstract_pins.py``
     - Every pin of ``6_final.def`` is in the abstract on the same layer and
       shape, and no shape of the abstract reaches into the notch.
   * - ``checks/abstract_layout.tcl``
     - Every wire, via, cell and SRAM shape of the routed layout within 1 um of
       the outline is covered by an obstruction, or lies in the opening of a pin
       of its own net, and no layer is open deeper inside.
   * - ``checks/abstract_notch.tcl``
     - In a test top with the block at the origin and a stand-in receiver in the
       notch, no stand-in shape touches a shape of the abstract. Where the
       stand-in abuts the block, every link pin ends on the notch edge and faces
       the stand-in's pin of the same name on its layer and track.
   * - ``checks/notch_route.tcl``, ``checks/notch_wiring.tcl``
     - Each router connects all 1,195 signal pins of the block in the test top,
       with no router violation, no net without wire and no open.

The test top is the bounding box of the L grown by 8.64 um to the left and below,
which is a whole number of every layer's track pitch and of the rows, so the top's
tracks fall on the block's. A port of the top on the die's edge faces each of the 781
pins on the left edge and the 125 on the bottom edge, on the pin's layer and track.
From release 1.1 on, the stand-in (``link_receiver.lef``, written into the build
folder by ``tests/cases/link_receiver.py --gap 0 --facing 6_final.def``) fills the
notch exactly, x = 149.04 to 223.56 um and y = 87.48 to 174.96 um. It has an output
pin on the track of each link pin, in lane order. Its pins stand 0.192 um back from
its own edge, with M4 and M5 open in between, as a block's pins often do. Each router
must then draw every link across the shared edge, where pins that touched would be
joined by abutment and leave nothing to route. The stand-in keeps its other layers
0.072 um (the wide-metal spacing) from the shared edges, because the abstract
obstructs every layer up to them. With its obstructions on the edges, the layout tool
marked the touching obstructions as 10 shorts. The receiver's own abstract must
likewise keep its shapes, other than the link wires, that far from the notch edges.

The layout tool builds the test top and writes it as DEF. Then the layout tool and
OpenROAD each route it in a session of their own, OpenROAD from the LEF and DEF
because it cannot read the layout tool's database, and the layout tool reads each
result back for its wiring check. Release 1.0 keeps its stand-in 1.08 um off the
notch (``tests/cases/link_receiver.lef``) and only the layout tool's route, because
its link pins stand back from the edge and fail the edge rule beside a stand-in that
abuts them. OpenROAD still stops on that test top with DRT-0073 on a link pin in its
slot (``runs/2026-12-20_pin_eco_notch.rst``).

GDS
~~~

The GDS holds the block's own layout with the kit's standard cells merged in. Its
die area on DIEAREA (235/0) is the L-shaped outline, and nothing on any layer
lies in the notch or above M7. The SRAM cells (``fakeram7_128x64``, 16 placed,
and ``fakeram7_256x32``, 4 placed) are empty, because the kit has only LEF
abstracts for them, so the chip's own SRAM layout must be merged in by cell
name. Drawn from the kit's LEF, their pins break the kit's M4 rules for
horizontal width and spacing (M4.W.5 and M4.S.2).

``make gds-check`` holds a GDS to these rules and fails on any shape in the notch
or beyond the die, on any layer and datatype, on a shape above M7, and on an empty
cell other than the two SRAMs. A shape that only touches the notch's edge, as the
link pins do, passes. ``make gds-case`` shows each of those failures on damaged
copies of the final GDS. On release 1.2's GDS, which make checks before it takes
its final name, the outline check prints:

.. code-block:: text

   gds_outline: PASS build/mpu_link_mask/6_final.gds.part, top cell mpu: no shape in
   the notch (149.04,87.48;223.56,174.96) um or outside the die on 38 layers; 192 cells,
   empty: fakeram7_128x64 (16 placed), fakeram7_256x32 (4 placed); SRAMs drawn: none

Timing views
~~~~~~~~~~~~

Each corner's Liberty model serves both modes, because the shift mode times the
same port registers and differs only in the chip's own budgets and loads. Arcs
through the SRAMs come from their typical-only views, so they are estimates at
every corner, as each model's header says.

Every arc of a model carries the block's on-chip variation as sign-off applies
it, 0.95 early and 1.05 late on cells and wires. A setup arc holds the late data
path against the early clock path, and a hold arc the reverse. Each output has
two clock-to-output arcs from its clock. The one with an ``sdf_cond`` holds the
early delay, which serves hold, and the other holds the late delay, which serves
setup. The chip must therefore apply no derate of its own to the block instance,
neither to its delays nor to its checks. A chip that derates its cells globally
sets the instance's own factors to 1, which in OpenSTA take precedence over the
global ones (``mpu_inst`` stands for the chip's instance):

.. code-block:: tcl

   set_timing_derate -early -cell_delay 1.0 [get_cells mpu_inst]
   set_timing_derate -late -cell_delay 1.0 [get_cells mpu_inst]
   set_timing_derate -early -cell_check 1.0 [get_cells mpu_inst]
   set_timing_derate -late -cell_check 1.0 [get_cells mpu_inst]

The chip's own wires up to the block's pins keep the chip's derates. We timed release
1.1's models once that way, with 5% on every cell, wire and check of the chip view and
the instance set to 1, and every port group stayed within 0.66 ps of the flat netlist.

The layout tool writes the derates into the setup and hold arcs, the minimum
period and the minimum pulse width, but its clock-to-output arcs and clock tree
paths come out the same with and without them. ``flow/model_derate.py``
therefore scales those arcs by the design-wide factors of the block's
constraints, the early ones by 0.95 and the late ones by 1.05. At SS that makes
the late arcs about 23 ps longer (10 to 38 ps across the tables). One factor is
exact here because every cell and wire on these paths gets the same one, and no
output path passes through an SRAM, which is derated by 10%. ``flow/views.tcl``
stops if one ever does. The clock tree paths (``min_clock_tree_path`` and
``max_clock_tree_path``) get the early and the late factor in the same way. For
balancing, take the mean latencies of `Clocks`_, which lie between the two.

The other way round, a model with no derate at all and the chip derating the
instance, cannot give sign-off's figures. A setup arc adds a late data path to
an early clock path, and no single factor on the finished check restores both.
Timed that way, release 1.1's models came out up to 27.6 ps optimistic at SS on the
link inputs, and still 26.6 ps with the instance's checks derated as well.

The port budgets count from a reference register near the mean clock arrival,
named in the SDC of each mode. OpenSTA takes that register's late arrival for
setup and its early arrival for hold, at inputs and outputs alike. With the
hand-off views of release 1.2 these are:

.. list-table:: Reference register arrival, early and late (ps), ``make views-timing-lm``
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk_core`` (``links[7].buffer.slot_count[60]``)
     - 241.8 and 282.1
     - 186.4 and 216.3
     - 154.7 and 178.9
   * - ``ahb_hclk`` (``slave.hrdata[15]``)
     - 64.5 and 75.3
     - 48.6 and 56.5
     - 39.4 and 45.6

A chip that captures the outputs with its own variation, early for setup and
late for hold, sees them tighter than the block's sign-off by the difference of
the two, 40 ps on ``clk_core`` at SS and 24 ps at FF. Sign-off's output
slacks (see `Port budgets and margins`_) cover that.

The SPEF is one extraction for every corner, because the seven-metal rules hold a
single process corner. It is the extraction that sign-off runs, OpenROAD's with those
rules and the platform's via resistances, and equals sign-off's SS, TT and FF files
but for the date line.

``make views-timing-lm`` times the netlist with the SPEF and each mode's SDC, and each
model in a chip-level view of its ports (``checks/chip_func.sdc``,
``checks/chip_shift.sdc``), in OpenSTA alone. It compares them with the whole sign-off
run of the same layout (``runs/2026-12-20_views_timing.rst``), and
``make views-timing-eco`` and ``make views-timing`` do the same for releases 1.1 and
1.0. The chip view applies no derate to the model. A model whose clock-to-output arcs
lack the derates is refused, because its output slack comes out up to 24.7 ps too
large (``runs/2026-12-20_model_derates.rst``).

.. list-table:: Hand-off views against sign-off, largest difference over both modes and all corners (ps)
   :header-rows: 1

   * - Comparison
     - Allowed
     - Release 1.1
     - Release 1.2
   * - Netlist with SPEF and SDC against sign-off, worst setup and hold
     - 3
     - 1.55
     - 2.03 (FF, ``func`` setup)
   * - Models against sign-off's port paths
     - 5
     - 1.40
     - 3.22 (FF, ``clk_core`` input hold)
   * - Models against the flat netlist
     - 2
     - 0.63
     - 0.63

Most of the growth from release 1.1 comes from the reference register of release 1.2's
SDCs. Its arrival midway between early and late lies 1.7 ps after sign-off's mean at
TT and 2.6 ps after it at FF.

What was not measured
---------------------

- The SRAMs' timing at SS and FF and their real power. Every SRAM figure here rests on
  the typical-only views and the specification's estimates.
- How the supply current divides between the bumps, and the drop through the pads'
  vias and the chip's grid.
- Sign-off at 20% more SRAM power. Only the grid plan covers it.
- A real receiver's abstract beside ours. The notch test uses a stand-in made from
  our DEF (`Abstract`_).
- A chip timer other than OpenSTA reading the models' two clock-to-output arcs of
  each output as early and late (`Timing views`_).
- Sign-off's DRC and LVS on a GDS with the SRAM abstracts drawn, beyond the trial
  of ``runs/2026-12-20_views_gds.rst``.
- Capture at speed, a duty cycle other than 50%, and clock edges slower than the BUFx4
  drive at the clock pins.
- Unknown data outputs on the netlist after reset, beyond the one simulation
  described in `After reset`_. The committed reset check watches the control and
  primitive outputs only.

The tables of pins, supply straps, chains, power by unit, register latency and port
slack are printed by ``flow/integration_tables.py``, and the SRAM and clock gate
latencies by ``flow/clock_latency.tcl``, one corner and mode per session:

.. code-block:: sh

   python3 flow/integration_tables.py --views build/mpu_link_mask/views \
       --def build/mpu_link_mask/6_final.def --signoff build/signoff/mpu_link_mask
   PLATFORM_DIR=build/platform/asap7_7m RESULTS_DIR=build/mpu_link_mask CORNER=slow MODE=func \
       sta -no_splash -exit flow/clock_latency.tcl
