Link-mask ECO: LINK_MASK added to release 1.1's layout
=======================================================

Release 1.2 adds the per-link mask register ``LINK_MASK`` (0x014, doc/interface.rst,
section "Link mask"). The layout has no spare cells, so the change is an all-layer
ECO on release 1.1's final database (``eco/link_mask.tcl``, ``make link-mask-eco``,
into ``build/mpu_link_mask``). The RTL, bench and model change only as the patches
of ``eco/link_mask``, which make applies to a copy, and release 1.0 and 1.1 still
rebuild byte for byte (``runs/release_inputs.sha256``). The patched copy synthesized
with release 1.0's script is the reference netlist.

Estimate before the ECO
-----------------------

We counted the cells from the patched RTL against the placed netlist before writing
the script. The decode of a write to word 5 takes six gates on the bridge's access
flops. Each mask bit takes a scan flop, a hold-or-load gate, a clear gate, an
inverter, the gate that ORs the bit into the read data register's D input and the
gate at its link's ``header_pending`` D input, so six cells. The slave's address
check needs one inverter, because the OR4 that takes NOR2(h2, h3) for h[4:2] <= 4
gives h[4:2] <= 5 when that input takes the inverted h3 alone. That is 103 cells.
For buffers we allowed two on each of the 16 mask wires to the unpackers, which run
up to about 180 um, and 30 for setup and hold repair, 62 in all.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Goal (about 20% over)
     - Sign-off run of the ECO
   * - Cells added
     - 103 + 62 = 165
     - at most 200
     - 127 (103 + 24 buffers)
   * - Cells removed, resized, moved
     - 0
     - 0
     - 0
   * - Nets routed again
     - 103 new, about 85 with changed pins, up to 62 of buffers = 250
     - at most 300
     - 294

The 24 buffers are nine from the slew repair of the mask wires (BUFx2), fourteen from
setup repair (six BUFx3 and four inverter pairs) and one hold buffer. Of the 294 nets,
127 are new. The other 167 are existing nets, about 95 whose pins changed (write data,
decode inputs, the rewired D and scan inputs, clock, reset and scan enable leaves, the
nets that took buffers) and about 70 that kept their pins and were laid again by the
router to make room. We had counted about 85 and nothing for the second kind.

What the script does
--------------------

The script reads release 1.1's final database, finds every object by query, and adds
the 103 cells at the centre of their loads: the decode between the bridge's request
and write flops, each mask bit between its write-data flop and its read-data flop, and
each link's gate beside its ``header_pending`` flop. Every new flop goes in front of
the nearest flop of a ``clk_core`` chain (no synchronizer stage, no chain head), takes
the nearest leaf of the ``clk_core`` tree that reaches the port through buffers alone,
and the nearest leaves of the reset and scan enable trees, at most two new loads on
each leaf. The clear gate follows the polarity of its reset leaf (NOR2 with the reset,
or AND2 with the inverted reset). Fillers are taken out, the new cells are legalized
with every existing cell locked, and the fillers go back wherever no new cell sits
(559 were left out). Existing cells and untouched nets are ``dont_touch`` for the
repairs, which run only on the changed paths at the flow's 3 ps margins.

Three faults came up on the way
-------------------------------

**The router redrew every link net.** The first route gave ``nets_rerouted`` 544
against a goal of 300. 289 of the 332 nets that kept their pins but changed wire were
link nets, each wire now reaching 0.144 um further into its pin:

.. code-block:: text

   link_data[0] before: M4 ( 148689 164748 ) ( 148884 * ) ...
   link_data[0] after:  M4 ( 148689 164748 ) ( 149028 * ) ...

A detailed route of release 1.1's database with no change at all redrew the same 289
nets, so the router takes up every net whose pin changed after its wire was laid, and
``dont_touch`` does not stop it (tools/README.rst). The script now parts each pin from
its net while the router runs, for every net that joins a pin to one cell pin, joins
them again after, and stops if any of those wires changed. No link net is routed again.

**A trunk of the scan enable tree broke the slew limit.** The sign-off run of that
version failed ``electrical``:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst scan_en_tree_2_5_buffer/A 0.3313 ns (at most 0.32)

Two new flops had joined ``scan_en_buffered1175``, the net that drives seven buffers
of the tree's second level. New loads now go only on leaves, nets that drive no buffer
or inverter of their tree, and at most two on each. The same rule holds for the reset.

**A cell and a net of one name.** The clear gate ``registers.link_mask_hold[i]`` and
its input net had the same name, which the sign-off netlist reader refuses (the
``crossings`` check stopped with "Cannot add cell"). The net is now
``registers.link_mask_load[i]``, and the script checks every new name against both
cells and nets.

Timing
------

The OR of the mask bit into the read data register's D input lengthened the design's
worst path, from the bridge's address flops through the read multiplexer. The layout
tool read -21.3 ps at SS after the first route. One repair round buffered three of
those paths (14 buffers) and the tool then read +17.4 ps. Sign-off on the final
layout:

.. list-table:: Worst slack (ps), release 1.1 and the ECO, sign-off
   :header-rows: 1

   * - Check
     - Release 1.1
     - ECO
     - Where, on the ECO
   * - Setup, ``func``, SS
     - +27.4
     - +24.6
     - ``registers.access_read_data[7]`` D, from ``bridge.access_address[10]``
   * - Hold, ``func``, FF
     - +8.2
     - +8.5
     - not on a changed path
   * - Setup, ``shift``, SS
     - +61.9
     - +47.5
     - not on a changed path
   * - Hold on changed paths, FF
     -
     - +17.0
     - ``bridge.access_request`` SI, from ``registers.link_mask[13]``
   * - Mask wire to an unpacker, setup at SS (layout tool)
     -
     - +152.8
     - ``links[5].unpacker.header_pending`` D
   * - Link inputs, setup at SS and hold at FF
     - +77.3, +10.4
     - +76.6, +8.7
     - ``link_bc0`` and ``link_data[154]``

Scan
----

Each new flop went in front of the nearest chain flop, and all 16 are nearest to flops
of chain 10. The scan shift simulation of the ECO's netlist (``make scan-check-lm``)
measured the new lengths:

.. code-block:: text

   scan shift of build/mpu_link_mask/6_final.v (14067 scan flops)
      10  clk_core     947        yes           0
   SCAN SHIFT PASS: 16 chains, 14067 flops

Chain 10 grows from 931 to 947 flops and still inverts. The other chains are as in
release 1.1 (doc/integration.rst).

Sign-off
--------

``signoff run signoff/mpu_link_mask.toml`` on this layout passed every check but the
record, which had no row yet for the new configuration:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 550 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       3 of 3 items passed, 133 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL mpu_link_mask (not signed off): 30 passed; failed: record

The equivalence of the ECO's netlist with the patched RTL also passed in the project's
own check (``make equiv-lm``), as did the four-state reset check on the patched RTL and
the netlist, the Vt mix (3.08% SLVT), the flow gate and the floorplan check with the
notch clearance of release 1.1. The whole release run is ``runs/2026-12-21_release12.rst``.

Not done
--------

The changed paths were repaired with buffers only. No existing cell was resized, so
the worst setup path lost 2.8 ps that an upsized gate on it could have won back. The
mask flops all sit on chain 10, which is now the longest chain.
