.. ------------------------------------------------------------------
.. index.rst   Table of layout runs and their records
.. ------------------------------------------------------------------

====
Runs
====

Each run that decided something has a record in this folder. The table below gives one line per run, with the
stage reached and the figures at that stage. Slack is at the slow corner (setup) and the fast corner (hold) in mode
func, from the flow's own timing report with ideal clocks before the clock tree. Area is the standard-cell area
after the stage.

=========================== ============ ======== ========= ========= ========== ========= ===== ===========
Run                         Stage        WNS (ns) TNS (ns)  Hold (ns) Overflow   DRC count Util  Area (um2)
=========================== ============ ======== ========= ========= ========== ========= ===== ===========
synthesis-lanes             synthesis    --       --        --        --         --        --    --
placement-first             placement    -0.054   -0.213    -0.228    0.0994     --        53.7% 807,274
=========================== ============ ======== ========= ========= ========== ========= ===== ===========

Records:

- synthesis-lanes: the first synthesis, the clock gates that it failed to infer and the choice of N_LANES.
- placement-first: the first placement of the full chip on the designed floorplan.
