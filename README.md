# Charleston-PLE

Charleston-PLE is the laser-plane labeling engine of a handheld multi-line 3D
scanner, built as a full chip in IHP SG13G2. It takes two 8-bit pixels per
pixel clock from a 1280x1024 sensor, finds the laser peaks in each row, decides
which of 16 laser planes produced each peak, and sends the labeled peaks with
their depth to the host over a forwarded-clock port. The core runs at 133 MHz
(7.5 ns) with 11 SRAMs. The chip is `ple_chip`, a 64-pad ring around the
hardened partition `ple_core`.

![ple_core after routing: macro rows in grey, cells coloured by unit](runs/ple_core_route_third.png)

ple_core after the timing ECO and detailed routing (run record 'Third full pass: clock nets, test_mode tree, port buffers, ECO in four rounds').

## Targets and results

Figures are from the third full pass (run record 'Third full pass: clock nets, test_mode tree, port buffers, ECO in four rounds'): RTL of commit 03303d9 (frozen),
the core flow and ECO of commit f6b6020, the constraints of commit 82f26ba,
and the sign-off runs of both levels recorded in runs/signoff.csv by the
commit that adds that record. The constraint change after those runs
(commit c429bc0) has been read by the exceptions check alone. Timing figures
are sign-off's, with extracted parasitics and 5% derates.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 7.5 ns, setup and hold in every mode at slow (1.08 V, 125 C) and fast | ple_core setup -0.47 ns at slow (55 endpoints, -8.71 ns in all); every hold item, typical, fast and shift mode pass; ple_chip setup and hold pass in both modes | core and chip sign-off |
| throughput (ple_chip goal) | at most 4.0 tester cycles per peak | 8 (LANES = 2) | testbench workload |
| cell count | about 31,000 planned, at most 93,000 (1.5 x 62,000) | 48,583 after synthesis | core sign-off (size) |
| starting utilization | 53% | 53.02% at the floorplan | check-utilization |
| ple_core outline | fixed at RTL freeze | 1952.64 x 1779.12 um (core area 1942.56 x 1765.26 um) | core floorplan |
| ple_chip die | follows from the core | 2738.88 x 2565.36 um | chip flow |
| static IR drop | 1.0% core, 2.0% chip, 3% in all | second pass: VDD 0.118% + 0.290%, VSS 0.170% + 0.442%; third pass core and chip ir items pass | check-ir-share (second pass), sign-off |
| supply current (R9) | within the technology LEF's limits | second pass: worst pad 29.3 of 374 mA, stub 21.65 of 320 mA | check-supply-current (second pass) |
| testbench | every host word against the model | 12 runs pass on RTL and at gate level at both levels (gatesim 24 of 24) | sign-off bench, gatesim |
| mutants | 85% of 30, 70% of 20 in control | core 80% (24 of 30) and 95%, chip 73% | core and chip sign-off |
| ECO | outline, pads and macros unchanged | timing ECO stage (make core-eco), four single-corner rounds and a full reroute | third pass record |
| core power | (no limit) | 66.6 mW at typical, workload activity | core sign-off (power) |

## Status

Not signed off. Both levels are laid out at full size to GDS from committed
files, and `signoff run` has been run in full on both. ple_core: 22 pass,
2 fail, 4 open. The rtl fail is only its stale pending row (the check now
passes and the row is gone), and the exceptions fail is fixed in the
constraints and passes in its own run. ple_chip: slack in both modes
passes, electrical and mutants are open, and LVS, which had run before the
core's report existed, passes in its own run after it; its
DRC had not ended when the pass was recorded, so the chip's run is not in
runs/signoff.csv. Every miss stands in signoff/pending with its figure.

RTL freeze: the RTL of commit 03303d9 is frozen. An RTL change needs a reason
from a report, a review or a failing test, recorded in runs/.

Closed:

- Specification, interface, design review (doc/), reference model, full RTL
  with all 11 SRAMs, testbench with twelve runs against the model.
- ple_core to GDS with scan, clock trees, repair on global routes, a
  four-round single-corner timing ECO, views for both modes. Core sign-off
  passes DRC, LVS, IR, routing, antenna, crossings, equiv, gatesim, power,
  rtl and the constraint checks, and hold everywhere.
- ple_chip to GDS with pad ring, ring and straps, seal ring and fill; chip
  sign-off passes slack in both modes, crossings, clocks, constrained, IR,
  gatesim.
- Own checks: scan shift and four-state simulations, utilization, flat
  timing, IR shares, supply current and clock structure, each seen to fail
  on a bad input; flat timing, IR shares, supply current and clock structure
  run on the second pass (run record 'Own checks on the second pass').

Open:

- Core setup -0.47 ns at slow into the u_regs clock-gate enables.
- Core electrical: SRAM pin edges and data-output loads after the ECO.
- Core clock-pin slew at typical (leaf buffers placed across the macro rows
  from their registers).
- Chip output pad edges on host_data[14] and [15] (the chip's long
  pad-to-pin routes behind sg13g2_buf_4 port buffers).
- Chip DRC with the tiled fill (not finished; its back-end deck lists Metal3
  fill boxes off the grid).
- Mutants below the bar at both levels; throughput goal at 8 against 4.0.
- Own checks not yet run on the third pass's sign-off outputs.
- I/O views: each corner's I/O library and our stub for the corner cell and
  fillers replace the kit's placeholder library, shown in a plain sta
  session but not yet in a sign-off run (pending row pad_library).

## Test

```
bash .ci/run        # installs what it uses, then runs: make ci
```

`make ci` runs the model's self-test, the pad views with their timing run
and bad inputs, `signoff run --only lock,design,bench` at both levels, the
mutants and coverage of ple_core, the four-state simulation and its failing
case, the flow of ple_core through global placement with its checks, the
floorplan check and its failing case, and `signoff run --early` at both
levels. It prints one line per step and a closing
count.

`make signoff` rebuilds both levels from an empty build folder to GDS, runs
`signoff run --record` at each level and then the own checks (`own-checks`:
scan shift, four-state, flat timing, utilization, IR shares, supply current,
clock structure). It takes hours and runs outside CI.

## Tools

The project needs:

- `signoff`, the sign-off command of this machine. It is the project's
  sign-off: only SIGNOFF PASS is signed off. Configurations are in signoff/
  (`ple_core.toml`, `ple_chip.toml`, with the specification's limits in the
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
