Seven-metal technology
======================

The product drops M8 and M9 to save masks, so mpu is built on a seven-metal
version of ASAP7. We do not keep a copy of the kit. ``flow/platform.tcl``
derives the seven-metal setup from the installed ASAP7 platform each time the
flow is built, into a folder outside the repository:

.. code-block:: sh

   tclsh flow/platform.tcl build/platform/asap7_7m

``make platform`` runs the same command. The script empties the folder and
writes it again, so a second run gives the same files. It refuses a folder
that holds files it did not write, and it stops when it finds nothing to
remove, since that means the kit has changed under it. It prints what it
removed from each file.

What is derived
---------------

The script takes the layer order from the technology LEF and removes every
layer above M7. Besides M8, M9, V7 and V8 that includes V9 and the bump layer
Pad: V9 only joins M9 to Pad, and a Pad layer left in place would be an eighth
routing layer.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Change
   * - ``asap7_tech_7m.lef``
     - The layers V7, M8, V8, M9, V9 and Pad, the vias VIA78, VIA89 and
       VIA9Pad and the via rules M8_M7, M9_M8 and Pad_M9 are removed. Every
       other rule is the kit's.
   * - ``make_tracks.tcl``
     - The tracks of M8, M9 and Pad are removed.
   * - ``setRC.tcl``
     - The via resistances of V7 and V8 are removed. The kit sets no layer RC
       for M8 and M9, and the wire RC of signal and clock nets is kept.
   * - ``rcx_patterns.rules``
     - The layer count goes from 10 to 7. The tables of M8, M9 and Pad, and
       the tables of M1 to M7 that name a metal above M7, are removed (187 in
       all).
   * - ``KLayout/asap7.lyt``
     - The GDS layer map loses M8, M9, V7, V8 and V9 with their pin and label
       purposes, and the connectivity loses the three chains above M7. The
       technology points at the derived LEF.
   * - ``KLayout/asap7.lyp``
     - The display entries of GDS layers 75, 80, 85, 90 and 95 are removed.
   * - ``files.tcl``
     - Paths of the files the flow uses in place: the cell LEF, GDS and
       Liberty of each threshold voltage and corner, the two SRAM LEFs and the
       kit's KLayout DRC deck.

The kit's DRC deck, the cells and the SRAM abstracts are used unchanged.

Extraction rules
~~~~~~~~~~~~~~~~

OpenRCX reads the rules file by position. With a layer count of N, metal m has
its RESOVER and OVER tables, an UNDER and a DIAGUNDER table for each metal from
m + 1 to N when m < N, and an OVERUNDER table for each pair of a metal below
and a metal above when 1 < m < N. The cut file keeps exactly these tables for
N = 7, so M7 becomes the top metal with nothing above it.

The cut is needed. When the setup was written (commit 3df3fff) we routed a small
test design on the seven-metal setup twice, once on M1 to M5 and once with its pins
on M6 and M7 so that those layers carry wire, and extracted every net three ways.
The reference is the kit's nine-metal LEF with the kit's rules. The test design and
this trial are not kept in the project, and ``runs/`` has no record of it.

.. list-table::
   :header-rows: 1

   * - Technology and rules
     - Nets that differ from the reference, M1 to M5 routing
     - Nets that differ, M1 to M7 routing
     - Total capacitance against the reference
   * - seven-metal LEF, cut rules
     - 0 of 204
     - 1 of 204, by less than 0.01%
     - equal
   * - seven-metal LEF, kit's rules
     - 116 of 204
     - 138 of 204, one net by 9.6%
     - 0.6% and 0.9% low

So the derived setup extracts wires on M1 to M7 as the kit does, while the
kit's rules read against a seven-layer LEF do not.

The gap is larger on the full layout. OpenROAD's extraction of the signed-off
layout finds 111.3 pF of wire capacitance with the kit's rules and 119.5 pF with
the cut rules (``runs/2026-12-20_views_timing.rst``). Sign-off took the kit's rules
by default until then. It now reads the cut rules at every corner (``[[corner]]``
with ``rcx`` in ``signoff/mpu.toml``), and the hand-off SPEF is that same
extraction. The layout tool's own extraction with the cut rules reads 129.8 pF,
so the flow's timing stays on the pessimistic side of sign-off's.

Checks
------

Both the layout tool and OpenROAD read the derived LEF with the cells and the
two SRAM abstracts (fakeram7_128x64 and fakeram7_256x32). Both find seven
routing layers, M1 to M7, six vias and eight via rules, and the SRAMs as
blocks of 16.72 x 21.6 um and 8.36 x 42 um. A DEF streamed through the
derived KLayout technology keeps its vias on V1 to V6. On the installed kit,
``make platform`` removes 187 extraction tables, and a run into a scratch folder
writes the same files as the build's, apart from the folder's own path.

In the whole sign-off run of ``runs/2026-12-20_signoff_pass.rst`` the routing check
finds no net above M7, signal or supply, and the extraction of that run annotates
every loaded net at SS, TT and FF.

``checks/gds_layers.py`` holds the final GDS to the seven-metal stack. It
takes the GDS numbers of the metals above M7 and their vias from the kit's own
layer map at run time, and fails when any shape of any datatype lies on one of
those layers, when the file cannot be read, or when it has no top cell of the
given name. ``make gds-check`` runs it together with the outline check
(Integration notes, section Views). On the final GDS it prints:

.. code-block:: text

   gds_layers: PASS build/mpu/6_final.gds has no shape on M8, M9, V7, V8, V9
   (GDS layers 75, 80, 85, 90, 95), top cell mpu

``make gds-case`` puts a 1 um box on M8 into a copy of the final GDS, among
other faults, and the check then exits with 1:

.. code-block:: text

   gds_layers: FAIL build/mpu/gds_case/m8.gds has shapes above M7: 1 on 80/0
   (M8 80/0, M8.LABEL 80/2, M8.PIN 80/251) in mpu, first at 50.5,50.5 um
