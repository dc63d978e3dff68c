ple_core: first synthesis and placement
=======================================

This was the first run of ple_core on the full RTL, from synthesis through
detailed placement, at 8 threads, with the functional constraints. It fixed
the outline and showed where the RTL misses the 7.5 ns core clock.

Synthesis
---------

Yosys ran the flow's area script at 7.5 ns with every module kept, and
inserted 224 clock gates (sg13g2_slgcp_1, test enable on ``scan_en``) ahead of
the flop mapping.

=============================  ==================
cells (with ABC buffers)       57,052
ABC buffers                    3,624
standard cell area             792,071 um2
macro area (11 SRAMs)          1,028,072 um2
largest unit                   u_linker, 16,468 cells, 284,000 um2
tester lanes (4)               14,715 cells
=============================  ==================

The cell count is 1.8 times the planned 31,000, and the cell area 1.5 times
the planned 0.45 to 0.55 mm2. The segment linker alone holds 29% of the cells.

Floorplan
---------

The outline follows from 53% of the synthesized cell area plus the macro area.
The west and east columns are sized for their units at the same density, and
the height left beside the macro rows is shared among the channels by the
logic that each one holds.

=============================  =======================
core                           1843.7 x 1886.2 um
starting utilization           53.1% (placed: 59.9%)
west and east columns          116.2 and 100.3 um
tester, map, output channels   172.5, 136.1, 816.5 um
ECO reserve                    277 x 108 um (30,036 um2)
scan flops                     9,896 in 8 chains of 1,237
=============================  =======================

The output channel is tall because the linker, the peak buffer control and
the reciprocal all sit between rows 5 and 6. ``scripts/check_floorplan.py``
passed on the placed database: halos, reserve, orientations, pin sides, scan
flops and chains.

Placed timing
-------------

Slow corner (1.08 V, 125 C), placement parasitics, ideal clocks with the
planned skews (clk_host 1 ns late, SRAM clocks 1 ns early), 5% derates and
0.25 ns setup uncertainty::

    wns max -24.55
    tns max -4075.70
    worst slack min -0.69

=============  =======  =====  ================================================  ==========================
unit           slack    depth  worst path                                        dominant stage
=============  =======  =====  ================================================  ==========================
u_linker       -24.55   208    marker_row[2] to oldest_open_q[1]                 o21ai_1, 0.52 ns
u_spi          -13.08   1      spi_cs_n to u_cs_sync/meta_q                      input buffer, 1.08 ns
(ports)        -3.70    2      u_host/host_data[15] to host_data[15]             buf_8 into 10 pF, 5.78 ns
u_peak_buffer  -3.26    32     output_pointer[1] to ready_count[3]               nand2_2, 0.58 ns
u_scorer       -1.78    23     score_row[5] to map_enable[0]                     o21ai_1, 1.83 ns
u_output       -1.61    50     u_reciprocal stage_w[5][1] to remainder[6][5]     nand3_1, 0.63 ns
u_tester       -1.57    33     tag_pin[2] to u_lane_1/e[18]                      fanout buffer, 1.34 ns
u_regs         -0.56    10     u_spi/request_read to reply_data[4]               fanout buffer, 1.36 ns
u_extractor    +0.36    27     d_tap_q[48] to stage_remainder_q[109]             xor2_1, 0.98 ns
=============  =======  =====  ================================================  ==========================

- The linker's path of 208 cells is a serial chain, about 30 ns long. No
  setting closes it, so the RTL must break it up.
- The peak buffer's ready count, the scorer's map enable and the reciprocal's
  remainder stage each need a register or a shorter stage.
- The tester and register file paths are dominated by high-fanout nets
  (tag_pin, request_read) that repair will buffer.
- The spi_cs_n figure came from the constraints: the crossing bound of 7.5 ns
  included the 18 ns SPI input delay. The bound from that port is now the
  budget plus one core period.
- The host outputs miss because each core output drives the 10 pF board load
  directly. At the core boundary the pad's input is the real load, so this
  figure will stand until the core's loads follow the pads.

Fixes after this run
--------------------

The CI checks on this run's global placement found 42 port buffers that
``buffer_ports`` added after the power grid with no supply net
(``PSM-0069`` from check_power_grid). The placement hook now applies the
supply rules again once the chains are stitched.

What was not run or checked
---------------------------

- The shift mode constraints were not read in the flow, so shift hold is not
  repaired yet.
- No clock tree, so the planned skews are ideal latencies only.
- No global route, so the congestion and the off-track SRAM pins
  (``MPL-0002``: 11 of 344 pins on the 0.48 um track grid) are not yet judged.
- The fast corner and ``signoff run --early`` were not run.
