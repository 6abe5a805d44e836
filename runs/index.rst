Runs
====

One row per run that decided something. Timing is at ss_100C_1v60 in the
func mode. A stage that a run did not reach is marked "not reached".

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - GR overflow
     - DRC
     - Cell area (um2)
   * - r01 trial placement
     - 75c23be
     - global placement (resize stalled)
     - -37.7 before repair
     - -22,092 before repair
     - not reached
     - 311 (trial global route)
     - not reached
     - 557,871 synthesized

Records:

- r01: trial placement of the full RTL (r01_trial_placement.rst)
