Per-plane tolerance ECO
=======================

The ECO gives each of the 16 laser planes its own continuity tolerance,
sixteen 8-bit entries at 0x0010 to 0x001F in place of the single
``TOLERANCE`` register. It changes the continuity scorer (the entries, a
choice per lane in the ranking-key stage, writes applied between peaks and the
read-back), the register file (the entry select and the later reply),
ple_core's wiring between the two, the reference model and the testbench. The
outline, pads and macro placement stay as they are, and the new cells go into
the reserve beside the scorer. The rules are in the Charleston-PLE
specification, section ECO: per-plane continuity tolerance, and the registers
in the Charleston-PLE interface, section ECO: per-plane tolerance.

Patches
-------

- rtl/, tb/ and model/ are never edited, so ``make`` still rebuilds the
  closed design.
- eco/ holds one unified diff per change against those files, with paths from
  the repository root (``rtl/...``, ``tb/...``, ``model/...``), named so that
  they apply in name order.
- ``make tolerance-sources`` copies rtl/, tb/ and model/ into
  build/tolerance/source/ and applies every patch there with
  ``patch -p1 --batch --forward --fuzz=0``. A hunk that does not apply exactly
  stops make.
- The ECO script works on the closed routed core. It synthesizes the patched
  RTL with the core's synthesis script, copies the fan-in cones of the new and
  changed registers into the database (register names match), places the new
  cells in the reserve, joins the clock gates and scan chains and routes the
  changed nets. ple_chip is then built again from the ECO core's views.
- The ECO has its own sign-off configuration, with the locked limits of
  ple_core and a [frozen] table against the closed routed core.
- Its test cases come from the patched model, because some cases of the
  closed design (``reset_spi_bits``) write 0x0010 and 0x001F and expect them
  to read 0.

Status
------

So far only the design is written down, in this file and the two ECO
sections. No patch, script, make target or configuration exists yet, and
nothing of the ECO has been built or run.
