# Charleston-PLE

Charleston-PLE is the laser-plane labeling engine of a handheld multi-line 3D
scanner, built as a full chip in IHP SG13G2. It takes two 8-bit pixels per
pixel clock from a 1280x1024 sensor, finds the laser peaks in each row, decides
which of 16 laser planes produced each peak, and sends the labeled peaks with
their depth to the host over a forwarded-clock port. The core runs at 133 MHz
(7.5 ns) with 11 SRAMs. The chip is `ple_chip`, a 64-pad ring around the
hardened partition `ple_core`.

![ple_chip after fill: pad ring, supply ring and straps around the core](runs/ple_chip_final_eco.png)

ple_chip rebuilt around the timing-ECO core: 64 pads, the supply ring and
straps as outlines, and the routed ple_core in the middle.

![ple_core after routing: macro rows in grey, cells coloured by unit](runs/ple_core_route_eco.png)

## Targets and results

Figures are from the timing ECO on the fourth pass (run record 'Timing ECO
on the fourth pass: sign-off's RC corners, port buffers, clock reach'):
RTL of commit 03303d9 (frozen), the ECO stage of commit 249fa62 and the core
views of commit c67fb61, with the core's sign-off run recorded in
runs/signoff.csv by commit f996c91 and later. Timing figures are
sign-off's, with extracted parasitics and 5% derates.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 7.5 ns, setup and hold in every mode and corner | setup -0.594 ns at slow (22 endpoints, linker and register file); hold -0.13 ns in shift mode at fast (7 scorer scan inputs); functional hold and removal pass | core sign-off |
| throughput (ple_chip goal) | at most 8.0 cycles per peak | 8 | testbench workload |
| cell count | at most 93,000 | 48,583 after synthesis | core sign-off (size) |
| ple_core outline | 1952.64 x 1779.12 um | as specified | check_floorplan, size goal |
| ple_chip die | 2738.88 x 2565.36 um | as specified | chip flow |
| static IR drop | 1.0% core, 3% in all | core ir items pass | core sign-off |
| clock-pin slew | at most 150 ps at typical | pass | core sign-off (clocks) |
| ports and SRAM pins | Liberty and SDC limits, a buffer at each port | pass | core sign-off (electrical) |
| testbench | every host word against the model | 12 runs, gatesim 24 of 24 | core sign-off |
| mutants | 85% of 30 | core 25 of 30, chip 25 of 30 (mutants-only run) | core sign-off, mutants record |
| chip DRC | the kit's decks | pass on the fourth pass's chip (DRC-only run) | run record above |
| core power | (no limit) | 66.9 mW at typical | core sign-off (power) |

## Status

Not signed off. ple_core's last recorded run (first timing ECO) is SIGNOFF
FAIL; its open items were setup (-0.594 ns), shift-mode hold in the scorer
(-0.13 ns) and mutants (25 of 30), and two pending rows that the ECO
settled, since removed. ple_chip was rebuilt around that core, and a timing
run of the chip alone (slack, electrical and clocks, not a sign-off) passed
every item, so its slack and electrical rows are removed; its full sign-off
was not run. Every miss stands in signoff/pending with its figure.

Closed by the timing ECO: functional hold into clk_host and removal at the
host reset synchronizer, shift hold on the scan inputs, port buffers,
test_mode's edge and clock-pin slew. The chip's DRC passes with the grid
fill.

Open:

- Core setup and the scorer's shift hold. The last sign-off figures are the
  first ECO's (above). Two more ECO passes followed from its routed core
  (run record 'Second and third timing ECO passes: useful skew, and no
  delay cells in design repair'). The second pass added useful skew at
  the last setup endpoints, but its design repair took delay cells for its
  fanout buffers, and once routed its views read -1.70 ns; it was not
  signed off. The third pass, with delay cells kept out of design repair,
  was in its route's antenna round when the session ended; its first round read +0.10 ns at slow
  before the route, and it has no routed figure yet.
- Mutants below the bar at both levels; the survivors are argued equivalent
  in the mutants record.
- The chip's sign-off on the final core, the own checks, the routed and
  signed-off per-plane tolerance ECO, the hand-off views and release 1.0.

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
