The tolerance ECO's route to its antenna round, and the release runs
====================================================================

Release runs of the closed design
---------------------------------

``signoff run --release`` applies the release bars, under which an open
item fails. Both closed levels were run so from commit 2e147d2, on the
fifth timing ECO pass's core and the chip around it (the same databases as
the sign-offs of f6966b1 and 8ef262a), each with a folder of its own::

    signoff run signoff/ple_chip.toml --release -j 3 --out build/signoff_release/ple_chip
    signoff run signoff/ple_core.toml --release -j 3 --out build/signoff_release/ple_core

The two ran side by side with the ECO's detailed route (12 threads), the
core's at a lower scheduling priority (nice 10).

ple_chip, 02:29 to 03:16::

    FAIL  mutants      1 of 2 items passed, 2172 s
          all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 2791 s
    FAIL  levels       0 of 1 items passed, 0 s
          ple_core: build/signoff/ple_core/report.json says FAIL
    SIGNOFF FAIL ple_chip (not signed off): 29 passed; failed: mutants, levels; not applicable: frozen, rebuilt, faults

ple_core, 02:31 to 03:55::

    FAIL  slack        35 of 36 items passed, 604 s
          setup/func/slow_1p08V_125C -0.005471 ns (at least 0); 2 of 10914 endpoints miss, by 0.007138 ns in all
    FAIL  rtl          4 of 6 items passed, 3672 s
          registers: 1365 of 9678 registers' next states differ from the RTL: store_slot, ...
          macros: 82 of 3128 macro inputs differ from the RTL: ...
    FAIL  mutants      1 of 2 items passed, 5024 s
          all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    SIGNOFF FAIL ple_core (not signed off): 27 passed; failed: mutants, rtl, slack; not applicable: frozen, rebuilt, levels, faults

Every failed item is one that signoff/pending lists, and the release run
marks each so. Neither closed level can be released.

The rtl check failed a fourth time inside a full run, here at -j 3, with
the same 1,365 registers. Its folder shows three reads of the RTL:
read_slang-written at 02:31 to 02:32 (its read.log empty, no rtl.json
left), read_verilog-written at 02:34 (a syntax error on the package
import in ple_camera_port.sv, which Yosys's own reader does not take), and
read_slang-optimised from 03:15, whose points were written at 03:32. The
notes name 179 RTL registers without a partner (u_linker.row_slot among
them) and 53 netlist registers without one (u_linker.store_slot): the
optimised read merges equal registers, which the written read does not.
The gap after the first read was 41 minutes here and 81 at f6966b1 (-j 5);
alone, the whole check took 6 minutes. What the check does in that gap is
the sign-off command's and was not read.

The tolerance ECO's afresh route, run again
-------------------------------------------

The afresh detailed route from the global route with 0.35 on Metal2 and
0.3 on Metal3 (run record 'The fifth pass signed off again, and the
tolerance ECO's placement and route') was started again from that
database (12 threads, 02:33), with the ECO stage's own script::

    ECO_IN=<global route with 0.35 and 0.3> ECO_OUT=build/ple_core_eco_b/results/5_4_eco_routed.odb \
      make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/ple_core/config.mk ... run \
      RUN_LOG_NAME_STEM=5_4_eco_route RUN_SCRIPT=flow/ple_core/eco_route.tcl

It repeated the first session's markers exactly through iteration 8 and
ended with none after iteration 28, at 05:15 (2 h 38 min, 15 h 04 min of
CPU time). From iteration 12 on, most iterations used one or two threads
for 3 to 4 minutes.

============  ========  ============  ========  ============  ========
iteration     markers   iteration     markers   iteration     markers
============  ========  ============  ========  ============  ========
0             39,721    10            113       20            13
1             16,701    11            65        21            8
2             15,556    12            55        22 to 24      8
3             1,774     13            55        25            13
4             754       14            15        26            1
5             461       15            15        27            1
6             358       16 to 19      13        28            0
7             319
8             198
9             171
============  ========  ============  ========  ============  ========

At the end: 5,202,991 um of wire and 525,977 vias (the closed core's
sign-off reads 4.479 million um of wire). The ECO stage counted 1,520 cells
added on this core, 1,218 by the edit and 302 by the repair rounds, its
antenna diodes not included, against the ECO's own goal of 1,500.

check_antennas then found 131 nets (138 pins) over the ratio. The repair
round placed 51 diodes, and its detailed route began again from the
router's first passes: 11,497 markers after iteration 0 (shorts on Metal2
to Metal5, 11 minutes), then 2,683, 2,022, 1,102, 900, 834, 647, 561 and
509 after iterations 1 to 8, about 15 minutes each. The script writes the
core only after its antenna rounds and fill, so when the session's runs
had to end this route was lost with them.

What changes for the next route
-------------------------------

- eco_route.tcl writes the routed core as 5_4_eco_routed_before_antenna.odb
  before its antenna rounds, so that a stop in a round loses only that
  round.
- ``ECO_ROUTE_ANTENNA_GRT=1`` (off by default) repairs antennas on the
  global routes, before the detailed route, as the flow's own global-route
  step can. A trial in a session of its own on the ECO's repaired core
  (5_4_eco_4.odb, 2 threads): global route again with 0.35 and 0.3 (19
  minutes, overflow 26, the same as before); check_antennas on the global
  routes found 153 nets (168 pins); repair_antennas put 102 jumpers on 92
  nets and 75 diodes, then began to route 1,049 nets again at about 07:09, which had not ended at 08:00, when the session's runs had to end.
  Whether it saves the detailed route's antenna round is not known.

rtl with a longer patience
--------------------------

ple_core.toml and ple_core_eco.toml now give patience 6 (3 before), as a
trial of whether a time-out ends the rtl check's first read inside full
runs. The closed core was signed off again so, from commit bb14ae7, at
-j 3 and nice 10 beside the ECO route (started 05:54)::

    signoff run signoff/ple_core.toml --record -j 3

At 08:01 it had passed lock, design, size, structure, placement, equiv,
crossings, grid, bench, parasitics, electrical, corners, antenna, lvs,
routing, macros, coverage, power, exceptions, clocks and sdc, and slack
was open at the same -0.005471 ns. rtl read the RTL once (read_slang-written
and read_verilog-written, 05:54), ran ABC proofs at 06:05, 06:23, 06:31,
06:39, 07:01 and 07:37, and began the second read (read_slang-optimised)
at 07:53, 119 minutes after the first; the failed runs had begun it after
41 and 81 minutes. So the longer patience did not keep the check on its
first read. rtl, gatesim, drc and mutants had not ended when the session's
runs had to end, so the run has no verdict. The run emptied build/signoff/ple_core, the folder of f6966b1's
sign-off; the release run's folder (build/signoff_release/ple_core) holds
a whole run of the same layout.

Not done
--------

The ECO's route, finish, views, the chip around it, its sign-off and
release runs at both levels, its own checks and hand-off; a clean-checkout
``make signoff``; release 1.0.
