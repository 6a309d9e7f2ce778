Runs
====

Each run that decided something has a record in this folder, and one row
here. WNS and TNS are setup slack at the slow corner (1.08 V, 125 C) with the
5% derates of the constraints: before the clock tree they come from the
flow's report after detailed placement with ideal clocks, after it from the
stage's own report with propagated clocks, and for ``route_first`` from
sign-off's slack check on the extracted layout. Hold is the worst hold slack
of either corner, before hold repair up to placement. Overflow is the global
placer's final overflow up to placement and the global router's overflow in
tracks after it. DRC counts the router's violations at the end of detailed
routing. Area is the placed cells and macros, and cells those of the
synthesized netlist, with the logic cells (no buffers or ties) in brackets.
"uncommitted" marks runs on work that was committed later under other
commits; the record says what was run.

=======================  ===========  ===================  ========  =========  ========  ========  ==========  ===  ================
Run                      Commit       Stage reached        WNS (ns)  TNS (ns)   Hold      Overflow  Area (mm2)  DRC  Cells
=======================  ===========  ===================  ========  =========  ========  ========  ==========  ===  ================
`floorplan_grid`_        uncommitted  grid (failed)        --        --         --        --        --          --   --
`place_capture`_         uncommitted  placement            -0.09     -0.09      -0.70     not kept  not kept    --   71,414 (65,240)
`place_northeast`_ 1     uncommitted  placement            0.00      0.00       not kept  not kept  not kept    --   not kept
`place_northeast`_ 2     uncommitted  global placement     --        --         --        0.098     --          --   same netlist
`place_northeast`_ 3     uncommitted  placement            -1.87     -570.05    -0.52     0.095     7.268       --   70,323 (63,983)
`place_northeast`_ 4     uncommitted  placement            -0.54     -18.66     not kept  0.094     7.059       --   59,604 (54,032)
`place_northeast`_ 5     uncommitted  placement            0.00      0.00       -0.56     0.096     7.030       --   59,604 (54,032)
`place_northeast`_ 6     uncommitted  placement            -6.00     -214.57    -0.41     0.097     7.048       --   59,604 (54,032)
`place_northeast`_ 7     uncommitted  placement            0.00      0.00       -0.48     0.097     7.048       --   59,604 (54,032)
`lec_reset`_             uncommitted  equivalence          --        --         --        --        --          --   59,604 (54,032)
`early_ports`_           uncommitted  early sign-off       --        --         --        --        --          --   59,604 (54,032)
`check_floorplan_bad`_   uncommitted  floorplan check      --        --         --        --        --          --   --
`scan_sim_bad`_          uncommitted  scan shift (failed)  --        --         --        --        --          --   59,604 (54,032)
`xprop_sim_bad`_         uncommitted  X check (failed)     --        --         --        --        --          --   --
`synth_width`_           cba8d80      synthesis            --        --         --        --        --          --   56,977 (51,890)
`place_width2`_          a59c130      placement            -0.35     -2.41      -0.62     0.096     7.153       --   64,211 (59,094)
`place_resetdist`_       cafec4b      placement            0.00      0.00       -0.39     0.092     7.243       --   67,974 (61,684)
`spares_grid`_ 1         uncommitted  placement            0.00      0.00       not kept  not kept  not kept    --   59,604 (54,032)
`spares_grid`_ 2         uncommitted  placement            0.00      0.00       not kept  not kept  not kept    --   59,604 (54,032)
`spares_grid`_ 3         uncommitted  placement            0.00      0.00       not kept  0.097     not kept    --   59,604 (54,032)
`cts_trunk`_ 1           uncommitted  clock tree           +0.56     0.00       +0.10     --        not kept    --   59,604 (54,032)
`cts_trunk`_ 2           uncommitted  clock tree           +0.79     0.00       +0.10     --        not kept    --   64,211 (59,094)
`grt_channels`_ 1        uncommitted  global route         +0.38     0.00       +0.10     29,712    not kept    --   64,211 (59,094)
`grt_channels`_ 2        uncommitted  global route         +0.47     0.00       +0.10     13,863    not kept    --   64,211 (59,094)
`grt_channels`_ 3        uncommitted  global route         +0.81     0.00       +0.10     6,411     not kept    --   64,211 (59,094)
`grt_channels`_ 4        uncommitted  global route         +0.78     0.00       +0.10     5,766     not kept    --   64,211 (59,094)
`grt_channels`_ 5        uncommitted  global route         not kept  not kept   not kept  9,605     not kept    --   67,939 (61,669)
`grt_channels`_ 6        uncommitted  global route         +0.83     0.00       +0.10     4,079     not kept    --   67,939 (61,669)
`route_first`_           uncommitted  GDS                  +0.78     0.00       +0.02     3,234     7.329       0    67,974 (61,684)
`spares_reach`_ 1        uncommitted  GDS                  +0.83     0.00       +0.04     2,385     7.337       0    67,974 (61,684)
`spares_reach`_ 2        uncommitted  GDS                  +0.84     0.00       -0.01     2,922     7.346       0    67,974 (61,684)
`spares_reach`_ 3        a8ae662      GDS                  +0.82     0.00       +0.04     2,832     7.345       0    67,974 (61,684)
`mutants`_               56060a9      mutant check         --        --         --        --        --          --   --
`signoff_first`_         daca7b2      sign-off (whole)     +0.815    0.00       +0.028    --        7.329       0    67,974 (61,684)
`ilv_rates`_             uncommitted  placement            0.00      0.00       -0.52     0.094     7.250       --   64,672 (58,639)
`review_cases`_          5f2c4af      bench and checks     --        --         --        --        --          --   64,531 (58,542)
`views_first`_           ecd4873      hand-off views       +0.727    0.00       +0.056    --        --          --   64,531 (58,542)
`signoff_review`_ 1      cd898c8      sign-off (whole)     -0.254    -0.25      +0.071    922       7.283       0    64,531 (58,542)
`signoff_review`_ 2      uncommitted  slack, electrical    -0.229    -0.41      +0.096    not kept  not kept    0    64,531 (58,542)
`signoff_review`_ 3      uncommitted  slack, electrical    +0.159    0.00       +0.137    2,516     7.319       0    64,531 (58,542)
`mutants`_ 2             cd898c8      mutant check         --        --         --        --        --          --   --
`mutants`_ 3             e9f5b59      mutant check         --        --         --        --        --          --   --
`signoff_final`_         18660c1      sign-off (whole)     +0.699    0.00       +0.153    1,879     7.326       0    64,531 (58,542)
`clock_signoff`_         a4f9c45      slack, clocks        +0.699    0.00       +0.153    --        --          --   64,531 (58,542)
`revb_function`_         uncommitted  Rev B bench          --        --         --        --        --          --   64,679 (58,943)
`grt_apb_strip`_ 0       a4f9c45      global route         +0.76     0.00       +0.15     2,053     7.321       --   64,531 (58,542)
`grt_apb_strip`_ 1       uncommitted  global route         +0.72     0.00       +0.13     1,340     7.300       --   64,531 (58,542)
`grt_apb_strip`_ 2       uncommitted  global route         +0.83     0.00       +0.15     1,886     7.303       --   64,531 (58,542)
`grt_apb_strip`_ 3       uncommitted  GDS                  +0.76     0.00       +0.13     2,118     7.304       0    64,531 (58,542)
`spares_regions`_ 1      956d343      placement            0.00      0.00       not kept  0.094     not kept    --   64,531 (58,542)
`spares_regions`_ 2      uncommitted  placement            0.00      0.00       not kept  0.094     not kept    --   64,531 (58,542)
`spares_regions`_ 3      uncommitted  placement            0.00      0.00       not kept  0.095     not kept    --   64,531 (58,542)
`spares_regions`_ 4      uncommitted  clock tree           -5.28     -35.77     not kept  0.096     not kept    --   64,531 (58,542)
`spares_regions`_ 5      uncommitted  placement            -2.08     -7.99      not kept  0.095     not kept    --   64,531 (58,542)
`spares_regions`_ 6      uncommitted  placement            -2.06     -8.19      not kept  0.095     not kept    --   64,531 (58,542)
`spares_regions`_ 7      2db5957      GDS                  +0.75     0.00       +0.22     2,196     not kept    0    64,531 (58,542)
`grt_west_column`_ 1     uncommitted  global route         +0.69     0.00       not kept  1,764     not kept    --   64,531 (58,542)
`grt_west_column`_ 2     uncommitted  global route         not kept  not kept   not kept  776       not kept    --   64,531 (58,542)
`grt_west_column`_ 3     uncommitted  global route         +0.68     0.00       not kept  1,459     not kept    --   64,531 (58,542)
`grt_west_column`_ 4     b2cf24d      GDS                  +0.76     0.00       +0.26     975       not kept    0    64,531 (58,542)
`grt_west_column`_ 5     uncommitted  global route         not kept  not kept   not kept  24,249    not kept    --   64,531 (58,542)
`grt_west_column`_ 6     uncommitted  global route         not kept  not kept   not kept  15,085    not kept    --   64,531 (58,542)
`grt_west_column`_ 7     uncommitted  global route         -0.14     not kept   not kept  18,234    not kept    --   64,531 (58,542)
`ilv_rates`_ 2           uncommitted  bench, synthesis     --        --         --        --        --          --   68,264 (62,153)
`trellis_termination`_   uncommitted  bench                --        --         --        --        --          --   --
`revb_eco`_ 1            uncommitted  Rev B GDS            +0.807    0.00       +0.135    --        7.326       0    64,531 (58,542)
`revb_eco`_ 2            uncommitted  Rev B GDS            +0.755    0.00       +0.137    --        7.281       0    64,531 (58,542)
`revb_eco`_ 3            uncommitted  Rev B GDS            +0.777    0.00       +0.134    --        7.373       0    68,264 (62,153)
`mutants`_ 4             3057645      mutant proofs        --        --         --        --        --          --   68,264 (62,153)
`release_1_0`_ A         8b8f40e      sign-off (whole)     +0.450    0.00       +0.148    465       7.373       0    68,264 (62,153)
`release_1_0`_ B         8b8f40e      sign-off (whole)     +0.450    0.00       +0.148    465       7.373       0    68,268 (62,471)
`release_1_0`_ clean A   149a03e      make signoff         +0.450    0.00       +0.148    465       7.373       0    68,264 (62,153)
`release_1_0`_ clean B   149a03e      make signoff         +0.450    0.00       +0.148    465       7.373       0    68,268 (62,471)
`release_1_0`_ extra A   8b8f40e      extra DRC rules      --        --         --        --        7.373       0    68,264 (62,153)
`release_1_0`_ extra B   8b8f40e      extra DRC rules      --        --         --        --        7.373       0    68,268 (62,471)
`ilv_review`_            uncommitted  bench probes         --        --         --        --        --          --   68,264 (62,153)
`grt_hot_spots`_ probe   uncommitted  global route         +0.69     0.00       +0.15     972       7.336       --   68,264 (62,153)
`grt_hot_spots`_ 1       uncommitted  global route         +0.66     0.00       +0.15     3,663     7.339       --   68,264 (62,153)
`grt_hot_spots`_ 2       uncommitted  final layout         +0.74     0.00       +0.14     419       7.357       0    68,264 (62,153)
`grt_hot_spots`_ 3       uncommitted  final layout         +0.64     0.00       +0.12     352       7.365       0    68,264 (62,153)
`grt_hot_spots`_ 2 (s2)  uncommitted  global route         +0.59     0.00       +0.15     1,079     7.338       --   68,264 (62,153)
`grt_hot_spots`_ 3 (s2)  uncommitted  global route         +0.57     0.00       +0.15     880       7.340       --   68,264 (62,153)
`grt_hot_spots`_ 2 (s3)  uncommitted  global route         +0.65     0.00       +0.13     894       7.327       --   68,264 (62,153)
`grt_hot_spots`_ 3 (s3)  uncommitted  global route         +0.63     0.00       +0.15     507       7.331       --   68,264 (62,153)
`grt_hot_spots`_ 4       uncommitted  global route         +0.51     0.00       +0.14     2,783     7.343       --   68,264 (62,153)
`grt_hot_spots`_ 4 (s2)  uncommitted  global route         +0.71     0.00       +0.13     3,284     7.350       --   68,264 (62,153)
`grt_hot_spots`_ 5       uncommitted  global route         +0.61     0.00       +0.13     3,751     7.367       --   68,264 (62,153)
`grt_hot_spots`_ 5 (s2)  uncommitted  global route         +0.61     0.00       +0.14     2,186     7.335       --   68,264 (62,153)
`grt_hot_spots`_ 6       uncommitted  global route         +0.34     0.00       +0.13     23,760    7.351       --   68,264 (62,153)
`grt_hot_spots`_ 7       uncommitted  final layout         +0.69     0.00       +0.13     407       7.363       0    68,264 (62,153)
`grt_hot_spots`_ 8       uncommitted  global route         not kept  not kept   not kept  424       not kept    --   68,264 (62,153)
`grt_hot_spots`_ 9       uncommitted  route estimate       --        --         --        --        not kept    --   68,264 (62,153)
`grt_hot_spots`_ 10      uncommitted  global route         not kept  not kept   not kept  87        not kept    --   68,264 (62,153)
`grt_hot_spots`_ 11      uncommitted  global route         +0.67     0.00       +0.15     9,290     7.325       --   68,264 (62,153)
`grt_hot_spots`_ 12      uncommitted  global route         +0.61     0.00       +0.15     249       7.323       --   68,264 (62,153)
`ilv_sweep`_             uncommitted  sweep, I = 2 misses  --        --         --        --        --          --   68,264 (62,153)
`reset_overlap`_         uncommitted  bench (failed)       --        --         --        --        --          --   --
`reva_grant_eco`_ A      uncommitted  graft, final layout  +0.78     0.00       +0.13     485       7.374       0    68,264 (62,153)
`reva_grant_eco`_ B      uncommitted  Rev B change         +0.780    0.00       +0.134    --        --          0    68,264 (62,153)
`release_1_1`_ A         d5ac95a      make signoff         +0.381    0.00       +0.148    465       7.374       0    68,252 (61,755)
`release_1_1`_ B         d5ac95a      make signoff         +0.380    0.00       +0.148    465       7.374       0    68,269 (61,693)
`release_1_1`_ extra A   d5ac95a      extra DRC rules      --        --         --        --        7.374       0    68,252 (61,755)
`grt_via_stacks`_ p1     uncommitted  global route probe   --        --         --        488       --          --   68,264 (62,153)
`grt_via_stacks`_ p2     uncommitted  global route probe   --        --         --        138       --          --   68,264 (62,153)
`grt_via_stacks`_ p3     uncommitted  global route probe   --        --         --        160       --          --   68,264 (62,153)
`grt_via_stacks`_ p4     uncommitted  global route probe   --        --         --        323       --          --   68,264 (62,153)
`grt_via_stacks`_ p5     uncommitted  global route probe   --        --         --        145       --          --   68,264 (62,153)
`grt_via_stacks`_ 1      4e6bb71      global route         +0.75     0.00       +0.15     135       7.341       --   68,264 (62,153)
`grt_via_stacks`_ 2      uncommitted  global route         +0.66     0.00       +0.15     366       7.328       --   68,264 (62,153)
`grt_via_stacks`_ 3      uncommitted  global route         +0.64     0.00       +0.15     1,340     7.327       --   68,264 (62,153)
`grt_via_stacks`_ 4      uncommitted  global route         +0.78     0.00       +0.15     10,680    7.326       --   68,252 (61,755)
`grt_via_stacks`_ 5      uncommitted  global route         +0.50     0.00       +0.15     4,778     7.329       --   68,252 (61,755)
`grt_via_stacks`_ 5s2    uncommitted  global route         +0.67     0.00       +0.15     5,333     7.326       --   68,252 (61,755)
`grt_via_stacks`_ 5s3    uncommitted  global route         +0.63     0.00       +0.15     4,100     7.327       --   68,252 (61,755)
`grt_via_stacks`_ 5s4    uncommitted  global route         +0.71     0.00       +0.15     5,219     7.345       --   68,252 (61,755)
`grt_via_stacks`_ 6      uncommitted  global route         +0.25     0.00       +0.15     3,967     7.343       --   68,252 (61,755)
`grt_via_stacks`_ 7      uncommitted  global route         +0.50     0.00       +0.15     4,778     7.329       --   68,252 (61,755)
`grt_via_stacks`_ 8      uncommitted  global route (fail)  --        --         --        195,316   7.375       --   68,252 (61,755)
`grt_via_stacks`_ 9      uncommitted  global route (fail)  --        --         --        130,750   7.408       --   68,252 (61,755)
`release_1_2`_ A         4e6bb71      make signoff         +0.328    0.00       +0.151    135       7.358       0    68,252 (61,755)
`release_1_2`_ B         4e6bb71      make signoff         +0.328    0.00       +0.151    135       7.358       0    68,269 (61,693)
`release_1_2`_ 1.1 B     d5ac95a      extra DRC, stopped   --        --         --        --        7.374       --   68,269 (61,693)
`qam_trellis`_           ee0fbb9      bench and checks     --        --         --        --        --          --   --
`stall_ring`_            1b0d4e4      bench and checks     --        --         --        --        --          --   --
`ilv_sweep`_ 2           ddd0702      sweep, I = 2 misses  --        --         --        --        --          --   --
`apb_bist_tables`_       0761958      bench and checks     --        --         --        --        --          --   68,477 (61,911)
`mended_layout`_ 1       a1480c3      final layout         +0.70     0.00       not kept  4,519     not kept    0    68,252 (61,755)
`mended_layout`_ 2       434f8ca      global route         +0.67     0.00       +0.15     184       not kept    --   68,477 (61,911)
`mended_layout`_ 3       484b2a2      global route         +0.78     0.00       +0.15     76        not kept    --   68,820 (62,690)
`mended_layout`_ 4       c595d2a      final layout         +0.67     0.00       +0.15     170       not kept    0    68,804 (62,902)
`mended_layout`_ 5       uncommitted  final layout         +0.64     0.00       +0.12     1,894     not kept    0    68,804 (62,902)
`mended_layout`_ 6       77bb99f      sign-off (failed)    +0.67     0.00       +0.12     1,792     not kept    0    68,804 (62,902)
`mended_layout`_ 7       e02a46d      final layout         +0.63     0.00       +0.13     424       not kept    0    68,804 (62,902)
`release_1_3`_ A         f052c5b      make signoff         +0.272    0.00       +0.149    424       7.364       0    68,804 (62,902)
`release_1_3`_ B         f052c5b      make signoff         +0.278    0.00       +0.149    424       7.364       0    68,614 (62,152)
`stopped_framer`_        4ad3b24      bench and checks     --        --         --        --        --          --   --
`release_1_4`_ 1         1537c7d      GDS                  +0.596    0.00       +0.117    486       not kept    0    69,591 (63,848)
`release_1_4`_ 2         5ed7206      GDS                  +0.673    0.00       +0.135    503       not kept    0    70,603 (65,080)
`release_1_4`_ 3         387f0c4      GDS                  +0.726    0.00       +0.140    654       not kept    0    70,603 (65,080)
`release_1_4`_ 4         uncommitted  GDS                  +0.627    0.00       +0.140    3,222     not kept    0    70,603 (65,080)
`release_1_4`_ 5         uncommitted  Rev B (failed)       not kept  not kept   not kept  not kept  not kept    --   70,603 (65,080)
`release_1_4`_ 6         5db8b28      GDS                  +0.673    0.00       +0.135    503       7.377       0    70,603 (65,080)
`release_1_4`_ A         5db8b28      sign-off (whole)     +0.247    0.00       +0.130    503       7.377       0    70,603 (65,080)
`release_1_4`_ B         5db8b28      sign-off (whole)     +0.245    0.00       +0.130    503       7.377       0    69,748 (63,568)
`release_1_4`_ rel A     cba1e47      sign-off (release)   +0.247    0.00       +0.130    503       7.377       0    70,603 (65,080)
`release_1_4`_ rel B     cba1e47      sign-off (release)   +0.245    0.00       +0.130    503       7.377       0    69,748 (63,568)
`release_1_4`_ extra A   5db8b28      extra DRC rules      --        --         --        --        7.377       0    70,603 (65,080)
`release_1_4`_ extra B   5db8b28      extra DRC, stopped   --        --         --        --        7.377       --   69,748 (63,568)
`framer_pause`_          8eae56c      bench and checks     --        --         --        --        --          --   --
`release_1_5`_ 1         8eae56c      Rev B (failed)       +0.726    0.00       +0.129    236       not kept    0    72,663 (66,047)
`release_1_5`_ 2         b990f9e      GDS                  +0.813    0.00       +0.127    1,155     7.391       0    72,668 (66,649)
`release_1_5`_ A         2e887ae      make signoff         +0.322    0.00       +0.138    1,155     7.391       0    72,668 (66,649)
`release_1_5`_ B         2e887ae      make signoff         +0.322    0.00       +0.138    1,155     7.391       0    72,520 (65,919)
`release_1_5`_ rel A     2e887ae      sign-off (release)   +0.322    0.00       +0.138    1,155     7.391       0    72,668 (66,649)
`release_1_5`_ rel B     2e887ae      sign-off (release)   +0.322    0.00       +0.138    1,155     7.391       0    72,520 (65,919)
`release_1_5`_ extra A   2e887ae      extra DRC, stopped   --        --         --        --        7.391       --   72,668 (66,649)
`release_1_5`_ extra B   2e887ae      extra DRC, stopped   --        --         --        --        7.391       --   72,520 (65,919)
`ilv_sweep`_ 3           1537c7d      sweep, I = 2 misses  --        --         --        --        --          --   --
`ilv_sweep`_ 4           cba1e47      sweep, I = 2 misses  --        --         --        --        --          --   --
`mutants`_ 5             cba1e47      mutant probes        --        --         --        --        --          --   --
`ilv_sweep`_ 5           2e887ae      sweep, I = 2 misses  --        --         --        --        --          --   --
`mutants`_ 6             028ab94      mutant check         --        --         --        --        --          --   --
`framer_pause`_ 2        2512289      bench, width 4       --        --         --        --        --          --   --
`release_1_6`_ A         2512289      make signoff         +0.322    0.00       +0.138    1,155     7.391       0    72,668 (66,649)
`release_1_6`_ B         2512289      make signoff         +0.322    0.00       +0.138    1,155     7.391       0    72,520 (65,919)
`release_1_6`_ rel A     2512289      sign-off (release)   +0.322    0.00       +0.138    1,155     7.391       0    72,668 (66,649)
`release_1_6`_ rel B     2512289      sign-off (release)   +0.322    0.00       +0.138    1,155     7.391       0    72,520 (65,919)
`ci_time`_                ac7a427      CI                   --        --         --        --        --          --   --
=======================  ===========  ===================  ========  =========  ========  ========  ==========  ===  ================

.. _floorplan_grid: floorplan_grid.rst
.. _place_capture: place_capture.rst
.. _place_northeast: place_northeast.rst
.. _lec_reset: lec_reset.rst
.. _early_ports: early_ports.rst
.. _check_floorplan_bad: check_floorplan_bad.rst
.. _scan_sim_bad: scan_sim_bad.rst
.. _xprop_sim_bad: xprop_sim_bad.rst
.. _synth_width: synth_width.rst
.. _place_width2: place_width2.rst
.. _place_resetdist: place_resetdist.rst
.. _spares_grid: spares_grid.rst
.. _cts_trunk: cts_trunk.rst
.. _grt_channels: grt_channels.rst
.. _route_first: route_first.rst
.. _spares_reach: spares_reach.rst

.. _mutants: mutants.rst
.. _signoff_first: signoff_first.rst
.. _ilv_rates: ilv_rates.rst
.. _review_cases: review_cases.rst
.. _views_first: views_first.rst
.. _signoff_review: signoff_review.rst
.. _signoff_final: signoff_final.rst
.. _clock_signoff: clock_signoff.rst
.. _revb_function: revb_function.rst
.. _grt_apb_strip: grt_apb_strip.rst
.. _ilv_review: ilv_review.rst
.. _grt_hot_spots: grt_hot_spots.rst
.. _spares_regions: spares_regions.rst
.. _grt_west_column: grt_west_column.rst
.. _revb_eco: revb_eco.rst
.. _trellis_termination: trellis_termination.rst
.. _release_1_0: release_1_0.rst
.. _ci_time: ci_time.rst
.. _ilv_sweep: ilv_sweep.rst
.. _reset_overlap: reset_overlap.rst
.. _reva_grant_eco: reva_grant_eco.rst
.. _release_1_1: release_1_1.rst
.. _grt_via_stacks: grt_via_stacks.rst
.. _release_1_2: release_1_2.rst
.. _qam_trellis: qam_trellis.rst
.. _stall_ring: stall_ring.rst
.. _apb_bist_tables: apb_bist_tables.rst
.. _mended_layout: mended_layout.rst
.. _release_1_3: release_1_3.rst
.. _stopped_framer: stopped_framer.rst
.. _release_1_4: release_1_4.rst
.. _framer_pause: framer_pause.rst
.. _release_1_5: release_1_5.rst
.. _release_1_6: release_1_6.rst
