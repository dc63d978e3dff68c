# Charleston-PLE

![ple_core after its timing ECO: macro rows in grey, cells coloured by unit](runs/ple_core_route_frame_edges_eco.png)

ple_core of the current RTL (commit 8dd8a46) after the timing ECO's two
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

Figures are of the RTL of commit 8dd8a46, laid out from synthesis, and come
from the runs named in the last column: the core's sign-off was recorded
from commit 00fd7c2, and the own checks ran on it and on the chip built
around it.
Layout, sign-off and own-check figures of earlier RTLs are in their run
records under runs/.

| target | specification | current design (RTL of 8dd8a46) | runs |
|---|---|---|---|
| core clock | 7.5 ns, setup and hold in every mode and corner | not met. Sign-off of the core after the timing ECO's two passes reads setup -0.228 ns at slow in functional mode on 1 of 10,890 endpoints (BUSY_CYCLES' clock-gate enable, behind a 32-bit ripple all-ones detect), hold +0.04 ns; every other mode and corner passes (signoff/pending, ple_core:slack) | signoff of ple_core, recorded from 00fd7c2 |
| global routing | no overflow | 0 on every layer (5.79 m of wire) | make core-grt |
| detailed routing | no violation | 0 violations and 0 antenna violations after the timing ECO's two passes (4.51 m of wire, 495,902 vias) | make core-eco |
| layout checks | sign-off's checks | ple_core: SIGNOFF FAIL on rtl alone (26 passed). Pass: DRC (3 of 3, 5,500 s), LVS (11 of 11), routing, antenna, equiv, grid, IR, power, macros, placement, structure, crossings, clocks, sdc, constrained, exceptions, corners, parasitics, gatesim, coverage, mutants. Open: electrical (one SRAM data pin at 0.749 ns slew) and slack. rtl fails inside the full run and passes alone on the same layout (tool) | signoff of ple_core, recorded from 00fd7c2 |
| scan | every chain shifts | 8 chains of 1,202 to 1,203 flops, every bit intact (3,801 shift cycles), on the signed-off core | make scan-shift |
| cell count | at most 93,000 | 50,173 (sign-off's size check passes) | signoff size |
| gate-level runs | every run on the netlists | pass: the 12 runs on the synthesized and on the final netlist (24 of 24) | signoff gatesim |
| throughput (ple_chip goal) | at most 8.0 cycles per peak | 8 in the testbench (12 runs, every host word against the model) | sign-off bench |
| testbench | every host word against the model | 12 runs pass at both levels, among them r7_truncate with its short-line, short-frame, frame-spacing, 60-frame train and edge-peak scenes; ECO bench 18 of 18 on the patched RTL | signoff bench; make eco-bench |
| peak queue bound (own check) | markers never refused | bounded model check to 64 cycles from reset passes, with two-item pushes; its failing case fails | make formal-queue in CI |
| mutants | 85% of 30 | core pass (all-modules draw and control set); chip 24 of 30 (80%), control set passes (signoff/pending, ple_chip:mutants) | signoff mutants |
| coverage | 90% of lines and branches | pass at the core | signoff coverage |
| four-state (own check) | no unknown control output after reset | pass on the RTL and on the signed-off core's netlist (24 host words) | make four-state, four-state-netlist |
| netlist equivalence (own check) | the ECO changes no logic | the signed-off core's netlist equals the first ECO pass's (ABC proof) | make check-netlist-equiv |
| ple_chip | sign-off's checks | built around the core's views (`make chip-all`). Its sign-off from 0df7699 had passed 26 checks when this commit was made (among them slack, 24 of 24 items, electrical, rtl, routing, antenna, grid, IR, power, bench, coverage) and was still running DRC, LVS, gatesim and mutants; it is not recorded. Chip mutants run alone: 24 of 30 | signoff of ple_chip, not recorded |
| flat timing (own check) | both modes, both corners | setup -0.228 ns at slow (the core's endpoint); hold passes in both modes and corners, worst +0.039 ns, SPI and scan inputs at their pins +0.114 ns or more | make flat-timing |
| ple_core outline | 1952.64 x 1779.12 um | as specified (columns west 135.8 and east 87.3 um) | floorplan |

## Status

Not signed off.

The current design is the RTL of commit 8dd8a46. Its camera port writes at
most one FIFO entry a camera cycle and the peak queue takes a frame edge's
two items in one push, so frames of any length and spacing, down to one
cycle of `cam_fv` low with lines in their first and last `cam_fv` cycles,
keep every event (run record 'Frames one cycle apart with lines at their
edges').

ple_core of this RTL was built from synthesis with the core flow: floorplan,
placement, the clock tree with hold repaired one corner at a time, a global
route without overflow, a detailed route with 0 violations, and the timing
ECO's two passes (the first routed afresh, the second incrementally), both
ending with 0 markers and 0 antenna violations. Its sign-off, recorded
from commit 00fd7c2, is SIGNOFF FAIL on rtl alone, a miss of the command
that passes when rtl runs alone, with setup and one SRAM pin's slew open.
ple_chip was built around it; its sign-off from 0df7699 had passed every
check that had ended and was still running when this was written, so it
has no verdict and is not recorded (run record 'Frames one cycle apart
with lines at their edges').

A last-fix stage (`make core-eco-fix`) rebuilds BUSY_CYCLES' all-ones
detect as a tree and buffers the far loads of the slow SRAM pin. Its
netlist is proved equal to the design, but its incremental route sent the
changed nets round the register file (setup -0.570 ns on the first trial),
and the trial with local guides was stopped with 88 markers left. It is not part of
`make signoff`, and the core signed off does not contain it.

Open:

- ple_core setup at slow in functional mode: -0.228 ns at BUSY_CYCLES'
  clock-gate enable (signoff/pending, ple_core:slack).
- One peak-buffer SRAM data pin at 0.749 ns slew at slow, limit 0.595 ns
  (signoff/pending, ple_core:electrical).
- rtl (tool): it fails inside the full run and passes alone on the same
  layout; `make check-netlist-equiv` stands in (signoff/pending,
  ple_core:rtl).
- ple_chip: mutants 24 of 30 (bar 85%), and levels, which waits for
  ple_core's PASS (signoff/pending).
- ple_chip's sign-off to its end, and the own checks that read its report
  (`check-ir-share`, `check-supply-current`) and the chip's hand-off
  excerpt, which is still the previous RTL's.
- The per-plane tolerance ECO on the new core: its edits, placement, scan,
  rounds and global route have run (overflow 69); its detailed route, finish,
  views, the chip around it and both sign-offs have not.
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
