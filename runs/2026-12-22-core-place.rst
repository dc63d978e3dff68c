ple_core: placement after the datapath and linker fixes
=======================================================

We ran ple_core again from synthesis through detailed placement on the RTL of
commit 41c8755 (shorter datapath stages in the buffer, scorer, reciprocal,
tester and registers, and the registered linker stages), at 8 threads::

    make core-clean
    make core-place NUM_CORES=8        # 6 min 6 s, then core-report-place and core-check-floorplan

The core's port constraints changed in the same run. The ports now see the
pads rather than the board: inputs are driven by ``sg13g2_IOPadIn`` and outputs
load a pad's ``c2p`` pin with 1 mm of route (0.21 pF in all), and the budgets
are the chip's carried through the pads (integration notes, Core port
budgets). The port buffers are ``sg13g2_buf_4``, because the flow left
``sg13g2_buf_1`` on the outputs with 1.1 to 1.4 ns edges at the pads, which
the budgets do not allow.

Figures
-------

Slow corner (1.08 V, 125 C), placement parasitics, ideal clocks with the
planned latencies (``clk_host`` 1 ns late, SRAM clocks 1 ns early), 5%
derates::

    wns max -3.13
    tns max -1128.77
    worst slack min -0.52

The first column is the earlier placed database (before both RTL changes)
timed with the committed constraints, the second is this run. Slack is setup
WNS and TNS over each unit's register data pins, and hold is the worst hold
slack.

==============  ==================  ==================  ==============
unit            before WNS / TNS    after WNS / TNS     hold after
==============  ==================  ==================  ==============
u_linker        -24.55 / -3681.70   -3.13 / -1048.00    0.480
u_scorer        -1.78 / -21.69      -1.80 / -15.93      0.478
u_tester        -1.57 / -67.69      -1.47 / -31.09      0.482
u_peak_buffer   -3.26 / -117.38     -1.25 / -32.30      0.480
u_regs          -0.56 / -2.43       -0.29 / -0.29       0.480
u_host          5.47 / 0            -0.11 / -0.11       -0.520 (30)
u_output        -1.61 / -88.59      0.25 / 0            0.478
u_extractor     0.36 / 0            0.95 / 0            0.480
u_peak_queue    2.08 / 0            0.84 / 0            0.478
u_spi           1.02 / 0            0.69 / 0            0.479
u_clocks        3.49 / 0            2.52 / 0            -0.261 (1)
(ports)         -3.70 / -59.80      1.55 / 0            0.873
==============  ==================  ==================  ==============

==============================  ======================  ======================
                                before                  after
==============================  ======================  ======================
core outline                    1843.7 x 1886.2 um      1845.6 x 1859.8 um
utilization, start / placed     53.1% / 59.9%           53.1% / 59.8%
cells after synthesis           not kept                49,123 (826,900 um2)
instances after placement       not kept                57,841
scan flops (8 chains)           9,896                   9,640
==============================  ======================  ======================

The linker's worst path fell from 208 cells to 30 (``a_address_q`` to
``free_map[159]``, dominant stage a ``nor2_1`` of 0.90 ns). The peak buffer's
worst is now a reset recovery path through ``fanout9760`` (1.43 ns), and the
scorer's is ``held_lane[0]`` to ``map_empty`` through a ``nand3_1`` of 1.23 ns.
``scripts/check_floorplan.py`` passed: halos, ECO reserve (30,009 um2), pin
sides, scan flops and chains.

The host ports pass against the new budgets. The one host miss is
``host_ready`` into ``u_host/ready_q``, 15.51 ns against 15.40, so the planned
1 ns of extra ``clk_host`` latency is 0.11 ns short once the pads are counted.
The 30 hold misses in ``u_host`` are the ``clk_core`` to ``clk_host``
registers that the 1 ns of planned latency skews against.

Remaining paths and their causes
--------------------------------

Placed WNS is -3.13 ns against the aim of -0.375 ns. Global placement ran
without timing drive and the flow repairs setup only after the clock tree, so
these figures carry no timing repair. The worst path of each failing unit and
its cause, read from the path reports:

- u_linker, 826 failing endpoints: ``a_address_q`` to ``free_map[159]``, 30
  cells, 9.99 ns against 4.8 ns at synthesis. The port-A address is decoded to
  256 free-map enables, and the linker (13,724 timed endpoints) spreads over the
  816 um output channel, so the decode fans out over long wires. The free map
  should take its enable from a registered one-hot decode.
- u_scorer: ``held_lane[0]`` to ``map_empty``, 19 cells. The lane select of
  the map word feeds a 16-bit zero test through a slow ``nand3_1`` (1.23 ns
  with its load).
- u_tester: ``lane_u[11]`` to ``u_lane_1/sum[21]``, 20 cells. The shared peak
  column drives both lanes' carry-save multipliers in one stage.
- u_peak_buffer: the datapath reset's recovery at ``slot_count`` through a
  ``buf_1`` fan-out tree (1.43 ns for one buffer).
- u_regs: ``request_address`` to ``read_value_q``, the register decode, 0.29
  ns short.
- u_host: ``host_ready`` 0.11 ns short, as described above.

Second placement, after the free-map and zero-test changes
----------------------------------------------------------

We placed again on commit 8537ac2 (the linker's free map takes a registered
free, the scorer a registered zero test per map lane), with the same
constraints, at 6 threads. Synthesis gave 48,886 cells; the outline is
1845.6 x 1863.5 um at 53.0% starting and 59.8% placed utilization, and
``check_floorplan`` passed (9,681 scan flops in 8 chains).

==============  ==================  ==================
unit            first WNS / TNS     second WNS / TNS
==============  ==================  ==================
u_linker        -3.13 / -1048.00    -3.33 / -791.81
u_scorer        -1.80 / -15.93      -1.58 / -19.23
u_tester        -1.47 / -31.09      -1.11 / -28.54
u_peak_buffer   -1.25 / -32.30      -1.07 / -18.63
u_output        0.25 / 0            -0.16 / -0.45
u_host          -0.11 / -0.11       -0.11 / -0.10
all             -3.13 / -1128.77    -3.33 / -858.98
==============  ==================  ==================

The linker's failing endpoints fell from 826 to 467, but its worst path moved
to ``compare_op`` to ``cur_count`` (26 cells, 10.22 ns, a ``nor2_1`` of 1.53
ns with its load): the compare stage's operation code steers the current-row
count, and the linker's flops are spread over the output channel. Without
timing-driven placement or setup repair, these placed figures move by a few
tenths of a nanosecond from run to run, so the next step is the clock tree
and setup repair rather than more RTL changes judged on placement alone.

What failed or was not checked
------------------------------

- ``scan_en`` reaches 9,640 scan enables and the clock gates with no buffer
  tree (164 ns edge), because functional mode holds it at 0 by case analysis
  and the flow repairs nothing on a constant net. Shift timing needs a flow
  constraint that leaves ``scan_en`` free.
- 248 SRAM input pins exceed their 0.60 ns transition limit, the map SRAMs'
  ``A_DIN`` and ``A_BM`` by up to 1.37 ns.
- Three outputs (``host_data[7]``, ``[5]``, ``[1]``) reach 0.46 to 0.57 ns
  against the 0.40 ns limit, which adds about 20 ps in their pads.
- No clock tree, hold repair, global route or fast corner. Shift mode was not
  read in the flow.
- ``signoff run signoff/ple_core.toml --early`` on the global placement:
  SIGNOFF PARTIAL, with lock, constrained, exceptions and sdc passing.
