Runs
====

One row per run that decided something. Figures are at the SS corner, with
estimated parasitics up to the resizer stage and extracted ones for the routed
run (sign-off's figures). Hold, overflow and DRC figures come only with the
clock tree and routing.

=============  =======  ================  ========  ==========  =============  ========  ===  ===================  ======
run            walkers  stage reached     WNS (ps)  TNS (ps)    hold (ps)      overflow  DRC  core (um), util      cells
=============  =======  ================  ========  ==========  =============  ========  ===  ===================  ======
place_w4       4        global placement  -80.3     -593.7      --             --        --   350.7 x 64.0, 52.8%  31,871
place_w6       6        global placement  -278.6    -23,291     --             --        --   363.7 x 66.2, 52.8%  38,100
place_w6r      6        global placement  -655.8    -1,403,109  --             --        --   367.9 x 67.0, 52.7%  40,005
place_w6s      6        global placement  -762.1    -551,069    --             --        --   367.9 x 67.0, 52.8%  40,215
place_w6s      6        resizer (3_4)     -314.6    -70,112     --             --        --   367.9 x 67.0, 54.4%  41,586
place_w6t      6        resizer (3_4)     +11.3     0           --             --        --   360.5 x 65.6, 54.7%  38,726
region         6        global placement  --        --          --             --        --   --                   --
place_w6u      6        resizer (3_4)     +81.4     0           --             --        --   360.5 x 65.6, 53.9%  38,125
cts_trunk      6        clock tree        --        --          --             --        --   360.5 x 65.6         --
route_w6u      6        GDS, sign-off     +42.4     0           -17.1 / -45.9  0         0    360.5 x 65.6, 56.4%  48,467
route_w6v      6        GDS, sign-off     +38.6     0           -0.4 / -0.4    0         0    360.5 x 65.6, 54.8%  43,345
release_1_0    6        GDS, sign-off     +38.6     0           +5.9 / +5.9    0         0    360.5 x 65.6, 54.9%  43,410
release_1_1    6        GDS, sign-off     +40.9     0           +4.7 / +4.7    0         0    350.7 x 64.0, 56.6%  40,115
cts_slew_d25   6        clock tree        --        --          --             --        --   350.7 x 64.0         --
cts_leaf_pull  6        clock tree        +1.3      --          --             --        --   350.7 x 64.0         --
release_1_1b   6        GDS, sign-off     +41.7     0           +3.1 / +3.1    0         0    350.7 x 64.0, 56.5%  40,029
release_1_1c   6        GDS, sign-off     +30.0     0           +5.2 / +5.2    0         0    350.7 x 64.0, 55.6%  37,251
release_1_1d   6        GDS, sign-off     +30.0     0           +5.2 / +5.2    0         0    350.7 x 64.0, 55.6%  37,251
views_1_2a     6        hand-off views    +30.0     0           +5.2 / +5.2    0         0    350.7 x 64.0, 55.6%  37,251
release_1_2    6        GDS, sign-off     +30.0     0           +5.2 / +5.2    0         0    350.7 x 64.0, 55.6%  37,251
spares_1_3a    6        GDS, sign-off     +39.5     0           +5.5 / +5.5    0         0    352.1 x 64.3, 55.6%  38,029
eco_trial      6        metal-only fix    +38.2     0           +5.5 / +5.5    0         0    352.1 x 64.3, 55.6%  38,029
release_1_3    6        GDS, sign-off     +18.2     0           +4.3 / +4.3    0         0    355.6 x 64.8, 55.8%  40,783
cts_upper      6        clock tree        +18.6     --          --             --        --   355.6 x 64.8         --
release_1_3_1  6        GDS, sign-off     +0.4      0           +4.9 / +4.9    0         0    355.6 x 64.8, 55.8%  40,826
clean14        6        GDS               --        --          --             --        0    355.6 x 64.8, 55.8%  40,826
=============  =======  ================  ========  ==========  =============  ========  ===  ===================  ======

Records: place_w4.rst, place_w6.rst, place_w6r.rst, place_w6s.rst,
place_w6t.rst, region_trials.rst, place_w6u.rst, cts_trunk.rst,
route_w6u.rst, route_w6v.rst, release_1_0.rst, release_1_1.rst,
views_1_2a.rst, release_1_2.rst, spares_1_3a.rst, eco_trial.rst,
release_1_3.rst and release_1_3_1.rst, with the
layout pictures beside them. release_1_1 is the gated design (release 1.1),
whose sign-off run failed on clock slew at TT. cts_slew_d25 and
cts_leaf_pull are trials against that miss at the tree stage, recorded in
release_1_1.rst, as are the three builds that followed: release_1_1b (the
tree-stage repair of the clock slew), release_1_1c (scan chains by clock
branch) and release_1_1d, the release build. views_1_2a built release
1.2's hand-off views on release_1_1d's database, whose figures its row repeats. release_1_2
(release_1_2.rst) is the release 1.2 build of commit a5ac70a, whose final
database is byte-identical to release_1_1d's. The placed timing of
place_w6t rests on an illegal placement (walker cells over the banks). The
region and cts_trunk rows are trials that failed, and their records give the
tool's lines. Hold is given as ``func`` / ``shift``, the worst at any corner. For
route_w6u both figures come from the sign-off timing check on the route_w6u
database with the constraints of commit f674598 (``scan_in[5]`` in both
modes, ``rst_l2_n`` in shift). The whole run on that database read -216 ps in
shift, but with the shift constraints of commit 32ae433, which did not yet
bound the bridge's held words. For route_w6v both come from its whole
sign-off run (constraints of commit 2c4aa95), before the ECO stage. The DRC
count is the router's. spares_1_3a (spares_1_3a.rst) is the first build with
spare cells, and eco_trial (eco_trial.rst) the index fix made in metal on its
database, whose figures its row gives. release_1_3 (release_1_3.rst) is the
release 1.3 build with the walkers' delta fix; its own skew check failed
(104.4 ps at SS). cts_upper (in release_1_3.rst) is a tree-stage trial of the
fix for that miss; its WNS is the tree stage's after repair. release_1_3_1
(release_1_3_1.rst) is the release 1.3.1 build with that fix, rebuilt from
the tree stage on release_1_3's placement, and clean14 (in the same record)
the same flow inputs built from an empty folder to the GDS, whose final
database is byte-identical to release_1_3_1's.
