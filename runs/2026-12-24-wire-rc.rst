Wire RC of the estimate against extraction
==========================================

The core is repaired on estimated parasitics and signed off on extracted
ones. On the last pass setup read -0.11 ns after repair at global route and
-1.20 ns after routing and extraction, so we measured how the platform's layer
RC compares with extraction at the slow corner. Sign-off extracts the slow
corner with max RC. The platform's rules file holds a single model (its
density table has one entry), and sign-off's help gives the max and min RC
corners as about 11% from nominal. We therefore took max RC as nominal
extraction scaled by 1.11 on R and C (``adjust_rc``), and min RC as 0.89.
The exact factor that sign-off applies was not read, so every max and min RC
figure below rests on that assumption.

Test design
-----------

We took the flow's gcd (about 300 cells) to detailed routing three times in
the ihp-sg13g2 platform with ``CORNERS = slow fast``:

- ``base``: 4% utilization on a 399 um die, so that 15 nets run over 200 um
- ``dense``: 55% utilization and a place density of 0.65, near the core's 53%
- ``upper``: as base with ``MIN_ROUTING_LAYER = Metal4``, stopped after two
  router iterations with 501 markers left, to get Metal4 and Metal5 wires

For each routed net we compared the estimate of ``estimate_parasitics
-global_routing`` with ``extract_parasitics`` on the platform's rules. Wire C
and R per layer come from a least-squares fit of each net's extracted C and R
on its routed length per layer and its via count per cut layer. Whole-net
figures are the median of the per-net ratios and the ratio of the sums. The
Elmore delay is the wire alone, from the driver to its farthest sink.

Per layer at max RC
-------------------

==========  =============  =============  =============  =============  ==========
layer       platform C     extracted C    platform R     extracted R    run
            (fF/um)        (fF/um)        (ohm/um)       (ohm/um)
==========  =============  =============  =============  =============  ==========
Metal2      0.169          0.156          2.54           0.51           dense
Metal3      0.183          0.166          1.54           0.49           dense
Metal4      0.166          0.134          0.63           0.49           dense
Metal5      0.086          0.135          0.68           0.49           upper
Via1-Via4   n/a            n/a            2 a cut        22.3 a cut     all
==========  =============  =============  =============  =============  ==========

Metal4 in dense carries only 458 um, and upper reads 0.121 fF/um there.
Metal5 comes only from the sparse upper run, which has little coupling, so
its figure is a lower bound. Metal1 carries no signal wire in any run (the
flow routes from Metal2) and was not measured. The via resistance is the
technology LEF's 20 ohm a cut times 1.11. The fits leave an rms residual of
0.8 to 1.7 fF a net.

Whole nets at max RC
--------------------

Each cell gives the estimate over the extraction, as median and as ratio of
sums.

=========  ===========  =================  ===================  ================
run        nets         total C            wire R               Elmore delay
=========  ===========  =================  ===================  ================
base       607 all      1.92 / 1.61        0.72                 1.53 / 2.09
base       15 >200 um   1.53 / 1.44        1.13                 2.44 / 2.40
dense      581 all      1.78 / 1.56        0.59                 1.01 / 1.09
upper      605 all      1.54 / 1.27        0.26                 0.37 / 0.45
upper      15 >200 um   1.12 / 1.10        0.36                 0.52 / 0.52
=========  ===========  =================  ===================  ================

The estimate's C is high on every net, and far more on short ones, since the
global route counts wire to the centre of each gcell. Its wire R is three to
five times the extracted one on Metal2 and Metal3, which covers its low via
resistance there. On Metal4 and Metal5 the wire R is close to extraction and
each pin's via stack is taken at 2 ohm a cut, so the estimate reads half the
Elmore delay of extraction. Worst setup agrees with this only in part:

==========  =====================  =====================  =================
run         estimate, platform     estimate, own file     max RC extraction
==========  =====================  =====================  =================
base        -0.89 ns               -0.90 ns               -0.55 ns
dense       -0.60 ns               -0.61 ns               -0.44 ns
upper       -0.67 ns               -0.80 ns               -0.57 ns
==========  =====================  =====================  =================

On gcd the platform's estimate is already pessimistic at the slow corner, by
0.10 to 0.34 ns, so these runs do not show the cause of the core's 1.1 ns
gap. Its layer mix, its macro pins and the 5% net derates of sign-off were
not part of this test.

Fix
---

``flow/ple_core/set_rc.tcl`` sources the platform's values and raises only the
two that fall below extraction: via resistance (22.3 ohm at slow, 17.8 ohm at
fast) and Metal5 capacitance (0.135 and 0.108 fF/um). Nothing is lowered, so
the estimate can not match extraction within a few percent. With the file the
whole-net figures at the slow corner read as follows:

=========  ===========  =================  ===================  ================
run        nets         total C            wire R               Elmore delay
=========  ===========  =================  ===================  ================
base       607 all      1.92 / 1.61        2.04                 2.99 / 3.01
dense      581 all      1.78 / 1.56        1.90                 2.17 / 2.01
upper      605 all      1.73 / 1.45        1.34                 1.72 / 1.55
upper      15 >200 um   1.30 / 1.29        1.25                 1.76 / 1.42
=========  ===========  =================  ===================  ================

At the fast corner (min RC, 0.89) every ratio is higher again, for example
Elmore 2.93 / 2.81 on dense. The file takes effect through
``LAYER_PARASITICS_FILE``, which the installed flow's load step reads.
``SET_RC_TCL`` is not read by that flow. The gcd flow ran through global
route with ``LAYER_PARASITICS_FILE`` set to the file, which every stage's log
shows sourced without an error. The detailed placement step sources
the platform's file again after loading, and the core's ECO, report and CI
scripts source it by path, so those keep the platform's values.

Commands
--------

::

  make -f $FLOW_HOME/Makefile DESIGN_CONFIG=tests/cases/rc/config.mk \
    WORK_HOME=$BUILD NUM_CORES=4 [FLOW_VARIANT=dense CORE_UTILIZATION=55 \
    PLACE_DENSITY=0.65 | FLOW_VARIANT=upper MIN_ROUTING_LAYER=Metal4 \
    DETAILED_ROUTE_END_ITERATION=2 SKIP_ANTENNA_REPAIR_POST_DRT=1] route
  RC_MAX_FACTOR=1.11 RC_ODB=.../5_route.odb RC_SDC=.../5_route.sdc \
    RC_TCL=<setRC.tcl or flow/ple_core/set_rc.tcl> RC_OUT=... \
    openroad -threads 4 -exit tests/cases/rc/rc_dump.tcl
  RC_ODB=.../5_route.odb openroad -python tests/cases/rc/rc_wires.py wires.txt
  python3 tests/cases/rc/rc_compare.py estimate_slow.spef extract.spef wires.txt \
    --rc-factor 1.11

Not checked
-----------

- The max and min RC factor of sign-off (1.11 and 0.89 assumed)
- Metal1, and Metal5 in a dense layout
- The core itself: no flow stage of ple_core was run with the file
- Coupling as the timer sees it (coupling is taken as grounded here), pin
  capacitance in the Elmore figures, and loops in extracted nets
- The comparison scripts measure and hold no limit, so no failing input
  was shown for them
