====
Runs
====

Every run that decided something, in order. Slack is setup at the slow corner (SS, 0.63 V,
100 C) with 5% derates and 3% uncertainty, against 909 ps, or against 800 ps for the 1250
grade of release 1.3. Before the clock tree the
clocks are ideal and hold is not meaningful. Cells are the placed instances, tap cells
included, macros excluded. Area is the core outline.

.. table::

   ===  ========  =====  ======================  ========  ========  =========  ==========  =====  ==============================
   run  commit    lanes  stage reached           WNS (ps)  TNS (ps)  hold (ps)  overflow    DRC    area
   ===  ========  =====  ======================  ========  ========  =========  ==========  =====  ==============================
   1    5bd5ad9   5      detailed placement      +2.4      0         --         0.0999 gp   --     182.25 x 121.50 um
   2    595b320   4-6    detailed placement      --        --        --         --          --     see lane-count.rst
   3    595b320   6      detailed placement      -40.7     -48.4     --         0.0999 gp   --     189.54 x 126.36 um
   4    0e87cfc   6      detailed placement      -33.8     -236.5    --         0.0995 gp   --     189.54 x 126.36 um
   5    0e87cfc   6      detailed placement      +19.3     0         --         0.0995 gp   --     189.54 x 126.36 um
   6    --        5      GDS                     +109.6    0         +1.6       0 gr        0      50.2% utilization
   7    88f6602   6      GDS, whole sign-off     -2510     -4820     -9.6       0 gr        10     51,583 cells, 52.7%
   8    88f6602   6      GDS, whole sign-off     +16.2     0         +5.7       0 gr        0      52,143 cells, 52.9%
   9    88f6602   6      GDS, whole sign-off     +37.4     0         +9.1       0 gr        0      53,249 cells, 53.3%
   10   0a5b597   6      trunk timing on run 9   -70.3     --        -8.2       --          --     see trunk-timing.rst
   11   367ba35   6      GDS, whole sign-off     +27.4     0         +7.2       0 gr        0      53,160 cells, 53.3%
   12   572c2dc   6      GDS, whole sign-off     +27.4     0         +7.2       0 gr        0      53,160 cells, 53.3%
   13   2b001bd   6      GDS, whole sign-off     +22.4     0         +5.8       0 gr        0      52,587 cells, 53.0%
   14   7244bf6   6      GDS, release sign-off   +22.4     0         +5.8       0 gr        0      52,587 cells, 53.0%
   15   --        6      1.1 ECO trials          --        --        --         --          --     see eco-1.1.rst
   16   e15edad   6      1.1 ECO, sign-off       +22.4     0         +5.8       0 gr        0      52,627 cells, 53.0%
   17   2782dae   6      1.0 and 1.1, release    +22.4     0         +5.8       0 gr        0      52,627 cells, 53.0%
   18   07d5b9d   6      1.0 and 1.1, release    +22.4     0         +5.8       0 gr        0      52,629 cells, 53.0%
   19   fc7bda0   6      1.0 and 1.1, release    +22.4     0         +5.8       0 gr        0      52,629 cells, 53.0%
   20   b0576f3   6      1.2, power checks       +39.6     0         +5.0       0 gr        --     see power-1.2.rst
   21   dc1df7f   6      1.2, power checks       +47.4     0         +9.6       0 gr        --     see power-1.2.rst
   22   30d7745   6      1.2, LEF check          --        --        --         --          --     see power-1.2.rst
   23   d0453fe   6      1.2, whole sign-off     +28.5     0         +8.9       0 gr        0      see power-1.2.rst
   24   7dca091   6      1.2, reverted sign-off  +44.7     0         +8.4       0 gr        0      see power-1.2.rst
   25   d54a47c   6      1.2, whole sign-off     +49.3     0         +8.3       0 gr        0      52,949 cells, 53.3%
   26   fcd69be   6      1.2 release sign-off    +49.3     0         +8.3       0 gr        0      52,949 cells, 53.3%
   27   84ca7aa   6      1.2 layout at 800 ps    -60.7     -13,667   --         --          --     see grade-1250.rst
   28   84ca7aa   6      1250, whole sign-off    +26.7     0         +8.5       0 gr        0      54,808 cells, 53.8%
   29   8cca7f0   6      1100, whole sign-off    +32.1     0         +9.3       0 gr        0      52,912 cells, 53.1%
   29   8cca7f0   6      1250, whole sign-off    +33.6     0         +8.5       0 gr        0      54,808 cells, 53.8%
   30   e7879d6   6      1100 release sign-off   +32.1     0         +9.3       0 gr        0      52,912 cells, 53.1%
   30   e7879d6   6      1250 release sign-off   +33.6     0         +8.5       0 gr        0      54,808 cells, 53.8%
   31   --        6      compact, routed         +59.0     0         +9.1       5 gr        5      see compact.rst
   32   aa62eb7   6      compact, sign-off       +28.0     0         +9.1       7 gr        0      52,850 cells, 68.8%
   33   e22470c   6      compact, sign-off       +64.5     0         +10.0      21 gr       0      53,418 cells, 69.4%
   34   010ccd7   6      1100 release sign-off   +32.1     0         +9.3       0 gr        0      52,912 cells, 53.1%
   34   010ccd7   6      1250 release sign-off   +33.6     0         +8.5       0 gr        0      54,808 cells, 53.8%
   34   010ccd7   6      compact release         +64.5     0         +10.0      21 gr       0      53,418 cells, 69.4%
   35   0714a4a   6      ram128, sign-off        +56.9     0         +10.1      0 gr        0      52,861 cells, 53.1%
   36   fb68c0b   6      ram128, sign-off        +95.6     0         +9.1       0 gr        0      52,640 cells, 53.0%
   37   acb179d   6      ram128, sign-off        +41.9     0         +8.8       0 gr        0      52,725 cells, 53.0%
   38   42a5128   6      1100 release sign-off   +32.1     0         +9.3       0 gr        0      52,912 cells, 53.1%
   38   42a5128   6      1250 release sign-off   +33.6     0         +8.5       0 gr        0      54,808 cells, 53.8%
   38   42a5128   6      compact release         +64.5     0         +10.0      21 gr       0      53,418 cells, 69.4%
   38   42a5128   6      ram128 release          +41.9     0         +8.8       0 gr        0      52,725 cells, 53.0%
   39   0aa7075   6      1100 release sign-off   +32.1     0         +9.3       0 gr        0      52,912 cells, 53.1%
   39   0aa7075   6      1250 release sign-off   +33.6     0         +8.5       0 gr        0      54,808 cells, 53.8%
   39   0aa7075   6      compact release         +64.5     0         +10.0      21 gr       0      53,418 cells, 69.4%
   39   0aa7075   6      ram128 release          +41.9     0         +8.8       0 gr        0      52,725 cells, 53.0%
   ===  ========  =====  ======================  ========  ========  =========  ==========  =====  ==============================

"gp" is the global placer's final overflow and "gr" the global router's. Runs 1 to 5 had ideal
clocks, so their hold is not given. From run 7 on, WNS and hold are sign-off's worst over both
modes and all corners with extracted parasitics, and DRC counts the markers sign-off judges.
Run 7 missed in shift mode through a constraint (see routing.rst); run 6 was a five-lane trial
with the flow's own extraction. Runs 3 and 4 used the commit named with LANES set to six. Runs 16 to 19
give the figures of the 1.1 layout; runs 17 to 19 signed off the 1.0 layout too, with the
figures of run 14. Run 19 is the release run of 1.1. Runs 20 to 26 are release 1.2: runs 20 and 21 ran the
sign-off's slack, electrical, clock, power and IR checks alone, run 22 the LEF comparison, run
24 stopped after sign-off when its power came out higher, and run 26 is the release run. Runs 27 to 29 are release 1.3, with the 1.3 RTL from run 28 on: run 27 timed the
1.2 layout at 800 ps in the timer alone (738 failing endpoints), run 28 built both grades and
signed off the 1250 grade, and run 29, after the hold buffers were taken off the critical
paths, signed off both grades side by side and recorded their figures. Run 30 is the release
run of 1.3, whose final DEFs equal those of run 29. Runs 31 to 34 are release 1.4, the compact
derivative on 166.05 x 110.70 um: run 31 routed its first layout with the flow's extraction
(five router faults beside pins that were only placed), run 32 signed it off with its pins
fixed (the record was missing and 114 supply vias stood on a reserved track), and run 33,
with row ends cut back past the straps, signed it off and recorded its figures. Run 34 is the
release run of all three configurations. For the compact runs "gr" counts the gcell edges over
the router's adjusted capacity, all of which had free tracks. Runs 35 to 38 are release 1.5, the
memory derivative with two 256x128 capture RAMs: run 35 failed sign-off on the macro derate of
the new RAMs (and the missing record), run 36 signed it off and recorded it but its LEF had 31
more supply pin shapes than the grade's, run 37, with the grades' capture keep-out, signed it
off with the grade's pins and recorded its figures, and run 38 is the release run of all four
configurations. For the memory derivative "gr" counts the gcell edges over the router's
capacity, adjusted capacity included, after repair. Run 39 is the release run of 1.6, which changed the benches and
checks and not the design: its synthesized netlists and final DEFs equal those of run 38 byte for
byte, and its sign-off ran the 12 runs of the 1.6 bench (22.0 s), the gate-level runs, coverage
and the default mutant draw.

Records:

- lane-count.rst: runs 1 and 2, the choice of six lanes.
- placement-margin.rst: runs 3 to 5, the lanes' saturating add and the RVT swap.
- routing.rst: runs 6 to 9, the bank pins, the first whole sign-off and the repair margins.
- trunk-timing.rst: run 10, timing with a switching wire on every reserved M7 track, and run
  11, the block routed on M2 to M6.
- closure.rst: run 12, the first whole sign-off from a clean checkout under the corrected
  limits, run 13, the views made to agree with the block and the first SIGNOFF PASS, and
  run 14, the release run.
- eco-1.1.rst: runs 15 to 19, the functional ECO of release 1.1 on the 1.0 database, its
  trials, its first sign-off, the port arcs that run 17 showed, and the release run of both
  layouts.
- power-1.2.rst: runs 20 to 26, the SRAM clock gates and the other power changes of release
  1.2, the pins kept from 1.1, the view timing finding and the reverted attempt.
- grade-1250.rst: runs 27 to 30, the plan of the 1250 grade from the 1.2 layout timed at
  800 ps, the change of the coefficient port, the clock trees within the clock-path limit,
  the hold buffers taken off the critical paths, and the sign-off of both grades.
- compact.rst: runs 31 to 34, the plan of the compact derivative, its three layouts, the row
  ends cut back past the straps, and its sign-off against the 1.1 GHz grade.
- ram128.rst: runs 35 to 38, the plan of the memory derivative, the macro derate, the capture
  keep-out kept for the grade's pins, its sign-off against the 1.1 GHz grade, and its mutant
  draws.
- mutants-1.6.rst: the twelve mutant draws of the 1.6 bench, the survivors of 1.5 that its new
  cases catch, and the proofs of the survivors.
- signoff-excerpt_quarto_ace.rst and signoff-excerpt_quarto_ace_1250.rst: the worst paths
  and IR drop lines of the two grades in run 29; signoff-excerpt_quarto_ace_compact.rst those
  of the compact derivative in run 33; signoff-excerpt_quarto_ace_ram128.rst those of the
  memory derivative in run 37.
- signoff-excerpt-1.2.rst: those of the 1.2 layout in run 26.
- signoff-excerpt-1.1.rst: those of the 1.1 layout in run 19.
