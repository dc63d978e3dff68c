# Charleston-PLE

![ple_chip after fill: pad ring, supply ring and straps around the core](runs/ple_chip_final_marker.png)

ple_chip after fill, around the current design's routed core (RTL of commit
4bbf81d, before its timing ECO): 64 pads, the supply ring and straps as
outlines, and ple_core in the middle.

Charleston-PLE is the laser-plane labeling engine of a handheld multi-line 3D
scanner, built as a full chip in IHP SG13G2. It takes two 8-bit pixels per
pixel clock from a 1280x1024 sensor, finds the laser peaks in each row, decides
which of 16 laser planes produced each peak, and sends the labeled peaks with
their depth to the host over a forwarded-clock port. The core runs at 133 MHz
(7.5 ns) with 11 SRAMs. The chip is `ple_chip`, a 64-pad ring around the
hardened partition `ple_core`.

**Not signed off, and not released.** No level reaches SIGNOFF PASS, and
release 1.0 has not been made: there is no v1.0 tag. What is closed and what
is open is listed under Status.

**The design changed at commit 4bbf81d.** Its peak queue keeps every row and
frame marker at any line and frame rate. The RTL before it (commit 03303d9)
lost markers when lines were shorter than about 6 `cam_pclk` cycles or
frames closer than about 15, and then labelled the next frame against a
wrong map (run record 'Markers at any line and frame rate, and the core laid
out again'). The chip's SPI and scan ports are now timed against their
clocks at the pins. The core is being laid out again from synthesis at that
RTL, and the column "current design" below gives what has run. The column
"previous design" keeps the figures of the fifth timing ECO pass of the RTL
of 03303d9, which was the closed design until then and no longer matches the
RTL. The per-plane tolerance ECO was made on that previous core and has to be
made again on the new one.

Below, that core after routing, drawn from its final database; the white box
is the reserve that the per-plane tolerance ECO fills.

![ple_core after routing: macro rows in grey, cells coloured by unit](runs/ple_core_route_marker.png)

## Targets and results

Timing figures of a sign-off are with extracted parasitics and 5% derates;
figures before the route are the flow's estimates at the slow corner.

| target | specification | current design (RTL of 4bbf81d) | previous design (RTL of 03303d9) | runs |
|---|---|---|---|---|
| core clock | 7.5 ns, setup and hold in every mode and corner | before the timing ECO: setup -0.475 ns at slow (the linker's match path, 26 endpoints); hold -2.334 ns (u_output to u_host, into the late clk_host branch), removal -1.639 ns, shift-mode hold -3.077 ns (scan inputs). After one ECO pass on a copy, before its antenna round: setup -0.650 ns (a tester lane path), hold -0.020 ns, -0.118 ns fast, -0.163 ns shift (signoff --only slack on a scratch copy, not a sign-off) | setup -0.0055 ns at slow on 2 endpoints; every other setup, hold, removal and recovery item passes; hold +0.050 ns | current: core sign-off of the routed core before the timing ECO, from 200e1dd; ECO rounds; previous: core sign-off, f6966b1 |
| chip timing | port budgets, setup and hold | functional setup +0.554 ns and hold +0.222 ns at slow; shift-mode hold -3.003 ns at the scan inputs (the core's, through its views) | setup +0.638 ns, hold +0.302 ns (the core by its Liberty views) | current: chip sign-off, 200e1dd; previous: chip sign-off, 8ef262a |
| flat timing (own check) | both levels flat, both modes | setup -0.475 ns, hold -2.334 ns (func) and -3.224 ns (shift), the core's misses before its timing ECO; the SPI ports, now timed at their pins, pass (inputs hold +1.350 ns slow, +0.490 ns fast); scan inputs hold -3.224 ns, the core's unrepaired scan inputs | setup -0.005 ns, hold +0.053 ns, with the SPI and scan ports timed from the mean clock arrival at the core's registers, which left their hold unchecked | make checks on the sign-off folders |
| throughput (ple_chip goal) | at most 8.0 cycles per peak | 8 in the testbench (12 runs, every host word against the model) | 8 | testbench workload |
| cell count | at most 93,000 | 49,551 after synthesis (size passes) | 48,583 after synthesis | core sign-off (size) |
| ple_core outline | 1952.64 x 1779.12 um | as specified (columns west 130.6 and east 92.6 um) | as specified | floorplan, check_floorplan |
| ple_chip die | 2738.88 x 2565.36 um | as specified (size passes) | as specified | chip sign-off (goals) |
| static IR drop | 1.0% core plus 2.0% chip, 3% in all | core VDD 0.096%, VSS 0.150%; the chip's run gave 0.000%, its power (12.2 mW) had no current for the core, so the chip share is no measurement, and the supply-current check fails on it | VDD 0.089% + 0.299%, VSS 0.091% + 0.456% | own check on the sign-off outputs |
| clock-pin slew | at most 150 ps at typical | 588.8 ps on 7 register clock pins (u_tester issue_row); the ECO's reach buffers take them | pass (16 of 16 items) | core sign-off (clocks) |
| ports and SRAM pins | Liberty and SDC limits, a buffer at each port | test_mode slew 1.551 ns at the core (1.966 ns at the chip pad) against 1.2, and 7 cam_data inputs with no port buffer; the ECO adds both buffers | pass at both levels | sign-off (electrical) |
| testbench | every host word against the model | 12 runs pass on the RTL, among them the short-line, short-frame and last-row truncation scenes of r7_truncate, which fail on 03303d9; ECO bench 18 of 18 on the patched RTL | 12 runs, gatesim 24 of 24 at both levels; loses markers in those scenes | signoff --only bench in CI; make eco-bench |
| peak queue bound (own check) | markers never refused | bounded model check to 64 cycles from reset passes; its failing case fails | fails at step 19 | make formal-queue in CI |
| netlist against synthesis | every register's next state | pass at the core | pass: 9,633 registers and 3,128 SRAM inputs proved | core sign-off (equiv) |
| RTL against the final netlist | every register's next state | passes alone (7 of 7, 251 s), fails inside the full run (1,512 registers), as on the previous design | passes alone, fails inside full runs (1,365 registers); see Status | core sign-off (rtl) |
| mutants | 85% of 30 | core 25 of 30, chip 25 of 30; five control mutants of the peak queue survived, three of which now have scenes in r7_truncate, and one of the other two changes nothing that the extractor can push | core 24 and 25 of 30, chip 25 of 30 | core and chip sign-off |
| scan | every chain shifts | 8 chains of 1,206 to 1,207 flops stitched (flow); not shifted | 8 chains of 1,203 to 1,205 flops, every bit intact (own check) | flow log; make scan-shift |
| DRC | the kit's decks | core pass (3 of 3, 4,396 s); chip: one item could not run (KLayout killed, exit -9), two passed | pass at both levels | sign-off |
| LVS | layout against netlist | core pass (11 of 11); chip: the full run read the core's sign-off before it had ended (error), and a run of lvs alone afterwards passes | pass at both levels | sign-off |
| power | (no limit) | core 69.7 mW at typical | core 67.3 mW, chip 79.5 mW at typical | sign-off (power) |

## Status

Not signed off.

The current design, RTL of commit 4bbf81d, laid out from synthesis with the
core flow at 8 threads (the route at 12):

- Placement: before timing repair, setup -3.03 ns at slow (the segment
  linker's match path, as in earlier passes; the peak queue +1.53 ns).
- Clock tree and hold: setup +0.03 ns after the tree's repair; hold
  repaired one corner at a time with 146 delay cells (slow) and 1,407
  (fast).
- Global route: no overflow, 32.2% of the resources; after repair setup
  -0.24 ns and hold -0.53 ns (estimates).
- Detailed route: 0 violations (87 min at 12 threads), one antenna round.
- ple_core sign-off of that routed core, before its timing ECO (from
  200e1dd): SIGNOFF FAIL, 24 checks passed, DRC and LVS among them; failed
  clocks and electrical, open slack, rtl and mutants (figures in the table
  and signoff/pending). These are the classes that the timing ECO repairs.
- ple_chip built around that core's views and signed off (from 200e1dd):
  SIGNOFF FAIL, 24 items passed; failed slack (hold in shift mode at the
  scan inputs, the core's own miss through its views), electrical (the
  test_mode pad's slew into the core's unbuffered input), lvs (it read the
  core's run before that had ended; alone afterwards it passes) and drc
  (one item could not run: KLayout was killed, exit -9, beside the other
  runs); open mutants (25 of 30) and levels.

The previous design (RTL of 03303d9, fifth timing ECO pass) and its runs:

- ple_core (sign-off from commit f6966b1): SIGNOFF FAIL, 26 checks passed,
  open were setup at slow (-0.0055 ns on two endpoints), mutants (24 of
  30) and rtl inside full runs (passes alone; reason 'tool:').
- ple_chip (from commit 8ef262a): SIGNOFF OPEN, 28 items passed, DRC and LVS
  among them; open were mutants (25 of 30) and levels.
- `signoff run --release` at both levels (from 2e147d2): SIGNOFF FAIL, every
  failed item on the pending list.
- The tolerance ECO on that core reached a detailed route with no violation,
  but its antenna round did not end (run record 'The tolerance ECO's route
  to its antenna round, and the release runs').

Open:

- The timing ECO on the current core (`make core-eco`, as `make core-all`
  runs it): its four rounds ran on a copy of the routed core (setup -0.01
  ns, hold +0.02 ns at slow, estimates), and its afresh route ended with no
  violation and no antenna violation (108 min at 8 threads). Timed before
  its antenna round, it read setup -0.650 ns at slow and hold -0.020 ns
  (-0.118 ns fast, -0.163 ns shift), with the clock pins and ports passing
  (signoff --only slack,clocks,electrical on a scratch copy, not a
  sign-off). Its final database has not been finished or signed off, and
  more passes are needed, as the previous design needed five.
- The chip's DRC item that could not run, and its LVS in the full run.
- The per-plane tolerance ECO has to be made again on the current core; its
  cells-added goal of 1,500 was missed on the previous core (1,520).
- Mutants: 25 of 30 at the current core, as on the previous design, whose
  survivors are argued in the mutants record. Two control mutants of the
  peak queue survived the current core's run and three more the chip's;
  r7_truncate has since gained a scene for each of the first two and for
  the chip's write_select_q[7] inverted, each seen to fail on its mutant,
  and no sign-off has run with them. The chip's row-end condition of a
  frame-end merge changes nothing that the extractor can push.
- The rtl check passes alone on the current core (7 of 7, 251 s) and fails
  inside the full run (1,512 registers), as on the previous design; its
  pending row has reason 'tool:'.
- The clock structure's planned SRAM clock offsets (0.75 to 1.25 ns
  ahead): three map SRAM clock pins run up to 1.438 ns ahead (own check).
- The camera port passes one entry a cycle, so frames with a line in their
  first or last `cam_fv` cycle need three cycles of `cam_fv` low between
  them. The interface states it; below that, events are lost.
- One `make signoff` from a clean checkout: the core flow with its ECO
  passes and the four sign-offs take far longer than a session here.

RTL freeze: the RTL of commit 4bbf81d is frozen. It changed from 03303d9 for
failing testbench runs and a review finding, recorded in runs/. An RTL change
needs such a reason.

## Test

```
bash .ci/run        # installs what it uses, then runs: make ci
```

`make ci` runs the model's self-test, the pad views with their timing run
and bad inputs, `signoff run --only lock,design,bench` at both levels, the
mutants and coverage of ple_core, the ECO bench and its bad inputs, the
four-state simulation and its failing case, the netlist-equivalence check
on its small cases (one passes, three must fail), the peak queue's bounded
model check and its failing case, the flow of ple_core through
global placement with its checks, the floorplan check and its failing cases
(orientation, outline, fence), the tests of the hand-off scripts and of the
chip fill, and `signoff run --early` at both levels. It prints one line per
step and a closing count.

`make signoff` rebuilds both levels from an empty build folder to GDS, then
the ECO design (`core-eco-change`, `chip-eco`), runs `signoff run --record`
at each of the four configurations and then the own checks (`own-checks`:
scan shift, four-state, netlist equivalence, flat timing, utilization, IR
shares, supply current, clock structure; `own-checks-eco` runs them on the ECO design). It takes
hours and runs outside CI.

## Tools

The project needs:

- `signoff`, the sign-off command of this machine. It is the project's
  sign-off: only SIGNOFF PASS is signed off. Configurations are in signoff/
  (`ple_core.toml`, `ple_chip.toml`, and `ple_core_eco.toml`, `ple_chip_eco.toml`
  for the ECO design, with the specification's limits in the
  `*.limits.toml` files), and open items in signoff/pending.
- OpenROAD-flow-scripts with its ihp-sg13g2 platform (`$FLOW_HOME`), OpenROAD,
  Yosys with read_slang and its ABC (`yosys-abc`), Verilator, KLayout, and
  the IHP SG13G2 kit in `$PDK_ROOT`.
- Python 3 (standard library) for the reference model and the case generator.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `ple_chip.sv` is the pad ring |
| tb/ | top-level testbench and the bench model of the segment-table SRAM |
| model/ | bit-accurate reference model and its self-test |
| tests/cases/ | testbench stimulus and expected words, with their generator |
| constraints/ | SDC by level and mode (func, shift) |
| flow/ | flow configurations and hooks for ple_core and ple_chip |
| scripts/ | own checks and the CI driver |
| signoff/ | sign-off configurations, locked limits, pending list |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table and run records |
