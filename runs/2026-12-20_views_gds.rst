GDS view: the notch, the top metals and the SRAM cells
======================================================

The GDS is the hand-off view that chip integration merges with the link receiver
in the notch, so we now hold it to the outline as well as to the seven-metal
stack. ``checks/gds_outline.py`` flattens the design under the top cell and fails
on any shape or label, on any layer and datatype, that lies inside the notch or
beyond the die. A shape that only touches the notch's edge passes, because the
link pins sit on it. It also lists the empty cells and fails on any that is not
an SRAM. ``make gds-check`` runs it after ``checks/gds_layers.py``, and the GDS
rule runs both on every GDS it writes. Both checks fail on a file they cannot
read and on a file without the top cell ``mpu``. The layout is the one of commit
8dae788, unchanged.

Shapes in the notch
-------------------

The GDS that passed sign-off failed the new check:

.. code-block:: text

   gds_outline: FAIL 6_final.gds: 1 shape on 235/0 in the notch covering 6519.0096 um2,
       within (149.04,87.48;223.56,174.96) um
   gds_outline: FAIL 6_final.gds: 1 shape on 26/0 in the notch covering 6519.0096 um2,
       within (149.04,87.48;223.56,174.96) um

The first is the die area. The DEF gives the die as its bounding box, and the
reader draws it on DIEAREA (235/0). The second is the notch's placement
blockage. The layer map has no layer for it, so KLayout gave it a spare number,
and it was written on 26/0. The kit's DRC deck reads neither layer, and the LVS
trace follows only metal and vias, which is why sign-off passed. ``flow/gds.py``
now cuts the notch out of the die area, which leaves an L-shaped polygon on
235/0, and writes no placement blockage. Compared with the signed-off file, the
new GDS has the same 192 cells and 1,486,109 instances in the top cell, and the
same shapes on every other layer.

SRAM abstracts
--------------

The kit has no layout for fakeram7_128x64 and fakeram7_256x32, only LEF
abstracts, so their cells were empty. We tried drawing the abstracts into those
cells instead, with KLayout's LEF reader. The reader leaves a macro whose LEF
names a FOREIGN cell empty, so it has to be told to draw every macro from its
LEF.
Each SRAM cell then holds its pins on M4.PIN (40/251), their labels on 40/2, its
outline on 235/0 and the full-size obstructions of M1 to M4 on the kit's
blockage datatype (19/4, 20/4, 30/4, 40/4). We kept the obstructions off drawn
metal, since each one covers the whole macro and would short every pin.

On that GDS ``signoff run signoff/mpu.toml --only drc,lvs`` passed LVS and
failed DRC:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 282 s
           note: traced to their pins, and not checked inside: fakeram7_128x64, fakeram7_256x32
   FAIL  drc          3 of 5 items passed, 1366 s
           fail rule/M4.S.2: 196 of 'Min. horizontal spacing between M4 : 40nm' at (125.65, 66.49)
                in mpu, (125.62, 66.49) in mpu, (125.65, 67.60) in mpu and 193 more; stock blocks have none
           fail rule/M4.W.5: 112 of 'Min. horizontal width of M4 : 44nm' at (159.02, 84.83)
                in mpu, (159.04, 84.83) in mpu, (159.04, 86.41) in mpu and 109 more; stock blocks have none
           note: the deck ran on 83 of the die's 414 windows; --seed draws others

Every one of the 308 markers lies inside an SRAM cell, within 48 nm of its left
or right edge, in 9 of the 20 SRAMs. The cause is in the kit's LEF. A signal pin
is a 24 x 24 nm square at the macro's edge (``rd_out[0]`` is ``RECT 0.000 0.048
0.024 0.072``), and the M4 power pins start 24 nm further in (``RECT 0.048 0.384
16.672 0.480``). Sign-off's DRC windows carry these pin shapes as M4 metal, so
the pins break the 44 nm horizontal width and the gap to the power pins breaks
the 40 nm horizontal spacing. With the cells empty, sign-off takes the SRAMs as
black boxes from the same LEF and finds nothing. The abstracts add nothing for
LVS either, which traces to the LEF pins in both cases.

We therefore keep the SRAM cells empty, and ``flow/gds.py`` says why. The chip's
own SRAM layout can then replace them by cell name. ``--sram-view abstract``
still builds the trial file.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed-off GDS
     - Trial with SRAM abstracts
     - New GDS
   * - Shapes in the notch
     - 2 (235/0, 26/0)
     - 0
     - 0
   * - Shapes on M8, M9, V7, V8, V9
     - 0
     - 0
     - 0
   * - Layers with shapes
     - 39
     - 42
     - 38
   * - Cells, and the empty ones
     - 192, both SRAMs
     - 192, none
     - 192, both SRAMs (16 and 4 placed)
   * - Sign-off LVS
     - pass, 637 s
     - pass, 282 s
     - not run
   * - Sign-off DRC, judged markers
     - 0, 1201 s
     - 308 (196 M4.S.2, 112 M4.W.5), 1366 s
     - not run
   * - Sign-off DRC, markers in stock rules
     - 128,227
     - 128,577
     - not run

The trial has 350 more markers in stock rules, and 350 of its markers under
M4.S.3 and M4.S.4 lie inside SRAM cells. The layer list of the new GDS is 1/0,
1/251, 2/0, 3/251, 7/0, 10/0, 11/0, 12/0, 13/0, 16/0, 17/0, 18/0, 19/0, 19/251,
20/0, 20/251, 21/0, 25/0, 30/0, 35/0, 40/0, 40/2, 40/251, 45/0, 50/0, 50/2,
50/251, 55/0, 60/0, 65/0, 70/0, 70/2, 70/251, 88/0, 97/0, 98/0, 100/0 and 235/0.

Writing the GDS takes 19 s and 0.74 GB, and ``make gds`` with both checks 33 s.
The checks take 5.5 s (layers) and 8.8 s (outline and cells) on one core.

Damaged copies
--------------

``make gds-case`` checks the new GDS, makes six copies of it with
``tests/cases/gds_damage.py`` and requires each to fail with its own message. It
takes 157 s. The notch copy, with a 1 um box on M2 and a filler cell in the
notch, fails on 15 layers, one line each (two of them shown):

.. code-block:: text

   gds_outline: FAIL notch.gds: 2 shapes on 19/0 in the notch covering 0.0039 um2, within (200,149.991;200.108,150.279) um
   gds_outline: FAIL notch.gds: 1 shape on 20/0 in the notch covering 1.0000 um2, within (185,130;186,131) um
   gds_layers: FAIL m8.gds has shapes above M7: 1 on 80/0 (M8 80/0, M8.LABEL 80/2, M8.PIN 80/251) in mpu, first at 50.5,50.5 um
   gds_outline: FAIL outside.gds: top cell stray is outside the design's tree
   gds_outline: FAIL outside.gds: 1 shape on 19/0 outside the die, within (-2,10;-1,11) um
   gds_outline: FAIL empty_cell.gds: cell FILLER_ASAP7_75t_L (356464 placed) is empty and is not an SRAM
   gds_layers: FAIL no_top.gds has no cell mpu
   gds_outline: FAIL no_top.gds has no cell mpu
   gds_layers: FAIL unreadable.gds cannot be read: Unexpected end-of-file (position=65536, record number=5108, ...)
   gds_outline: FAIL unreadable.gds cannot be read: Unexpected end-of-file (position=65536, record number=5108, ...)

Not checked
-----------

Sign-off DRC and LVS were not run on the new GDS. It differs from the signed-off
file only on 235/0 and 26/0, which the kit's DRC deck does not read. The trial carried the same
change at the top level and passed LVS and the ``gds/wires`` and ``gds/cells``
items, and none of its DRC markers lay outside an SRAM cell. The trial's DRC ran
on a sample of 83 of the die's 414 windows, so a whole-die run would find more
of the same markers. Obstructions drawn as metal were not tried.

Commands
--------

The trial GDS was written in place of the final one, because sign-off reads
``files.gds`` of ``signoff/mpu.toml``, and ``make gds`` wrote the final one back
afterwards.

.. code-block:: sh

   $PYTHON_EXE flow/gds.py --platform build/platform/asap7_7m --def build/mpu/6_final.def \
       --top mpu --sram fakeram7_128x64 --sram fakeram7_256x32 --sram-view abstract \
       --out build/mpu/6_final.gds
   taskset -c 8-11 signoff run signoff/mpu.toml --only drc,lvs -j 4 --out build/so_gds
   make gds
   make gds-check
   make gds-case
