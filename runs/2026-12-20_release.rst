Release 1.0 run
===============

The release run took commit 7a58932 from a clean clone with no ``build/``
folder, so every stage was rebuilt from the committed files: synthesis, floorplan,
placement, clock tree, routing, the ECO stage, the final stage, the GDS and the
views. ``make signoff SIGNOFF_FLAGS=--record`` then ran the whole ``signoff run``
with ``--record`` and the project's own checks, and ``signoff run
signoff/mpu.toml --release`` followed on the same build. Both gave SIGNOFF PASS.

The rebuilt final DEF is byte for byte the one that the earlier sign-off runs
judged (``2026-12-20_signoff_pass.rst``). What changed since is the sign-off
extraction, which now reads the derived seven-metal rules
(``2026-12-20_views_timing.rst``), the GDS, which no longer carries the notch's
placement blockage or a rectangular die area (``2026-12-20_views_gds.rst``), and
the hand-off views. ``runs/signoff.csv`` was cleared in that commit, so the first
run wrote the figures and the release run compared with them.

make signoff
------------

.. code-block:: text

   PASS gds (206 s)
   PASS views (94 s)
   PASS lef-check (9 s)
   PASS full-signoff (1474 s)
   PASS views-timing (494 s)
   PASS floorplan-check (6 s)
   PASS flow-gate (2 s)
   PASS equiv (30 s)
   PASS scan-check (5 s)
   PASS reset-check (0 s)
   PASS vt-check (5 s)
   11 passed, 0 failed

The whole run took 38 min 45 s on the machine's 15 cores, with layout pinned to
eight threads, and at most 12.5 GB of memory. Its sign-off summary:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 81 s
   PASS  grid         7 of 7 items passed, 156 s
   PASS  coverage     3 of 3 items passed, 232 s
   PASS  mutants      2 of 2 items passed, 310 s
   PASS  slack        42 of 42 items passed, 421 s
   PASS  corners      14 of 14 items passed, 421 s
           note: SS takes the project's own build/platform/asap7_7m/rcx_patterns.rules as given
   PASS  lvs          7 of 7 items passed, 585 s
   PASS  gatesim      20 of 20 items passed, 962 s
   PASS  drc          3 of 3 items passed, 1141 s
           note: the deck ran on 83 of the die's 414 windows; --seed draws others
           note: 128227 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 1356 s
   PASS  rtl          7 of 7 items passed, 1457 s
           note: not a full proof: 9 of 44234 compare points rest on 20000 random cycles (registers.event_count[11], ...)
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run
---------------

``signoff run signoff/mpu.toml --release`` took 27 min 42 s and at most 10.7 GB.
Every check passed as before, and the record check found the 20 figures within 2%
of those that the first run wrote:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 538 s
   PASS  drc          3 of 3 items passed, 1272 s
   PASS  ir           2 of 2 items passed, 1645 s
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_crossing_cycles=35 bench_segments_per_crossing=128 bench_cancel_sort_latency_cycles=12
            synth_cells=74237 die_area_um2=39114 cell_area_um2=12635 wire_length_um=7.0419e+05
            power_mw=155.88 period_ns=0.7127 setup_slack_ns=0.027381 hold_slack_ns=0.008238 ...
   SIGNOFF PASS mpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The checks that are not applicable have nothing to judge here: the configuration
freezes nothing and lists no rebuilt view, no fault and no hardened block, and
ASAP7 has no antenna rules.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier whole run (``2026-12-20_signoff_pass.rst``)
     - Release run
   * - Setup WNS, ``func`` at SS (ps)
     - +31.9
     - +27.4 (``bridge.access_address[10]`` to ``registers.access_read_data[7]``)
   * - Setup WNS, ``shift`` at SS (ps)
     - +72.0
     - +61.9
   * - Hold WNS at FF, both modes (ps)
     - +7.8
     - +8.2 (``scan_in[15]`` to ``slave.hrdata[31]``)
   * - Hold WNS at SS (ps)
     - +22.2
     - +23.0
   * - Port register skew, ``clk_core`` at SS (ps)
     - 11.1
     - 11.4 (limit 35.6)
   * - Register skew / clock slew at TT (ps)
     - 25.9 / 45.7
     - 26.5 / 46.5 (slew limit 60)
   * - Mean ``clk_core`` latency at SS / TT / FF (ps)
     - 259.9 / 198.2 / 163.1
     - 261.9 / 199.6 / 164.2
   * - Wire capacitance (pF)
     - 111.3
     - 119.5
   * - Static drop VDD / VSS
     - 2.15% / 2.02%
     - 2.15% (15.0 mV) / 2.03% (14.2 mV)
   * - Power at the workload (mW)
     - 155.8
     - 155.9, of which the SRAMs 134.4
   * - Synthesized cells, cell area (um2)
     - 74,237, 12,635
     - 74,237, 12,635
   * - Router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - Coverage, lines and branches
     - 99.84%, 99.16%
     - 99.84%, 99.16%
   * - Mutants
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

Every change of a timing, clock or power figure comes from the extraction, which
now reads the seven-metal rules (``2026-12-20_views_timing.rst``). The drc check
ran the deck on 83 of the die's 414 windows, as it does by default, and 128,227
markers in 15 rules that stock blocks also break were not judged. Paths through
the SRAMs, the power and the drop rest on the SRAMs' typical-only views and the
specification's estimated SRAM powers, so those figures are estimates.

Project checks and views
------------------------

``make signoff`` ran the project's checks on the same build:

.. code-block:: text

   PASS abstract in the notch: mpu.lef beside link_receiver.lef
   notch: 0 router violations, 0 of 289 nets without wire, 0 wiring faults
   gds_outline: PASS build/mpu/6_final.gds, top cell mpu: no shape in the notch ...
   Netlist, SPEF and SDC against sign-off (tolerance 3 ps)   largest difference 1.55 ps
   Timing models against sign-off's port paths (5 ps)          largest difference 1.40 ps
   PASS views timing
   floorplan check: PASS (0 failed)
   PASS flow gate
   EQUIV PASS: build/mpu/6_final.v equals the RTL
   SCAN SHIFT PASS: 16 chains, 14051 flops
   RESET X PASS: no control output is unknown after reset
   VT MIX PASS: SLVT is 3.07% of 85191 instances, at most 25%

On the same build afterwards, ``make views-timing-cases`` refused its six spoiled
inputs, ``make doc/layout.png`` drew the picture of the README (the same file as
before), and ``flow/integration_tables.py`` and ``flow/clock_latency.tcl`` gave the
tables of ``doc/integration.rst``. ``make lef-check-bad`` and ``make gds-case``
ran on the same layout in the project's own build before the release, and each
faulty copy failed as it should.

Not run in the release: ``make model`` (the Murphi models), ``make eco-case`` and
``make grid-plan``, which have their own records.
