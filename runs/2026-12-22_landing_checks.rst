Landing checks on the release that ships (2026-12-22)
=====================================================

Until commit 0188565, ``make ci`` built release 1.0's layout from
``releases/1.0/rtl`` and release 1.2's ECO on it, and held those to the flow gate,
equivalence and early sign-off. The RTL in ``rtl/``, which releases 2.0 and 2.1
build and release 2.2 patches, only got ``lp21-route``, which printed the router's
markers and the corner slacks and failed on neither. Release 2.2's ECO ran only in
``make signoff``, and release 2.2's bench ran without coverage. So a change that
left markers or negative slack in the route of ``rtl/``, broke what
``eco/config_keep.tcl`` finds by name in release 2.1's database, or dropped the
coverage of the patched RTL would have landed, and shown first at ``make signoff``.
That CI run took 1,674 s.

What changed
------------

``make ci`` now builds what both lanes read first (the sources, release 2.2's
reference synthesis and the flow of ``rtl/`` to its final stage), then runs two
lanes side by side (``checks/run_steps.sh --lane``):

- bench lane: release 2.2's model tests and bench with coverage, mutants and
  faults, sign-off's ``rtl`` check of its synthesis, early sign-off on release
  2.1's placement, the flow gate and its bad cases, equivalence of the flow's
  final netlist with ``rtl/``, and release 2.1's bench with mutants;
- layout lane: release 2.2's ECO on that database, the ECO's bad case, the flow
  gate, sign-off's ``equiv`` check of the ECO's netlist, floorplan, scan, reset,
  Vt, cell count and clock root checks, and the project's equivalence run.

The project's equivalence run of release 2.2 still ends with no answer. The tally
counts that step as listed only if ``signoff/pending`` has its row and its log
has a line that starts with ``EQUIV FAIL: no answer``. A difference, a crash or
any other message still fails CI. ``make run-steps-case`` shows the tally
failing on a listed step that fails another way, on a miss without its row and on
the text inside a line.

Two races came with the lanes, and both were fixed before the first run. Two
makes checking one stage wrote the same temporary checksum list, so each call
now writes its own. The runs of release 2.1 and 2.2 shared the equivalence
script's folder, so each layout now gets its own.

The ECO now stops unless ``hold10511`` buffers the ``ahb_hresetn`` port before it
takes its output as the fabric reset. The database, DEF and netlist it writes are
the same files as release 2.2's (DEF sha256 e1a0dea9..., netlist 70ac7ed3...).

Failing cases and the step that now catches each
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Step
     - Seen to fail on
   * - Router markers or negative slack in the route of ``rtl/``
     - ``flow-gate-lp21``
     - ``flow-gate-case``: a marker added to the DRC report, the slow setup slack
       set to -3.0 ps, a missing figure and a missing report each fail, and the
       same slack passes when the pending list names it
   * - A renamed instance or net that the ECO looks up
     - ``config-keep-layout``, ``equiv-netlist-ck``
     - ``config-keep-case``: ``hold10511`` fed from ``scan_mode`` stops the ECO
       (``hold10511 does not buffer the ahb_hresetn port``). A missing instance or
       decode net already stopped it. A wrong net under the expected name is
       left to sign-off's ``equiv`` (not tried here)
   * - Coverage of the patched RTL below 90%
     - ``ck-bench``
     - sign-off's ``coverage`` (line 100%, branch 100% on this run)

Run
---

Clean clone of commit 96f2a98 with an empty ``build/`` and an empty ``HOME``,
``.ci/run`` on 15 cores. 22 passed, 1 listed, 0 failed, in 968 s (16.1 min), against 1,674 s before.
The steps before the lanes took 97 s, the bench lane 871 s and the layout lane
864 s, of which 763 s went to the equivalence run that gives no answer. The ECO's
DEF and netlist came out as release 2.2's (e1a0dea9..., 70ac7ed3...).

.. code-block:: text

   PASS run-steps-case (1 s)
   PASS platform (0 s)
   PASS config-keep-source (0 s)
   PASS config-keep-synth (14 s)
   PASS lp21-final (82 s)
   PASS config-keep-layout (13 s)
   PASS config-keep-case (5 s)
   PASS flow-gate-ck (1 s)
   PASS equiv-netlist-ck (61 s)
   PASS floorplan-check-ck (9 s)
   PASS scan-check-ck (3 s)
   PASS reset-check-ck (2 s)
   PASS vt-check-ck (2 s)
   PASS cell-count-ck (4 s)
   PASS clock-root-ck (1 s)
   PASS ck-bench (181 s)
   PASS equiv-rtl-ck (367 s)
   PASS early-lp21 (162 s)
   PASS flow-gate-lp21 (0 s)
   PASS flow-gate-case (1 s)
   PASS equiv-lp21 (22 s)
   LISTED equiv-ck (763 s)
   PASS lp-bench (138 s)
   22 passed, 1 listed, 0 failed

Not run here: ``make signoff``, since no layout, constraint or RTL changed. The layouts of
releases 1.0 to 1.2 are no longer landing checks. ``make signoff`` still
rebuilds them, and they last ran in full at commit 376c6b8.
