First whole sign-off run
========================

The first whole ``signoff run`` took the freeze-outline layout (commit b4710cf)
in both modes at SS, TT and FF. It ran for 40 minutes and ended with SIGNOFF FAIL:
20 checks passed, and gatesim, equiv, rtl, structure, crossings, power, ir,
parasitics and record failed.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
           note: 129648 markers lie in 15 rules that stock blocks break too
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   ERROR gatesim      error final/build: yosys exited with 1: ... Cannot add cell
                      `\links_0__buffer_u_sram_u_macro_clock' because a signal with
                      the same name was already created
   FAIL  parasitics   fail SS: 522 of 89985 loaded nets have no or partial parasitics
   FAIL  structure    fail unread_input: ahb_htrans[0]
   FAIL  crossings    fail unlisted/func: 82 crossings with no [[crossing]] entry
   ERROR record       runs/signoff.csv has no row for mpu
   SIGNOFF FAIL mpu (not signed off): 20 passed

Causes and fixes
----------------

Most of the failures had one cause. The clock-tree stage named each new
``scan_en`` tree buffer and each SRAM clock buffer after the net it drives, so the
netlist that sign-off writes declared a net and an instance of one name. Its
netlist reader stopped there, which took gatesim of the final netlist, equiv, rtl,
power and ir with it, and its parasitics reader could not place the 522 nets of
those buffers. The buffers now carry a ``_buffer`` suffix (commit de1a8a5), and
the rebuilt DEF shares no name between a net and a component.
Geometry and timing of the layout are unchanged.

``ahb_htrans[0]`` is unread by design, because AHB-Lite tells a transfer from IDLE
and BUSY by ``HTRANS[1]`` alone and the slave treats NONSEQ and SEQ alike. It is
listed under ``[[allow]]`` with that reason. The crossings were listed with their
schemes (the handshake synchronizers, the reset synchronizer, the asynchronously
set core-in-reset flag, and the operands and read data qualified by the
handshake).

Runs after the fixes
--------------------

The failed checks were run again, on the rebuilt layout, with ``--only``:

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - gatesim
     - error on the final netlist
     - pass, 20 of 20
   * - equiv
     - error
     - pass, 6 of 6
   * - parasitics
     - 522 nets without parasitics
     - pass, 3 of 3
   * - power
     - error
     - pass, 4 of 4
   * - structure
     - ``ahb_htrans[0]`` unread
     - pass, 7 of 7
   * - crossings
     - 82 unlisted
     - pass, 8 of 8
   * - rtl
     - error
     - pass, 7 of 7, with ``[[retimed]]``
   * - ir
     - error
     - fail: VDD 3.56%, VSS 5.24% (limit 3%)

The rtl check then found 496 of 12,277 registers whose next state it could not
pair with the RTL, all in the ghost-cancel network (``in_window``,
``disabled_matrix``, ``survivor``, and ``max_matrix`` and ``pair_matrix`` with no
partner) and 28 undecided in the event-counter stage of ``csr``. Synthesis joins
and re-encodes these registers. The project's equivalence job
(``tools/equiv.sh``) proves the routed netlist equal to the RTL, and sign-off's own
equiv check proves it equal to the synthesized netlist, so the two modules are
listed under ``[[retimed]]``. With that the rtl check passes, and 27 of its 44,262
compare points (``cancel.held_link`` and others) rest on 20,000 random cycles
instead of a proof.

The drop fails. At the workload the block draws 156 mW (``power_mw``), where the
straps were sized for 56 mW of SRAM and an assumed 51 mW of logic. The worst
points lie in the lower band south of the notch, at station 3's SRAM clock buffers
(VDD, 24.9 mV) and at the SRAM of link 12 (VSS, 36.7 mV). That band is fed only
from bumps on its west and south sides, since no bump may sit over the notch. The
next grid needs denser M6 and M7 straps over the lower band, sized with the
measured power, and both rows stay in ``signoff/pending`` until then.

.. code-block:: text

   FAIL  ir    fail drop/VDD: 3.5587 % (at most 3), 24.9 mV at
               links_14__buffer_u_sram_u_macro_clock_buffer (214.164, 65.07)
               fail drop/VSS: 5.2367 % (at most 3), 36.7 mV at
               links[12].buffer.u_sram.u_macro (187.4, 76.056)
   figures: power_mw=156.22

Not run again after the fixes: drc, lvs, routing, slack, clocks and the other checks
that passed on the first layout, whose geometry the rename did not change. A whole
run on one layout, with ``--record``, is still to be done, so ``runs/signoff.csv``
holds only the figures of the checks run with ``--record`` so far.
