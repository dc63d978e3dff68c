Pad views: the corner's I/O library and a stub for the spacers
==============================================================

The kit's I/O Liberty files of each corner define every pad but not the
corner cell (sg13g2_Corner) and the I/O fillers (sg13g2_Filler200 to
sg13g2_Filler10000). Only the kit's placeholder library sg13g2_io_dummy.lib
defines those, and it defines every pad as well, with a constant 1 ns arc,
1.8 V and 25 C. OpenSTA links a cell by the first library that names it but
takes its arcs from the last one read, so the chip's list (corner library,
then the placeholder) timed every pad at 1 ns while its reports still named
the corner library. The core's list had the placeholder first, which
sign-off took for typical-only pad views.

Fix
---

``make pad-views`` runs ``scripts/pad_views.py`` once per corner. It writes
``build/pad_views/ple_io_physical_CORNER.lib`` with every I/O LEF macro that
the corner library lacks, each with its LEF area and its supply pins as
pg_pin, no signal pins and no arcs, and with the corner library's units,
voltage map and nominal process, voltage and temperature. It refuses a
missing macro that has signal pins, and its own check rejects a stub that
redefines a corner library cell, disagrees with the LEF or with the corner's
conditions, or leaves a LEF macro without Liberty. Both sign-off
configurations and the flat timing libraries now read the corner library and
then its stub. The placeholder library is read by neither.

Run
---

``make pad-views pad-views-timing`` in a plain ``sta`` session. A netlist
with a 16 mA output pad, a corner cell and two fillers (0.2 ns edge at c2p,
10 pF on the pad) is timed with the corner library and its stub, and the same
pad alone with the corner library alone. The delays are equal at every
corner, and the corner cell and fillers link to the stub::

  PASS pad-views-timing: slow_1p08V_125C: 16 mA pad into 10 pF 4.0498 to 4.3076 ns, from sg13g2_io_slow_1p08V_3p0V_125C as alone
  PASS pad-views-timing: typ_1p20V_25C: 16 mA pad into 10 pF 2.2730 to 2.6475 ns, from sg13g2_io_typ_1p2V_3p3V_25C as alone
  PASS pad-views-timing: fast_1p32V_m40C: 16 mA pad into 10 pF 1.5078 to 1.8815 ns, from sg13g2_io_fast_1p32V_3p6V_m40C as alone

========================  =============================  ==============================
corner                    before (placeholder last), ns  after (corner library, stub), ns
========================  =============================  ==============================
slow_1p08V_125C           1.000 / 1.000                  4.050 / 4.308
typ_1p20V_25C             1.000 / 1.000                  2.273 / 2.648
fast_1p32V_m40C           1.000 / 1.000                  1.508 / 1.882
========================  =============================  ==============================

Delays are the pad's fall and rise arcs (min and max path) in this session,
not sign-off figures.

Bad inputs
----------

``make test-pad-views-bad`` passes, because each of its three runs fails as
it must. The two bad stubs are written from the slow stub by
``tests/cases/pad_views/generate.py``:

- ``redefined_pad.lib`` adds sg13g2_IOPadOut16mA with a 1 ns arc
  (``FAIL pad-views: redefined_pad.lib: redefines sg13g2_IOPadOut16mA of
  sg13g2_io_slow_1p08V_3p0V_125C``).
- ``wrong_corner.lib`` carries the placeholder's 1.8 V, 25 C and voltage map
  at the slow corner (``nom_voltage 1.8 against 1.08``).
- The timing run with the placeholder library read after the stub reads
  1.0000 ns against 4.3076 ns at slow and fails.

Sign-off
--------

``signoff run signoff/NAME.toml --early build/NAME/results/1_2_yosys.v -j 2``
read each level's synthesized netlist, built from the frozen RTL for this run
with ``make core-synth`` and ``make chip-synth``, in every mode at all three
corners. With the stubs, sdc (23 of 23), constrained and
exceptions pass at both levels, and derate holds at 3 corners. The same chip
netlist was also run with the earlier lists, from configurations kept outside
the repository:

=====================================  ======================================
chip I/O libraries per corner          early sdc
=====================================  ======================================
placeholder, then corner library       FAIL derate/func and derate/shift
corner library, then placeholder       pass, with placeholder pad arcs
corner library, then stub              pass
=====================================  ======================================

The failing run names the pads::

  fail derate/func: u_pad_cam_data_0, u_pad_cam_data_1, u_pad_cam_data_10 and 45 more:
  derated 5%, with a typical view only (at least 10% each way)

The chip's floorplan database (``make chip-floorplan``, after macro
placement, with 4 corner cells and 298 fillers) also passes the early sdc,
constrained and exceptions checks with the stubs. It passes them with the
corner libraries alone as well, so the early run does not show which later
check needs Liberty for the corner cell and the fillers.

Not run
-------

No routed core or chip was in the build, so no whole sign-off run and no
``--only sdc,constrained`` run on a final database was made. The
chip's slack in the third pass was timed with the placeholder's 1 ns pads,
and it must be run again. The flat timing check, which already read the
corner library last, and the development views were not run with the new
lists, although a session read both lists without error. The chip's flow
(TYP_LIB_FILES in its configuration) and the four-state simulation still read
the placeholder library, the flow for timing repair at the typical corner and
the simulation only for cell ports.
