===================================
Hand-off views of run 21's database
===================================

``make handoff`` was run on the final database of run 21 (RTL 7c81edc) in
``build/flow/results/asap7/mvpp/main``, with the parasitics of its sign-off
run in ``build/signoff/mvpp-final`` and the bump map of ``signoff/mvpp.toml``.
The sign-off run had judged the same netlist (its ``final.v`` equals
``6_final.v``), so the target took its extraction at both corners:

.. code-block:: text

   make handoff HANDOFF_CPUS=8-14 HANDOFF_JOBS=3
   make handoff-bad-inputs HANDOFF_CPUS=8-14

A first ``make handoff`` on run 21 rebuilt only the GDS and SPEF copies and
kept run 18's LEF, netlists and models, because those views did not depend on
the final database in ``handoff.mk``. They now do, and the run above rebuilt
every view in 3 min 20 s, three model sessions at a time.

Views
=====

=============================  ===============================================================
view                           result
=============================  ===============================================================
``mvpp.lef``                   228.852 x 226.800 um, 110 signal pins on M4 (west, east) and M5
                               (south), 11 ``VDD``, 2 ``VDD_SW`` and 12 ``VSS`` ports on M9,
                               each 2 x 12 um
``mvpp.v``                     identical to the flow's ``6_final.v`` byte for byte
``mvpp_pg.v``                  with supply pins; 16,897 instances on ``VDD_SW``, every
                               ``u_consistency`` cell among them
``liberty/``                   8 models; no port arc starts or ends at a macro in any session
``sdc/``                       4 modes; the func_off file reads on ``mvpp.v`` in OpenSTA without
                               an error, with ``u_clamp/u_enable_and/Y`` held at 1
``mvpp_SS.spef``,              the sign-off run's extraction (90,905 nets, ``|`` divider); the
``mvpp_FF.spef``               two files are the same, since ASAP7 has one set of extraction
                               rules
=============================  ===============================================================

Every SPEF net was found in the database. Each session reports 1,207 drivers
without parasitics, all of them outputs that drive no net: 1,055 dummy loads
that the tree builder placed on the clock nets and 152 unused read-data bits
of the macros.

Every model gives the same clock insertion in all four modes. For a rising
edge the tree paths are:

======  ======  ================  ===========================
clock   corner  tree path (ps)    mean arrival at registers
                                  (ps)
======  ======  ================  ===========================
vclk    SS      277.6 to 401.8    351.7
vclk    FF      177.8 to 254.7    222.3
pm_clk  SS      43.1 to 44.4      43.8
pm_clk  FF      26.6 to 27.4      26.9
======  ======  ================  ===========================

Checks
======

The LEF read back into OpenROAD beside the final database:

.. code-block:: text

   PASS size           228.852 x 226.800 um against the die's 228.852 x 226.800 um
   PASS signal_pins    110 pins compared by name, direction, layer and position; 0 differ ; 0 not in the database
   PASS supply_pin     VDD USE POWER, 11 ports on M9, 11 bumps in the configuration
   PASS supply_pin     VDD_SW USE POWER, 2 ports on M9, 2 bumps in the configuration
   PASS supply_pin     VSS USE GROUND, 12 ports on M9, 12 bumps in the configuration
   PASS obstructions   on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP; routing layers without one:

The UPF through ``read_upf`` on the final database, with the supply and
power-state commands that OpenROAD does not implement held to the database by
the script:

.. code-block:: text

   PASS elements         5559 instances under u_consistency on VDD_SW, 0 elsewhere
   PASS added_cells      11338 other instances on VDD_SW (flow buffers, taps, fill), 0 outside the fence
   PASS clamp_cell       u_clamp/u_scan_and AND2x2_ASAP7_75t_R on VDD, data from u_consistency/g_coarse\[5\].u_ram/hold_q\[6\]$_DFF_P_ (u_consistency/region_scan_out), inverted u_clamp/isolate found
   PASS enable           u_clamp/u_enable_and takes {u_pm_if/clamp_enable$_SDFFE_PP1P_} on VDD
   PASS crossings        0 inputs on other supplies driven from VDD_SW without a clamp

Each model was timed in OpenSTA as the only cell of a top level, its ports
against the budgets from the registers' mean clock arrival, with 25 ps of
setup and 8 ps of hold uncertainty. All eight pass. The worst slacks in
func_on, in ps:

==============================  ===========  =========  ===========  =========
interface                       setup, SS    hold, SS   setup, FF    hold, FF
==============================  ===========  =========  ===========  =========
ingress (340 ps)                228.9        83.8       342.4        41.2
egress (420 ps)                 31.7         197.4      230.3        99.8
power manager (10,000 ps)       9,835.2      42.4       9,908.1      15.3
reset (336.7 ps)                310.4        124.2      385.1        61.4
scan, vclk chains (336.7 ps)    93.3         115.9      292.5        42.7
scan, pm_clk chain (8,000 ps)   11,848.3     49.8       11,912.8     17.0
==============================  ===========  =========  ===========  =========

func_off and scan_capture give the same figures except at the scan outputs
of the vclk chains, where the worst setup slack is 204.1 ps at SS
(``scan_out[1]``) and 346.2 ps (func_off, ``scan_out[1]``) or 341.8 ps
(scan_capture, ``scan_out[6]``) at FF. In func_on it is ``scan_out[6]``, timed from
the clamp-enable register through ``u_clamp/u_scan_and``, which is held open
in the scan modes and constant in func_off. In scan_shift every port has a
budget of 4,000 ps on a 10,000 ps period, and the least setup slack is
5,610.0 ps (``out_data[19]`` at SS), with the hold slacks above. The worst
egress path, from ``ports_func_on_SS.rpt``:

.. code-block:: text

     0.0    0.0 ^ vclk (in)
   716.7  716.7 ^ u_mvpp/out_data[19] (mvpp)
          716.7   data arrival time
   841.7  841.7   clock vclk_registers (rise edge)
   351.7 1193.4   clock network delay (ideal)
   -25.0 1168.4   clock uncertainty
  -420.0  748.4   output external delay
           31.7   slack (MET)

Bad inputs
==========

``make handoff-bad-inputs`` damages one copy of each view, and each check
fails on it:

.. code-block:: text

   FAIL clamp_cell       u_clamp/u_class9_and not found
   FAIL crossings        1 inputs on other supplies driven from VDD_SW without a clamp u_clamp/u_class1_and/A
   FAIL signal_pins    110 pins compared by name, direction, layer and position; 1 differ {in_valid shapes {{M4 0 105160 84 105184}} against {{M4 0 104160 84 104184}}}; 0 not in the database
   FAIL ingress          in  setup   41 ports, budget 340.0 ps, worst setup slack -325.7 ps at in_valid

Not run
=======

The SDC of the other three modes was not read on the netlist. There was no
top-level route against the abstract, no flat timing of the netlist and SPEF
in a chip and no simulation of the UPF, and no tool read the supply states or
the power-state table. The GDS has no check of its own beyond the sign-off run,
whose routing, DRC and LVS items pass. Its DRC deck ran on 106 of the die's
529 windows, and its LVS traced metal to the cells' pins without extracting
devices. That run ended in SIGNOFF PASS.

Run 22
======

``make handoff`` (3 jobs on cores 8 to 14) rebuilt every view from run 22's
final database with the sign-off run's SPEF. Every check passed: the LEF
(110 pins, 11, 2 and 12 bump ports on VDD, VDD_SW and VSS), the UPF, and the
ports of all eight Liberty models, 19 items each. The worst port setup slack
is 50.5 ps (``out_data[8]``, scan_capture at SS) and the worst hold slack
10.7 ps (``scan_in[7]``, func_on at FF). The tables of the integration notes
still give run 21's figures; they were not redone for run 22.

Run 24
======

``make handoff FLOW_CPUS=0-6 HANDOFF_JOBS=6`` rebuilt every view from run
24's final database with the extraction of its sign-off run (which judged the
same netlist), and ``make handoff-bad-inputs`` ran each check on its damaged
copy. Every check passed on the views and failed on the damaged copies:

- LEF: 228.852 x 226.800 um, 110 signal pins equal to the database, 11, 2
  and 12 bump ports on ``VDD``, ``VDD_SW`` and ``VSS``; a pin moved by 1 um
  fails it;
- UPF: 5,703 instances under ``u_consistency`` and 11,127 other instances on
  ``VDD_SW``, all in the fence; the three clamp cells on ``VDD``; 0
  unclamped crossings; a clamp that does not exist, and a crossing without
  one, fail it;
- the ports of all eight models, 19 items each: worst setup slack 82.2 ps
  (``out_data[6]``, func_on, func_off and scan_capture at SS), worst hold
  slack 14.9 ps (``pm_rst_n``, FF); an ingress arc 600 ps longer fails it
  (-312.4 ps at ``in_valid``);
- ``mvpp.v`` is the flow's ``6_final.v`` byte for byte; every SPEF net was
  found in the database, and each model session reports 152 drivers without
  parasitics, the unused read-data bits of the macros (the planned tree
  leaves no dummy loads).

The models' clock-tree paths for a rising edge are 276.9 to 375.0 ps at SS
(registers' mean 351.7 ps) and 177.2 to 251.5 ps at FF (228.4 ps) for vclk,
and 44.3 to 45.3 ps (44.8 ps) and 27.6 to 28.1 ps (27.9 ps) for pm_clk. The
integration notes now give run 24's figures. The func_off SDC was not read
on ``mvpp.v`` again for run 24.

Run 27
======

``make handoff HANDOFF_CPUS=12-14`` rebuilt every view from run 27's final
database (run 24's, through the routing cleanup stage) with the extraction
of its sign-off run, and every check passed: LEF 228.852 x 226.800 um, 110
signal pins equal to the database, 11, 2 and 12 bump ports; UPF 5,703 and
11,127 instances on ``VDD_SW``, all in the fence, three clamps, no
unclamped crossing; the ports of all eight models, worst setup slack 82.2 ps
(``out_data[6]``, SS) and worst hold slack 14.9 ps (``pm_rst_n``, FF);
``mvpp.v`` equal to ``6_final.v``. The models' clock-tree paths for vclk are
277.2 to 375.0 ps at SS (registers' mean 351.8 ps) and 177.8 to 251.5 ps at
FF (228.4 ps); pm_clk's are those of run 24. The pin table of the
integration notes, generated again from these views, is unchanged. The
integration notes now give run 27's figures. ``make handoff-bad-inputs``
then ran each check on its damaged copy of these views, and each failed: the
UPF check on a clamp that does not exist (and on the crossing it left
unclamped), the LEF check on ``in_valid`` moved by 1 um, and the port check
on an ingress arc 600 ps longer (-312.5 ps at ``in_valid``). The func_off
SDC was not read on ``mvpp.v`` again.

Run 33
======

The first ``make handoff`` on run 33's final database failed: the port
check found 106 budgeted ports without an arc in the models. The models
read the RVT and LVT libraries only, and every clock cell of release 1.4 is
SLVT, so the models had no clock path to the registers. Commit 46ee19a
reads the SLVT libraries in the models and in ``handoff.mk``, and
``scripts/handoff_model.tcl`` now stops with FLW 905 when a cell type of
the database with signal pins has no Liberty view; with the old library
list it stopped there, naming 14 cell types with no view at SS. The second
``make handoff`` passed every check. Run 33's database was lost with its
machine before the hand-off figures and ``make handoff-bad-inputs`` were
read, so the notes take their figures from run 35.

Run 35
======

``make handoff HANDOFF_CPUS=0-13 HANDOFF_JOBS=8`` rebuilt every view from
run 35's final database (release 1.4) with the extraction of its sign-off
run in 2 minutes, and every check passed: LEF 228.852 x 226.800 um, 110
signal pins equal to the database, 11, 2 and 12 bump ports; UPF 5,713 and
10,953 instances on ``VDD_SW``, all in the fence, three clamps, no
unclamped crossing; the ports of all eight models, worst setup slack 66.7 ps
(``out_data[8]``, SS) and worst hold slack 13.1 ps (``scan_in[7]``, FF, on
the pm_clk chain; ``pm_rst_n`` 14.7 ps); 0 SPEF nets not found; ``mvpp.v``
equal to ``6_final.v``. The models' clock-tree paths for a rising vclk edge
are 186.1 to 279.4 ps at SS (registers' mean 253.1 ps) and 133.1 to 201.5
ps at FF (182.2 ps); for pm_clk 38.3 to 39.1 ps (38.7 ps) and 26.2 to 26.7
ps (26.4 ps). Against run 27 the vclk insertion in the models is about 96
ps shorter at SS. The pin and bump tables of the integration notes,
generated again from these views, are unchanged. ``make
handoff-bad-inputs`` then ran each check on its damaged copy, and each
failed: the UPF check on a clamp that does not exist (and the crossing it
left unclamped), the LEF check on ``in_valid`` moved by 1 um, and the port
check on an ingress arc 600 ps longer (-334.4 ps at ``in_valid``). The
func_off SDC was not read on ``mvpp.v`` again.

Run 36
======

``make handoff HANDOFF_CPUS=0-7 HANDOFF_JOBS=6`` rebuilt every view from
run 36's final database (release 1.5) with the extraction of its sign-off
run in 6.7 minutes, beside the release run, and every check passed: LEF
228.852 x 226.800 um, 110 signal pins equal to the database, 11, 2 and 12
bump ports; UPF 6,098 and 10,675 instances on ``VDD_SW``, all in the fence,
three clamps, no unclamped crossing; the ports of all eight models, worst
setup slack 93.1 ps (``out_data[39]``, SS) and worst hold slack 14.7 ps
(``pm_rst_n``, FF); no port on a typical-only SRAM path; ``mvpp.v`` equal
to ``6_final.v``. The models' clock-tree paths for a rising vclk edge are
193.6 to 283.7 ps at SS (registers' mean 262.5 ps) and 141.3 to 209.8 ps at
FF (188.2 ps); for pm_clk 38.2 to 39.1 ps (38.6 ps) and 26.1 to 26.6 ps
(26.4 ps). The pin table of the integration notes, generated again from
these views, has new pin positions, and the bump table is unchanged.
``make handoff-bad-inputs`` was not run on these views; the checks are
those of run 35, where each failed on its damaged copy. The func_off SDC
was not read on ``mvpp.v`` again.
