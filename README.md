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

Release 2.2 is commit 376c6b8. It is release 2.1 with the configuration registers
kept through a core reset and set by a synchronized fabric reset, and with a
revision code in `INFO`, wired from spare cells on release 2.1's database so that
only the metal and via masks change. Every figure below comes from its release run
([runs/2026-12-21_release22.rst](runs/2026-12-21_release22.rst)): `make signoff`
from a clean checkout with an empty `build/`, which rebuilt releases 1.0 to 2.1 byte
for byte and built and checked release 2.2, then `signoff run
signoff/mpu_config_keep.toml --release`. The sign-off run is SIGNOFF OPEN, not
PASS, on one item, and `--release` fails on it (Status below). Paths through the SRAMs, the power and the drop
rest on the SRAMs' typical-only views and the specification's estimated SRAM
powers, so those figures are estimates.

| Target (specification) | Limit | Measured |
|---|---|---|
| Core clock, SS 0.63 V 100 C, `func` | 712.7 ps, setup WNS >= 0 | +57.8 ps |
| Hold at SS and FF, both modes | >= 0 with 8 ps uncertainty | +5.6 ps at FF, +23.4 ps at SS |
| Fabric clock / scan shift | 4 ns / 10 ns | met (shift setup +98.1 ps at SS) |
| Port registers around the mean clock arrival | 30 ps (sign-off applies 35.6 ps) | 23.3 ps |
| Crossing throughput (bench) | 35 cycles | 35, also with links masked |
| Segments per crossing at full load (bench) | 128 | 128 |
| Cancel-and-sort latency (bench) | 13 cycles | 12, also with links masked |
| Power at the workload | at most 130 mW (release 2.0's goal) | 96.6 mW, from 155.9 mW in release 1.2 |
| Placed cells (without fillers, taps, spares and SRAMs) | about 80,000; at most 82,000 (release 2.0's goal) | 81,458 cells and 20 SRAMs (`checks/cell_count.py`), as in release 2.1 |
| Spare cells that the ECO took | from the 195 of release 2.0 | 11 (2 SDFHx1, 3 BUFx2, 2 INVx2, NAND2x1, NOR2x1, AOI21x1, AO22x1); 171 left in 13 clusters |
| Hold repair cells | at most 1,500 (release 2.0's goal) | 1,498 |
| Utilization of the L | 56% | 55.2% (synthesized netlist and SRAMs); the final layout fills 61.45% without spares and 61.53% with them |
| Outline, notch, ports, pins | release 1.2's | unchanged (frozen check: 0 changes of ports, pin order, pins, outline; abstract the same file as releases 1.2 to 2.1) |
| Metal-only change | no cell added, removed, resized or moved | 0 of each against release 2.1 (frozen `base_layers`); 39 nets routed again; masks M2 to M7 and V1 to V6 remade, every other layer the same (`make mask-compare-ck`) |
| SLVT share of instances | at most 25% | 4.27% (`checks/vt_mix.py`; 1.19% in release 2.0) |
| Static IR drop per rail | 3% | VDD 1.30% (9.1 mV), VSS 1.45% (10.2 mV) at 96.6 mW |
| Shapes on M8, M9, V7, V8, or in the notch | none | none (GDS checks of `make lp21`) |
| Router markers, DRC, LVS | none beyond a stock block's | 0; DRC and LVS pass |
| Line and branch coverage | 90% | 100% and 100% (release 2.2's bench) |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 |
| Hand-off views against sign-off | stated tolerance | netlist with SPEF and SDC within 1.22 ps (3 ps allowed); Liberty models within 1.38 ps of sign-off (5 ps allowed) and 0.57 ps of the flat netlist (2 ps allowed), both clocks, each port within its own clock (the crossing of `ahb_hresetn` into `clk_core` is timed flat only) |
| Clock pin load | release 1.2's 3.55 fF | `clk_core` 2.46 fF, `ahb_hclk` 2.43 fF at SS (13.5 and 6.1 fF in release 2.0) |

## Status

**Open on one sign-off item.** The release run gives SIGNOFF OPEN for the whole
`signoff run` on release 2.2 (`signoff/mpu_config_keep.toml`, 29 checks passed):
every check passes but the limit on `set_max_delay`, and `--release`, which counts
no pending row, fails on that item alone (record 20 of 20). The new crossing of `ahb_hresetn` into `clk_core`
is bounded at one core period after the port's 1.6 ns fabric input delay (2.3127 ns,
2.7127 ns in shift), since the timer counts that delay into the bound, and the limit
allows one period (0.7127 ns). The path meets its bound with 537 ps to spare. A false
path leaves the crossing unbounded, and taking the port out of the fabric's input
delays would drop its budget and hold check, so the row stands in `signoff/pending`.
In the release run the project's own equivalence run of release 2.2
(`make equiv-ck`) ended with no answer, because the two flops of the new synchronizer
keep the names of the spare cells they were built from. It now proves the same
netlist equal to the patched RTL in about 20 s, with a map of those two registers
onto their cells (`eco/config_keep/registers.tsv`,
[runs/2026-12-22_landing_checks.rst](runs/2026-12-22_landing_checks.rst)). Every other step
of `make signoff` passes: releases 1.0 to 2.1 rebuilt byte for byte as inputs
(`runs/release_inputs.sha256`), the mask comparison and its bad case, the abstract
with the notch test, views and gate timing, floorplan, flow gate, scan shift through
every chain, reset on the patched RTL and the final netlist, Vt mix, cell counts and
the clock roots. The sign-off runs of earlier releases stay available as `make
signoff-1.0` to `make signoff-2.1`; release 2.0's views timing miss stays listed.

The landing checks (`make ci`) build and check the release that ships: release
2.2's bench with coverage, the flow of `rtl/` through detailed routing, and release
2.2's ECO on its database. The layout of release 1.0 and the ECOs of releases 1.1
and 1.2 (`eco/pin_eco.tcl`, `eco/link_mask.tcl`) are no longer landing checks,
since release 2.2 does not build on them. `make signoff` still rebuilds them for
the checksums of `runs/release_inputs.sha256` and for release 1.2's abstract, which
release 2.2's must match. They last ran in full at commit 0ab5268, in `make
signoff` from a clean checkout
([runs/2026-12-22_landing_checks.rst](runs/2026-12-22_landing_checks.rst)).

The sources are laid out by release. `rtl/` and `design.json` hold the RTL of
releases 2.0 and 2.1 as plain files, and `eco/config_keep` patches it, with release
1.2's bench and model, into release 2.2's copy under `build/mpu_config_keep/source`
(`make config-keep-source`). `releases/1.0/` holds release 1.0's
RTL and design file, from which releases 1.0, 1.1 and 1.2 are rebuilt. `tb/` and
`model/` are release 1.0's bench and model; `eco/link_mask` patches them, with
release 1.0's RTL, into release 1.2's copy under `build/mpu_link_mask/source` (`make
link-mask-source`), whose bench and model releases 2.0 and 2.1 use unchanged. The
flow scripts serve every release: `flow/settings_lp.tcl` turns on release 2.0's
measures, `flow/settings_lp21.tcl` adds release 2.1's root buffers on top, and
`tools/synth_lp.tcl` is the synthesis of both.

Closed:
- RTL of every unit at full size, with the reference model, the bench (12 runs in
  release 2.2, with the mask's and the configuration's) and the Murphi models of the
  alignment buffer. Coverage, mutants, planted faults, gate-level simulation, sign-off
  equivalence and the RTL check pass on release 2.2's RTL, and the project's own
  equivalence run proves release 2.2's final netlist equal to it.
- Release 2.2's change on the metal layers alone: no cell added, removed, resized or
  moved, and every mask below M2 and V1 the same as release 2.1's.
- Layout from synthesis to GDS on M1 to M7 with no router marker. Setup and hold are
  met at SS, TT and FF in `func` and `shift`, DRC and LVS pass, and there is no
  shape above M7.
- Power 96.6 mW at the workload against the goal of 130 mW, 81,458 placed cells
  against 82,000, and 1,498 hold repair cells against 1,500.
- Static IR drop within 3% on both rails, with release 1.2's bump map.
- Hand-off views, with the notch test by two routers, and Liberty models that fit
  the flat netlist within 0.6 ps.

Open:
- SRAM timing and power rest on typical-only views and the specification's estimated
  macro powers.
- 13 of 44,308 compare points of the RTL check (the event counters) rest on random
  cycles rather than a proof.
- The bound of `ahb_hresetn` into `clk_core` over the one-period limit (Status).
- Synthesis gates 6 of the 21 register groups that the power plan found worth a gate;
  the others have a synchronous clear or 4-bit enables, or the hold cost was too
  high (doc/power.rst). The power target is met without them.
- Hold repair cells stand 2 under their goal of 1,500. The count moves by about 7%
  when the clock latencies move, even with the placement fixed.

## Release 2.2

Commit 376c6b8. Verdict: SIGNOFF OPEN on one item, the bound of `ahb_hresetn` into
`clk_core`, and `--release` fails on it (Status); `make signoff` 21 of 22 steps, in
133.9 min, with `equiv-ck` failed and listed
([runs/2026-12-21_release22.rst](runs/2026-12-21_release22.rst)).

What changed, and why:
- Configuration through a core reset. Since release 1.2 a core reset cleared
  `DEPTH`, `WINDOW`, `WEIGHT` and `LINK_MASK`, so after every core reset software
  had to write them again before `link_bc0` locked the timer, or a masked, noisy link
  flooded the alignment buffers and error counters. Now a core reset keeps them, and
  the fabric reset sets them through a two-flop synchronizer of its own on
  `clk_core` with a `scan_mode` bypass (doc/interface.rst, "Resets"). The chip must
  keep the new power-up order: both resets held until both clocks run, the fabric
  reset released no later than the core reset (doc/integration.rst, "Release 2.2").
- Revision code. `INFO` bits 23:16 read 1, 0 in releases 1.0 to 2.1.
- Metal only. The change is wired from eleven of release 2.0's spare cells and 43
  moved reset pins on release 2.1's final database (`eco/config_keep.tcl`). No cell
  moved, and only the masks of M2 to M7 and V1 to V6 are made again.

| Figure | Release 2.1 | Release 2.2 |
|---|---|---|
| Setup SS, hold FF (ps) | +57.8, +5.6 | +57.8, +5.6 |
| Worst changed path at SS setup, FF hold (ps, flow's timing) | | +45.0, +18.2 |
| Power at the workload | 96.63 mW | 96.63 mW |
| Static drop VDD, VSS | 1.30%, 1.45% | 1.30%, 1.45% |
| Placed cells, hold repair cells | 81,458, 1,498 | 81,458, 1,498, and 11 spares taken |
| Scan flops in the chains | 14,067 | 14,069 |
| Clock latency `clk_core`, `ahb_hclk` at SS (ps) | 280.7, 98.9 | 280.7, 98.9 |

Known limitations:
- The bound of `ahb_hresetn` into `clk_core` is over the one-period limit (Status).
- That the four registers hold their reset values until R+1 cannot be tested from
  the ports, and a fabric reset while `clk_core` is stopped is not simulated
  (doc/verification.rst, "Release 2.2").
- The project's own equivalence run of release 2.2 gave no answer in the release
  run. Since commit acc06e2 it proves the same netlist (Status).
- The Liberty models cannot carry the bound of `ahb_hresetn` into `clk_core`: their
  setup arc reads +822 ps at SS against +442 ps flat, and they lack the scan bypass in
  `shift`. The views timing check compares each port within its own clock, and the
  chip must apply the bound itself (doc/integration.rst, "Release 2.2").
- The release 1.2 limitation on the mask is closed for release 2.2: a core reset keeps
  the mask. A fabric reset now clears it, so software writes it again after one.

## Release 2.1

Commit cbabe5f, tagged `v2.1` where tags are kept. Verdict: SIGNOFF PASS, whole run
and `--release`; `make signoff` 18 of 18 steps
([runs/2026-12-21_release21.rst](runs/2026-12-21_release21.rst)).

What changed, and why:
- Clock roots. In release 2.0 the tree builder put the `clk_core` root 83 um of wire
  from its pin, because the top of its tree fell there and it buffers only a longer
  wire. The chip's driver then drove that wire, the pin loaded it with 13.5 fF, and
  the Liberty models, which lump the wire into the pin capacitance, missed their
  2 ps fit to the flat netlist by up to 3.5 ps. The clock tree stage now puts a
  BUFx24 beside each clock pin whose root lies over 10 um of wire away, for
  `clk_core` and `ahb_hclk` alike, and the tree and final stages check it
  (doc/clocking.rst, "Release 2.1").
- Nothing else. The RTL, synthesis, floorplan and placement are release 2.0's, and
  `make place-same-lp21` shows the placed DEF before the trees to be the same file.
  The hold margin stays at 4 ps.

| Figure | Release 2.0 | Release 2.1 |
|---|---|---|
| `clk_core` pin load at SS, wire to the first buffer | 13.5 fF, 83.4 um | 2.46 fF, 1.9 um |
| `ahb_hclk` pin load at SS, wire to the first buffer | 6.1 fF, 31.0 um | 2.43 fF, 1.5 um |
| Mean latency `clk_core`, SS (ps) | 272.6 | 280.7 |
| Mean latency `ahb_hclk`, SS (ps) | 81.6 | 98.9 |
| Models against the flat netlist, worst | 3.52 ps | 0.57 ps |
| Setup SS, hold FF (ps) | +36.5, +4.4 | +57.8, +5.6 |
| Hold repair cells | 1,404 | 1,498 |
| Power at the workload | 96.48 mW | 96.63 mW |

Known limitations:
- The chip must balance its clock trees again: `clk_core` is 8 to 10 ps and
  `ahb_hclk` 12 to 17 ps later than in release 2.0 (doc/integration.rst).
- The `clk_core` port registers now lie within 23.3 ps of the mean at SS (18.3 ps
  in release 2.0, 35.6 ps allowed).
- Hold repair cells are 1,498 against the goal of 1,500.
- The limitations of release 2.0 below still hold, but for its views timing.

## Release 2.0

Commit 26a24f2, tagged `v2.0` where tags are kept. Verdict: SIGNOFF PASS, whole run and `--release`; `make signoff` of its release run (now `make signoff-2.0`) 15 of 16 steps, with the views timing failed
([runs/2026-12-21_release20.rst](runs/2026-12-21_release20.rst)).

What changed, and why:
- Power. In release 1.2 the SRAM clock pins took 75.6 of the 155.9 mW at the
  workload, although the alignment SRAMs are enabled on 27% of the cycles and the
  LUTs on 17%. Each SRAM now has a clock gate of its own in the RTL
  (`rtl/sram_128x64.sv`, `rtl/sram_256x32.sv`), opened by its chip enable and, in
  test, by `scan_en`. Synthesis adds 69 more gates on the register groups that the
  power plan shows loading on few cycles (doc/power.rst, "Power recovery").
- Hold cells. The scan chains are cut again after the clock tree, by clock leaf
  and then by place, so that a chain hop seldom crosses leaves, and hold repair
  runs with a 4 ps margin instead of 10 ps (doc/clocking.rst).
- Spare cells. 13 clusters of 15 tied-off cells each (156 logic cells and 26 scan
  flops in all) on a 35.1 um grid, named `spare_r*_c*`, so that a later change can
  be made on the metal layers (doc/floorplan.rst, doc/integration.rst).
- Same place on the chip. The outline, notch, ports, pin order, pins, bump map and
  supply pins are release 1.2's: sign-off's frozen check against release 1.2's
  DEF, and the abstract's pins and notch obstructions against release 1.2's LEF.
  The function is release 1.2's, judged by its locked bench.

Power at the workload against release 1.2, by class (`flow/power_plan.py
--classes-only` on each sign-off power run; estimates, as above):

| Class | Release 1.2 (mW) | Release 2.0 (mW) |
|---|---|---|
| SRAM clock pins | 75.56 | 18.94 |
| SRAM access and leakage | 2.80 | 2.79 |
| SRAM estimate added by sign-off | 56.00 | 56.00 |
| Flip-flops | 13.21 | 10.82 |
| Clock tree, clock gates included | 6.34 | 6.04 |
| Combinational, hold cells and buffers | 1.88 | 1.76 |
| Standard-cell leakage | 0.14 | 0.12 |
| All | 155.93 | 96.48 |

Known limitations:
- The views timing check fails: the `clk_core` Liberty models differ from the flat
  netlist by up to 3.5 ps (2 ps allowed), while they stay within the 5 ps promised
  against sign-off. The `clk_core` root buffer sits about 80 um of wire from the
  pin, which the model lumps into 13.5 fF of pin capacitance (3.55 fF in release
  1.2). Where a few picoseconds matter, the chip should time the block with its
  netlist and SPEF. Release 2.1 fixes this, and `make signoff-2.0` still shows it
  (listed in `signoff/pending`).
- Hold at FF is +4.4 ps, down from +8.5 ps, since hold repair now keeps a 4 ps
  margin.
- With `scan_en` high every clock gate is open, so a scan test writes the SRAMs
  at random and the LUTs must be loaded again after it (as in release 1.2).
- The spare clusters keep clear of the SRAMs and their channels, so a change at an
  unpacker takes spare cells from up to about 100 um away.
- The limitations of release 1.2 below still hold, but for those of its ECO.

## Release 1.2

Commit 04de6b3, tagged `v1.2` where tags are kept. Verdict: SIGNOFF PASS, whole run and
`--release` ([runs/2026-12-21_release12.rst](runs/2026-12-21_release12.rst)).

What changed, and why:
- Software can switch off any of the 16 links, so that a dead or noisy chamber link
  no longer fills the error counters and alignment slots or reaches the ghost
  cancel. `LINK_MASK` (0x014, RW, reset 0) drops every frame whose header a masked
  link delivers, whole and without a count; a frame already open completes, and a
  cleared bit takes effect at the link's next header (doc/interface.rst, "Link
  mask").
- The change is an all-layer ECO on release 1.1's final database, since the layout
  has no spare cells: 103 cells of logic and 24 buffers in free sites near their
  loads, the new flops on the nearest scan chain and clock, reset and scan enable
  leaves, and only the changed nets routed again
  ([runs/2026-12-21_link_mask.rst](runs/2026-12-21_link_mask.rst)). The RTL, bench
  and model changes are patches in `eco/link_mask`, applied to a copy under
  `build/`, and the copy's synthesis is the reference netlist.
- The bench gains the `link_mask` run and the regenerated `ahb` run, and sign-off
  plants three faults of the mask that the bench must catch.

Known limitations:
- The layout has no spare cells, so each functional change after release is an
  all-layer ECO with new cells in free sites and a new route of the changed nets.
- A masked header that arrives while an earlier, unmasked frame of the link is
  open cuts that frame and counts `ERR_SOF` once, for the cut frame.
- All 16 mask flops went into chain 10, which is now 947 flops long.
- A core reset clears the mask, so software must write it again before `link_bc0`
  locks the timer. Closed in release 2.2, where a core reset keeps it.
- The Liberty models read link input hold at FF as +11.9 ps, where sign-off gives
  +8.7 ps, within the 5 ps that the views are held to. The chip must keep each link
  net a direct connection, as doc/integration.rst asks.
- The limitations of release 1.1 below still hold.

## Release 1.1

Commit 2b4d491, tagged `v1.1` where tags are kept. Verdict: SIGNOFF PASS on both layouts, and `--release` on the
ECO's ([runs/2026-12-20_release11.rst](runs/2026-12-20_release11.rst)). `make pin-eco`
still builds its layout and views into `build/mpu_pin_eco`, and `make signoff-1.1`
repeats its sign-off runs and checks from any later commit.

What changed, and why:
- The link pins end on the notch edges, so the receiver can abut the block and meet
  every pin from the notch on its own layer and track. A metal-only ECO on release
  1.0's final database lengthens each pin to the edge and pulls the M4 and M5 notch
  obstructions back by 0.072 um; `make` still rebuilds release 1.0 byte for byte
  ([runs/2026-12-20_pin_eco.rst](runs/2026-12-20_pin_eco.rst)).
- The notch test places a stand-in receiver that fills the notch and faces each
  link pin, and routes all 1,195 signal pins with the layout tool and with OpenROAD's
  detailed router ([runs/2026-12-20_pin_eco_notch.rst](runs/2026-12-20_pin_eco_notch.rst)).
- The Liberty models carry the block's derates on every arc, so the chip applies
  none to the instance ([runs/2026-12-20_model_derates.rst](runs/2026-12-20_model_derates.rst)).
- The four-state reset check runs on the final netlist as well as the RTL.

Known limitations:
- The receiver's M4 tracks must be laid out at 0.036 um modulo 0.048 um from its
  lower edge, because the notch is 1822.5 M4 pitches high (doc/integration.rst).
- The models hold each output's early and late clock-to-output delay as two
  parallel arcs. OpenSTA reads them so; another chip timer must be checked.
- SRAM timing is typical-only and SRAM power is estimated, so every figure through
  an SRAM is an estimate, in the models too.
- The chip must follow the bump map of doc/integration.rst: 40 um arrays per rail
  at a fixed offset, pads landing on the block's own M7 straps.
- `scan_out` and `ahb_hrdata` are unknown after reset until shifted or read.
- The SRAM cells are empty in the GDS, since the kit has only their abstracts.

## Release 1.0

Commit 7a58932, tagged `v1.0` where tags are kept. Verdict: SIGNOFF PASS, whole run and `--release`
([runs/2026-12-20_release.rst](runs/2026-12-20_release.rst)). `make views` still
builds its views into `build/mpu/views`, `make lef-check` checks its abstract and
`make signoff-1.0` repeats its sign-off run and checks, so release 1.0 can be handed
off again from any later commit.

Delivered:
- the RTL, the bench and the reference model, constraints for `func` and `shift`,
  and the scripts from synthesis through ECO to GDS;
- the sign-off configuration (`signoff/`) and the run records (`runs/`);
- `make views`: GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF and the
  SDC of each mode, each checked by `make gds-check`, `make lef-check` and
  `make views-timing`;
- the plan, the interface specification and the integration notes (`doc/`).

Release 1.0's link pins stand 0.144 um inside the notch edge behind narrow slots in
the abstract, which OpenROAD's detailed router cannot enter, and its Liberty models
left the derate of the clock-to-output arcs to the chip. Release 1.1 removes both.
Since release 1.1, `make views` writes 1.0's models with the derates on every arc
too.

## Building

The flow needs the installed ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, OpenSTA, KLayout, Verilator, Python 3 and the sign-off command `signoff`, which is
the project's sign-off: only its `SIGNOFF PASS` counts as signed off. The synthesis,
layout, simulation and equivalence tools, their versions and the step each one runs
are listed in [tools/README.rst](tools/README.rst).

| Command | Result |
|---|---|
| `make ci` | the landing checks of release 2.2, which ships: its patched model and bench with coverage, mutants and planted faults, and sign-off's proof of its synthesis against the RTL; the flow of `rtl/` through detailed routing with early sign-off on its placement, the flow gate and equivalence, and release 2.1's bench with mutants; release 2.2's ECO on that database with the flow gate, sign-off's proof of its netlist, floorplan, scan, reset, Vt, cell count and clock root checks, and the project's equivalence run; and the bad cases of the flow gate, the ECO and the tally |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | one stage each, into `build/mpu/`; `eco` repairs on the routed database whatever fails on extracted wires and otherwise passes it on unchanged |
| `make gds`, `make views` | the merged GDS and the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC per mode) |
| `make gds-check`, `make gds-case` | the GDS held to the outline and the seven metals, and damaged copies that must fail (outside CI) |
| `make pin-eco` | release 1.1: the pin ECO on release 1.0's final database, with its GDS, views and picture, into `build/mpu_pin_eco/` |
| `make lef-check`, `make lef-check-eco`, `make lef-check-lm`, `make lef-check-lp`, `make lef-check-lp21`, `make lef-check-bad` | the LEF abstract of release 1.0, 1.1, 1.2, 2.0 or 2.1 against its layout and beside a stand-in receiver in the notch (for 1.1 abutting and routed by two routers), and faulty copies, which must fail (doc/integration.rst) |
| `make reset-check`, `make reset-check-bad` | four states after reset on the RTL and the final netlist, and damaged netlists that must fail (outside CI) |
| `make link-mask-source`, `make link-mask-synth` | release 1.2: the RTL, bench and model with the patches of `eco/link_mask` applied to a copy in `build/mpu_link_mask/source/`, and its synthesis, the ECO's reference netlist |
| `make link-mask-eco` | release 1.2: the link-mask ECO on release 1.1's final database, with its GDS, views and picture, into `build/mpu_link_mask/` |
| `make lp`, `make lp-synth`, `lp-place`, `lp-cts`, `lp-route`, `lp-final` | release 2.0: the respin from `rtl/` through every stage to GDS, picture and views, into `build/mpu_lp/` (or up to one stage) |
| `make lp21`, `make lp21-synth`, `lp21-place`, `lp21-cts`, `lp21-route`, `lp21-final` | release 2.1: the same with the root buffers beside the clock pins, into `build/mpu_lp21/` |
| `make place-same-lp21` | release 2.1's placed DEF compared with release 2.0's, which must be the same file |
| `make clock-root-case` | release 2.0's final database under release 2.1's clock root check, which it must fail (outside `make signoff`) |
| `make clock-report-lp`, `make clock-report-lp21` | clock latency by kind of pin, and the load and edge at each clock pin, at SS, TT and FF from the hand-off netlist and SPEF |
| `make signoff` | release 2.2: releases 1.0 to 2.1 rebuilt from a clean checkout and checked against `runs/release_inputs.sha256`, release 2.2's ECO, its full sign-off run, the mask comparison and the project's own checks |
| `make config-keep-source`, `make config-keep-synth` | release 2.2: `rtl/` with release 1.2's bench and model and the patches of `eco/config_keep` applied to a copy in `build/mpu_config_keep/source/`, and its synthesis with release 2.0's script, the ECO's reference netlist |
| `make config-keep-eco` | release 2.2: the metal-only ECO on release 2.1's final database, with its GDS, views and picture, into `build/mpu_config_keep/` |
| `make ck-bench` | release 2.2's model tests, bench, coverage, mutants and planted faults (a step of `make ci`) |
| `make equiv-rtl-ck`, `make equiv-netlist-ck` | sign-off's `rtl` and `equiv` checks alone on release 2.2: its synthesis against the patched RTL, and its final netlist against that synthesis |
| `make early-lp21` | early sign-off of the constraints and taps on release 2.1's placement |
| `make config-keep-case`, `make flow-gate-case`, `make run-steps-case` | release 2.1's database with the port buffer of `ahb_hresetn` fed from another net, on which the ECO must stop; release 2.1's final log and reports with a router marker, a negative slack, a missing figure or a missing report, which the flow gate must fail, and a listed slack, which it must pass; and the tally of `make ci` on steps that must pass, be listed or fail (steps of `make ci`) |
| `make mask-compare-ck`, `make mask-compare-case` | release 2.2's GDS against release 2.1's layer by layer, which may differ on M2 to M7 and V1 to V6 alone, and release 2.0's against release 2.1's, which must fail |
| `make equiv-ck`, `scan-check-ck`, `reset-check-ck`, `lef-check-ck`, `views-timing-ck`, `gate-timing-ck`, `floorplan-check-ck`, `flow-gate-ck`, `vt-check-ck`, `cell-count-ck`, `clock-root-ck`, `clock-report-ck` | the project's checks and reports on release 2.2, as for release 2.1; `cell-count-ck` also counts the spare cells that the ECO took and the pool left in each cluster |
| `make gate-timing-lp21`, `make gate-timing-case` | the clock gates' enables in both modes and `scan_en` at the shift clock, at SS and FF, and a late scan enable that must fail |
| `make cell-count-lp21`, `make cell-count-case` | placed cells, hold repair cells, spares and utilization of the respin against its goals, and faulty DEFs that must fail |
| `make abstract-same-case` | release 1.0's abstract, which must fail the comparison with release 1.2's that `make lef-check-lp21` makes |
| `make power-plan`, `make power-plan-case` | the power plan's tables from release 1.2's sign-off power run and workload (doc/power.rst), and a cut power run that must stop it (outside CI) |
| `make signoff-1.0`, `make signoff-1.1`, `make signoff-1.2`, `make signoff-2.0`, `make signoff-2.1` | the sign-off runs of releases 1.0, 1.1, 1.2, 2.0 and 2.1 with their own checks, as they were released |
| `make model` | the Murphi models of the alignment buffer (outside CI) |
| `make eco-case` | the ECO stage on a routed copy with setup, hold and slew faults put in (outside CI) |
| `make views-timing`, `make views-timing-eco`, `make views-timing-lm`, `make views-timing-lp`, `make views-timing-lp21`, `make views-timing-cases` | the hand-off netlist, SPEF, SDCs and Liberty models of release 1.0, 1.1, 1.2, 2.0 or 2.1 timed in OpenSTA against the whole sign-off run of that layout, and the bad inputs that this comparison must refuse (outside CI) |
| `make bumps`, `make grid-plan` | the bump feed points for sign-off, and the static drop of one rail (`PLAN_NET`) from a sign-off power run, for sizing the grid |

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
