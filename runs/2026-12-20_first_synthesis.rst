First synthesis and the choice of N
===================================

The first synthesis of the full RTL (``BEST_N`` = 5, so 20 candidates and 190
pairs) ran at the slow corner against ``constraints/mpu_func.sdc``, with every
register kept as written and LVT first beside SLVT. It gave 97,717 cells, of
them 17,722 registers, and 21,132 um2 with the SRAMs (Liberty area). The
ghost-cancel network alone is 57% of the cells, as the plan expected.

The first placement of that netlist missed setup by 110 ps. Every one of the
worst paths ran from an unpacker's ``frame_slot`` to its own align buffer's
slot counts, yet start and end lay 90 to 140 um apart. Synthesis had shared the
logic that all sixteen align buffers compute alike from the timer's outputs,
so each buffer's cells read nets shared with the fifteen others, and the placer
pulled all sixteen buffers towards the bottom of the die, away from their
SRAMs. We now keep the module borders of ``link_unpacker``, ``align_buffer``
and ``station_converter``, which costs 2.5% in cells and ends the sharing.

.. list-table:: Cells by unit, borders of the link and station units kept
   :header-rows: 1

   * - Unit
     - Copies
     - Cells
     - Registers
   * - ``ghost_cancel``
     - 1
     - 55,657
     - 9,261
   * - ``align_buffer``
     - 16
     - 12,227
     - 2,736
   * - ``rank_sorter``
     - 1
     - 10,696
     - 1,343
   * - ``link_unpacker``
     - 16
     - 9,484
     - 1,712
   * - ``station_converter`` with ``best_n_list``
     - 4
     - 7,387
     - 1,996
   * - ``csr``
     - 1
     - 2,791
     - 481
   * - top level (inverters at unit borders)
     - 1
     - 1,252
     - 0
   * - ``crossing_timer``
     - 1
     - 384
     - 83
   * - ``ahb_slave``
     - 1
     - 173
     - 79
   * - ``reg_bridge``
     - 1
     - 148
     - 60
   * - ``reset_flag``, ``reset_sync``
     - 1 each
     - 10
     - 6
   * - total
     -
     - 100,209
     - 17,757

.. list-table:: Before and after
   :header-rows: 1

   * - Run
     - Cells
     - Placed instances
     - WNS (ps)
     - TNS (ns)
   * - borders dissolved
     - 97,717
     - not counted
     - -109.8
     - -21.8
   * - link and station borders kept
     - 100,209
     - 113,830
     - -33.3
     - -0.25
   * - same, with port buffers
     - 100,209
     - 114,971
     - -76.5
     - -0.45
   * - same, with setup repair after placement
     - 100,209
     - 115,124
     - +35.6
     - 0

With port buffers in, the worst path (``timer.depth[0]`` to
``links[4].buffer.readout_count[2]``) carried 216 ps of bare wire over 92 um,
which placement had left without a buffer. A setup repair on ideal clocks after
the electrical repair buffers such wires; it added 501 buffers, removed 348
and changed the size or Vt of 12,673 cells. The placed count then holds 5,601
taps and end caps and 20 SRAMs, and SLVT is 7.9% of all instances. Slack is at
the slow corner with ideal clocks, OCV and uncertainty, before clock tree
synthesis.

The worst paths after the repair are in the RTL's own logic. From
``cancel.eta_step[1103]`` to ``cancel.match_quality[822]`` (+35.6 ps) runs a
weighted sum in 13 cells, five of them a full-adder carry chain. From
``cancel.first_level`` to ``cancel.max_matrix`` (+44 ps) runs the second level
of a row tree and the MAX decision in 16 cells. From ``timer.sequence_number[1]`` and
``timer.depth[0]`` to ``links[k].buffer.readout_count`` (+45 ps) runs the
released-slot subtraction, a 16-way select and the count compare in 13 cells,
after a broadcast of 60 to 100 um from the crossing timer. The last one missed
by 33 to 77 ps before the repair, so registering the released slot in the
timer, or the timer's outputs at each link, would take it off the list.

At N = 5 the block is far above the 80,000 placed instances of the target, and
100,000 synthesized cells is close to the one-level ceiling of about 110,000.
N = 4 gives 120 pairs in place of 190. Its synthesis, with the same script and
RTL, gave 75,265 cells (14,017 registers) and 17,683 um2. With about 6,000 repair
buffers on top, as at N = 5, that places near 81,000 instances besides taps, the
nearest of the allowed N to the 80,000 of the target, so we set ``BEST_N`` to 4.
N = 6 and 7 were not synthesized, since each adds more pairs than N = 5.

.. list-table:: Synthesis by N
   :header-rows: 1

   * - N
     - Candidates
     - Pairs
     - Cells
     - Registers
   * - 4
     - 16
     - 120
     - 75,265
     - 14,017
   * - 5
     - 20
     - 190
     - 100,209
     - 17,757
