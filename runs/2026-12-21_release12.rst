Release 1.2: the link-mask ECO from a clean checkout
====================================================

Release 1.2 is commit 04de6b3. We cloned the repository into a new folder with no
``build/`` and ran the release as a new user would:

.. code-block:: sh

   make signoff LM_SIGNOFF_FLAGS=--record
   signoff run signoff/mpu_link_mask.toml --release

``make signoff`` rebuilt release 1.0 from synthesis to GDS and release 1.1's pin ECO
on it, checked both against their checksums, applied the link-mask ECO and ran the
whole sign-off of its layout and every project check on it. It passed 13 of 13
steps in 49.8 minutes with a peak of 13.0 GB:

.. code-block:: text

   PASS gds (209 s)
   PASS pin-eco (133 s)
   PASS release-inputs (6 s)
   PASS link-mask-eco (188 s)
   PASS lef-check-lm (42 s)
   PASS full-signoff-lm (1850 s)
   PASS views-timing-lm (485 s)
   PASS floorplan-check-lm (18 s)
   PASS flow-gate-lm (4 s)
   PASS equiv-lm (34 s)
   PASS scan-check-lm (7 s)
   PASS reset-check-lm (5 s)
   PASS vt-check-lm (7 s)
   13 passed, 0 failed

Releases 1.0 and 1.1 as inputs
------------------------------

The final DEF and netlist of both earlier releases came out byte for byte as
``runs/release_inputs.sha256`` gives them, the checksums of the builds that the
release 1.1 run had compared:

.. code-block:: text

   sha256sum -c runs/release_inputs.sha256
   build/mpu/6_final.def: OK
   build/mpu/6_final.v: OK
   build/mpu_pin_eco/6_final.def: OK
   build/mpu_pin_eco/6_final.v: OK

The ECO's DEF and netlist equal those of the development run in
``runs/2026-12-21_link_mask.rst`` (sha256 8fde566f... and d429417c...).

Sign-off
--------

The whole run of ``signoff/mpu_link_mask.toml`` with ``--record`` gave SIGNOFF PASS
and wrote its 18 figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 658 s
   PASS  rtl          7 of 7 items passed, 1684 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       3 of 3 items passed, 143 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mpu_link_mask: 30 passed; not applicable: antenna, rebuilt, levels, record

Then ``signoff run signoff/mpu_link_mask.toml --release`` in the same checkout, with
those rows in place, gave SIGNOFF PASS in 30.8 minutes (12.4 GB peak), with every
figure within 2% of the record:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 548 s
   PASS  faults       3 of 3 items passed, 130 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mpu_link_mask: 31 passed; not applicable: antenna, rebuilt, levels

.. list-table:: Release 1.2 against release 1.1, sign-off
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup, ``func``, SS (ps)
     - +27.4
     - +24.6
   * - Hold, FF and SS (ps)
     - +8.2, +23.0
     - +8.5, +23.3
   * - Setup, ``shift``, SS (ps)
     - +61.9
     - +47.5
   * - Link inputs, setup at SS and hold at FF (ps)
     - +77.3, +10.4
     - +76.6, +8.7
   * - Port registers around the mean arrival (ps)
     - 11.4
     - 11.3
   * - Clock slew at TT (ps)
     - 46.5
     - 46.7
   * - Power at the workload (mW)
     - 155.9
     - 155.9
   * - Static drop, VDD and VSS
     - 2.15%, 2.03%
     - 2.15%, 2.03%
   * - Cells (without fillers and taps) and SRAMs
     - 85,171 and 20
     - 85,298 and 20
   * - Cells added, removed, resized, moved; nets routed again
     - 0, 0, 0, 0; 0
     - 127, 0, 0, 0; 294
   * - Lines, branches covered
     - 99.8%, 99.2%
     - 100%, 99.6%
   * - Mutants caught; planted faults caught
     - 30 of 30 and 20 of 20; none planted
     - 30 of 30 and 20 of 20; 3 of 3

The worst shift setup path is now a ``set_max_delay`` path from ``rst_core_n``
through the reset bypass and the reset tree, which gained the mask flops' clear
gates as loads. It keeps 47.5 ps.

Project checks
--------------

Scan shift through every chain of the ECO's netlist passed, with chain 10 at 947
flops and 14,067 flops in all. The four-state reset check passed on the patched RTL
and on the netlist, the equivalence of the netlist with the patched RTL passed, the
Vt mix is 3.08% SLVT, the floorplan check passed with the 0.072 um notch clearance
of M4 and M5, and the abstract passed the notch test with both routers (1,195 nets,
0 violations). The hand-off views of the ECO's layout matched the sign-off run: the
netlist with SPEF and SDC within 2.03 ps (3 allowed), the reference registers within
2.55 ps (3 allowed), the models within 0.63 ps of the flat netlist (2 allowed) and
within 3.22 ps of sign-off's port paths (5 allowed). The largest of these is link
input hold at FF, which the models read as +11.9 ps against sign-off's +8.7 ps,
because release 1.2's constraints take another reference register for the port
budgets (doc/integration.rst).

Not run
-------

The sign-off runs of releases 1.0 and 1.1 were not repeated in this release run.
Their layouts were rebuilt byte for byte, and ``make signoff-1.0`` and
``make signoff-1.1`` repeat them. ``make lef-check-bad``, ``make reset-check-bad``
and ``make gds-case`` were not run on release 1.2's build.
