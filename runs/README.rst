Runs
====

One row per run that decided something. Slack in ps at the SS corner in ``func``
unless stated; figures come from the run named in the first column and the commit
given there.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Instances
     - Cell area (um2)
