Release 2.0: building the low-power respin
==========================================

Release 2.0 is release 1.2's function built again from RTL to GDS with the
measures of the power plan (``doc/power.rst``, "Power recovery"). This record
covers the builds that set its settings. Every build ran the whole flow of
``make lp`` (synthesis to the final stage) on eight threads, or four where two
ran side by side, and the counts come from ``checks/cell_count.py`` on the final
DEF. Slacks are those of the final stage, on extracted wires.

SRAM clock gates
----------------

The first build put an ICGx2 where release 1.2 had the BUFx12f beside each SRAM,
fed from the same net one level above the nearest leaf. The gate is slower than
the buffer, and at SS the SRAMs were then clocked about 25 ps after the
registers around them instead of 30 ps before. Hold repair at the clock tree
stage added 3,603 cells against 2,426 in release 1.0's. With an ICGx5 fed two
levels up, the SRAMs were again 40 ps early at SS. The first sign-off power run
of the respin, on that build with the hold registers of the alignment buffers
gated as well, gave 98.7 mW against 155.9 mW, so the SRAM gates alone meet the
power target by a wide margin.

At FF the SRAMs on two levels were only about 10 ps ahead of the gated hold
registers that drive their data, and 878 hold cells sat on SRAM inputs. Three
levels took that to 191 and left the worst setup at SS at +19 ps, so the
respin keeps three (``sram_clock_levels``). The worst enable of an SRAM gate has
+46.9 ps of setup at SS (``make gate-timing-lp``).

Register clock gates
--------------------

Synthesis gates the register groups of the plan whose enable holds at least
8 bits. It left every group with a synchronous clear on its multiplexers
without a message (the best-N lists, the segment counters, the window and mask
registers, the timer's registers), and the slot tables have one 4-bit enable a
slot, so those groups stay as they were. By default synthesis split each group
into gates of 7 or 8 registers. That gave 267 gates and 1,164 clock leaves, and
the scan chains crossed leaves on 1,167 hops. With at most 64 bits a gate each
group has one gate: 69 gates, later 85 with the header registers of the
unpackers.

Hold cells
----------

Re-ordering the chains by leaf after the tree took the hold cells on scan inputs
from 2,641 to 259 on release 1.0's netlist (``flow/scan_order.tcl``). On the
respin's netlist the other classes grew: the gated registers and the SRAMs sit
on their own branches of the tree, and their skew against the registers around
them is larger. The builds below tried, in turn, the SRAM gates one level
higher, one gate a group, the link input registers on leaves of their own one
or two levels up, the chains ordered latest leaf first inside 20 um bands, a
lower margin, and the hold registers ungated.

.. list-table:: Builds of the respin, final stage
   :header-rows: 1

   * - Build
     - Placed cells
     - Hold repair cells
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - SRAM gates three levels up, 267 register gates
     - 81,558
     - 1,735
     - +19.1
     - +7.6
   * - The same without the hold registers gated, two levels up
     - 83,050
     - 2,380
     - +53.4
     - +6.2
   * - One gate a group (69 gates)
     - 80,786
     - 1,598
     - +34.4
     - +5.8
   * - 85 gates, link input registers on their own leaves two levels up
     - 81,484
     - 1,835
     - +36.9
     - +5.6
   * - 85 gates, link inputs one level up, chains by latest leaf, spare cells
     - 81,085
     - 1,371
     - +21.7
     - +7.2
   * - The same with the link inputs on the tree as the other registers
     - 81,096
     - 1,506
     - +16.2
     - +8.6
   * - The same with a hold margin of 3 ps
     - 81,113
     - 1,515
     - +36.2
     - +7.1
   * - The same at 4 ps with the hold registers of the alignment buffers ungated (69 gates)
     - 81,496
     - 1,404
     - +30.4
     - +4.4

The count moves by several hundred cells from one placement to the next (the
spare cell runs of ``runs/2026-12-21_spares.rst`` saw 400 to 900), so single
builds tell the larger steps only. The link input registers one or two levels
up took the delay cells in front of them from 618 to 529 and 419, but a whole
sign-off run of the build with one level failed the port budgets' skew:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1469 s
           fail port_skew/func/SS/clk_core: 0.048544 ns (at most 0.035635), links[9].unpacker.word[15]$_DFF_P_/CLK at 0.2233, mean 0.2719; 61 of 1149 port registers over

A smaller leaf buffer (BUFx2) left them 55 ps early, so the link input registers
stay on the tree with the others. Without them the count came to 1,506, and a
margin of 3 ps gave 1,515, within the spread. On their gated branch the hold
registers of the alignment buffers took about 240 hold cells on their data
inputs, a third of the 703 multiplexer cells that their gates saved, so they
stay ungated (1.5 mW in the plan) and the last build is the one that ships.
Its chains cross leaves on about 830 hops, and each such hop launches from a
leaf that is clocked no earlier than the leaf that it captures in, except where
it leaves a band.

The whole sign-off run of the build with the link inputs one level up passed
every other check, with 95.07 mW at the workload, setup +21.4 ps and hold
+5.4 ps.

Checks
------

On the build with the link inputs one level up, ``make equiv-lp``,
``scan-check-lp``, ``reset-check-lp``, ``vt-check-lp``, ``floorplan-check-lp``,
``flow-gate-lp``, ``cell-count-lp``, ``lef-check-lp`` and ``gate-timing-lp``
passed, and the abstract's 1,197 pins and 1,219 notch obstructions are those of
release 1.2 (``checks/abstract_same.py``). The build that ships is judged by the
release run (``runs/2026-12-21_release20.rst``).
