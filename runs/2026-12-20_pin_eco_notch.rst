Release 1.1 abstract in the notch, routed by both routers
=========================================================

The pin ECO (commit ea85ca1) carries the 289 link pins out to the notch edges, so
that the receiver can abut the block and meet each pin from the notch. Release 1.0's
notch test could not show that. Its stand-in stood 1.08 um off the notch with its
pins spread evenly, only the layout tool routed it, and no pin on the left or bottom
edge was connected. OpenROAD's detailed router stopped on that test top with
DRT-0073 on a link pin in its slot.

The test top is now the bounding box of the L grown by 8.64 um to the left and
below, with the block at the origin. For release 1.1 the stand-in is written from the
final DEF by ``tests/cases/link_receiver.py --gap 0 --facing``. It fills the notch
exactly and has one output pin on the track of each link pin, 0.192 um back from its
own edge. A port of the top faces each of the 906 pins on the left and bottom edges
(781 ``prim_*``, 90 ``ahb_*``, and the clock, reset and scan pins), so 1,195 nets are
routed in all. The layout tool builds the top and writes it as DEF. The layout tool
and OpenROAD each route it in a session of their own, and the layout tool reads
each result back for router markers, nets without wire and opens. Beside a stand-in
that abuts the block, every link pin must also end on the notch edge and face its
stand-in pin on the same layer and track.

The first run, on the ECO's abstract as ``make pin-eco`` built it, failed twice. The
layout tool marked 10 shorts, one per layer (M1 to M3, M6, M7) along each notch edge,
where the stand-in's obstructions touched ours. The stand-in now keeps those layers
0.072 um, the wide-metal spacing, from the shared edges. OpenROAD found no access
point on ``prim_crossing[10]``, a pin on the left edge, whose opening kept only the
layer's spacing (0.024 um) behind its inner end. That is inside the M4 end-of-line
keep-out, which reaches 0.048 um ahead. We tried the opening around a pin on the edge
as below. Both routers ran on each trial, except where marked.

.. code-block:: text

   [ERROR DRT-0073] No access point for u_mpu/prim_crossing[10] (mpu).
   violation type: Lef58EolKeepOut
           srcs: inst:u_mpu net:link_data[99]
           bbox = (148.6800, 102.4320) - (148.7040, 102.4320) on Layer M4
   layout: VSS on M5 at (220.128 86.867) (220.248 87.053) lies in an opening

.. list-table:: Opening around a pin on the edge (um beside, um behind its inner end)
   :header-rows: 1

   * - Trial
     - Layout tool
     - OpenROAD
     - Block shapes in openings
   * - 0.024, 0.024 (as built by ``make pin-eco``)
     - 0 violations
     - DRT-0073 on ``prim_crossing[10]``
     - 0
   * - None (obstruction on the pin's edges)
     - 0 violations
     - DRT-0073 on ``prim_crossing[0]``
     - not run
   * - 0.024, none
     - not run
     - DRT-0073 on ``prim_crossing[10]``
     - 0
   * - 0.048 beside on every edge
     - 0 violations
     - 0 violations
     - 106
   * - 0.025 beside on every edge
     - not run
     - not run
     - 106
   * - 0.048 behind on every edge
     - 0 violations
     - 0 violations
     - 6 (three VSS straps on M5)
   * - 0.072 behind on every edge
     - 0 violations
     - 0 violations
     - not run
   * - 0.048 behind on the left and bottom edges only
     - 0 violations
     - 62 Lef58EolKeepOut on M4 link pins after 10 passes
     - 0
   * - 0.048 behind on M4 only (kept)
     - 0 violations
     - 0 violations
     - 0

The M5 straps end 0.072 um below three link pins of the horizontal notch edge, so an
opening 0.048 um deep behind those pins comes within their wide-metal spacing. The
release 1.1 views rule therefore passes ``--end-spacing M4=0.048`` to
``flow/abstract_lef.py``, and M5 keeps the layer's spacing. Release 1.0's abstract is
rebuilt unchanged, byte for byte against the one handed off. The first trial with
0.048 um on the outer edges only ran for 30 minutes before we stopped it, so
OpenROAD's route in the test is capped at 10 passes.

.. code-block:: text

   notch: stand-in at (149.040 87.480) (223.560 174.960), notch from (149.040 87.480)
   notch: stand-in abuts both inner edges, 0 of 289 link pins short of the edge, 0 not facing their stand-in pin
   notch: 0 overlaps of stand-in shapes with the block's shapes
   PASS abstract in the notch: mpu.lef beside link_receiver.lef
   route: 1195 nets, 0 without wire, routed by layout in 0.4 s
   wiring: layout left 0 router violations, 0 of 1195 nets without wire, 0 wiring faults
   PASS notch routing by layout: mpu.lef beside link_receiver.lef
   route: 1195 nets, 0 without wire, routed by openroad in 47.0 s
   wiring: openroad left 0 router violations, 0 of 1195 nets without wire, 0 wiring faults
   PASS notch routing by openroad: mpu.lef beside link_receiver.lef

.. list-table:: The notch test before and after, on cores 8 to 11 with 4 threads
   :header-rows: 1

   * - Figure
     - Release 1.0 (``make lef-check``)
     - Release 1.1 (``make lef-check-eco``)
   * - Stand-in
     - 1.08 um off both edges, pins spread evenly
     - fills the notch, pins facing ours
   * - Link pins short of the notch edge
     - 289 by 0.144 um (not counted off the notch)
     - 0
   * - Nets routed
     - 1,195
     - 1,195
   * - Layout tool: violations, nets without wire, opens
     - 0, 0, 0
     - 0, 0, 0
   * - OpenROAD: violations, nets without wire, opens
     - DRT-0073 on ``link_data[104]``
     - 0, 0, 0
   * - Route time, layout tool / OpenROAD
     - 0.4 s / stopped at pin access
     - 0.4 s / 47.0 s (39.6 s in an earlier run)
   * - M4 obstruction (um2)
     - 32,579.1
     - 32,577.5
   * - Whole make call, with the abstract rebuilt
     - 9.1 s
     - 58.3 s

The commands were, after ``make pin-eco``:

.. code-block:: text

   make LAYOUT_CPUS=8-11 LAYOUT_THREADS=4 lef-check
   make LAYOUT_CPUS=8-11 LAYOUT_THREADS=4 lef-check-eco
   make LAYOUT_CPUS=8-11 LAYOUT_THREADS=4 NOTCH_ROUTERS="layout openroad" lef-notch
   make LAYOUT_CPUS=8-11 LAYOUT_THREADS=4 lef-check-bad

The third is release 1.0 with OpenROAD, which is not part of its ``lef-check``.
``make lef-check-bad`` still rejects its four faulty copies of release 1.0, and two
of release 1.1, each beside the stand-in that fills the notch: ``link_bc0`` moved up
by one track, and ``link_data[128]`` pulled back 0.144 um from the notch edge. It
took 92.9 s. The layout tool still routes the moved pin, and both routers the
pulled-back one, with no violation, so the test top's own rules are what reject them.

.. code-block:: text

   === moved_pin_eco
   FAIL abstract pins: moved_pin.lef against 6_final.def
   notch: link_bc0 does not face its stand-in pin (M4, 0.048 um across)
   FAIL abstract in the notch: moved_pin.lef beside link_receiver.lef
   PASS notch routing by layout: moved_pin.lef beside link_receiver.lef
   === pulled_back
   FAIL abstract pins: pulled_back.lef against 6_final.def
   PASS abstract against the layout: pulled_back.lef
   notch: link_data[128] ends 0.144 um short of the notch edge
   FAIL abstract in the notch: pulled_back.lef beside link_receiver.lef
   PASS notch routing by layout: pulled_back.lef beside link_receiver.lef
   PASS notch routing by openroad: pulled_back.lef beside link_receiver.lef
   PASS lef-check rejects every faulty case

Not checked
-----------

- The M5 pins keep 0.024 um behind their inner end. OpenROAD routed them cleanly
  from the notch, but M5 has the same end-of-line keep-out as M4, so a router that
  reaches them otherwise may mark them.
- The real receiver's abstract was not tried. The stand-in's pins stand 0.192 um
  back from its edge. A receiver whose pins lie on the edge would touch ours and
  leave nothing to route.
- The placement check is still reported and not counted (DPL-0033), and it runs in
  the layout tool only.
- ``make pin-eco`` ran whole once, before the model derates of commit 71d8107
  were merged in (162 s). It wrote the same abstract as ``make lef-check-eco``,
  and its GDS passed the layer and outline checks. The layout is unchanged, and
  sign-off was not run again.
