Runs
====

One row per run that decided something. Figures are at the SS corner after
global placement, with estimated parasitics. Hold, overflow and DRC figures
come only with the clock tree and routing, which no run has reached yet.

============  =======  ================  =========  ============  ====  ========  =====  ===================  ======
run           walkers  stage reached     WNS (ps)   TNS (ps)      hold  overflow  DRC    core (um), util      cells
============  =======  ================  =========  ============  ====  ========  =====  ===================  ======
place_w4      4        global placement  -80.3      -593.7        --    --        --     350.7 x 64.0, 52.8%  31,871
place_w6      6        global placement  -278.6     -23,291       --    --        --     363.7 x 66.2, 52.8%  38,100
place_w6r     6        global placement  -655.8     -1,403,109    --    --        --     367.9 x 67.0, 52.7%  40,005
place_w6s     6        global placement  -762.1     -551,069      --    --        --     367.9 x 67.0, 52.8%  40,215
place_w6s     6        resizer (3_4)     -314.6     -70,112       --    --        --     367.9 x 67.0, 54.4%  41,586
============  =======  ================  =========  ============  ====  ========  =====  ===================  ======

Records: place_w4.rst, place_w6.rst, place_w6r.rst, place_w6s.rst, each with
its layout picture.
