# Charleston-PLE

Charleston-PLE is the laser-plane labeling engine of a handheld multi-line 3D
scanner, built as a full chip in IHP SG13G2. It takes two 8-bit pixels per
pixel clock from a 1280x1024 sensor, finds the laser peaks in each row, decides
which of 16 laser planes produced each peak, and sends the labeled peaks with
their depth to the host over a forwarded-clock port. The core runs at 133 MHz
(7.5 ns) with 11 SRAMs. The chip is `ple_chip`, a 64-pad ring around the
hardened partition `ple_core`.

![ple_chip after fill: pad ring, supply ring and straps around the core](runs/ple_chip_final_eco.png)

ple_chip after fill: 64 pads, the supply ring and straps as outlines, and the
routed ple_core in the middle. The chip around the fourth timing ECO pass's
core draws the same picture, byte for byte, as this one of the first ECO
pass. Below, the fourth timing ECO pass's routed core, drawn from its final
database; the white box is the reserve that the per-plane tolerance ECO
fills.

![ple_core after routing: macro rows in grey, cells coloured by unit](runs/ple_core_route_fourth_eco.png)

## Targets and results

Figures are from the fourth timing ECO pass (run record 'Fourth timing ECO
pass: routed, finished and signed off'): RTL of commit 03303d9 (frozen), the
core's rounds made with the ECO stage of commit 77aab8f and routed from
there. ple_core's sign-off is recorded at commit f6c9521 and ple_chip's, around
that core, at commit 862574b (run record 'Camera reference and incremental ECO
route'), both in runs/signoff.csv. Timing figures are sign-off's, with
extracted parasitics and 5% derates.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 7.5 ns, setup and hold in every mode and corner | setup -0.081 ns at slow on 1 endpoint (a register-file clock-gate enable); every other setup, hold, removal and recovery item passes | core sign-off |
| chip timing | port budgets, setup and hold | setup +0.639 ns, hold +0.298 ns (the core by its Liberty views) | chip sign-off |
| flat timing (own check) | both levels flat, both modes | setup -0.081 ns (the core's endpoint above), hold +0.056 ns | own check on the sign-off outputs |
| throughput (ple_chip goal) | at most 8.0 cycles per peak | 8 | testbench workload |
| cell count | at most 93,000 | 48,583 after synthesis | core sign-off (size) |
| ple_core outline | 1952.64 x 1779.12 um | as specified | check_floorplan, size goal |
| ple_chip die | 2738.88 x 2565.36 um | as specified | chip sign-off (goals) |
| static IR drop | 1.0% core plus 2.0% chip, 3% in all | VDD 0.089% + 0.299%, VSS 0.091% + 0.456% | own check on the sign-off outputs |
| supply pads and straps | the technology LEF's current limits | pass (worst pad 30.2 of 374 mA) | own check |
| clock-pin slew | at most 150 ps at typical | pass (16 of 16 items) | core sign-off (clocks) |
| ports and SRAM pins | Liberty and SDC limits, a buffer at each port | pass at both levels | sign-off (electrical) |
| testbench | every host word against the model | 12 runs, gatesim 24 of 24 at both levels | sign-off |
| RTL against the final netlist | every register's next state | pass (11 of 32,455 points rest on random cycles) | core sign-off (rtl) |
| mutants | 85% of 30 | core 25 of 30, chip 25 of 30 | core and chip sign-off |
| DRC | the kit's decks | pass at both levels (core 7,793 s, chip 3,596 s) | sign-off |
| LVS | layout against netlist | pass at both levels | sign-off |
| power | (no limit) | core 67.3 mW, chip 79.5 mW at typical | sign-off (power) |

## Status

Not signed off. Both levels' recorded runs are SIGNOFF OPEN:

- ple_core (commit f6c9521): open are setup at slow (-0.081 ns on one
  endpoint) and mutants (25 of 30).
- ple_chip (commit 862574b): 28 items pass, DRC and LVS among them; open are
  mutants (25 of 30) and levels, since ple_core is not PASS.

Closed this session: the chip's DRC, run to its end inside the full
sign-off; the pad views, with every pad timed by its corner's I/O library in
that run; flat timing's camera misses (-1.174 ns), which came from the
chip's constraints referring the camera budget to the mean clk_pix arrival
at the core's registers, where the core was closed against the clock at the
pin; the IR shares and supply currents, which pass.

Open:

- Core setup at slow, -0.081 ns on the enable of one register-file clock
  gate (u_regs/_2611_). The path is the saturation chain of a counter, and
  the gate's clock arrives 0.84 ns before the launching flop's. The ECO
  rounds repaired it to a 0.3 ns margin, and the route, which laid every
  signal wire again, took that margin. Five attempts (the fourth full pass
  and four timing ECO passes) missed it; the best figure is this one. A
  trial route that keeps the untouched wires (`ECO_ROUTE_INCREMENTAL=1`)
  came out at -0.01 ns on a scratch copy, not signed off (run record
  'Camera reference and incremental ECO route').
- Mutants below the bar at both levels; the survivors are argued in the
  mutants record.
- The clock structure's planned SRAM clock offsets (0.75 to 1.25 ns ahead):
  six SRAM clock pins are up to 1.391 ns ahead (own check).
- The per-plane tolerance ECO on the fourth pass's core: edited and checked,
  its route, sign-off and the chip around it are not finished; the hand-off
  views and release 1.0.

RTL freeze: the RTL of commit 03303d9 is frozen. An RTL change needs a reason
from a report, a review or a failing test, recorded in runs/.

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
