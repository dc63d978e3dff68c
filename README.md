# Charleston-PLE

![ple_core after its timing ECO: macro rows in grey, cells coloured by unit](runs/ple_core_route_frame_edges_eco.png)

ple_core of the previous RTL (commit 8dd8a46) after the timing ECO's two
passes, as signed off: macro rows in grey, cells coloured by unit, and the
white box is the reserve that the per-plane tolerance ECO fills.

Charleston-PLE is the laser-plane labeling engine of a handheld multi-line 3D
scanner, built as a full chip in IHP SG13G2. It takes two 8-bit pixels per
pixel clock from a 1280x1024 sensor, finds the laser peaks in each row, decides
which of 16 laser planes produced each peak, and sends the labeled peaks with
their depth to the host over a forwarded-clock port. The core runs at 133 MHz
(7.5 ns) with 11 SRAMs. The chip is `ple_chip`, a 64-pad ring around the
hardened partition `ple_core`.

**Not signed off, and not released.** No level reaches SIGNOFF PASS, and
release 1.0 has not been made: there is no v1.0 tag. What is closed and
what is open is listed under Status.

## Targets and results

The current design is the RTL of commit 1bfff10. Its core is being laid out
again from synthesis and has no sign-off yet, and no chip has been built
around it. The column for it gives what has run on it. The last RTL laid out
to the end is that of commit 8dd8a46, one change earlier (the peak buffer's
choice of a row's slot), and its column gives that layout's figures, from the
runs named in the last column: the core's sign-off was recorded from commit
00fd7c2, and the own checks ran on it and on the chip built around it.
Figures of earlier RTLs are in their run records under runs/.

| target | specification | current RTL (1bfff10) | previous RTL (8dd8a46), laid out to the end | runs |
|---|---|---|---|---|
| core clock | 7.5 ns, setup and hold in every mode and corner | not yet judged: after global route and its repair, setup -0.49 ns (TNS -0.70 ns) and hold -0.39 ns at slow on global-route parasitics, before the timing ECO (fence by rank; -0.75 ns before it) | not met. Sign-off of the core after the timing ECO's two passes reads setup -0.228 ns at slow in functional mode on 1 of 10,890 endpoints (BUSY_CYCLES' clock-gate enable, behind a 32-bit ripple all-ones detect), hold +0.04 ns; every other mode and corner passes (signoff/pending, ple_core:slack) | make core-grt; signoff of ple_core, recorded from 00fd7c2 |
| global routing | no overflow | 0 on every layer (5.83 m of wire) with the fence by rank; 8 before it | 0 on every layer (5.79 m of wire) | make core-grt |
| detailed routing | no violation | not ended: the detailed route (make core-route, 12 threads) went from 31,738 markers after iteration 0 to 1,467 after iteration 3, 107 after 13 and 41 after 21, where it stood through iteration 36; all 41 lie in one dense island of the register file (Metal2 shorts). The route was stopped with the session, and the fence placement has been changed since | 0 violations and 0 antenna violations after the timing ECO's two passes (4.51 m of wire, 495,902 vias) | make core-route; make core-eco |
| layout checks | sign-off's checks | not run | ple_core: SIGNOFF FAIL on rtl alone (26 passed). Pass: DRC (3 of 3, 5,500 s), LVS (11 of 11), routing, antenna, equiv, grid, IR, power, macros, placement, structure, crossings, clocks, sdc, constrained, exceptions, corners, parasitics, gatesim, coverage, mutants. Open: electrical (one SRAM data pin at 0.749 ns slew) and slack. rtl fails inside the full run and passes alone on the same layout (tool) | signoff of ple_core, recorded from 00fd7c2 |
| scan | every chain shifts | not run | 8 chains of 1,202 to 1,203 flops, every bit intact (3,801 shift cycles), on the signed-off core | make scan-shift |
| cell count | at most 93,000 | 49,822 in the synthesis report | 50,173 (sign-off's size check passes) | synthesis report; signoff size |
| gate-level runs | every run on the netlists | not run | pass: the 12 runs on the synthesized and on the final netlist (24 of 24) | signoff gatesim |
| throughput (ple_chip goal) | at most 8.0 cycles per peak | 8 in the testbench | 8 in the testbench | sign-off bench |
| testbench | every host word against the model | 12 runs pass at the core (`--only design,bench`, 18 of 18 items), host_pause with two scenes of frame starts behind unsent rows with the host ready; ECO bench 18 of 18 on the patched RTL | 12 runs pass at both levels, among them r7_truncate with its short-line, short-frame, frame-spacing, 60-frame train and edge-peak scenes | signoff bench; make eco-bench |
| peak queue bound (own check) | markers never refused | pass in CI at 3953039; its failing case fails | pass | make formal-queue in CI |
| mutants | 85% of 30 | core pass in CI at 3953039; chip 24 of 30 (80%), the same six survivors, none found reachable by a test (signoff/pending, ple_chip:mutants) | core pass; chip 24 of 30 | signoff mutants |
| coverage | 90% of lines and branches | pass at the core in CI at 3953039 | pass at the core | signoff coverage |
| four-state (own check) | no unknown control output after reset | pass on the RTL in CI at 3953039 and on the synthesized netlist (24 host words); the routed netlist not yet | pass on the RTL and on the signed-off core's netlist (24 host words) | make four-state, four-state-netlist |
| netlist equivalence (own check) | the ECO changes no logic | not run | the signed-off core's netlist equals the first ECO pass's (ABC proof) | make check-netlist-equiv |
| ple_chip | sign-off's checks | not built | built around the core's views; two sign-offs of it were stopped before their end (from 0df7699, and from 268d1b7 once the RTL was to change), with every check that had ended passing (slack 24 of 24, electrical, LVS 24 of 24, gatesim 24 of 24 and more); not recorded | signoff of ple_chip, not recorded |
| flat timing (own check) | both modes, both corners | not run | setup -0.228 ns at slow (the core's endpoint); hold passes in both modes and corners, worst +0.039 ns, SPI and scan inputs at their pins +0.114 ns or more | make flat-timing |
| ple_core outline | 1952.64 x 1779.12 um | as specified | as specified (columns west 135.8 and east 87.3 um) | floorplan |

## Status

Not signed off.

The current design is the RTL of commit 1bfff10. A row's peak-buffer slot
is its place in the release queue, so rows take the slots in turn across
frames, and a row is dropped only when all 32 slots hold unsent rows (run
record 'Row slots in turn, and the core laid out again'). Its camera port
and peak queue keep every event at any frame length and spacing, down to one
cycle of `cam_fv` low with lines in the first and last `cam_fv` cycles (run
record 'Frames one cycle apart with lines at their edges'). The row rates
that lose no peak, with rows held or not, are in the specification's Rates
and sizes (run record 'Row rate while rows are held').

ple_core of this RTL is being built from synthesis with the core flow, with
the register file now mapped by the speed script (its counters' carry
ripple had read -1.46 ns at global route). The first build was placed,
given its clock tree with hold repaired one corner at a time, and globally
routed with 8 overflows. Its detailed route stalled at 41 markers, all in
one dense island of the register file, where the register fence had
squeezed the unit's placed cells about 5.5 times. The fence now spreads
each unit's cells by rank. With it the core was placed and globally routed
again: 0 overflows, 5.83 m of wire, and setup -0.49 ns (TNS -0.70 ns) and
hold -0.39 ns at slow after the stage's repair, against 8 overflows and
-0.75 ns before. Its detailed route has not run yet (run record 'Row slots
in turn, and the core laid out again').

Open:

- ple_core of 1bfff10: the detailed route from its global route with the
  fence by rank, the timing ECO's two passes, the finish and views, and its
  sign-off. The previous RTL's core missed setup
  by 0.228 ns and one SRAM pin's slew (0.749 ns against 0.595), and its rtl
  check failed inside the full run only (tool); the rows in signoff/pending
  give those figures until the new core's sign-off replaces them.
- ple_chip around the new core, its sign-off, and the own checks on both
  (scan shift, four-state on the netlist, netlist equivalence, flat timing,
  utilization, IR share, supply current, clock structure).
- ple_chip mutants: 24 of 30 (bar 85%). No test has been found that reaches
  any of the six survivors (signoff/pending, ple_chip:mutants).
- The per-plane tolerance ECO on the new core, the chip around it and both
  sign-offs. Its patches apply to the new RTL and its bench passes.
- The hand-off views and report excerpts of the new layout. Those in the
  tree are of the previous RTL's layout.
- The last-fix stage (`make core-eco-fix`), which rebuilds BUSY_CYCLES'
  all-ones detect as a tree, was written for the previous RTL's netlist
  (no trial of it gave a core that passes) and is not part of `make
  signoff`. It runs at commit 268d1b7.
- One `make signoff` from a clean checkout: the core flow with its ECO
  passes and the four sign-offs take far longer than a session here.

RTL freeze: the RTL of commit 1bfff10 is frozen. An RTL change needs a
failing testbench run or a review finding, recorded in runs/.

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
