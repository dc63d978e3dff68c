Fourth timing ECO pass: routed, finished and signed off
=======================================================

The RTL comparison of the third pass
------------------------------------

The third pass's sign-off failed its ``rtl`` item with one register that
differs (``store_slot``), 1,364 unmatched registers and 24 undecided ones.
The same check was run alone on the same final database, and on the first
ECO's final database, whose sign-off had passed the item:

::

    signoff run signoff/ple_core.toml --only rtl -j 2 --out ...   (commit 1053791)

    third pass's 6_final.odb   FAIL  rtl  7 of 8 items passed, 425 s
                                     fail pending/*: nothing fails under the pending row ple_core:rtl:*: remove the row
                                     note: not a full proof: 11 of 32455 compare points rest on 20000 random cycles
                                           (u_extractor.g_divider[0].shifted_divisor[10], ... and 8 more)
    first ECO's 6_final.odb    FAIL  rtl  7 of 8 items passed, 388 s  (the same lines)

Both pass every comparison item; the only failure is the stale pending row.
So the third pass's netlist matches the RTL, and the useful-skew clock
buffers were not the cause. The pending row is removed.

In the failed sign-off the item ran for 5,814 s on a machine that also ran
the fourth pass's rounds and route. Its work folder shows two readings of
the RTL: the first (``read_slang-written``) at the start, and a second one
(``read_slang-optimised``, which runs Yosys's coarse and fine synthesis on
the RTL) 80 minutes later, whose register names do not meet the netlist's
(``store_slot`` against ``u_linker.store_slot[0]`` to ``[4]``). The report
came from the second reading. We read this as the first comparison giving
up under load, but did not prove it. The alone runs above were made with
the fourth pass's route (12 threads) and a chip build (4 threads) running.
