# PAD VIEWS
# The kit's corner libraries define every pad but not the corner cell and the
# I/O fillers. A stub per corner, written from the I/O LEF, gives those cells
# Liberty with the corner's own conditions and no arcs, so that no library
# but the corner's defines a pad. Sign-off and the flat timing read it after
# the corner's library.
PAD_PYTHON ?= python3
PAD_STA ?= sta
PAD_STUBS := build/pad_views
PAD_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
PAD_LEF := $(PAD_KIT)/lef/sg13g2_io.lef
PAD_CORNERS := slow_1p08V_125C:sg13g2_io_slow_1p08V_3p0V_125C \
  typ_1p20V_25C:sg13g2_io_typ_1p2V_3p3V_25C \
  fast_1p32V_m40C:sg13g2_io_fast_1p32V_3p6V_m40C
PAD_CASES := $(PAD_STUBS)/cases

.PHONY: pad-views pad-views-timing test-pad-views-bad

pad-views:
	for pair in $(PAD_CORNERS); do \
	  corner=$${pair%%:*}; library=$${pair#*:}; \
	  $(PAD_PYTHON) scripts/pad_views.py --lef $(PAD_LEF) --corner-lib $(PAD_KIT)/lib/$$library.lib \
	    --stub $(PAD_STUBS)/ple_io_physical_$$corner.lib || exit 1; \
	done

# A 16 mA output pad into 10 pF beside a corner cell and a filler, timed once
# with the corner's library alone and once with the stub after it. The two
# delays must be equal at every corner.
pad-views-timing: pad-views
	mkdir -p $(PAD_CASES)
	for pair in $(PAD_CORNERS); do \
	  corner=$${pair%%:*}; library=$(PAD_KIT)/lib/$${pair#*:}.lib; \
	  PAD_LIBS="$$library" PAD_NETLIST=tests/cases/pad_views/pad_only.v \
	    $(PAD_STA) -no_splash -exit tests/cases/pad_views/pad_delay.tcl > $(PAD_CASES)/alone_$$corner.log 2>&1 || \
	    { tail -5 $(PAD_CASES)/alone_$$corner.log; exit 1; }; \
	  PAD_LIBS="$$library $(PAD_STUBS)/ple_io_physical_$$corner.lib $(PAD_STUBS_AFTER)" PAD_NETLIST=tests/cases/pad_views/pad_ring.v \
	    $(PAD_STA) -no_splash -exit tests/cases/pad_views/pad_delay.tcl > $(PAD_CASES)/stub_$$corner.log 2>&1 || \
	    { tail -5 $(PAD_CASES)/stub_$$corner.log; exit 1; }; \
	  $(PAD_PYTHON) tests/cases/pad_views/compare.py $$corner $(PAD_CASES)/alone_$$corner.log $(PAD_CASES)/stub_$$corner.log || exit 1; \
	done

# The first stub redefines the 16 mA output pad, the second carries the
# placeholder library's 1.8 V and 25 C at the slow corner. The timing run is
# repeated with the placeholder library read last, as the chip read it.
test-pad-views-bad: pad-views
	$(PAD_PYTHON) tests/cases/pad_views/generate.py $(PAD_STUBS)/ple_io_physical_slow_1p08V_125C.lib $(PAD_CASES)
	! $(PAD_PYTHON) scripts/pad_views.py --check --lef $(PAD_LEF) \
	  --corner-lib $(PAD_KIT)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	  --stub $(PAD_CASES)/redefined_pad.lib > $(PAD_CASES)/redefined_pad.log
	grep "^FAIL pad-views: redefined_pad.lib: redefines sg13g2_IOPadOut16mA of sg13g2_io_slow_1p08V_3p0V_125C" \
	  $(PAD_CASES)/redefined_pad.log
	! $(PAD_PYTHON) scripts/pad_views.py --check --lef $(PAD_LEF) \
	  --corner-lib $(PAD_KIT)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	  --stub $(PAD_CASES)/wrong_corner.lib > $(PAD_CASES)/wrong_corner.log
	grep "^FAIL pad-views: wrong_corner.lib: nom_voltage 1.8 against 1.08" $(PAD_CASES)/wrong_corner.log
	! $(MAKE) --no-print-directory pad-views-timing PAD_STUBS_AFTER=$(PAD_KIT)/lib/sg13g2_io_dummy.lib \
	  > $(PAD_CASES)/dummy_last.log 2>&1
	grep "^FAIL pad-views-timing: slow_1p08V_125C" $(PAD_CASES)/dummy_last.log
