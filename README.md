# Charleston-PLE

Charleston-PLE is the laser-plane labeling engine of a handheld multi-line 3D
scanner, built as a full chip in IHP SG13G2. It takes two 8-bit pixels per
pixel clock from a 1280x1024 sensor, finds the laser peaks in each row, decides
which of 16 laser planes produced each peak, and sends the labeled peaks with
their depth to the host over a forwarded-clock port. The core runs at 133 MHz
(7.5 ns) with 11 SRAMs. The chip is `ple_chip`, a 64-pad ring around the
hardened partition `ple_core`.

![ple_core after routing: macro rows in grey, cells coloured by unit](runs/ple_core_route.png)

ple_core after the timing ECO and detailed routing (run record 'Second full pass: repair on global routes, timing ECO, chip sign-off').

## Targets and results

Figures are from the second full pass (run record 'Second full pass: repair
on global routes, timing ECO, chip sign-off'): RTL of commit 03303d9, the core
flow and ECO of commit 4e3c0df, and the sign-off runs of both levels recorded
in runs/signoff.csv by the commit that adds that record. Constraints changed
after the ECO (commit c63c5a0) are the ones sign-off read. Timing figures are
sign-off's, with extracted parasitics and 5% derates.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 7.5 ns, setup and hold in every mode at slow (1.08 V, 125 C) and fast | ple_core setup -0.41 ns at slow (53 endpoints, -6.39 ns in all); hold -0.76 ns on spi_mosi and -2.52 ns on the scan inputs, against budgets now counted from the clock at the core pin; ple_chip setup met, hold -0.70 ns on spi_mosi | core and chip sign-off |
| throughput (ple_chip goal) | at most 4.0 tester cycles per peak | 8 (LANES = 2) | testbench workload |
| cell count | about 31,000 planned, at most 93,000 (1.5 x 62,000) | 48,761 after synthesis (45,354 logic cells), 66,660 placed after the tree, repair and ECO | core sign-off (size) |
| starting utilization | 53% | 53.0% at the floorplan | core floorplan |
| ple_core outline | fixed at RTL freeze | 1952.64 x 1779.12 um (core area 1942 x 1769 um) | core floorplan |
| ple_chip die | follows from the core | 2738.88 x 2565.36 um | chip flow |
| static IR drop | 1.0% core, 2.0% chip, 3% in all | ple_core 0.17%; the chip's ir check passes (its share not yet added up by the own script) | core and chip sign-off |
| testbench | every host word against the model | 12 runs pass on RTL and at gate level at both levels; coverage 99.0% of lines, 98.0% of branches | sign-off bench, gatesim, coverage |
| mutants | 85% of 30, 70% of 20 in control | core 77% and 95%, chip 73% | run record 'Mutants of ple_core' |
| ECO | outline, pads and macros unchanged | a timing ECO stage (make core-eco) ran on the routed core | second pass record |
| core power | (no limit) | 65.2 mW at typical, workload activity | core sign-off (power) |

## Status

Not signed off. Both levels are laid out at full size to GDS from committed
files and `signoff run` has been run in full on both (ple_core: 22 pass, 1
fail, 5 open; ple_chip: 24 pass, 5 fail, goals open). Every miss stands in
signoff/pending with its figure.

RTL freeze: the RTL of commit 03303d9 is frozen. An RTL change needs a reason
from a report, a review or a failing test, recorded in runs/.

Closed:

- Specification, interface, design review (doc/), reference model, full RTL
  with all 11 SRAMs, testbench with twelve runs against the model.
- ple_core to GDS with scan, clock trees, repair on global routes, a
  single-corner timing ECO, views for both modes (LEF, Liberty per corner
  with host-port arcs, netlist, GDS). Core sign-off passes DRC, LVS, IR,
  routing, antenna, equiv, gatesim, power and the constraint checks.
- ple_chip to GDS with pad ring, ring and straps, seal ring and fill; chip
  sign-off passes LVS, IR, crossings, clocks, constrained, gatesim.
- Own checks: scan shift and four-state simulations, utilization, and the
  scripts for flat timing, IR shares, supply current and clock structure,
  each seen to fail on a bad input.

Open:

- Core timing: the tester's busy counter into the SRAM address (-0.41 ns),
  the SPI and scan input hold against pin budgets (needs an ECO round), the
  unbuffered test_mode net, SRAM output loads, the tester lanes' clock slew,
  and a scan chain segment ending on a synchronizer's first stage.
- The rtl check's 110 unpaired registers: the synthesis fix (commit 8208869)
  has not been through a layout.
- Chip DRC: the fill of this pass fails GFil.j and M2Fil.h; the fill script
  merged afterwards clears both on the same GDS but has not been signed off.
- Flat timing, the IR shares, supply current and clock structure were not
  run on the second pass's sign-off views.
- Mutants below the bar at both levels; throughput goal at 8 against 4.0.
- The kit's placeholder I/O library (pending row pad_library).

## Test

```
bash .ci/run        # installs what it uses, then runs: make ci
```

`make ci` runs the model's self-test, `signoff run --only lock,design,bench`
at both levels, the mutants and coverage of ple_core, the four-state
simulation and its failing case, the flow of ple_core through global placement
with its checks, the floorplan check and its failing case, and
`signoff run --early` at both levels. It prints one line per step and a closing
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
