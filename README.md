# Charleston-PLE

Charleston-PLE is the laser-plane labeling engine of a handheld multi-line 3D
scanner, built as a full chip in IHP SG13G2. It takes two 8-bit pixels per
pixel clock from a 1280x1024 sensor, finds the laser peaks in each row, decides
which of 16 laser planes produced each peak, and sends the labeled peaks with
their depth to the host over a forwarded-clock port. The core runs at 133 MHz
(7.5 ns) with 11 SRAMs. The chip is `ple_chip`, a 64-pad ring around the
hardened partition `ple_core`.

![ple_chip after fill: pad ring, supply ring and straps around the core](runs/ple_chip_final_fourth.png)

ple_chip of the fourth pass: 64 pads, the supply ring and straps as outlines,
and the routed ple_core in the middle (run record 'Fourth full pass: fixed
outline, register fence, SRAM pin buffers, hold by corner').

![ple_core after routing: macro rows in grey, cells coloured by unit](runs/ple_core_route_fourth.png)

## Targets and results

Figures are from the fourth full pass (run record 'Fourth full pass: fixed
outline, register fence, SRAM pin buffers, hold by corner'): RTL of commit
03303d9 (frozen), the core and chip flows of commit dc8fbbf, built on a
replaced machine from synthesis, and the sign-off runs recorded in
runs/signoff.csv by the commit that adds the pass's record. The core was
signed off on the routed database straight from the flow: the timing ECO
stage was not run in this pass (the first detailed route took 93 minutes).
Timing figures are sign-off's, with extracted parasitics and 5% derates.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 7.5 ns, setup and hold in every mode at slow (1.08 V, 125 C) and fast | ple_core setup -0.87 ns at slow (20 endpoints in the segment linker); hold -2.41 ns at slow on 19 clk_core to clk_host endpoints and -3.29 ns in shift mode on the scan inputs (11 endpoints), removal -1.50 ns on the host reset synchronizer; typical and fast setup pass | core sign-off |
| throughput (ple_chip goal) | at most 8.0 cycles per peak (LANES = 2) | 8 | testbench workload |
| cell count | about 31,000 planned, at most 93,000 (1.5 x 62,000) | 48,583 after synthesis | core sign-off (size) |
| starting utilization | 53% | 0.530 against the fixed outline | check_floorplan |
| ple_core outline | 1952.64 x 1779.12 um, fixed at RTL freeze | 1952.64 x 1779.12 um, from the floorplan settings | check_floorplan, size goal |
| ple_chip die | 2738.88 x 2565.36 um | 2738.88 x 2565.36 um | chip flow |
| static IR drop | 1.0% core, 2.0% chip, 3% in all | core and chip ir items pass; IR shares by own check from the second pass | sign-off |
| SRAM pin edges and loads | the macros' Liberty limits | 0 over (15 edges and 5 loads in the third pass) | core sign-off (electrical) |
| clock-pin slew | at most 150 ps at typical | 447 ps on 8 of 9,641 pins (285 ps on 145 in the third pass) | core sign-off (clocks) |
| testbench | every host word against the model | 12 runs on RTL and gate level pass at both levels (gatesim 24 of 24) | sign-off bench, gatesim |
| mutants | 85% of 30, 70% of 20 in control | core 24 of 30 (80%), chip see status | core and chip sign-off |
| ECO (per-plane tolerance) | registers 0x0010 to 0x001F, outline, pins, macros and pads unchanged | patched RTL, model and bench: 18 runs pass; ECO stage edits the routed core with sign-off's equiv and frozen checks passing after global route; not routed | run records 'Per-plane tolerance ECO: patches, tests and synthesis' and 'ECO stage: the per-plane tolerance on the closed core's database' |
| core power | (no limit) | 66.8 mW at typical, workload activity | core sign-off (power) |

## Status

Not signed off. Both levels were built again from synthesis in the fourth
pass, with the outline of RTL freeze fixed in the floorplan settings.
ple_core's sign-off run is recorded in runs/signoff.csv (SIGNOFF OPEN, 25 passed, DRC and LVS among them); its open items are
setup in the segment linker (-0.87 ns at slow), hold from clk_core into the
late clk_host branch (-2.41 ns), shift-mode hold on the scan inputs (-3.29 ns), the test_mode port's edge, the scan inputs'
missing port buffers, 8 clock pins over 150 ps and mutants (24 of 30). The
timing ECO stage, which repaired the clk_host hold in the third pass, was
not run. ple_chip's run was stopped during its DRC so that the core's run
could end in the session; before that its output pad edges passed, and its
shift-mode hold on the scan inputs and the test_mode pad edge failed. Every
miss stands in signoff/pending with its figure.

RTL freeze: the RTL of commit 03303d9 is frozen. An RTL change needs a reason
from a report, a review or a failing test, recorded in runs/.

Closed in the fourth pass:

- Locked limits of RTL freeze copied: the chip's throughput goal is 8.0
  cycles per peak and is met; die-area goals at both levels.
- Fixed outline, with the floorplan check failing on any other.
- Register file and SPI slave in one fence in the output region: their
  clock-gate enable paths, the worst of the third pass, now pass.
- SRAM pin edges and loads: buffers at the pins, 0 over (15 and 5 before).
- Clock-pin slew: 8 pins over (145 before), register loads across a macro
  buffered in their own channel.
- Chip output pad edges: pins below their pads, stronger port buffers.
- Pad timing views: each corner's I/O library and our stub for the corner
  cell and fillers (make pad-views), sdc and derate pass at both levels.
- Chip fill on the 5 nm grid (make test-fill in CI).
- Unloaded tie cells removed after scan stitching.
- Per-plane tolerance ECO: specification and interface sections, an
  independent review of the plan (doc/design_review.rst), RTL, model and
  bench patches in eco/ with six new runs (18 pass), and the ECO stage that
  edits the routed core (make core-eco-change), whose equivalence and frozen
  checks pass after global route.

Open:

- Core setup in the segment linker and hold into clk_host (the hold repair
  after the tree read the flow's constraints, which leave that hold to the
  timing ECO; the next pass repairs it per mode).
- test_mode and scan input ports (antenna diodes on the test_mode port net,
  delay cells on the scan input port nets).
- Chip DRC with the new fill, chip LVS after the core's report, chip
  sign-off record.
- Mutants below the bar at both levels (core 24 or 25 of 30 by draw, chip
  24 of 30 in its own run).
- The ECO not yet routed, timed or signed off; hand-off views and release 1.0
  not built.
- Own checks (flat timing, IR shares, supply current, clock structure) not
  run on the fourth pass; scan shift on the fourth pass's core passes (8
  chains, 1,203 to 1,205 flops, every bit intact).

## Test

```
bash .ci/run        # installs what it uses, then runs: make ci
```

`make ci` runs the model's self-test, the pad views with their timing run
and bad inputs, `signoff run --only lock,design,bench` at both levels, the
mutants and coverage of ple_core, the ECO bench and its bad inputs, the
four-state simulation and its failing case, the flow of ple_core through
global placement with its checks, the floorplan check and its failing cases
(orientation, outline, fence), the tests of the hand-off scripts and of the
chip fill, and `signoff run --early` at both levels. It prints one line per
step and a closing count.

`make signoff` rebuilds both levels from an empty build folder to GDS, then
the ECO design (`core-eco-change`, `chip-eco`), runs `signoff run --record`
at each of the four configurations and then the own checks (`own-checks`:
scan shift, four-state, flat timing, utilization, IR shares, supply current,
clock structure). It takes hours and runs outside CI.

## Tools

The project needs:

- `signoff`, the sign-off command of this machine. It is the project's
  sign-off: only SIGNOFF PASS is signed off. Configurations are in signoff/
  (`ple_core.toml`, `ple_chip.toml`, and `ple_core_eco.toml`, `ple_chip_eco.toml`
  for the ECO design, with the specification's limits in the
  `*.limits.toml` files), and open items in signoff/pending.
- OpenROAD-flow-scripts with its ihp-sg13g2 platform (`$FLOW_HOME`), OpenROAD,
  Yosys with read_slang, Verilator, KLayout, and the IHP SG13G2 kit in
  `$PDK_ROOT`.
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
