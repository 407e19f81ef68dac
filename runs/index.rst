====
Runs
====

Every run that decided something, in order. Slack is setup at the slow corner (SS, 0.63 V,
100 C) with 5% derates and 27.3 ps uncertainty, against 909 ps. Before the clock tree the
clocks are ideal and hold is not meaningful. Cells are the placed instances, tap cells
included, macros excluded. Area is the core outline.

.. table::

   ===  ========  =====  ===================  ========  ========  =========  ==========  =====  ===================
   run  commit    lanes  stage reached        WNS (ps)  TNS (ps)  hold (ps)  overflow    DRC    area (um)
   ===  ========  =====  ===================  ========  ========  =========  ==========  =====  ===================
   1    5bd5ad9   5      detailed placement   +2.4      0         -8.7       0.0999 gp   --     182.25 x 121.50
   2    0e87cfc   4-6    detailed placement   --        --        --         --          --     see lane-count
   3    de5281c   6      detailed placement   -40.7     -48.4     -9.5       0.0999 gp   --     189.54 x 126.36
   4    0e87cfc   6      detailed placement   -33.8     -236.5    -10.5      0.0995 gp   --     189.54 x 126.36
   5    0e87cfc   6      detailed placement   +19.3     0         -10.4      0.0995 gp   --     189.54 x 126.36
   ===  ========  =====  ===================  ========  ========  =========  ==========  =====  ===================

"gp" is the global placer's final overflow; no global route had been run in these runs. DRC
is counted only after detailed routing.

Records:

- lane-count.rst: runs 1 and 2, the choice of six lanes.
- placement-margin.rst: runs 3 to 5, the lanes' saturating add and the RVT swap.
