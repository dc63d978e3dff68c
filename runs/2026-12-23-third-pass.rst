Third full pass: clock nets, test_mode tree, port buffers, ECO in four rounds
=============================================================================

The second pass left the core 0.41 ns short of setup, with hold misses
against the pin budgets, a test_mode net that no step buffered, gated clock
roots with a fanout of 32, a tester clock branch 750 um from its registers,
and a chain segment ending on a synchronizer's first stage. We changed the
core flow and constraints (commits cc2fb05 to f6b6020), built ple_core again
from the RTL of commit 03303d9 with the synthesis fix of commit 8208869, and
then ple_chip around its views.

::

    make core-all NUM_CORES=8
    signoff run signoff/ple_core.toml --record -j 6
    make chip-all CHIP_CORE_VIEWS=build/ple_core/views
    signoff run signoff/ple_chip.toml --record -j 8

.. image:: ple_core_route_third.png

Flow changes
------------

- Scan stitching moves a synchronizer's first stage off the end of its
  chain segment, and each output port buffer onto its pin. The placer had
  left the buffer of ``spi_miso`` so far inside that its pin carried 0.24 pF.
- After the tree, clock nets are split into groups of eight by place (10
  buffers), and loads more than 500 um from their driver go behind a buffer
  at their centre where registers are among them (14 buffers). test_mode
  gets a buffer tree (30 loads, 4 buffers).
- Repair leaves 25% of each capacitance limit spare, and the flow's
  constraints set the fanout limit of 8.
- The ECO runs setup and hold at slow, then shift hold at slow, then hold at
  fast in each mode. Its setup repair removes no buffers, because that move
  crashed the first attempt (signal 11 in the resizer's slew estimate).
- ``host_ready``'s budget is taken at each corner (integration notes, port
  budgets).

=====================  ======================  ==========================
stage (slow corner)    WNS / TNS (ns)          hold (ns)
=====================  ======================  ==========================
after the tree         0.00 / 0.00             +0.10 (1,608 hold buffers)
global route, repaired -0.11 / -0.63           -0.34
routed, before ECO     -1.20 / -8.24           -2.05 (shift -3.31)
ECO rounds             +0.002 (repair's view)  +0.02 to +0.06
=====================  ======================  ==========================

The four ECO rounds changed 112, 50, 68 and 9 cells. The full detailed route
afterwards took 38 minutes at 8 threads and ended with 0 violations and 0
antenna violations. The core flow took 63 minutes from synthesis to the
report, the ECO stage 55 minutes.

ple_core sign-off
-----------------

::

    PASS  design, size, bench, structure, antenna, crossings, placement, coverage, equiv
    PASS  grid, parasitics, corners, power, ir, constrained, sdc, macros, routing, lvs
    OPEN  slack        setup/func/slow -0.46626 ns, u_spi/request_address[0] to u_regs/_2610_/GATE;
                       55 of 10913 endpoints; every hold, typical, fast and shift item passes
    OPEN  electrical   slew 15 pins at slow, worst u_scorer/u_map_sram_0/u_macro/A_ADDR[2] 0.789 ns
                       (at most 0.595); capacitance 5 pins, u_map_sram_1 A_DOUT[29] 101.6 fF (at most 64)
    OPEN  clocks       slew/func/typ 285.15 ps, u_regs/frames_truncated_q[0]/CLK; 145 of 9641 pins
    FAIL  exceptions   2 of 22 exceptions match no path (the pixel-to-host lockup bound)
    PASS  rtl (every register paired: the synthesis fix of commit 8208869 holds)
    PASS  drc, gatesim (24 of 24), power 66.57 mW at typical
    OPEN  mutants      24 of 30 (80%), control 19 of 20
    SIGNOFF FAIL ple_core (not signed off): 22 passed; failed: rtl, exceptions;
                       open: mutants, slack, clocks, electrical

The rtl fail is its pending row alone, which the check now leaves without a
miss; the row is gone. A first start of this sign-off read setup -4.34 ns
from ``cam_data[0]`` into a chain head's SCD pin: the shift-mode hold buffers
on the scan inputs sat on a path that functional mode times against the
camera's crossing bound, although scan_en deselects SCD there. The functional
constraints now disable the scan flops' SCD checks, as shift mode disables
D (commit 82f26ba), and that start was stopped. The recorded run then found
the pixel-to-host lockup bound without a path; it is kept to the flow
(commit c429bc0), and ``signoff run --only exceptions`` on those constraints
passes every item.

==============================  ======================  ======================
figure                          second pass             third pass
==============================  ======================  ======================
setup WNS, slow (ns)            -0.41                   -0.47
setup TNS, slow (ns)            -6.39                   -8.71
worst hold (ns)                 -2.52 (shift)           +0.027
slew violations, slow           164                     15
capacitance violations, slow    16                      5
fanout violations               9                       0
clock-pin slew, typical         456 ps on 123 pins      285 ps on 145 pins
crossings                       fail                    pass
rtl registers unpaired          110                     0
mutants                         23 of 30                24 of 30
==============================  ======================  ======================

The setup paths run from ``u_spi/request_address[0]`` into the enables of
the u_regs clock gates. The launch register sits behind the SPI unit's gated
branch (clock at 3.01 ns) while the gate's own clock arrives at 2.07 ns, and
the path carries a hold delay cell (0.67 ns) and ends in a 1.16 ns edge::

    0.9601    3.9728 ^ u_spi/request_address[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
    0.6661    5.7988 v u_regs/hold16939/X (sg13g2_dlygate4sd3_1)
    0.9594    9.3326 v u_regs/_2327_/Y (sg13g2_nand2_2)
   -0.4663   slack (VIOLATED)

The clock-pin slew comes from leaf buffers that the tree builder placed
south of the macro rows, 290 um from their registers in the channels between
the rows (``clkbuf_leaf_111_clk_core_regs`` for ``u_regs``); the reach repair
takes only loads beyond 500 um. The next pass should move such leaf buffers
to their registers, repair the ECO's data edges with repair_design, and keep
hold cells off the clock-gate enables.

ple_chip
--------

The chip flow ran 26 minutes to the GDS at 4 threads, and the tiled fill
script merged after the second pass took 5.8 minutes. Sign-off
read::

    PASS  slack (both modes, every corner), crossings, clocks, constrained, ir, gatesim (24 of 24)
    PASS  routing, antenna, sdc, grid, corners, exceptions, macros, design, bench, power, coverage
    OPEN  electrical   slew 5 pins at slow, worst u_pad_host_data_14/c2p 0.399 ns (at most 0.2)
    OPEN  mutants      22 of 30
    ERROR lvs          inside/ple_core: nothing shows that this macro is clean

The LVS error came from the order of the runs: the chip's run started
while the core's sign-off, which shows the core's GDS clean, had not ended.
``signoff run signoff/ple_chip.toml --only lvs`` after the core's run passes
every item, with ple_core taken as clean from its sign-off report.
``host_data[14]`` drives 142 fF of the chip's pad-to-pin route from the
core's sg13g2_buf_4 port buffer, now at the core pin (0.6 fF inside the
core, against 0.24 pF on ``spi_miso`` in the second pass).

What was not run
----------------

- The chip's DRC had not ended when this record was written, so its sign-off
  run was not recorded. Its back-end deck had ended and lists 6,612
  ``metal3_filler_Offgrid`` markers, which point at the tiled fill's Metal3
  boxes, besides 10,240 ``metal1_pin_Offgrid`` and the pads' recommended
  rules; how sign-off judges them is not known.
- The own checks (flat timing, IR shares, supply current, clock structure)
  on this pass's sign-off outputs.
