Per-plane tolerance ECO
=======================

The ECO gives each of the 16 laser planes its own continuity tolerance,
sixteen 8-bit entries at 0x0010 to 0x001F in place of the single
``TOLERANCE`` register. It changes the continuity scorer (the entries, a
choice per lane in the ranking-key stage, writes applied between peaks and the
read-back), the register file (the entry select and the later reply),
ple_core's wiring between the two, the reference model and the testbench. The
outline, pads and macro placement stay as they are. The scorer's new
registers, and its new cells that sit within 150 um of the reserve, go into
the reserve beside it; its other new cells (the lanes' compare logic) go
beside the cells they are wired to, and the register file's beside
``u_regs`` in the output channel. The rules are in the Charleston-PLE
specification, section ECO: per-plane continuity tolerance, and the registers
in the Charleston-PLE interface, section ECO: per-plane tolerance.

Patches
-------

- rtl/, tb/ and model/ are never edited, so ``make`` still rebuilds the
  closed design.
- eco/ holds one unified diff for each of rtl/, model/ and tb/
  (``rtl.patch``, ``model.patch``, ``tb.patch``), with paths that start at
  that folder's name.
- ``make eco-rtl`` copies rtl/, model/ and tb/ into build/eco/ and applies
  each patch to its copy with ``patch -p1 --batch --forward --fuzz=0``. A hunk
  that does not apply exactly stops make. The patched model's self-test runs
  last.
- ``make eco-bench`` writes the test cases, builds the patched testbench
  around the patched RTL with Verilator and runs every old and new run.
  ``make eco-bench-bad`` runs the new runs on bad inputs, each of which must
  fail. ``make eco-synth`` synthesizes the patched RTL with the core's own
  synthesis script into build/eco/ple_core/.
- The ECO script works on the closed routed core. It synthesizes the patched
  RTL with the core's synthesis script, copies the fan-in cones of the new and
  changed registers into the database (register names match), places the new
  cells, joins the clock gates and scan chains and routes the changed nets.
  The copied cones include the key stage's distance logic and the register
  file's reply register, and they are timed as new paths. ple_chip is then
  built again from the ECO core's views.
- The ECO has its own sign-off configuration, with the locked limits of
  ple_core and a [frozen] table against the closed routed core.
- Its test cases come from the patched model. The new runs are in
  tests/cases/eco/, written by tests/cases/eco/gen_eco_cases.py. The old runs
  are written again into build/eco/cases/, and all but ``reset_spi_bits``
  come out as the frozen files. That run writes 0x1234 to 0x0010 and 0x001F
  and, in the closed design, expects them to read 0.

Status
------

The patches apply to the RTL of commit 8dd8a46, and the ECO bench passes
there (12 old runs, 6 new). The ECO script, its sign-off configuration and
its make targets (``core-eco-change``, ``chip-eco``) exist. On the closed
core of this RTL after its timing ECO, the edits (1,060 cells added, 415
removed, the netlist check passing), the placement, the scan chains, the
four timing rounds and the global route of every net (overflow 69) have
run; the detailed route, finish, views, the chip around the ECO core and
both sign-offs have not (run record 'Frames one cycle apart with lines at
their edges').
