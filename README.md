# Charleston-PLE

![ple_chip after fill: pad ring, supply ring and straps around the core](runs/ple_chip_final_eco.png)

ple_chip after fill: 64 pads, the supply ring and straps as outlines, and the
routed ple_core in the middle. The chip rebuilt around the fifth timing ECO
pass's core has the same 6_final.def, 6_final.v and 6_final.odb, byte for
byte, as the chip around the fourth, and draws this same picture.

Charleston-PLE is the laser-plane labeling engine of a handheld multi-line 3D
scanner, built as a full chip in IHP SG13G2. It takes two 8-bit pixels per
pixel clock from a 1280x1024 sensor, finds the laser peaks in each row, decides
which of 16 laser planes produced each peak, and sends the labeled peaks with
their depth to the host over a forwarded-clock port. The core runs at 133 MHz
(7.5 ns) with 11 SRAMs. The chip is `ple_chip`, a 64-pad ring around the
hardened partition `ple_core`.

**Not signed off, and not released.** No level reaches SIGNOFF PASS, the
per-plane tolerance ECO is not routed, and release 1.0 has not been made:
there is no v1.0 tag. What is closed and what is open is listed under
Status.

Below, the fifth timing ECO pass's routed core, drawn from its final
database; the white box is the reserve that the per-plane tolerance ECO
fills.

![ple_core after routing: macro rows in grey, cells coloured by unit](runs/ple_core_route_fifth_eco.png)

## Targets and results

The closed design is the fifth timing ECO pass's core (run record 'Fifth and
sixth timing ECO passes, and the tolerance ECO's route': RTL of commit
03303d9, frozen; the fourth pass's core with one more pass of ECO rounds and
an incremental route) and the chip around it. The core's figures come from
its sign-off at commit f6966b1 and the chip's from its sign-off at 8ef262a
(run record 'The fifth pass signed off again, and the tolerance ECO's
placement and route'), both recorded in runs/signoff.csv; the release runs
of both levels at 2e147d2 gave the same figures (run record 'The tolerance ECO's route to its antenna round, and the release runs'). Timing figures are sign-off's, with
extracted parasitics and 5% derates.

The ECO design is the per-plane tolerance ECO on that core. It has been
edited and repaired, and its detailed route reached no violation, but that
run was still in its antenna round when the session's runs had to end, and
it writes the core only at its end (same record). So the ECO has no final
database and no sign-off, and its only figures are those below, from the
ECO stage's own logs and the ECO bench.

| target | specification | closed design | ECO design | runs |
|---|---|---|---|---|
| core clock | 7.5 ns, setup and hold in every mode and corner | setup -0.0055 ns at slow on 2 endpoints (a scorer map value, and a register-file clock-gate enable at -0.0017 ns); every other setup, hold, removal and recovery item passes; hold +0.050 ns | not signed off; the ECO rounds' estimate on global routes: setup +0.30 ns, hold +0.06 ns at slow (estimates) | closed: core sign-off, f6966b1; ECO: make core-eco-change-repair rounds |
| chip timing | port budgets, setup and hold | setup +0.638 ns, hold +0.302 ns (the core by its Liberty views) | not built | chip sign-off, 8ef262a |
| flat timing (own check) | both levels flat, both modes | setup -0.005 ns (the core's two endpoints), hold +0.053 ns | not run | own check on the sign-off folders of f6966b1 and 8ef262a |
| throughput (ple_chip goal) | at most 8.0 cycles per peak | 8 | not run at either ECO level | testbench workload, chip sign-off |
| cell count | at most 93,000 | 48,583 after synthesis | cells added: 1,218 by the edit and 302 by the repair rounds, 1,520 against the ECO's own goal of 1,500 (counted by the ECO stage; its antenna diodes not included) | core sign-off (size); ECO stage logs |
| ple_core outline | 1952.64 x 1779.12 um | as specified | kept by the ECO (frozen outline and pins) | check_floorplan, size goal |
| ple_chip die | 2738.88 x 2565.36 um | as specified | not built | chip sign-off (goals) |
| static IR drop | 1.0% core plus 2.0% chip, 3% in all | VDD 0.089% + 0.299%, VSS 0.091% + 0.456% | not run | own check on the sign-off outputs |
| supply pads and straps | the technology LEF's current limits | pass (worst pad 30.2 of 374 mA) | not run | own check |
| clock-pin slew | at most 150 ps at typical | pass (16 of 16 items) | not run | core sign-off (clocks) |
| ports and SRAM pins | Liberty and SDC limits, a buffer at each port | pass at both levels | not run | sign-off (electrical) |
| testbench | every host word against the model | 12 runs, gatesim 24 of 24 at both levels | 18 of 18 runs on the patched RTL (12 old, 6 new; own Verilator bench, make eco-bench in CI); no gate-level run | sign-off; make eco-bench |
| netlist against synthesis | every register's next state | pass: 9,633 registers and 3,128 SRAM inputs proved | the ECO stage's netlist check passes on the edited core | core sign-off (equiv); ECO stage |
| RTL against the final netlist | every register's next state | passes alone (7 of 7, 11 of 32,455 points on random cycles), fails inside full runs (1,365 registers); own netlist equivalence to the fourth pass passes; see Status | not run | core sign-off (rtl), own check |
| mutants | 85% of 30 | core 24 of 30 (f6966b1) and 25 of 30 (release run), chip 25 of 30 | not run on the patched RTL | core and chip sign-off |
| scan | every chain shifts | 8 chains of 1,203 to 1,205 flops, every bit intact (own check) | five new flops join chain 7 (1,334 flops) in the ECO stage; not shifted | own check; ECO stage |
| DRC | the kit's decks | pass at both levels (chip 2,925 s) | not run | sign-off |
| LVS | layout against netlist | pass at both levels | not run | sign-off |
| power | (no limit) | core 67.3 mW, chip 79.5 mW at typical | not run | sign-off (power) |

## Status

Not signed off. The recorded runs:

- ple_core, fifth pass (from commit f6966b1): SIGNOFF FAIL. 26 checks pass.
  Open are setup at slow (-0.0055 ns on two endpoints) and mutants (24 of
  30 in this draw). rtl fails inside the full run at -j 5 and passes when
  run alone on the same layout; its pending row has reason 'tool:'. The own
  check that stands in, `make check-netlist-equiv`, proves the fifth pass's
  final netlist equal to the fourth pass's, whose layout passed rtl in a
  full run.
- ple_chip, around the fifth pass's core (from commit 8ef262a): SIGNOFF
  OPEN, 28 items pass, DRC and LVS among them; open are mutants (25 of 30)
  and levels, since ple_core is not PASS.
- `signoff run --release` at both closed levels (from commit 2e147d2):
  SIGNOFF FAIL. ple_core fails slack, rtl and mutants (25 of 30), ple_chip
  mutants (25 of 30) and levels; every failed item is on the pending list.
  The ECO levels have had no release run.
- The closed core signed off again with patience 6 (from commit bb14ae7),
  as a trial of whether a time-out ends rtl's first read in full runs:
  rtl still began its second read, after 119 minutes, and the run had not
  ended when the session's runs ended (slack the same, 21 checks passed;
  rtl, gatesim, drc and mutants still running), so it has no verdict and
  recorded nothing.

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
- The per-plane tolerance ECO on the fifth pass's core: edited and repaired
  (the netlist check passes; five new flops join scan chain 7). Its afresh
  detailed route, from a global route of every net, reached no violation
  after iteration 28 (2 h 38 min at 12 threads), but the antenna repair
  round that followed (51 diodes) routed again from the router's first
  passes (11,497 markers, then 509 after eight iterations of about 15
  minutes, 78 after iteration 15) and was still running when the session's
  runs had to end; the script wrote the core only at its end. It now
  writes the routed core before antenna repair, and can repair antennas on
  the global routes first (ECO_ROUTE_ANTENNA_GRT=1, a trial that has not
  ended). Not
  done: the ECO's route, finish, views, the chip around it, its sign-off
  at both levels, its own checks, its hand-off, and release 1.0. The closed
  design's hand-off views build (`make handoff`, 16 files); the report
  excerpts in runs/handoff/ are from the fifth pass's sign-offs above
  (`make handoff-reports`).
- The ECO's cells added (1,520 by the stage's count) are over its own goal
  of 1,500; the goal stands until the routed ECO is signed off.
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
