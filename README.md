# Charleston-PLE

Charleston-PLE is the laser-plane labeling engine of a handheld multi-line 3D
scanner, built as a full chip in IHP SG13G2. It takes two 8-bit pixels per
pixel clock from a 1280x1024 sensor, finds the laser peaks in each row, decides
which of 16 laser planes produced each peak, and sends the labeled peaks with
their depth to the host over a forwarded-clock port. The core runs at 133 MHz
(7.5 ns) with 11 SRAMs. The chip is `ple_chip`, a 64-pad ring around the
hardened partition `ple_core`.

![ple_core after detailed placement: macro rows in grey, cells coloured by unit](runs/ple_core_place.png)

ple_core after detailed placement (run record 'ple_core: placement after the datapath and linker fixes').

## Targets and results

Figures are from commit 8537ac2 unless the row says otherwise. Placement slacks
use ideal clocks with the planned latencies, placement parasitics and 5%
derates at the slow corner; they are not sign-off figures.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 7.5 ns, setup and hold in every mode at slow (1.08 V, 125 C) and fast | placed WNS -3.33 ns, TNS -859.0 ns at slow; hold -0.52 ns before repair; no clock tree yet | core placement |
| throughput (ple_chip goal) | at most 4.0 tester cycles per peak | 8 (LANES = 2) | testbench workload |
| cell count | about 31,000 planned, at most 93,000 (1.5 x 62,000) | 48,886 cells after synthesis, LANES = 2 | core placement |
| starting utilization | 53% | 53.0% (59.8% placed) | core placement |
| ple_core outline | fixed at RTL freeze | 1845.6 x 1863.5 um (not frozen) | core placement |
| ple_chip die | follows from the core | 2642.4 x 2659.9 um around the previous core outline (1845.6 x 1859.8 um, commit 1eaec6f), core centred, placement legal | chip placement |
| static IR drop | 1.0% core, 2.0% chip, 3% in all | not run (chip ring estimate 0.93%, an estimate) | integration notes |
| testbench | every host word against the model | 12 runs pass on RTL at both levels | signoff --only bench |
| mutants | 85% of 30, 70% of 20 in control | 70% and 80% | run record 'Mutants of ple_core' |
| ECO | outline, pads and macros unchanged | not started | |


## Status

Not signed off. The design is at the trial netlist: both levels are placed at
full size on the designed floorplan, and nothing is routed yet.

Closed:

- Specification, interface and design review table (doc/), reference model
  with its self-test (model/), full RTL of every unit with all 11 SRAMs, and
  the top-level testbench with twelve runs that check every host word against
  the model.
- `signoff run --only lock,design,bench` passes at both levels; the workload
  prints `FIGURE peak_interval_cycles 8`.
- ple_core floorplan, power grid, scan insertion and stitching, and placement;
  ple_chip pad ring, supply ring and placement around the core abstract.
- CI: model self-test, lock/design/bench at both levels, mutants of ple_core,
  the core flow through global placement with its four checks, the floorplan
  check, and `signoff run --early` at both levels.

Open (signoff/pending holds each sign-off miss with its figure):

- Throughput goal of ple_chip: 8 cycles per peak against 4.0, because the
  first synthesis set `LANES` to 2 (run record 'First synthesis of ple_core and the lane count').
- Mutants: 21 of 30 caught against 26 (run record 'Mutants of ple_core').
- Placed setup timing of ple_core misses by 3.33 ns; the remaining paths are
  named with their causes in the run record 'ple_core: placement after the datapath and linker fixes'.
- Clock trees, routing, GDS, parasitic extraction and every sign-off check
  after placement have not been run. So none of timing, layout, decks, power
  and IR is judged yet.
- The ECO for per-plane tolerances has not started.


## Test

```
bash .ci/run        # installs what it uses, then runs: make ci
```

`make ci` runs the model's self-test, `signoff run --only lock,design,bench`
at both levels, the mutants of ple_core, the flow of ple_core through global
placement with its checks, the floorplan check and its failing case, and
`signoff run --early` at both levels. It prints one line per step and a closing
count.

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
