Runs
====

One line per run that decided something. Slacks are at the slow corner
(1.08 V, 125 C) on clk_core in ns, with 5% derates and 0.25 ns setup
uncertainty; hold is the worst hold slack before hold repair. Area is the
placed ple_core outline unless stated. The last column gives the title of
each run's record in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - first synthesis, LANES 4 and 2
     - 5a3a85a
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1.96 and 1.86 mm2 of cells and macros
     - First synthesis of ple_core and the lane count
   * - ple_chip pad ring alone
     - 3f9e5ae
     - placement (no core)
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - die 2686 x 2286 um for a 1.9 x 1.5 mm core
     - Chip pad ring, first runs
   * - ple_core, first placement
     - c620d71, linker under edit
     - detailed placement
     - -24.55
     - -4075.7
     - -0.69
     - not run
     - not run
     - 1843.7 x 1886.2 um, 59.9% placed
     - ple_core: placement after the datapath and linker fixes
   * - ple_core, placement after the datapath and linker fixes, pad-side port constraints
     - 41c8755 (RTL)
     - detailed placement
     - -3.13
     - -1128.8
     - -0.52
     - not run
     - not run
     - 1845.6 x 1859.8 um, 59.8% placed
     - ple_core: placement after the datapath and linker fixes
   * - ple_chip around the placed core abstract
     - 41c8755 (RTL)
     - placement (pads and core only)
     - n/a
     - n/a
     - n/a
     - not run
     - not run
     - die 2642.4 x 2659.9 um
     - Chip pad ring, first runs
   * - ple_core, second placement (free-map and zero-test changes)
     - 8537ac2
     - detailed placement
     - -3.33
     - -859.0
     - -0.52
     - not run
     - not run
     - 1845.6 x 1863.5 um, 59.8% placed
     - ple_core: placement after the datapath and linker fixes
   * - ple_core, global route at a 60 um gap
     - 314d82d
     - global route (stopped)
     - n/a
     - n/a
     - n/a
     - 29,528 (12,127 with channel-wise chains)
     - not run
     - 1845.6 x 1863.5 um
     - ple_core: clock tree and global routing trials
   * - ple_core, 150 um gap, lockup latches, tree repair
     - 5bce455
     - global route
     - -4.56
     - -611.6
     - 0.03
     - 0
     - not run
     - 1942 x 1769 um core, 53.0%
     - ple_core: clock tree and global routing trials
   * - first full pass, ple_core routed and signed off
     - 5bce455 (flow), 03303d9 (RTL)
     - GDS, full sign-off
     - -9.67
     - -1119
     - -1.70 (shift), -0.05 (func)
     - 0
     - 0 (router and KLayout DRC)
     - 1952.64 x 1779.12 um
     - First full pass: ple_core and ple_chip to GDS and sign-off
   * - first full pass, ple_chip around the routed core
     - b1ebca5 (chip flow)
     - GDS with seal ring and fill
     - n/a
     - n/a
     - n/a
     - not read
     - not run
     - die 2738.88 x 2565.36 um
     - First full pass: ple_core and ple_chip to GDS and sign-off
   * - second full pass, repair on global routes and timing ECO
     - 4e3c0df (flow), 03303d9 (RTL)
     - GDS, full sign-off of both levels
     - -0.41
     - -6.39
     - -2.52 (shift, pin budgets), -0.76 (func)
     - 0
     - 0 (core); chip fill rules fail
     - 1952.64 x 1779.12 um
     - Second full pass: repair on global routes, timing ECO, chip sign-off
   * - own checks on the second pass's sign-off outputs
     - 5c2d312 (flat), 6b0d12d (supply, clocks)
     - flat timing, IR shares, supply current, clock structure
     - -0.42 (flat)
     - -6.47 (flat)
     - 0.040 (flat)
     - n/a
     - n/a
     - n/a
     - Own checks on the second pass
   * - third full pass, clock nets, test_mode tree, ECO in four rounds
     - f6b6020 (flow), 82f26ba (constraints), 03303d9 (RTL)
     - GDS, full sign-off of both levels
     - -0.47
     - -8.71
     - +0.027 (after repair, every mode)
     - 0
     - 0 (core)
     - 1952.64 x 1779.12 um
     - Third full pass: clock nets, test_mode tree, port buffers, ECO in four rounds
   * - per-plane tolerance ECO, patched RTL, bench and synthesis
     - e425744 (RTL patch), 03303d9 (frozen RTL)
     - synthesis, RTL testbench (18 runs pass)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - +950 cells, +14,831 um2 before scan
     - Per-plane tolerance ECO: patches, tests and synthesis
   * - ECO stage, edits on copies of the closed core during its build
     - a09e456 (stage, main merged), 02d90fc (patches)
     - ECO edits, placement, clock and scan joins and guides on 4_cts and 5_1_grt
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - +1,167 and -500 cells, +17,955 and -6,271 um2
     - ECO stage: the per-plane tolerance on the closed core's database
   * - fourth full pass, fixed outline, register fence, SRAM pin buffers, hold by corner
     - dc8fbbf (flow), 03303d9 (RTL)
     - GDS of both levels, core sign-off (timing ECO not run), chip sign-off stopped in DRC
     - -0.87
     - -3.63
     - -2.41 (clk_core to clk_host, left to the ECO)
     - 0
     - 0 (core)
     - 1952.64 x 1779.12 um
     - Fourth full pass: fixed outline, register fence, SRAM pin buffers, hold by corner
   * - timing ECO on the fourth pass, sign-off's RC corners, port buffers, clock reach
     - 249fa62 (ECO), c67fb61 (views), 03303d9 (RTL)
     - routed and finished core, core sign-off, chip rebuilt around it
     - -0.59
     - -3.75
     - -3.22 (shift, before the ECO's repair)
     - 0
     - 0 (core)
     - 1952.64 x 1779.12 um
     - Timing ECO on the fourth pass: sign-off's RC corners, port buffers, clock reach
   * - second to fourth timing ECO passes, useful skew, no delay cells in design repair, 0.3 ns setup margin
     - 9a94e38 (second), 3cc87ad (third), 77aab8f (fourth, sign-off), 03303d9 (RTL)
     - second pass routed and viewed (not signed off); third pass routed, finished and signed off (FAIL); fourth pass's rounds only
     - -1.70 (second, views); -0.145 (third, sign-off)
     - -40.7 (second, views); -0.82 (third, sign-off)
     - -0.11 (shift at fast, before the third pass's repair); third pass: every hold item passes
     - 0
     - 0 (third pass: core route and sign-off drc)
     - 1952.64 x 1779.12 um
     - Second to fourth timing ECO passes: useful skew, no delay cells in design repair, a setup margin for the route
   * - fourth timing ECO pass routed, finished and signed off at both levels
     - 77aab8f (ECO stage), f6c9521 and 91da80a (sign-off), 03303d9 (RTL)
     - core and chip signed off (OPEN or FAIL, see record)
     - -0.081
     - -0.081
     - every hold item passes
     - 0
     - 0 (core sign-off drc)
     - 1952.64 x 1779.12 um
     - Fourth timing ECO pass: routed, finished and signed off
   * - ple_chip around the fourth pass's core, camera budget at the pin; per-plane tolerance ECO edited and repaired
     - 862574b (chip sign-off), c2dcf40 (ECO rounds), 03303d9 (RTL)
     - chip signed off (OPEN: mutants, levels); ECO rounds only
     - +0.639 (chip); -0.081 (flat, the core's endpoint)
     - 0.000 (chip)
     - +0.298 (chip); +0.056 (flat)
     - n/a
     - 0 (chip sign-off drc)
     - die 2738.88 x 2565.36 um
     - Camera reference and incremental ECO route
   * - fifth timing ECO pass signed off as the closed core; sixth and seventh passes; tolerance ECO route stopped
     - 654251a (fifth pass sign-off, ECO scripts), 03303d9 (RTL)
     - core signed off (FAIL: rtl, taken as the check's; open: slack, mutants); chip rebuilt, same layout, not signed off
     - -0.0055 (fifth); -0.088 (sixth) and -0.271 (seventh), sign-off's timing only
     - -0.007 (fifth)
     - every hold item passes (+0.050)
     - tolerance ECO route: 2,969 markers after 9 iterations, stopped
     - 0 (core sign-off drc)
     - 1952.64 x 1779.12 um
     - Fifth and sixth timing ECO passes, and the tolerance ECO's route
   * - fifth pass signed off again at both levels; own netlist equivalence; tolerance ECO on the fifth pass, placed anew, route not finished
     - f6966b1 (core sign-off), 8ef262a (chip sign-off), c8c05c5 (ECO scripts), 03303d9 (RTL)
     - core FAIL (rtl inside the full run, passes alone; open: slack, mutants 24 of 30); chip OPEN (mutants, levels); ECO edited, repaired, routing
     - -0.0055 (core); +0.638 (chip); -0.005 (flat)
     - -0.007 (core)
     - +0.050 (core); +0.302 (chip); +0.053 (flat)
     - tolerance ECO: incremental routes stopped at 5,877 markers (iteration 5) and during iteration 0; global route of every net overflow 26; afresh route 198 markers after iteration 8, ended with the session
     - 0 (core and chip sign-off drc)
     - 1952.64 x 1779.12 um
     - The fifth pass signed off again, and the tolerance ECO's placement and route
   * - release runs of the closed design at both levels; tolerance ECO routed again afresh, antenna round not finished; rtl trial with patience 6
     - 2e147d2 (release runs), bb14ae7 (patience trial), 03303d9 (RTL)
     - closed core --release FAIL (slack, rtl, mutants 25 of 30); closed chip --release FAIL (mutants 25 of 30, levels); ECO routed to 0 markers, antenna round running at the end
     - -0.0055 (core, release run); +0.638 (chip)
     - -0.007 (core)
     - +0.050 (core); +0.302 (chip)
     - tolerance ECO: 0 markers after iteration 28 (2 h 38 min); antenna round 78 markers after iteration 15, ended with the session
     - 0 (core and chip release runs' drc)
     - 1952.64 x 1779.12 um
     - The tolerance ECO's route to its antenna round, and the release runs
   * - peak queue mend; core laid out again from synthesis; both levels signed off before the timing ECO; timing ECO rounds on a copy
     - 4bbf81d (RTL), 200e1dd (sign-offs)
     - core routed (0 violations); core sign-off FAIL (clocks, electrical; open slack, rtl, mutants 25 of 30); chip sign-off FAIL (drc item killed, lvs read the core's unfinished run, shift hold, electrical; mutants 25 of 30); one timing ECO pass on a copy routed clean, timed before its antenna round at setup -0.650, hold -0.163
     - -0.475 (core); +0.554 (chip); -0.475 (flat)
     - -3.275 (core)
     - -2.334 (core, func), -3.077 (core, shift); +0.222 (chip, func)
     - 0 (global route)
     - 0 (detailed route); core sign-off DRC pass; chip DRC one item could not run
     - 1952.64 x 1779.12 um
     - Markers at any line and frame rate, and the core laid out again
   * - timing ECO on the current core, two passes adopted (third tried); both levels signed off; own checks; tolerance ECO started
     - a18b9a3 and f26d3db (core sign-offs), 169f284 (chip sign-off), 4bbf81d (RTL)
     - core sign-off OPEN (slack, mutants 25 of 30; the first run FAIL on two stale rows); chip OPEN (mutants, levels)
     - -0.087 (core); +0.550 (chip); -0.087 (flat)
     - -0.170 (core)
     - +0.039 (core); +0.282 (chip); -0.014 (flat, a camera input)
     - n/a
     - 0 (core and chip sign-off drc)
     - 1952.64 x 1779.12 um
     - The timing ECO on the current core
   * - row rate of rows of 16 peaks, testbench runs on a scratch copy of the bench
     - 4bbf81d (RTL, from 7ff01c3) and ba2bac8
     - RTL testbench (Verilator), about 700 short runs on each RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Row rate of rows of 16 peaks
   * - ple_core from synthesis of the frame-edge RTL, routed before the timing ECO
     - 8dd8a46 (RTL)
     - detailed route, finish (0 router violations), sign-off not recorded
     - -0.341 (sign-off, before the timing ECO)
     - -0.37 (global route)
     - -1.03
     - 0
     - 0 (sign-off drc)
     - 1952.64 x 1779.12 um
     - Frames one cycle apart with lines at their edges
   * - ple_core of 8dd8a46, first timing ECO pass, routed afresh
     - 8dd8a46 (RTL)
     - ECO route (0 markers, 0 antenna violations); not timed after it
     - +0.30 (the rounds' estimate)
     - 0.00 (the rounds' estimate)
     - -2.22
     - n/a
     - not run
     - 1952.64 x 1779.12 um
     - Frames one cycle apart with lines at their edges
   * - ple_core of 8dd8a46, second timing ECO pass, routed incrementally; signed off
     - 00fd7c2 (core sign-off), 8dd8a46 (RTL)
     - core sign-off FAIL (rtl, which passes alone); open: slack, electrical
     - -0.228 (core); -0.228 (flat)
     - -0.228 (core)
     - +0.039 (core); +0.039 (flat)
     - n/a
     - 0 (core sign-off drc)
     - 1952.64 x 1779.12 um
     - Frames one cycle apart with lines at their edges
   * - last-fix stage on the second pass's core, three trials
     - bb090b5 and 87afb2a (flow), 8dd8a46 (RTL)
     - incremental ECO route; slack, electrical and clocks of sign-off on the first trial
     - -0.570 (first trial, sign-off --only)
     - -1.384 (first trial)
     - +0.039 (first trial)
     - n/a
     - not run
     - 1952.64 x 1779.12 um
     - Frames one cycle apart with lines at their edges
   * - ple_chip around the signed-off core; tolerance ECO to its global route
     - 0df7699 (chip sign-off, not ended), 8dd8a46 (RTL)
     - chip flow to fill; chip sign-off had passed 26 checks; ECO global route
     - n/a (chip sign-off not ended)
     - n/a
     - n/a
     - 69 (ECO global route)
     - not run
     - 1952.64 x 1779.12 um (core)
     - Frames one cycle apart with lines at their edges
   * - row rate while rows are held, testbench runs on a scratch copy of the bench
     - 1bfff10 (RTL); 268d1b7 for four runs
     - RTL testbench (Verilator), about 6,000 short runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Row rate while rows are held
   * - ple_core of 1bfff10, synthesis as before
     - 1bfff10
     - global route; detailed route stopped 4 minutes in
     - -1.46 (u_regs/fifo_overflows_q, counter carry ripple)
     - -24.75
     - -0.94
     - 0
     - not run
     - 1952.64 x 1779.12 um
     - Row slots in turn, and the core laid out again
   * - ple_core of 1bfff10, register file on the speed script
     - 2aba93d
     - global route (8 overflows left to the detailed route); detailed route at 41 markers from iteration 21 to 36, stopped with the session
     - -0.75
     - -2.40
     - -0.72
     - 8
     - not run
     - 1952.64 x 1779.12 um
     - Row slots in turn, and the core laid out again
   * - ple_chip of 8dd8a46, sign-off again (stopped)
     - 268d1b7
     - 26 checks passed, stopped in DRC
     - n/a (slack 24 of 24)
     - n/a
     - n/a
     - n/a
     - not ended
     - n/a
     - Row slots in turn, and the core laid out again
   * - ple_core of 1bfff10, register fence by rank
     - 4c140a4
     - global route
     - -0.49 (-3.48 at placement)
     - -0.70
     - -0.39
     - 0
     - not run
     - 1952.64 x 1779.12 um
     - Row slots in turn, and the core laid out again
   * - ple_core of 1bfff10 routed, timing ECO's two passes, finished
     - 4c140a4 (flow), 2108cc6 (sign-off's timing checks)
     - views; sign-off's slack, electrical and clocks checks
     - +0.138 (sign-off)
     - 0
     - +0.046 (sign-off, after repair)
     - 0
     - 0 markers, 0 antenna violations
     - 1952.64 x 1779.12 um
     - Row slots in turn, and the core laid out again
   * - ple_core of 1bfff10, sign-off
     - 3001d61 (stopped in DRC), ffec3ef, 9e94fed
     - SIGNOFF FAIL on rtl alone (28 passed) from ffec3ef; SIGNOFF PASS (29 passed) from 9e94fed; rtl passed 7 of 7 in the stopped run
     - +0.138
     - 0
     - +0.046 (sign-off, after repair)
     - 0
     - pass (3 of 3)
     - 1952.64 x 1779.12 um
     - Row slots in turn, and the core laid out again
   * - ple_chip around the core of 1bfff10, sign-off
     - 6d02ba0
     - SIGNOFF OPEN (28 passed; mutants 24 of 30, levels)
     - +0.660 (chip paths)
     - 0
     - +0.191 (sign-off)
     - 0
     - pass (3 of 3)
     - 1952.64 x 1779.12 um (core)
     - Row slots in turn, and the core laid out again
   * - tolerance ECO on the core of 1bfff10
     - 3001d61 (flow as at 4c140a4)
     - edit, placement, scan and timing rounds; global route overflow 560; detailed route stopped at 5,233 markers
     - +0.33 (rounds' estimate)
     - 0
     - +0.03 (rounds' estimate)
     - 560
     - not ended
     - 1952.64 x 1779.12 um
     - Row slots in turn, and the core laid out again
   * - tolerance ECO on the core of 1bfff10, new cells beside their loads
     - 9e94fed (ECO_RESERVE_UNITS none, as committed in 1749120)
     - rounds; global route; detailed route to 0 markers before its antenna repair, whose second route had not ended
     - +0.31 (rounds' estimate)
     - 0
     - +0.02 (rounds' estimate)
     - 0
     - not ended
     - 1952.64 x 1779.12 um
     - Row slots in turn, and the core laid out again
   * - ple_chip around the core of 1bfff10, sign-off with the core at PASS
     - 1749120
     - SIGNOFF OPEN (29 passed; mutants 24 of 30)
     - +0.660 (chip paths)
     - 0
     - +0.191 (sign-off)
     - 0
     - pass (3 of 3)
     - 1952.64 x 1779.12 um (core)
     - Row slots in turn, and the core laid out again
