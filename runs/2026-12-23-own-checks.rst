Own checks on the second pass
=============================

We ran ``make -k checks`` on the sign-off outputs of the second full pass
(run record 'Second full pass: repair on global routes, timing ECO, chip
sign-off'), with the check scripts of the commit that adds this record. The
utilization line reads the third pass's synthesis and floorplan, which have
the same outline.

==================  =======  =====================================================
check               result   figure
==================  =======  =====================================================
flat timing         FAIL     func slow setup -0.420 ns (TNS -6.474); hold 0.040 ns
IR shares           pass     VDD 0.118% + 0.290% = 0.408%, VSS 0.170% + 0.442% = 0.611%
supply current      pass     worst pad u_pad_vss_west 29.3 of 374 mA; stub 21.65 of 320 mA
clock structure     pass     clk_host 1.331 to 1.349 ns after host_clk (core), 1.530 to 1.548 (chip)
utilization         pass     53.02% at the floorplan
==================  =======  =====================================================

Flat timing
-----------

The first run of the flat session read setup -3.216 ns and hold -2.964 ns.
Neither was real. The setup paths ran from ``cam_data[0]`` to the scan data
input of chain heads, which the cells check whatever scan_en holds, and the
hold paths ran from the lockup latches into the host registers, which the
core's constraints bound like a crossing and which the flat constraints did
not. Both exceptions now stand in the flat constraints with their reasons,
along with the core's shift-mode D-input disable. The session also names
every driver that lacks parasitics: the 1001 it found are clock-tree dummy
loads with no net, 22 nets without a load, and 48 port nets under the bond
pads, none of which carries a wire. A renamed core net in copies of the
parasitics makes it fail by name (``make test-flat-timing-names``).

What remains is the core's own miss::

  FAIL flat-timing: setup WNS -0.420 ns, hold WNS 0.040 ns, host_ready setup at slow 0.175 ns,
  host outputs setup at slow 0.828 ns; func/slow_1p08V_125C setup -0.420 ns (TNS -6.474)

``spi_mosi`` hold reads +1.34 ns flat, against -0.76 ns in the core's own
sign-off and -0.70 ns at the chip. The core's SPI and scan budgets count from
the clock at the core pin, so both levels leave the core's SPI tree out of
the launch, and the flat figure is the one that counts the whole path.

Supply current and clock structure
----------------------------------

The supply-current check used to put the rail's whole current through the
smallest via array that touched a pad stub, and it picked Via1 to Via4
stacks near the west pads that signoff's IR solution shows at 0.08 mA. It now
judges each wire and via array by the current of that solution against the
technology LEF's limits. The clock-structure check now measures the clk_host
registers against the forwarded clock where it leaves the core (at the chip,
the host_clk pad's input), as the host budget has it, within 0.41 to 2 ns at
the slow corner. Measured against the clk_core mean, the old check had read
the planned lag as 2.4 ns late.

Bad inputs
----------

Each check's bad input was run again with these scripts and failed as it
must: ``test-flat-timing-bad`` (20 pF behind the core's host_ready buffer, on
views from the placed databases, and a run with no views),
``test-flat-timing-names``, ``test-supply-current-bad`` (an over-limit stub
via array, 7 W in the I/O pads, no IR solution) and
``test-clock-structure-bad`` (1 pF on the clk_host net).
