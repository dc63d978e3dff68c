ECO stage: the per-plane tolerance on the closed core's database
================================================================

``make core-eco-change`` takes the patched RTL (``make eco-rtl``) into a copy
of the closed core's final database in build/ple_core_eco. It synthesizes the
patched RTL with the core's script, flattens both synthesized netlists with
Yosys and compares them by register names (flow/ple_core_eco/compare.py). The
changed and new registers, clock gates and the cones that feed them are copied
into the database, dead cells are swept, the new cells are placed in the
opened ECO reserve, joined to the clock tree and spliced into the scan chains,
and the changed nets get guides from the incremental global router. The
timing rounds and the final route are the closed core's own scripts
(flow/ple_core/eco.tcl, eco_route.tcl), followed by finish, the cell count and
the views. ``make chip-eco`` builds the chip around the ECO core's views in
build/ple_chip_eco.

The closed core was still being built during this work, so the stage ran on
copies of its placed database (3_place.odb), of the database after its clock
tree (4_cts.odb) and after global routing (5_1_grt.odb), with the patches of
commit 02d90fc. The repair rounds, the detailed route, finish, views and
``make chip-eco`` were not run, because the routed database did not exist yet.

Netlist comparison
------------------

No tool computes the patch. Each endpoint (register and clock gate inputs,
macro inputs, output ports) is simulated in both netlists on 5,120 random
patterns over the same leaves (register outputs by name, ports, macro
outputs), and an endpoint whose words differ is changed. Its cone is copied
from the patched netlist until it meets a net whose word a net of the closed
netlist, still in the database, already carries. The patterns come in blocks
with a chance of a one of 1/2, 1/4, 1/8 and 1/32 and their complements, and
two blocks in which every bus holds a small number.

The first versions failed in these ways, each fixed before the runs below:

- With 256 uniform patterns, a test change that gave lane 1 its own
  tolerance register compared as unchanged. The distance compare with a
  16-bit distance against an 8-bit tolerance almost never sees a small
  distance. The biased blocks found all nine key registers.
- The floorplan removes dead logic, so the closed netlist holds registers
  that the database lacks (``u_regs/cfg_data[15:8]``). Only registers that
  reach a port or a macro, and that the database holds, count as closed.
- Synthesis names a set of equal registers after any one of them
  (``u_scorer/cycle_second[16]`` in one netlist is ``cycle_phase[0]`` in the
  other). A new register with the inputs and clock of a removed one is taken
  as that register.
- The tree's dummy loads, delay cells, cloned clock gates (``clone_1_*``) and
  the lockup latches' ``GATE_N`` pins broke the netlist check on the database
  after the tree.
- A removed clock gate left four tree buffers without a driver. The clock step
  now removes such a branch and stops if it still reaches a clock pin.
- The incremental global router only routes nets created or changed in its
  own session, and 1,167 of the 1,751 changed nets came out without guides.
  The guides step now makes each changed net again in its session.

The patch also changes ``ple_pkg.sv``, and the extractor, whose RTL is
unchanged, synthesizes differently. Five of its flops
(``u_extractor/stage_remainder_q[31]`` and four more) are dead in the patched
netlist, so 55 of its registers read as changed and 133 of its cells are
copied. The result keeps the patched netlist's function, but the change is
larger than the RTL change.

Results
-------

The real patch on the database after the clock tree (4_cts.odb), from the
stage's logs:

.. code-block:: text

   ECO compare registers_new: 134
   ECO compare clock_gates_new: 16
   ECO compare endpoints_changed: 102
   ECO compare registers_reclocked: 8
   ECO insert: 1166 cells added (17909.9 um2), 496 removed (6127.2 um2), 1709 nets changed
   ECO place: 1166 new cells, 852 inside the reserve, which they fill to 49.1%
   ECO clock: 4 buffers of orphaned tree branches removed
   ECO clock: 158 clock pins joined, 1 leaf buffers added
   ECO scan: 129 new flops of u_scorer between u_scorer/map_word\[19\]$_DFF_P_ and u_scorer/map_word\[23\]$_DFF_P_, on u_clocks/u_core_mux/u_cell
   ECO check PASS: every register, gate, macro and output port of the patched netlist has its function

==============================  ===============  ===============
figure                          closed (4_cts)   ECO, edits only
==============================  ===============  ===============
logic cells (cells.tcl)         67,819           68,486
cells added                     n/a              1,167 (17,955 um2)
cells removed                   n/a              500 (6,271 um2)
clock gates                     221              236
scan chain 2                    1,204            1,199
scan chain 5                    1,204            1,209
scan chain 7                    1,205            1,334
other chains                    1,203 to 1,205   unchanged
macros in place                 11               11
==============================  ===============  ===============

The counts from cells.tcl include the leaf buffer and the tie cells that the
compare step does not list. The clock gates were counted on 5_1_grt.odb and
its edited copy, and include three gates that the closed flow cloned. The 129 scorer flops form one segment of chain 7,
which grows by 11%, as the specification's ECO section expects. The five
register-file flops sit where their nets pull them, between the register file
and the reserve, and join chain 5 there.

The real patch ran the same way on 5_1_grt.odb, where every changed net got
guides. The project's scan shift simulation (``make scan-shift`` with
``SCAN_ODB`` set to a copy of that edited core) counts the same lengths and
passes:

.. code-block:: text

   Scan flops: 9762, on the chains: 9762.
   chain 7: length 1334 (database 1334), 1462 bits intact
   SCAN SHIFT PASS: 8 chains of 1199 to 1334 flops, every bit intact and known, 4194 shift cycles at 40.0 ns

The netlist check (``make test-eco-check-bad``) fails on the closed
database, which lacks the change:

.. code-block:: text

   ECO compare failed: SystemExit("ECO check FAIL: {'registers_new': 16, 'registers_changed': 9, 'endpoints_changed': 9}")

That line is from the 16-register test change (lane 1's own tolerance
register and ``u_regs/cfg_data[15:8]``) in a copy of the frozen RTL, run the
same way on 3_place.odb and 4_cts.odb. With the real patch on 5_1_grt.odb it
fails as well:

.. code-block:: text

   ECO check FAIL: {'registers_new': 134, 'registers_changed': 101, 'clock_gates_new': 16, 'endpoints_changed': 102, 'registers_reclocked': 8}

The last run of the edit steps (``make core-eco-change-edit`` on 5_1_grt.odb,
commit a09e456 with main merged) gave the same figures as above, 0 changed
nets without guides and the check passing.

Sign-off configurations
-----------------------

signoff/ple_core_eco.toml and signoff/ple_chip_eco.toml pass ``signoff
validate``. With the patched sources and cases in build/eco (``make
eco-cases``), ``signoff run signoff/ple_core_eco.toml --only design,bench``
passed:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        18 of 18 items passed, 21 s
   figures: bench_peak_interval_cycles=8

signoff/ple_chip_eco.toml passed the same two checks (bench 18 of 18, peak
interval 8), both on the bench models of main's commit 9edd9d4.

Scratch copies of the core's configuration ran the frozen check alone. With
the test change on the placed core (3_place.odb as the start) its figures
(cells_added 139, cells_removed 56) matched the stage's own count, and a copy
with one SRAM moved by 10 um failed placement on that macro. With the real
patch on the core after global routing, placement first failed on 103 swept
cells outside the except list (80 ``u_regs.wire*`` repair buffers, the five
extractor flops, the orphaned tree branch). The list now names them, and the
check passed:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 54 s
   figures: cells_added=1167 cells_removed=506 cells_resized=0 cells_moved=0 nets_rerouted=0

Every entry of the list must match a change, so it has to be read again on
the routed core, where repair also moves and resizes cells.

Equivalence against the patched synthesis
-----------------------------------------

A scratch copy of the core's ECO configuration, pointed at the edited core
after global routing, ran sign-off's equivalence check alone. It failed, so
the edited core does not yet compute the patched netlist:

.. code-block:: text

   FAIL  equiv        4 of 6 items passed, 76 s
           fail registers: 10 of 9762 registers' next states differ from the synthesised netlist: u_regs.read_value_q[0], ...
           fail resets: 1 of 9762 registers' resets and sets differ from the synthesised netlist: u_scorer.tolerance_value[4]

The differing registers are the register file's read value, bit 4 of its
reply and the scorer's read-back register, whose closed flop (bit 4 resets to
one) the stage keeps and rewires. The random patterns had taken these cones as
equal, and the stage's own netlist check, which uses the same patterns,
passed. Two more pattern blocks, in which every bus holds a small number
(below 64, then below 16), made 31 more endpoints of the register file and
the read-back register change (106 in all, 1,206 cells added, 550 removed).
The equivalence check then still failed, on fewer registers:

.. code-block:: text

   FAIL  equiv        4 of 6 items passed, 54 s
           fail registers: 6 of 9762 registers' next states differ from the synthesised netlist: u_regs.read_value_q[2], u_regs.read_value_q[3], u_regs.read_value_q[6], u_regs.read_value_q[7], u_regs.reply_data[4] and 1 more
           fail resets: 1 of 9762 registers' resets and sets differ from the synthesised netlist: u_scorer.tolerance_value[4]

A comparison by cone shape (same cells, pins and leaves) was tried as the
proof, and took 2,453 endpoints that the patterns call equal as changed,
20,637 cells to copy, because every unit that imports the patched package is
synthesized anew.

Proof of unchanged cones
------------------------

We found two causes for the read values and one for the read-back register:

- ``read_value_q[6]`` was never copied, because its cone differs only in
  cases that no pattern block met.
- ``read_value_q[2]``, ``[3]`` and ``[7]`` were copied, but their copies
  stopped at closed nets whose words matched the patched nets on every
  pattern without being equal to them. ABC's counterexample for
  ``read_value_q[2]`` on the edited core reads address 0x26. The stage reuses
  291 closed nets in this way, and 16 of the nets it first chose are not
  proved equal.
- ``tolerance_value[4]`` and ``reply_data[4]``. Both syntheses build the set
  flop (reset value 0x10) as a flop that resets to zero, holds the inverted
  bit and drives an inverter. The stage kept the closed flop under its
  closed name (``tolerance_value[4]$_DFFE_PN1P_``), while the patched
  synthesis names it ``tolerance_value[4]$_DFF_PN1_``, since its enable is
  gone. The cones of both registers were proved equal to the patched ones
  with the registers paired by name without that suffix. Sign-off appears to
  pair the inverted flop by its full name, and so compared the state with
  the wrong polarity. We did not isolate this with a separate run. The
  evidence is that renaming the flop, with the two cones already proved
  equal, made both pass.

compare.py now proves every endpoint whose words are equal before calling it
unchanged. It also proves every closed net that a copied cone reuses. The
cones of both netlists are built into one and-inverter graph over shared
leaves. Register outputs are leaves named by register, and ``Q_N`` is the
inverse of ``Q``. Pairs that are not equal by structure go through ABC
(``&fraig -x``, then ``&sat -a -z``, 2,000 conflicts per node, 20-minute
time-out). Only an output that ABC sets to constant 0 is proved. A refuted
or undecided endpoint is changed. A reused net that is not proved is never
used again, and the copy is made again until every reused net is proved. A
register that the patched synthesis merges into another must have its inputs
proved equal, or the stage stops. A kept register whose synthesized kind
changed takes the patched netlist's name in insert.tcl. This applies to the
eight read-back flops.

Edit steps on a copy of the closed core after global routing
(``make core-eco-change-edit``, 5_1_grt.odb of the closed build, three
threads, 2 min 11 s):

.. code-block:: text

   ECO proof: endpoint register u_regs/read_value_q[6] D has equal words but is not proved equal
   ECO proof: pass 8, 291 closed nets reused, 0 of them not proved
   ECO proof proved_by_structure: 5133
   ECO proof proved_by_abc: 2234
   ECO proof refuted_or_undecided: 17
   ECO compare registers_renamed: 8
   ECO insert: 1218 cells added (18501.4 um2), 567 removed (6951.0 um2), 1849 nets changed
   ECO guides: 1889 changed nets routed globally, 0 of them without guides
   ECO check PASS: every register, gate, macro and output port of the patched netlist has its function

Sign-off's equivalence and frozen checks then ran on a copy of that edited
database, with a scratch copy of the ECO configuration (``--only
equiv,frozen``, then ``--only frozen``, ``-j 3``):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 44 s
   FAIL  frozen       5 of 6 items passed, 48 s
           fail placement: 1 changes: wire10791 (removed)
   PASS  frozen       6 of 6 items passed, 61 s

``wire10791`` is a repair buffer on the read-back value, outside the units,
whose loads are all in replaced cones. The except list names it and the
renamed flops.

==================================  ===================  ==================
figure                              words only           proved
==================================  ===================  ==================
endpoints changed                   106                  107
closed nets reused by a copy        (not counted)        291, all proved
cells copied                        1,056                1,068
cells added, removed (insert)       1,206, 550           1,218, 567
frozen cells_added, cells_removed   (not run)            1,227, 579
sign-off equiv registers            6 differ             9,762 proved
sign-off equiv resets               1 differs            9,762 proved
==================================  ===================  ==================

The stage's own check with the proof fails on the edited core of the
previous version, where the words-only check had passed:

.. code-block:: text

   ECO check: endpoint register u_regs/read_value_q[2] D differs
   ECO check: endpoint register u_regs/read_value_q[3] D differs
   ECO check: endpoint register u_regs/read_value_q[6] D differs
   ECO check: endpoint register u_regs/read_value_q[7] D differs
   ECO compare failed: SystemExit("ECO check FAIL: {'registers_changed': 4, 'endpoints_changed': 4}")

The stage's check does not see the name of the read-back flop, because it
pairs registers without the suffix. Only sign-off's check covers that.
``make test-eco-check-bad`` still fails on the closed database, as it must:

.. code-block:: text

   ECO check FAIL: {'registers_new': 134, 'registers_changed': 106, 'clock_gates_new': 16, 'endpoints_changed': 107, 'registers_reclocked': 8}

Timing round
------------

The first timing round (slow corner, functional mode, flow/ple_core/eco.tcl)
was started on the edited database after global routing, to see the closed
core's script run on it. On this branch's first base it stopped at once,
because set_rc.tcl then named both corners and a one-corner session defines
none:

.. code-block:: text

   [ERROR STA-0107] slow is not the name of a scene.
   Error: eco.tcl, 19 STA-0107

The wire RC file on main takes one-corner sessions (commit f20aa01). After
merging it, the round ran with the closed script as it is and stopped at
extraction, as it must on a core without detailed routes:

.. code-block:: text

   [WARNING RCX-0107] Nothing is extracted out of 68590 nets!
   Error: eco.tcl, 28 cannot read file .../objects/eco_func_slow.spef.

A detailed route of the edited core after global routing (eco_route.tcl, four
threads) was started and stopped by us after 12 minutes in pin access, since
it could not end within this work.

Not run or open
---------------

- Repair rounds, detailed routing, finish, views and the chip around the ECO
  core (no routed closed database yet). ``make chip-eco`` was only expanded
  with ``make -n``.
- The edit steps and sign-off's equivalence check ran on the core after
  global routing, not on a routed or final ECO database. Repair and routing
  may change the cones again.
- A closed register that the patched synthesis ties to a constant is still
  taken as that constant without a proof (none in the real patch). Renamed
  and merged registers rest on the endpoint proofs and on the merge proof.
- The stage's check pairs registers by name without the flop suffix, so it
  cannot see a flop kept under another kind's name.
- The ECO sign-off bench holds twelve runs, the six new ones and six of the
  closed ones (workload, reset_rst, reset_datapath, reset_spi_bits,
  coef_reload, tolerance). The other six run only in ``make eco-bench``.
- The scan shift simulation ran on the edited core before repair and routing,
  not on a final ECO database.
- The new runs print no figure, so the ECO's bench goal is the workload's
  peak interval.
