# Charleston-PLE

![ple_core after routing: macro rows in grey, cells coloured by unit](runs/ple_core_route_frame_edges.png)

ple_core of the current RTL (commit 8dd8a46) after its detailed route,
before the timing ECO: macro rows in grey, cells coloured by unit, and the
white box is the reserve that the per-plane tolerance ECO fills.

Charleston-PLE is the laser-plane labeling engine of a handheld multi-line 3D
scanner, built as a full chip in IHP SG13G2. It takes two 8-bit pixels per
pixel clock from a 1280x1024 sensor, finds the laser peaks in each row, decides
which of 16 laser planes produced each peak, and sends the labeled peaks with
their depth to the host over a forwarded-clock port. The core runs at 133 MHz
(7.5 ns) with 11 SRAMs. The chip is `ple_chip`, a 64-pad ring around the
hardened partition `ple_core`.

**Not signed off, and not released.** No level reaches SIGNOFF PASS, and
release 1.0 has not been made: there is no v1.0 tag. The current RTL
(commit 8dd8a46) has not yet been laid out to the end or signed off. What
is closed and what is open is listed under Status.

## Targets and results

Figures are of the RTL of commit 8dd8a46 and come from the runs named in
the last column. Timing before sign-off is the flow's own estimate at the
slow corner. Layout, sign-off and own-check figures of earlier RTLs are in
their run records under runs/.

| target | specification | current design (RTL of 8dd8a46) | runs |
|---|---|---|---|
| core clock | 7.5 ns, setup and hold in every mode and corner | not met yet. Routed, before the timing ECO, sign-off's slack check reads setup -0.341 ns at slow (41 of 10,890 endpoints) and hold -2.219 ns (functional) and -3.314 ns (shift) at slow. The ECO's first pass estimates setup +0.30 ns and hold +0.03 ns or better in every round, and its route ended with 0 markers; its timing after the route has not been measured | signoff (not recorded); make core-eco |
| global routing | no overflow | 0 on every layer (5.79 m of wire) | make core-grt |
| detailed routing | no violation | 0 violations and 0 antenna violations after 26 diodes (4.50 m of wire, 493,895 vias), before the timing ECO | make core-route |
| layout checks before the timing ECO | sign-off's checks | pass: routing, antenna, LVS (11 of 11), equiv, grid, IR, power, macros, placement, structure, crossings, sdc, constrained; fail: electrical (test_mode and one SRAM pin slew, 8 ports without a buffer) and clocks (2 clock pins at 422 ps), which the ECO's first round repairs; DRC passes (3 of 3, 5,636 s) | signoff (not recorded) |
| scan | every chain shifts | 8 chains of 1,202 to 1,203 flops, every bit intact (3,801 shift cycles), before the timing ECO | make scan-shift |
| cell count | at most 93,000 | 50,184 in the synthesis report (sign-off's size check not yet run) | make core-synth |
| gate-level runs | every run on the netlists | the 12 runs pass on the synthesized netlist from three random starts and all ones; the final netlist not yet | signoff --only gatesim |
| throughput (ple_chip goal) | at most 8.0 cycles per peak | 8 in the testbench (12 runs, every host word against the model) | sign-off bench |
| testbench | every host word against the model | 12 runs pass at both levels, among them r7_truncate with its short-line, short-frame, frame-spacing, 60-frame train and edge-peak scenes; ECO bench 18 of 18 on the patched RTL | signoff --only bench; make eco-bench |
| peak queue bound (own check) | markers never refused | bounded model check to 64 cycles from reset passes, with two-item pushes; its failing case fails | make formal-queue in CI |
| mutants | 85% of 30 | core 26 of 30, control 19 of 20 (pass); chip not yet run on this RTL | signoff --only mutants (core) |
| coverage | 90% of lines and branches | pass at the core | signoff --only coverage |
| four-state (own check) | no unknown control output after reset | pass on the RTL and on the routed netlist before the timing ECO (24 host words) | make four-state, four-state-netlist |
| ple_core outline | 1952.64 x 1779.12 um | as specified (columns west 135.8 and east 87.3 um) | floorplan |

## Status

Not signed off.

The current design is the RTL of commit 8dd8a46. Its camera port writes at
most one FIFO entry a camera cycle and the peak queue takes a frame edge's
two items in one push, so frames of any length and spacing, down to one
cycle of `cam_fv` low with lines in their first and last `cam_fv` cycles,
keep every event (run record 'Frames one cycle apart with lines at their
edges').

ple_core of this RTL was built from synthesis with the core flow at 8
threads: floorplan, placement, the clock tree with hold repaired one
corner at a time, a global route without overflow, and a detailed route at 12 threads with
0 violations (1 h 43 min). Its sign-off before the timing ECO (not
recorded) passes the layout checks except electrical and clocks, and its
timing misses are of the kinds that the ECO repairs. The ECO's first pass
ran its four rounds; its afresh detailed route ended with 0 markers and 0 antenna violations (13 diodes). Its timing after the route has not been measured. The second pass, views,
the recorded sign-off, the chip and the tolerance ECO have not run on it
(run record 'Frames one cycle apart with lines at their edges').

Open:

- The timing of ple_core after the ECO's first pass, its second pass,
  finish and views, and the core's recorded sign-off.
- ple_chip built around the new core and signed off; its mutants.
- The per-plane tolerance ECO on the new core (`make core-eco-change`,
  `chip-eco`) and its sign-off.
- The own checks on the new layout: flat timing, scan shift, netlist
  equivalence, four-state on the netlist, utilization, IR shares, supply
  current and clock structure. On the previous RTL's layout flat timing
  and clock structure failed (signoff/pending).
- Frames of one row of 16 peaks lose that row at its peak-buffer slot, with
  the host ready, when `cam_fv` is low for 60 cycles or fewer between them
  at a line period of 102 cycles (`ROWS_DROPPED` counts them; none at 80 or
  more). Each frame's row 0 finds slot 0 not yet sent. Found by testbench
  runs (run record 'Row rate of rows of 16 peaks'); the specification gives
  no figure for it.
- One `make signoff` from a clean checkout: the core flow with its ECO
  passes and the four sign-offs take far longer than a session here.

RTL freeze: the RTL of commit 8dd8a46 is frozen. An RTL change needs a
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
