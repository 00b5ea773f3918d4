Runs
====

Each run that decided something has a record beside this table. Timing is at the slow corner
with the func constraints, 5% derates and 0.2 ns setup uncertainty; hold is at the fast corner,
with ideal clocks before the clock tree and propagated clocks after it.
Areas are the flow's synthesis totals with the SRAM macros for runs 1 to 3, and the design
area that OpenROAD reports at the stage for runs 6 and 9 (the top's with its partitions). Run 6 lists trials 15 and 17 (6.17);
the record gives the others. Runs 9, 10 and 12 list the channel's runs 19, 20 and 21 (9.19, 10.20,
12.21) and the top on their views. From run 9 the flow's timing uses sign-off's RC corners, so earlier rows
read optimistic by up to 0.5 ns once routed. DRC counts stay empty until a level
has a GDS.

======  ============================  ===========  ============  ========  ==========  ==========  ========  ============  =========
Run     Record                        Level        Stage         WNS (ns)  TNS (ns)    Hold (ns)   Overflow  DRC           Area (um2)
======  ============================  ===========  ============  ========  ==========  ==========  ========  ============  =========
1       run01_first_synthesis         both         synthesis     n/a       n/a         n/a         n/a       not run       552,000 / 422,000
2       run02_channel_place_groute    lpm_channel  placement     -0.876    -47.2       -0.249      n/a       not run       553,000
2       run02_channel_place_groute    lpm_channel  global route  -4.100    -1,185      -0.209      15,599    not run       553,000
3       run03_top_place               intrados     placement     -0.898    -3.35       -0.655      n/a       not run       422,000
4       run04_bench_mutants           both         RTL bench     n/a       n/a         n/a         n/a       n/a           n/a
5       run05_stop_model              model        model check   n/a       n/a         n/a         n/a       n/a           n/a
6       run06_channel_loop_floorplan  lpm_channel  placement     -0.714    -14.1       -0.164      n/a       not run       629,000
6       run06_channel_loop_floorplan  lpm_channel  clock tree    -0.424    -5.07       +0.033      n/a       not run       681,000
6       run06_channel_loop_floorplan  lpm_channel  global route  -4.189    -1,381      -0.254      5,817     not run       681,000
6.17    run06_channel_loop_floorplan  lpm_channel  placement     +0.157    0           -0.164      n/a       not run       n/a
6.17    run06_channel_loop_floorplan  lpm_channel  clock tree    +0.095    0           +0.031      n/a       not run       680,000
6.17    run06_channel_loop_floorplan  lpm_channel  global route  -0.046    -0.194      -0.219      0         not run       n/a
6.17    run06_channel_loop_floorplan  lpm_channel  routed        +0.315    0           -0.824      0         0 (router)    684,000
7       run07_bench_mutants_faults    both         RTL bench     n/a       n/a         n/a         n/a       n/a           n/a
8       run08_scan_power_top_trial    both         checks        n/a       n/a         n/a         n/a       n/a           n/a
9.19    run09_rc_corners_routed_top   lpm_channel  placement     +0.015    0           -0.165      n/a       not run       630,000
9.19    run09_rc_corners_routed_top   lpm_channel  clock tree    +0.007    0           +0.030      n/a       not run       681,000
9.19    run09_rc_corners_routed_top   lpm_channel  global route  -0.442    -39.2       -0.232      0         not run       n/a
9.19    run09_rc_corners_routed_top   lpm_channel  routed        -0.093    -0.155      -0.017      0         0 (sign-off)  685,000
9       run09_rc_corners_routed_top   intrados     placement     -1.159    -7.36       -0.854      n/a       not run       4,991,000
9       run09_rc_corners_routed_top   intrados     clock tree    -0.426    -1.30       +0.030      n/a       not run       5,050,000
9       run09_rc_corners_routed_top   intrados     routed        -2.059    -45.7       -1.164      0         0 (sign-off)  5,061,000
10.20   run10_channel_eco_top_trees   lpm_channel  global route  -0.368    -6.09       -0.139      0         not run       n/a
10.20   run10_channel_eco_top_trees   lpm_channel  after ECO     +0.002    0           +0.032      0         0 (sign-off)  685,000
10      run10_channel_eco_top_trees   intrados     placement     -1.214    -6.67       -0.661      n/a       not run       4,992,000
10      run10_channel_eco_top_trees   intrados     clock tree    -0.935    -11.7       +0.030      n/a       not run       5,060,000
10      run10_channel_eco_top_trees   intrados     global route  -0.954    -49.0       -0.018      0         not run       n/a
10      run10_channel_eco_top_trees   intrados     after ECO     -0.594    -7.75       +0.032      0         0 (sign-off)  5,073,000
11      run11_top_scan_reset_pops     intrados     placement     -0.013    -0.013      -1.676      n/a       not run       4,993,000
11      run11_top_scan_reset_pops     intrados     clock tree    -0.633    -7.35       +0.031      n/a       not run       5,058,000
11      run11_top_scan_reset_pops     intrados     global route  -0.654    -58.2       -0.134      0         not run       n/a
11      run11_top_scan_reset_pops     intrados     after ECO     -0.134    -1.74       +0.011      0         0 (sign-off)  5,069,000
12.21   run12_outline_crossings       lpm_channel  placement     +0.041    0           -0.193      n/a       not run       632,000
12.21   run12_outline_crossings       lpm_channel  clock tree    +0.002    0           +0.031      n/a       not run       n/a
12.21   run12_outline_crossings       lpm_channel  global route  -0.327    -31.7       -0.045      0         not run       n/a
12.21   run12_outline_crossings       lpm_channel  after ECO     -0.099    -0.099      +0.032      0         0 (sign-off)  686,000
12      run12_outline_crossings       intrados     placement     -0.517    -14.6       -1.564      n/a       not run       5,001,000
12      run12_outline_crossings       intrados     clock tree    -1.385    -40.3       +0.028      n/a       not run       5,068,000
12      run12_outline_crossings       intrados     global route  -0.731    -13.1       -0.102      0         not run       n/a
12      run12_outline_crossings       intrados     after ECO     -1.417    -22.7       +0.041      0         0 (sign-off)  5,078,000
13      run13_clock_plan              lpm_channel  placement     +0.179    0           -0.223      n/a       not run       634,000
13      run13_clock_plan              lpm_channel  clock tree    +0.101    0           +0.030      n/a       not run       686,000
13      run13_clock_plan              lpm_channel  global route  -0.155    -0.882      -0.181      0         not run       n/a
13      run13_clock_plan              lpm_channel  after ECO     +0.083    0           +0.036      0         0 (sign-off)  691,000
13      run13_clock_plan              intrados     global route  -4.842    not kept    -0.605      2         not run       n/a
14      run14_dispatch_ready          intrados     placement     -0.020    -0.036      -1.093      n/a       not run       5,002,000
14      run14_dispatch_ready          intrados     clock tree    -1.059    -2.917      +0.026      n/a       not run       5,066,000
14      run14_dispatch_ready          intrados     global route  -0.408    -0.893      -0.061      0         not run       n/a
14      run14_dispatch_ready          intrados     after ECO     -0.371    -0.954      +0.036      0         0 (sign-off)  5,085,000
15      run15_eco_rounds              intrados     after ECO     -0.172    -0.408      +0.036      0         0 (sign-off)  5,085,000
v1.0    release_1.0                   lpm_channel  after ECO     +0.083    0           +0.036      0         0 (sign-off)  691,000
v1.0    release_1.0                   intrados     after ECO     -0.172    -0.408      +0.036      0         0 (sign-off)  5,085,000
16      run16_gating_views            intrados     placement     -0.145    -0.148      -1.098      n/a       not run       5,002,000
16      run16_gating_views            intrados     clock tree    -1.056    -2.841      +0.030      n/a       not run       5,065,000
16      run16_gating_views            intrados     global route  -0.219    -0.413      -0.032      0         not run       n/a
16      run16_gating_views            intrados     after ECO     +0.018    0           +0.032      0         0 (sign-off)  5,084,000
17      run17_channel_clocks          lpm_channel  placement     +0.179    0           -0.223      n/a       not run       634,000
17      run17_channel_clocks          lpm_channel  clock tree    +0.104    0           +0.029      n/a       not run       684,000
17      run17_channel_clocks          lpm_channel  global route  -0.201    -4.48       -0.072      0         not run       n/a
17      run17_channel_clocks          lpm_channel  after ECO     +0.096    0           +0.028      0         0 (sign-off)  690,000
17      run17_channel_clocks          intrados     placement     +0.028    0           -0.867      n/a       not run       5,011,000
17      run17_channel_clocks          intrados     clock tree    -1.069    -1.93       +0.030      n/a       not run       5,075,000
17      run17_channel_clocks          intrados     global route  -0.135    -0.412      -0.092      0         not run       n/a
17      run17_channel_clocks          intrados     after ECO     -0.069    -0.069      +0.034      0         0 (sign-off)  5,092,000
18      run18_ready_budget            lpm_channel  placement     +0.242    0           -0.224      n/a       not run       635,000
18      run18_ready_budget            lpm_channel  clock tree    +0.110    0           +0.030      n/a       not run       685,000
18      run18_ready_budget            lpm_channel  global route  -0.566    -64.6       -0.077      0         not run       n/a
18      run18_ready_budget            lpm_channel  after ECO     +0.084    0           +0.037      0         0 (sign-off)  690,000
18      run18_ready_budget            intrados     placement     +0.098    0           -0.646      n/a       not run       5,010,000
18      run18_ready_budget            intrados     clock tree    -1.109    -2.70       +0.030      n/a       not run       5,074,000
18      run18_ready_budget            intrados     global route  -0.023    -0.023      -0.120      0         not run       n/a
18      run18_ready_budget            intrados     after ECO     +0.030    0           +0.031      0         0 (sign-off)  5,090,000
v1.1    release_1.1                   lpm_channel  after ECO     +0.084    0           +0.037      0         0 (sign-off)  690,000
v1.1    release_1.1                   intrados     after ECO     +0.030    0           +0.031      0         0 (sign-off)  5,090,000
eco1    eco1_stop_request             intrados     ECO 1         +0.030    0           +0.031      0         0 (sign-off)  5,090,000
v1.2    release_1.2                   lpm_channel  after ECO     +0.084    0           +0.037      0         0 (sign-off)  690,000
v1.2    release_1.2                   intrados     ECO 1         +0.030    0           +0.031      0         0 (sign-off)  5,090,000
19      run19_release13_layout        lpm_channel  placement     -0.250    -0.250      -0.224      n/a       not run       640,298
19      run19_release13_layout        lpm_channel  clock tree    +0.096    0           +0.028      n/a       not run       690,087
19      run19_release13_layout        lpm_channel  global route  -0.158    -4.344      -0.056      0         not run       n/a
19      run19_release13_layout        lpm_channel  after ECO     +0.113    0           +0.032      0         0 (sign-off)  n/a
19      run19_release13_layout        intrados     clock tree    -1.035    n/a         +0.027      n/a       not run       n/a
19      run19_release13_layout        intrados     global route  -0.023    n/a         -0.132      0         not run       n/a
19      run19_release13_layout        intrados     after ECO     -0.106    -0.644      +0.028      0         see record    n/a
20      run20_drain_sync_layout       lpm_channel  placement     -0.04     n/a         -0.08       n/a       not run       n/a
20      run20_drain_sync_layout       lpm_channel  clock tree    +0.11     0           +0.03       n/a       not run       n/a
20      run20_drain_sync_layout       lpm_channel  global route  -0.22     n/a         -0.15       0         not run       n/a
20      run20_drain_sync_layout       lpm_channel  after ECO     +0.031    0           +0.031      0         0 (sign-off)  408,106
20      run20_drain_sync_layout       intrados     clock tree    -1.21     n/a         +0.03       n/a       not run       n/a
20      run20_drain_sync_layout       intrados     global route  -0.15     n/a         -0.08       0         not run       n/a
20      run20_drain_sync_layout       intrados     after ECO     +0.017    0           +0.031      0         0 (sign-off)  450,898
21      run21_clock_buffers_layout    lpm_channel  placement     -0.02     -0.018      -0.08       n/a       not run       n/a
21      run21_clock_buffers_layout    lpm_channel  clock tree    +0.11     0           +0.03       n/a       not run       n/a
21      run21_clock_buffers_layout    lpm_channel  global route  -0.12     -2.151      -0.14       0         not run       n/a
21      run21_clock_buffers_layout    lpm_channel  after ECO     +0.002    0           +0.046      0         0 (sign-off)  409,037
21      run21_clock_buffers_layout    intrados     placement     -0.06     -0.248      -0.30       n/a       not run       n/a
21      run21_clock_buffers_layout    intrados     clock tree    -1.26     -3.786      +0.02       n/a       not run       n/a
21      run21_clock_buffers_layout    intrados     global route  -0.23     -0.372      -0.07       0         not run       n/a
21      run21_clock_buffers_layout    intrados     after ECO     +0.056    0           +0.039      0         0 (sign-off)  435,394
22      run22_drain_retry_bench       both         RTL bench     n/a       n/a         n/a         n/a       n/a           n/a
23      run23_antenna_diodes          lpm_channel  global route  -0.17     -0.665      +0.02       0         not run       n/a
23      run23_antenna_diodes          lpm_channel  after ECO     +0.017    0           +0.041      0         0 (sign-off)  n/a
23      run23_antenna_diodes          intrados     global route  -0.45     n/a         -0.05       0         not run       n/a
24      run24_pin_antenna             lpm_channel  after ECO     +0.019    0           +0.041      0         0 (sign-off)  413,200
24      run24_pin_antenna             intrados     global route  -0.251    -0.520      -0.065      0         not run       n/a
24      run24_pin_antenna             intrados     after ECO     +0.109    0           +0.041      0         0 (sign-off)  434,380
v1.3    release_1.3                   lpm_channel  after ECO     +0.002    0           +0.046      0         0 (sign-off)  409,037
v1.3    release_1.3                   intrados     after ECO     +0.056    0           +0.039      0         0 (sign-off)  435,394
======  ============================  ===========  ============  ========  ==========  ==========  ========  ============  =========

ECO 1 (``eco1``, record ``eco1_stop_request``) is the top of release 1.1 after the change
of STATUS[23:20], on the build of commit ``e86983a``; its timing is sign-off's, and its
routing, unlike the other rows, changed 64 nets of a routed database.

Release 1.0 (``v1.0``) rebuilt the channel of run 13 and the top of run 15 from a clean
checkout; its rows repeat theirs, since the databases are the same. Release 1.1 (``v1.1``,
record ``release_1.1``) rebuilt both levels of run 18 from a clean checkout with the same
databases, so its rows are run 18's; it is signed off. Release 1.2 (``v1.2``, record
``release_1.2``) rebuilt release 1.1 and the ECO'd top of ECO 1 from a clean checkout with
the same databases, so its rows are those of release 1.1's channel and of ECO 1; it is
signed off. Release 1.3 (``v1.3``, record ``release_1.3``) rebuilt both levels of run 21
from a clean checkout with the same databases, so its rows are run 21's; it is signed off.
Run 23 puts antenna diodes at every SRAM input; its record gives the channel's antenna
check, which still fails on one gate pair, and the top's layout had not ended when it was
written. Run 24 buffers the macro and partition inputs whose antenna estimate is above 160;
the project's antenna check passes on both of its levels and both sign-offs pass. Its
channel rows take the sign-off's cell area (4.132e+05 um2 in its figures); it is not a
release.

``signoff.csv`` is written by ``signoff run signoff/LEVEL.toml --record``, which sign-off's
``record`` check asks for; its rows come from both levels' passing sign-offs of run 21, and
release 1.3's ``record`` checks passed against them. At the tags ``v1.1`` and ``v1.2`` they
were those of run 18 and of ECO 1, and at ``v1.0`` those of runs 14 and 15.

RTL freeze
----------

The RTL was frozen at commit ``58d87d2``, the last change to ``rtl/``, from run 9 on. The
runs of that RTL found no failing test, and the bench, coverage (at least 99% of lines and
branches at both levels, in CI) and mutants passed in both levels' sign-off of run 9. A
later RTL change needs a reason from a report, a review finding or a failing test, named
in its commit and in the run that follows it. Commit ``16ba40e`` is such a change: two top
modules, for review rows R37 (the scan shift simulation failed 12 chains) and R38 (flat
timing -0.798 ns), with the bench and mutants passing again in run 11. Commit ``59825c6``
is another: the channel's result word and stop acknowledge leave from ``clk_core``
registers, for the top's sign-off of run 11 (-1.820 ns and -1.548 ns through the channel
views, review row R40), and two top modules change for R45 and R46, with the bench, the
channel's mutants and coverage passing again in run 12. Commit ``b8f000e`` changes one top
module, ``dispatch``, for review row R58 (the top's sign-off of run 12 failed by 1.417 ns on
the channels' ``dsp_ready``), with the bench, the top's mutants and coverage passing again
in the top's sign-off of run 14. Release 1.3 changes the RTL twice: ``ring_node`` takes ECO
1's STATUS field (``195d606``), and ``walk_pipe`` and ``issue`` in the channel drain parked
results under a sustained load (review rows R86 and R88), with the bench at both levels, the
channel's coverage and mutants, and ``make park-drain`` passing again before run 20.
