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
routed ple_core in the middle. The chip rebuilt around the fifth timing ECO
pass's core has the same 6_final.def, 6_final.v and 6_final.odb, byte for
byte, as the chip around the fourth, and draws this same picture. Below, the
fifth timing ECO pass's routed core, drawn from its final database; the
white box is the reserve that the per-plane tolerance ECO fills.

![ple_core after routing: macro rows in grey, cells coloured by unit](runs/ple_core_route_fifth_eco.png)

## Targets and results

The closed core is the fifth timing ECO pass (run record 'Fifth and sixth
timing ECO passes, and the tolerance ECO's route'): RTL of commit 03303d9
(frozen), the fourth pass's core with one more pass of ECO rounds and an
incremental route. Its latest sign-off ran from commit f6966b1 and the
chip's, around it, from 8ef262a (run record 'The fifth pass signed off
again, and the tolerance ECO's placement and route'); both are recorded in
runs/signoff.csv. Timing figures are sign-off's, with extracted parasitics
and 5% derates. The per-plane tolerance ECO is not routed yet, so it has no
column of figures.

| target | specification | measured (closed design) | run |
|---|---|---|---|
| core clock | 7.5 ns, setup and hold in every mode and corner | setup -0.0055 ns at slow on 2 endpoints (a scorer map value, and a register-file clock-gate enable at -0.0017 ns); every other setup, hold, removal and recovery item passes; hold +0.050 ns | core sign-off |
| chip timing | port budgets, setup and hold | setup +0.638 ns, hold +0.302 ns (the core by its Liberty views) | chip sign-off |
| flat timing (own check) | both levels flat, both modes | setup -0.005 ns (the core's two endpoints), hold +0.053 ns | own check on the two sign-off folders |
| throughput (ple_chip goal) | at most 8.0 cycles per peak | 8 | testbench workload |
| cell count | at most 93,000 | 48,583 after synthesis | core sign-off (size) |
| ple_core outline | 1952.64 x 1779.12 um | as specified | check_floorplan, size goal |
| ple_chip die | 2738.88 x 2565.36 um | as specified | chip sign-off (goals) |
| static IR drop | 1.0% core plus 2.0% chip, 3% in all | VDD 0.089% + 0.299%, VSS 0.091% + 0.456% | own check on the sign-off outputs |
| supply pads and straps | the technology LEF's current limits | pass (worst pad 30.2 of 374 mA) | own check |
| clock-pin slew | at most 150 ps at typical | pass (16 of 16 items) | core sign-off (clocks) |
| ports and SRAM pins | Liberty and SDC limits, a buffer at each port | pass at both levels | sign-off (electrical) |
| testbench | every host word against the model | 12 runs, gatesim 24 of 24 at both levels | sign-off |
| netlist against synthesis | every register's next state | pass: 9,633 registers and 3,128 SRAM inputs proved | core sign-off (equiv) |
| RTL against the final netlist | every register's next state | passes alone (7 of 7, 11 of 32,455 points on random cycles), fails inside full runs (1,365 registers); own netlist equivalence to the fourth pass passes; see Status | core sign-off (rtl), own check |
| mutants | 85% of 30 | core 24 of 30 in the latest run (25 before), chip 25 of 30 | core and chip sign-off |
| scan | every chain shifts | 8 chains of 1,203 to 1,205 flops, every bit intact (own check) | own check |
| DRC | the kit's decks | pass at both levels (chip 2,925 s) | sign-off |
| LVS | layout against netlist | pass at both levels | sign-off |
| power | (no limit) | core 67.3 mW, chip 79.5 mW at typical | sign-off (power) |

## Status

Not signed off. The recorded runs:

- ple_core, fifth pass (from commit f6966b1): SIGNOFF FAIL. 26 checks pass.
  Open are setup at slow (-0.0055 ns on two endpoints) and mutants (24 of
  30 in this draw). rtl fails inside the full run at -j 5 and passes when
  run alone on the same layout; its pending row (reason 'tool:') was removed
  after the pass alone and put back after the full run failed. The own
  check that stands in, `make check-netlist-equiv`, proves the fifth pass's
  final netlist equal to the fourth pass's, whose layout passed rtl in a
  full run.
- ple_chip, around the fifth pass's core (from commit 8ef262a): SIGNOFF
  OPEN, 28 items pass, DRC and LVS among them; open are mutants (25 of 30)
  and levels, since ple_core is not PASS.

Open:

- Core setup at slow, -0.0055 ns. Eight attempts: the fourth full pass and
  seven timing ECO passes (best signed-off figures -0.081 ns on the fourth,
  -0.0055 ns on the fifth). The sixth and seventh passes repaired to a
  positive estimate and came out at -0.088 and -0.271 ns on the register
  file's clock-gate enable: in its dense fence a pin swap or a resize
  reroutes or moves cells and lengthens their nets.
- Mutants below the bar at both levels; the survivors are argued in the
  mutants record, and no test that the specification supports can show
  them, so 25 of 30 is the most either level's draw can reach.
- The rtl check inside full runs (above).
- The clock structure's planned SRAM clock offsets (0.75 to 1.25 ns ahead):
  six SRAM clock pins are up to 1.386 ns ahead (own check).
- The per-plane tolerance ECO, taken again on the fifth pass's core: edited
  and repaired (the netlist check passes; five new flops join scan chain 7),
  but not routed. Incremental routes stalled (5,877 markers after six
  iterations); the new lane logic now sits beside its lanes instead of in
  the reserve, every net is routed globally again (overflow 26), and the
  afresh detailed route from there was converging (198 markers after nine
  iterations) when the session's runs ended. Its finish, the chip around it, its sign-off, the ECO hand-off
  views and release 1.0 are not done. The closed design's hand-off views
  build (`make handoff`, 16 files); the report excerpts in runs/handoff/ are
  from the fifth pass's sign-offs above (`make handoff-reports`).
- One `make signoff` from a clean checkout: the core flow with five ECO
  passes and the four sign-offs take far longer than a session here.

RTL freeze: the RTL of commit 03303d9 is frozen. An RTL change needs a reason
from a report, a review or a failing test, recorded in runs/.

## Test

```
bash .ci/run        # installs what it uses, then runs: make ci
```

`make ci` runs the model's self-test, the pad views with their timing run
and bad inputs, `signoff run --only lock,design,bench` at both levels, the
mutants and coverage of ple_core, the ECO bench and its bad inputs, the
four-state simulation and its failing case, the netlist-equivalence check
on its small cases (one passes, three must fail), the flow of ple_core through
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
