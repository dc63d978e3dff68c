# Charleston-PLE

![ple_core after its timing ECO: macro rows in grey, cells coloured by unit](runs/ple_core_route_row_slots_eco.png)

ple_core of the current RTL (commit 1bfff10) after the timing ECO's two
passes, signed off from 9e94fed: macro rows in grey, cells coloured by unit, and the
white box is the ECO reserve, a placement blockage that the per-plane
tolerance ECO opens.

Charleston-PLE is the laser-plane labeling engine of a handheld multi-line 3D
scanner, built as a full chip in IHP SG13G2. It takes two 8-bit pixels per
pixel clock from a 1280x1024 sensor, finds the laser peaks in each row, decides
which of 16 laser planes produced each peak, and sends the labeled peaks with
their depth to the host over a forwarded-clock port. The core runs at 133 MHz
(7.5 ns) with 11 SRAMs. The chip is `ple_chip`, a 64-pad ring around the
hardened partition `ple_core`.

**ple_core is signed off; ple_chip is not, and nothing is released.**
ple_core reaches SIGNOFF PASS; ple_chip is at SIGNOFF OPEN on its mutants
alone, and release 1.0 has not been made: there is no v1.0 tag. What is closed and what is open is listed
under Status.

## Targets and results

The design is the RTL of commit 1bfff10, laid out with the flow of commit
4c140a4 (later commits changed only comments, documents and pending rows).
The figures come from the runs named in the last column, all on this
layout; the run record 'Row slots in turn, and the core laid out again'
gives each run's commit and output. Figures of earlier RTLs are in their run
records under runs/.

| target | specification | result | runs |
|---|---|---|---|
| core clock | 7.5 ns, setup and hold in every mode and corner | met at the core: setup +0.138 ns and hold +0.046 ns (worst of both modes and three corners) | signoff of ple_core, slack 36 of 36 |
| global routing | no overflow | 0 on every layer, 5.83 m of wire | make core-grt |
| detailed routing | no violation | 0 violations and 0 antenna violations after the timing ECO's two passes (4.54 m of wire, 490,404 vias); the first route took 27 minutes on 12 threads | make core-route; make core-eco |
| layout checks | sign-off's checks | ple_core: SIGNOFF PASS, recorded from 9e94fed (29 passed): DRC (3 of 3, 3,206 s), LVS (11 of 11), rtl (7 of 7), routing, antenna, equiv, grid, IR, power (69.6 mW), macros, placement, structure, crossings, clocks, electrical, slack, sdc, constrained, exceptions, corners, parasitics, gatesim, coverage, mutants, goals. The run before it, from ffec3ef on the same layout, failed rtl alone (28 passed) | signoff of ple_core, recorded from 9e94fed |
| scan | every chain shifts | 8 chains of 1,204 flops, every bit intact (3,804 shift cycles) | make scan-shift |
| cell count | at most 93,000 | 49,811 (sign-off's size check passes); 1.274 mm2 of cells, 4.54 m of wire | signoff size |
| gate-level runs | every run on the netlists | pass: the 12 runs on the synthesized and on the final netlist, at the core (24 of 24) and at the chip (24 of 24) | signoff gatesim |
| throughput (ple_chip goal) | at most 8.0 cycles per peak | 8 in the testbench | sign-off bench |
| testbench | every host word against the model | 12 runs pass at both levels (18 of 18 items), host_pause with two scenes of frame starts behind unsent rows with the host ready; ECO bench 18 of 18 on the patched RTL | signoff bench; make eco-bench |
| peak queue bound (own check) | markers never refused | pass in CI; its failing case fails | make formal-queue in CI |
| mutants | 85% of 30 | core pass (2 of 2 items); chip 24 of 30 (80%), six survivors, none found reachable by a test (signoff/pending, ple_chip:mutants) | signoff mutants |
| coverage | 90% of lines and branches | pass at both levels | signoff coverage |
| four-state (own check) | no unknown control output after reset | pass on the RTL and on the chip with the core's final netlist (24 host words) | make four-state, four-state-netlist |
| netlist equivalence (own check) | the ECO changes no logic | the final netlist equals the first ECO pass's (every output proved) | make check-netlist-equiv |
| ple_chip | sign-off's checks | SIGNOFF OPEN, recorded from 1749120 (29 passed): DRC (3 of 3), LVS (24 of 24), levels, slack (24 of 24: setup +0.660 ns, hold +0.191 ns at the chip's own paths), electrical, clocks, rtl, equiv, gatesim, bench, coverage, IR, power (81.9 mW with the core's), routing, antenna, goals and more. Open: mutants (24 of 30) | signoff of ple_chip, recorded from 1749120 |
| flat timing (own check) | both modes, both corners | not met: hold -0.003 ns at slow in functional mode on one camera input (cam_data[10]), which the core's and the chip's own sign-offs pass; setup +0.138 ns; the SPI and scan inputs, timed against their clocks at the pins, hold by +0.099 ns or more (signoff/pending, flat_timing) | make flat-timing |
| starting utilization (own check) | 53 +/- 1 points | 53.39% | make check-utilization |
| clock structure (own check) | SRAM clock pins 0.75 to 1.25 ns ahead of their registers; clk_host after the forwarded clock | not met: 8 of 12 SRAM pins 1.40 to 1.70 ns ahead (signoff/pending, clock_structure); clk_host 1.53 to 1.77 ns after host_clk, port skew 12 of 12 | make check-clock-structure |
| IR shares and supply current (own checks) | drop within the core's 1% and the chip's 2% shares; every supply path within its current limit | pass: VDD 0.160% + 0.310%, VSS 0.114% + 0.472%; VDD 58.1 mA and VSS 58.8 mA in four pads each, every path within its limit | make check-ir-share, check-supply-current |
| ple_core outline | 1952.64 x 1779.12 um | as specified (columns west 135.8 and east 87.3 um) | floorplan |

## Status

ple_core is signed off (SIGNOFF PASS); ple_chip is open on its mutants.

The design is the RTL of commit 1bfff10. A row's peak-buffer slot is its
place in the release queue, so rows take the slots in turn across frames,
and a row is dropped only when all 32 slots hold unsent rows (run record
'Row slots in turn, and the core laid out again'). Its camera port and peak
queue keep every event at any frame length and spacing, down to one cycle
of `cam_fv` low with lines in the first and last `cam_fv` cycles (run record
'Frames one cycle apart with lines at their edges'). The row rates that lose
no peak, with rows held or not, are in the specification's Rates and sizes
(run record 'Row rate while rows are held').

ple_core was built from synthesis with the core flow: the register file on
the speed script, the register fence placing each unit's cells by rank, the
clock tree with hold repaired one corner at a time, a global route with no
overflow, a detailed route to 0 markers and the timing ECO's two passes.
The core's sign-off from 9e94fed says SIGNOFF PASS. Of its three full runs
on this layout, the first (stopped in DRC) and the third passed every check
that ended, and the second failed the rtl check alone, with 1,492 of 9,670
registers unequal after a read that left 184 RTL and 62 netlist registers
unpaired; the check's result on one layout is therefore not repeatable (run
record 'Row slots in turn, and the core laid out again'). The chip was built
around the core's views, and its sign-off from 1749120, with the core at
PASS, says SIGNOFF OPEN with only its mutants open.

Open:

- ple_chip: its mutants catch 24 of 30 (bar 85%); no test has been found
  that reaches any of the six survivors (signoff/pending, ple_chip:mutants).
  Every other check of its sign-off passes.
- Sign-off's rtl check failed once in three full runs on this core's layout
  (above). The own check `make check-netlist-equiv` proves the final
  netlist equal to the first ECO pass's, and equiv proves it equal to the
  synthesized netlist in every run.
- Flat timing misses hold by 0.003 ns at slow on one camera input
  (`cam_data[10]`), which both levels' sign-offs pass (flat_timing).
- Clock structure: 8 of the 12 SRAM clock pins run 1.40 to 1.70 ns ahead of
  the registers around them, against the planned 0.75 to 1.25 ns; timing is
  met with these offsets (clock_structure).
- The per-plane tolerance ECO on this core. Its edit, placement, scan and
  timing rounds run and its netlist check passes. With its new registers
  held in the reserve, their nets crossed the lower pair of macro rows and
  the global route overflowed; the ECO now places every new cell beside the
  cells that it is wired to (`ECO_RESERVE_UNITS` is `none`), and its global
  route then has no overflow. Its detailed route reached 0 markers before
  the antenna repair, whose second route (190 diodes) had not ended when
  the session's runs stopped, so it has no routed database, chip or
  sign-off yet. Its patches apply to the RTL and its bench passes (18 of
  18).
- The hand-off of the tolerance ECO design. The closed design's views
  (`make handoff`, `make pad-list`) and report excerpts (runs/handoff) come
  from this layout and its sign-offs, the core's from 9e94fed and the
  chip's from 1749120.
- The last-fix stage (`make core-eco-fix`) was written for the previous
  RTL's netlist and is not needed by this core; it is not part of `make
  signoff` or CI and runs at commit 268d1b7.
- One `make signoff` from a clean checkout: the core flow with its ECO
  passes and the four sign-offs take far longer than a session here.

The bench cases `reset_rst` and `reset_datapath` read the latched _HI
counter registers before their _LO after each reset and counter clear, so
an all-ones reset or clear value of either latch fails them (run record
'Mutants of ple_core', section 'Latched counter halves after a reset or a
clear'). The recorded sign-offs above ran the cases of their own commits,
without these reads. CI runs the bench with them at both levels. A latch
that loses its reset or clear is not caught, since no run counts past
65,535 before a reset.

RTL freeze: the RTL of commit 1bfff10 is frozen. An RTL change needs a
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
