Runs
====

Each run that decided something has a record beside this table. Timing is at the slow corner
with the func constraints, 5% derates and 0.2 ns setup uncertainty; hold is at ideal clocks.
Areas are the flow's synthesis totals with the SRAM macros. DRC counts stay empty until a level
has a GDS.

====  ============================  ===========  ============  ========  ==========  ==========  ========  ============  =========
Run   Record                        Level        Stage         WNS (ns)  TNS (ns)    Hold (ns)   Overflow  DRC           Area (um2)
====  ============================  ===========  ============  ========  ==========  ==========  ========  ============  =========
1     run01_first_synthesis         both         synthesis     n/a       n/a         n/a         n/a       not run       552,000 / 422,000
2     run02_channel_place_groute    lpm_channel  placement     -0.876    -47.2       -0.249      n/a       not run       553,000
2     run02_channel_place_groute    lpm_channel  global route  -4.100    -1,185      -0.209      15,599    not run       553,000
3     run03_top_place               intrados     placement     -0.898    -3.35       -0.655      n/a       not run       422,000
4     run04_bench_mutants           both         RTL bench     n/a       n/a         n/a         n/a       n/a           n/a
5     run05_stop_model              model        model check   n/a       n/a         n/a         n/a       n/a           n/a
====  ============================  ===========  ============  ========  ==========  ==========  ========  ============  =========
