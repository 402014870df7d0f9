Release 1.1 run
===============

The release run took commit 2b4d491 from a clean clone with no ``build/`` folder.
``make signoff ECO_SIGNOFF_FLAGS=--record`` rebuilt release 1.0's layout from
synthesis, ran the whole ``signoff run signoff/mpu.toml`` on it with the project's
checks, then applied the pin ECO (``make pin-eco``) and ran the whole
``signoff run signoff/mpu_pin_eco.toml`` with ``--record`` and the same checks on
the ECO's layout. ``signoff run signoff/mpu_pin_eco.toml --release`` followed on
the same build. All three gave SIGNOFF PASS.

The rebuilt final DEF and netlist of release 1.0 are byte for byte those of the
release 1.0 run, and the ECO's DEF is byte for byte the one of
``2026-12-20_pin_eco.rst``. ``runs/signoff.csv`` kept release 1.0's rows, against
which the first sign-off run compared, and gained 18 rows for ``mpu_pin_eco``,
against which the release run compared.

make signoff
------------

.. code-block:: text

   PASS gds (193 s)
   PASS views (102 s)
   PASS lef-check (9 s)
   PASS full-signoff (1518 s)
   PASS views-timing (519 s)
   PASS floorplan-check (6 s)
   PASS flow-gate (2 s)
   PASS equiv (29 s)
   PASS scan-check (3 s)
   PASS reset-check (3 s)
   PASS vt-check (5 s)
   PASS pin-eco (138 s)
   PASS lef-check-eco (37 s)
   PASS full-signoff-eco (1404 s)
   PASS views-timing-eco (462 s)
   PASS equiv-eco (31 s)
   PASS scan-check-eco (6 s)
   PASS reset-check-eco (5 s)
   PASS vt-check-eco (7 s)
   19 passed, 0 failed

The whole run took 74 min 38 s on the machine's 15 cores, with layout pinned to
eight threads, and at most 15.2 GB of memory. A CI run of a clean clone shared the
machine for ten of those minutes. The two sign-off summaries end:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  frozen       18 of 18 items passed, 478 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mpu_pin_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The pin ECO and the notch test of its abstract printed:

.. code-block:: text

   pin_eco: 289 link pins extended to the notch edges
   pin_eco: M4 notch obstruction starts 0.072 um east of the edge
   pin_eco: M5 notch obstruction starts 0.072 um north of the edge
   pin_eco: 289 pins changed, all of them link pins, each ending on the notch edge
   pin_eco: 0 router rule violations along the notch edges
   notch: stand-in abuts both inner edges, 0 of 289 link pins short of the edge, 0 not facing their stand-in pin
   notch: 0 overlaps of stand-in shapes with the block's shapes
   wiring: layout left 0 router violations, 0 of 1195 nets without wire, 0 wiring faults
   PASS notch routing by layout: mpu.lef beside link_receiver.lef
   wiring: openroad left 0 router violations, 0 of 1195 nets without wire, 0 wiring faults
   PASS notch routing by openroad: mpu.lef beside link_receiver.lef

The frozen check
----------------

``signoff/mpu_pin_eco.toml`` freezes logic, placement, base layers, pin order,
outline and clock tree against release 1.0's final DEF, and the wires and vias of
every layer but M4 and M5. All 18 items showed no change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Release run
   * - ``cells_added``
     - at most 0
     - 0
   * - ``cells_removed``
     - at most 0
     - 0
   * - ``cells_resized``
     - at most 0
     - 0
   * - ``cells_moved``
     - at most 0
     - 0
   * - ``nets_rerouted``
     - at most 289
     - 0

The release run
---------------

``signoff run signoff/mpu_pin_eco.toml --release`` took 25 min 34 s and at most
13.0 GB. Every check passed as before, the frozen check and the goals with the same
figures, and the record check found the 20 figures within 2% of those that the
first run wrote:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 440 s
   PASS  frozen       18 of 18 items passed, 575 s
   PASS  drc          3 of 3 items passed, 1194 s
   PASS  ir           2 of 2 items passed, 1508 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mpu_pin_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The checks that are not applicable have nothing to judge here: the configuration
lists no rebuilt view, no fault and no hardened block, and ASAP7 has no antenna
rules.

Figures
-------

Both layouts gave the same figures, to the last digit that sign-off prints.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``signoff/mpu.toml``)
     - Release 1.1 (``signoff/mpu_pin_eco.toml``)
   * - Setup WNS, ``func`` at SS (ps)
     - +27.4
     - +27.4 (``bridge.access_address[10]`` to ``registers.access_read_data[7]``)
   * - Setup WNS, ``shift`` at SS (ps)
     - +61.9
     - +61.9
   * - Hold WNS at FF / SS (ps)
     - +8.2 / +23.0
     - +8.2 / +23.0 (``scan_in[15]`` to ``slave.hrdata[31]``)
   * - Link inputs, setup at SS / hold at FF (ps)
     - +77.3 / +10.4
     - +77.3 / +10.4
   * - Port register skew, ``clk_core`` at SS (ps)
     - 11.4
     - 11.4 (limit 35.6)
   * - Clock slew at TT (ps)
     - 46.5
     - 46.5 (limit 60)
   * - Static drop VDD / VSS
     - 2.15% / 2.03%
     - 2.15% (15.0 mV) / 2.03% (14.2 mV)
   * - Power at the workload (mW)
     - 155.9
     - 155.9
   * - Router violations, opens, shorts, DRC, LVS
     - 0, 0, 0, pass, pass
     - 0, 0, 0, pass, pass
   * - Views against sign-off (ps): netlist / models / models against flat
     - 1.55 / 1.40 / 0.63
     - 1.55 / 1.40 / 0.63

Bad inputs
----------

The cases that show the project's checks failing on bad inputs are outside
``make signoff``. They were run on the development build of the same layouts,
beside this run:

.. code-block:: text

   make lef-check-bad        PASS lef-check rejects every faulty case (6 of 6, two of them release 1.1's)
   make views-timing-cases   7 passed, 0 failed (on the ECO's views against its first whole sign-off run)
   make reset-check-bad      PASS reset-check rejects every damaged netlist (2 of 2)

``make gds-case`` was not run again. The GDS checks did not change, and the ECO's
GDS passed them when it was written.
