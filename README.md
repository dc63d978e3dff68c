# Charleston-PLE

![ple_chip after fill: pad ring, supply ring and straps around the core](runs/ple_chip_final_timing_eco.png)

ple_chip after fill, around the current core (RTL of commit 4bbf81d, after
its timing ECO): 64 pads, the supply ring and straps as outlines, and
ple_core in the middle.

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
clocks at the pins. The core of that RTL was laid out from synthesis and
repaired by two passes of the timing ECO (run record 'The timing ECO on the
current core'), and both levels were signed off on it. The column "current
design" below gives those runs, the column "previous design" the figures
of the RTL of 03303d9, which no longer matches the RTL. The per-plane
tolerance ECO was made on that previous core and has not yet been made and
signed off on the new one.

Below, the current core after routing, drawn from its final database; the
white box is the reserve that the per-plane tolerance ECO fills.

![ple_core after routing: macro rows in grey, cells coloured by unit](runs/ple_core_route_marker_eco.png)

## Targets and results

Timing figures of a sign-off are with extracted parasitics and 5% derates;
figures before the route are the flow's estimates at the slow corner.
Current-design figures come from the sign-offs of commits f26d3db (ple_core)
and 169f284 (ple_chip), and the own checks on their outputs.

| target | specification | current design (RTL of 4bbf81d) | previous design (RTL of 03303d9) | runs |
|---|---|---|---|---|
| core clock | 7.5 ns, setup and hold in every mode and corner | setup -0.087 ns at slow on 2 of 10,931 endpoints (the clock-gate enables of two register-file counters); every hold, removal and recovery item passes (worst hold +0.039 ns, shift mode at fast) | setup -0.0055 ns at slow on 2 endpoints; every other item passes; hold +0.050 ns | core sign-off |
| chip timing | port budgets, setup and hold | setup +0.550 ns and hold +0.282 ns (worst of both modes and corners), the core by its Liberty views | setup +0.638 ns, hold +0.302 ns | chip sign-off |
| flat timing (own check) | both levels flat, both modes | setup -0.087 ns (the core's endpoints); hold -0.014 ns at slow on cam_data[8] into u_camera/data_q[8], which the chip's sign-off through the core's views passes; SPI and scan ports pass at their pins (SPI inputs hold +1.337 ns slow, +0.486 ns fast; scan inputs hold +0.344 and +0.117 ns); fast corner and shift mode pass | setup -0.005 ns, hold +0.053 ns, with the SPI and scan ports timed from the mean clock arrival at the core's registers, which left their hold unchecked | make flat-timing |
| throughput (ple_chip goal) | at most 8.0 cycles per peak | 8 in the testbench (12 runs, every host word against the model) | 8 | testbench workload |
| cell count | at most 93,000 | 49,551 after synthesis (size passes) | 48,583 after synthesis | core sign-off (size) |
| ple_core outline | 1952.64 x 1779.12 um | as specified (columns west 130.6 and east 92.6 um) | as specified | floorplan, check_floorplan |
| ple_chip die | 2738.88 x 2565.36 um | as specified (size passes) | as specified | chip sign-off (goals) |
| static IR drop | 1.0% core plus 2.0% chip, 3% in all | VDD 0.097% core + 0.311% chip, VSS 0.150% + 0.473%; supply current passes (worst pad 31.4 of 374 mA) | VDD 0.089% + 0.299%, VSS 0.091% + 0.456% | make check-ir-share |
| clock-pin slew | at most 150 ps at typical | pass at the core (worst 112 ps) | pass | core sign-off (clocks) |
| ports and SRAM pins | Liberty and SDC limits, a buffer at each port | pass at both levels | pass at both levels | sign-off (electrical) |
| testbench | every host word against the model | 12 runs pass on the RTL, among them the short-line, short-frame and last-row truncation scenes of r7_truncate, which fail on 03303d9; gatesim 24 of 24 at both levels; ECO bench 18 of 18 on the patched RTL | 12 runs, gatesim 24 of 24 at both levels; loses markers in those scenes | sign-off (bench, gatesim); make eco-bench |
| peak queue bound (own check) | markers never refused | bounded model check to 64 cycles from reset passes; its failing case fails | fails at step 19 | make formal-queue in CI |
| netlist against synthesis | every register's next state | pass at the core (6 of 6) | pass | core sign-off (equiv) |
| RTL against the final netlist | every register's next state | pass inside the full run (7 of 7) | passed alone, failed inside full runs | core sign-off (rtl) |
| netlist equivalence (own check) | later ECO passes change no logic | pass: the final netlist against the first ECO pass's | pass (fifth against fourth pass) | make check-netlist-equiv |
| mutants | 85% of 30 | core 25 of 30, control 90%; chip 25 of 30; the survivors are argued in the mutants record | core 24 and 25 of 30, chip 25 of 30 | core and chip sign-off |
| scan | every chain shifts | 8 chains of 1,206 to 1,207 flops, every bit intact (3,813 shift cycles) | 8 chains of 1,203 to 1,205 flops, every bit intact | make scan-shift |
| four-state (own check) | no unknown control output after reset | pass on the RTL and on the core's final netlist (24 host words) | pass | make four-state, four-state-netlist |
| DRC | the kit's decks | core pass (3 of 3, 3,794 s); chip pass (3 of 3, 1,712 s) | pass at both levels | sign-off |
| LVS | layout against netlist | pass at both levels (11 of 11, 24 of 24) | pass at both levels | sign-off |
| power | (no limit) | core 69.8 mW, chip 82.1 mW at typical | core 67.3 mW, chip 79.5 mW | sign-off (power) |

## Status

Not signed off.

The current design, RTL of commit 4bbf81d:

- Laid out from synthesis with the core flow at 8 threads (the route at 12,
  87 min, 0 violations), then repaired by two timing ECO passes: the first
  routed afresh (108 min at 8 threads), the second incrementally (252 nets,
  about 40 min at 6 threads), each with 0 router markers and 0 antenna
  violations. `make core-all` runs this sequence.
- ple_core sign-off (from f26d3db): SIGNOFF OPEN, 27 checks passed, DRC,
  LVS, rtl and equiv among them; open are setup (-0.087 ns on two
  endpoints) and mutants (25 of 30). A first run from a18b9a3 gave the same
  figures and FAIL only on two pending rows left from the core before the
  ECO, since removed.
- ple_chip built around that core's views and signed off (from 169f284):
  SIGNOFF OPEN, 28 checks passed, slack, electrical, DRC, LVS, power and
  IR among them; open are mutants (25 of 30) and levels (the core is not
  PASS). Its power now includes the core's (82.1 mW), because its run began
  after the core's had ended; in the run before the ECO it had begun
  earlier and counted the core at 0 mW.
- A third ECO pass on a copy, which the round had put at +0.12 ns with pin
  swaps, read -0.081 ns in sign-off's timing and was not adopted; the same
  round without pin swaps reached only -0.083 ns.

The previous design (RTL of 03303d9, fifth timing ECO pass): ple_core
SIGNOFF FAIL (from f6966b1) with setup -0.0055 ns, mutants and rtl open;
ple_chip SIGNOFF OPEN (from 8ef262a), mutants and levels open. Its
tolerance ECO reached a routed database whose antenna round did not end.

Open:

- Setup at the core: -0.087 ns at slow on the clock-gate enables of the
  register file's busy-cycles and peaks-tested counters, a 13-gate carry
  launched behind the counters' own gated clock. Neither a further ECO
  pass with pin swaps nor one with sizing alone reached 0.
- Flat hold at the camera inputs: -0.014 ns at slow on cam_data[8], where
  the chip's sign-off through the core's views passes.
- The per-plane tolerance ECO on the current core (`make core-eco-change`,
  `chip-eco`) and its sign-off. On this core its edits added 1,161 cells
  and passed its netlist check; its global route ended with an overflow of
  540, and its detailed route had not ended. Its cells-added goal of 1,500
  was missed on the previous core (1,520).
- Mutants: 25 of 30 at both levels (bar 85%). The survivors are registers
  that are never reset, two merge conditions of the linker and, at the chip,
  the SPI counter's stop value, the frame-end entry's data bit and
  busy_cycles_hi_q[6], each argued in the mutants record.
- The clock structure's planned SRAM clock offsets (0.75 to 1.25 ns
  ahead): map SRAMs 0 and 1 run 1.429 and 1.359 ns ahead at slow, the
  other ten 0.867 to 1.248 ns (own check).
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
