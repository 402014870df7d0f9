# Mansehra-MPU

The mpu block is the muon trigger primitive unpacker and ghost-cancel sorter of one
30-degree endcap sector. It takes sixteen chamber links, checks and unpacks their
frames, aligns the segments by bunch crossing in one SRAM per link, converts them to
global phi and eta per station, keeps the best four candidates of each station,
cancels ghosts among all 120 candidate pairs with the pair logic of the Global Muon
Trigger, and sends out sixteen rank-sorted primitives per crossing. It runs at
1.403 GHz, 35 cycles per 40.08 MHz crossing, on ASAP7 with a seven-metal stack
(M8, M9 and their vias removed), as one flat level on an L-shaped outline.

![Routed layout](doc/layout.png)

## Targets and results

STATUS_TABLE

## Status

STATUS_TEXT

## Building

The flow needs the installed ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, KLayout, Verilator, Python 3 and the sign-off command `signoff`, which is
the project's sign-off: only its `SIGNOFF PASS` counts as signed off. The synthesis,
layout, simulation and equivalence tools, their versions and the step each one runs
are listed in [tools/README.rst](tools/README.rst).

| Command | Result |
|---|---|
| `make ci` | the landing checks: model tests, the bench with mutants, the flow through detailed routing, early sign-off, floorplan and scan targets, equivalence |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | one stage each, into `build/mpu/` |
| `make gds`, `make views` | the merged GDS and the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC per mode) |
| `make signoff` | the whole flow from a clean checkout and the full sign-off run with the project's own checks |
| `make model` | the Murphi models of the alignment buffer (outside CI) |

The test command is `make ci`. `build/` may be a link to a cache folder; everything
in it is rebuilt from the committed files.

## Documents

- [doc/plan.rst](doc/plan.rst): units, schedule and pipeline
- [doc/interface.rst](doc/interface.rst): ports, frame, registers and resets, the specification to verify against
- [doc/floorplan.rst](doc/floorplan.rst), [doc/clocking.rst](doc/clocking.rst), [doc/power.rst](doc/power.rst), [doc/technology.rst](doc/technology.rst)
- [doc/integration.rst](doc/integration.rst): what the chip around the block must provide
- [doc/verification.rst](doc/verification.rst), [doc/alignment_models.rst](doc/alignment_models.rst)
- [doc/design_review.rst](doc/design_review.rst): review findings and what covers each
- [runs/README.rst](runs/README.rst): the table of runs and their records
