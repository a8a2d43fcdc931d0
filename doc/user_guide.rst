hahndorf-tpi user guide
=======================

hahndorf-tpi adds logic-BIST test points to a placed ASAP7 block and
restitches all scan flops into a fixed number of balanced scan chains. It
runs inside OpenROAD, in three steps between the stages of an
OpenROAD-flow-scripts (ORFS) flow. ``insert`` works on the placed database
before the clock tree is built. It chooses control and observation points
off the critical paths, within a budget of one test flop (TP-FF) for every
100 functional scan flops, places them legally, and stitches the functional
flops and TP-FFs into chains with lockup latches wherever a chain changes
clock or edge. ``reorder -stage cts`` and ``reorder -stage route`` read the
chains back from the SCANDEF of the step before, reorder them against the
clock tree and mend shift hold, after the clock tree and after routing.

The method behind each step (selection by COP, sharing of TP-FFs, cell
choice, stitching and reordering) is defined in the specification, and is
described here only as far as running the tool needs it.

.. contents::
   :local:
   :depth: 1

Place in the flow
-----------------

Each step reads the database at the end of one ORFS stage and writes a
database that takes the place of that stage's result. The flow is then
resumed from the next stage, which reads the tool's database as if the
stage before had written it.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - step
     - reads
     - flow resumes with
   * - ``insert``
     - ``3_place.odb``
     - ``D.odb`` as ``3_place.odb``, then the clock tree stage (``do-cts``)
   * - ``reorder -stage cts``
     - ``4_cts.odb``
     - ``D.cts.odb`` as ``4_cts.odb``, then global routing
       (``do-5_1_grt``)
   * - ``reorder -stage route``
     - ``5_route.odb``
     - ``D.route.odb`` as ``5_route.odb``, then the finish stage
       (``do-finish``)

``D`` is the ``design`` setting. The tool is not an ORFS hook. It runs in its
own OpenROAD process between two stages, so the flow is run stage by stage
with the ``do-`` targets, which run one stage without checking the dates of
the results before it. The flow's own SDC files (``3_place.sdc``, ``4_cts.sdc``)
stay as they are, because the tool adds no port or clock.

The database after the clock tree is the stock tree built on the database
of ``insert``, with the flow's own repair after the tree. The
routed database must still hold its global-route guides, which the route
stage uses to choose its routing layers.

``flow/tpi_flow.sh`` in this repository runs the whole sequence on a block
of ``flow/``: ``insert`` on the start of a stock run, the stock tree,
``reorder -stage cts``, stock routing, ``reorder -stage route`` and the
stock finish. ``flow/orfs.sh`` with ``--place``, ``--cts`` or ``--route``
resumes a stock run from a database of the tool, and the example below uses
it.

What the flow must provide
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - item
     - requirement
   * - scan ports
     - input ports ``scan_in[i]`` and output ports ``scan_out[i]`` for each
       chain ``i`` (a bus even for one chain), and the input ports
       ``scan_en`` and ``test_mode``, all present in the RTL; other names
       are set by the settings ``scan_in``, ``scan_out``, ``scan_enable``
       and ``test_mode``
   * - scan replacement
     - all flops are scan flops (``SDFH*`` or ``SDFL*``) before
       ``insert``; the project's ``flow/scan_replace.tcl`` does it in
       ``POST_FLOORPLAN_TCL``
   * - SE pins
     - connected to ``scan_en``, directly or through buffers; the tool
       connects any other SE pin to the nearest net of that distribution
   * - stock chains
     - not needed, since ``insert`` removes the existing chains; the
       project's flow stitches them (``flow/scan_stitch.tcl``) only for its
       baseline
   * - flops and clocks
     - no flop with an asynchronous set or clear; each clock reaches its
       registers through buffers, inverters and integrated clock gates
       only
   * - netlist
     - a Verilog netlist written from the same database with
       ``write_verilog`` (ORFS writes none for ``3_place.odb`` or
       ``4_cts.odb``)
   * - SDC
     - three files, one for each timing mode below
   * - Liberty
     - the slow and the fast corner of each flavour in the database, and
       of each macro; for ASAP7 the ORFS lists ``WC_NLDM_LIB_FILES`` and
       ``BC_NLDM_LIB_FILES`` with the macro's Liberty added
   * - LEF
     - the technology LEF, the cell LEF of each flavour and the macro LEFs
   * - wire RC
     - ``$FLOW_HOME/platforms/asap7/setRC.tcl`` (``FLOW_HOME`` defaults to
       ``/opt/orfs/flow``), which the tool sources for its parasitic
       estimates
   * - settings
     - one settings file for each step (see `Settings`_)

Timing modes
~~~~~~~~~~~~

The tool times each site and scan path in three modes at the slow and fast
corners, with placement parasitics before routing and global-route
parasitics at the route stage. Each mode has its own SDC file, and all three
name the same clocks on the same ports.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - mode
     - case values
     - content of the SDC
   * - functional
     - ``scan_en`` 0, ``test_mode`` 0
     - the block's own constraints, the same as the flow's SDC
   * - shift
     - ``scan_en`` 1, ``test_mode`` 1
     - every clock at the shift period, in phase; ``scan_in`` timed
       against the falling edge and ``scan_out`` against the rising edge of
       ``scan_clock``; hold from registers to the D pins of scan flops cut,
       since a scan flop takes SI in shift
   * - capture
     - ``scan_en`` 0, ``test_mode`` 1
     - the clocks of a capture; every path that ends at a flop is timed
       for hold

The tool reads each file with the Tcl global ``::clock_tree_built`` at 0 in
``check`` and ``insert`` and at 1 in ``reorder``, so that an SDC can count
port budgets from the mean clock arrival once a tree exists, as the
project's SDCs in ``flow/`` do through signoff's ``at_mean_arrival``. The
reorder propagates all clocks itself. After reading the files the tool sets
a global derate of 0.95 early and 1.05 late in all modes, which replaces a
global derate of the SDC. Derates on individual cells, such as those of the
SRAM banks, stay. In shift mode the case value of ``scan_en`` is moved from
the port to the SE pins of the scan flops, because OpenSTA passes no clock
through a clock gate whose SE is held at 1. Slack and margins are in ps,
the time unit of the ASAP7 Liberty files.

The capture SDC follows the capture protocol: one pulse of each clock in
``capture_order``, a gap apart, in a capture period of one gap per clock
(``flow/capture_clocks.tcl`` makes the clocks). An SDC that times all clocks
in phase reports every short path between two clocks as a hold race that
the protocol never makes.

Running the tool
----------------

.. code-block:: text

   bin/hahndorf-tpi STEP -settings FILE [-set KEY VALUE]...
   bin/hahndorf-tpi reorder -stage cts|route -settings FILE [-set KEY VALUE]...

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - step or option
     - effect
   * - ``check``
     - reads and checks all inputs of ``insert`` and writes the report
       ``D.check.report`` only
   * - ``insert``
     - selects, inserts and places the test points, stitches the chains,
       and writes the database, netlist, SCANDEF, change list and report
   * - ``reorder``
     - reorders the chains of the SCANDEF named by the ``scandef`` setting
       and mends shift hold; needs ``-stage``
   * - ``replay``
     - not built; stops with exit status 2
   * - ``-settings FILE``
     - the settings file, required
   * - ``-set KEY VALUE``
     - overrides one setting after the file is read; may be repeated
   * - ``-stage cts``, ``-stage route``
     - the stage of ``reorder``; refused with any other step

``bin/hahndorf-tpi`` starts ``openroad -exit -no_init -no_splash`` on
``tpi/tpi.tcl`` and passes its arguments through the environment. From an
OpenROAD session that has read nothing yet, ``source tpi/tpi.tcl`` and
``tpi::run STEP -settings FILE`` do the same, and an input error is then
raised as a Tcl error with the error code ``TPI INPUT``. Relative paths in
the settings are taken from the folder in which the tool is started.

The tool prints one line ``tpi step NAME: S s`` as each phase ends, and
progress lines of the selection. While it reads the ASAP7 Liberty files of
both corners, OpenSTA prints about a hundred STA-1111 and STA-1212 warnings
on timing groups that differ between the kit's corner files. The flow's own
logs carry the same warnings.

The tool uses ``threads`` threads for timing and routing and starts as many
``tclsh`` processes for rescoring beside OpenROAD itself, so ``threads``
should be set to the cores that the run may use. Scratch files (the
rescoring model, the route stage's DRC report) go to
``$TMPDIR/hahndorf-tpi``, or ``/tmp/hahndorf-tpi`` without ``TMPDIR``.

Example on the reduced block
----------------------------

The reduced vector unit (``vu_reduced``, four chains, 1,578 functional scan
flops) serves as the example. The commands run from the top of a checkout,
with ``FLOW_HOME`` set to the ORFS ``flow`` folder and ``NUM_CORES`` to the
cores that the run may use. The stock flow first takes the block to
placement:

.. code-block:: sh

   export FLOW_HOME=/opt/orfs/flow NUM_CORES=3
   flow/orfs.sh vu_reduced.mk start --until place
   start=build/flow/start/results/asap7/vu_reduced/base

This writes ``$start/3_place.odb`` in a few minutes. The netlist of the
database is written next, and a settings file is made from the project's
template ``tests/cases/tpi/vu_reduced.settings``. The template names the
ORFS platform folder ``@PLATFORM@``, which must be replaced by the real
path, because the settings file can hold only literal values.

.. code-block:: sh

   mkdir -p build/guide
   printf 'read_db %s\nwrite_verilog %s\n' $start/3_place.odb build/guide/start.v > build/guide/write.tcl
   openroad -exit -no_init -no_splash build/guide/write.tcl
   sed -e "s#@PLATFORM@#$FLOW_HOME/platforms/asap7#g" \
       -e "s#^set odb .*#set odb $start/3_place.odb#" \
       -e "s#^set verilog .*#set verilog build/guide/start.v#" \
       -e "s#^set out_dir .*#set out_dir build/guide/insert#" \
       tests/cases/tpi/vu_reduced.settings > build/guide/insert.settings
   bin/hahndorf-tpi insert -settings build/guide/insert.settings

``insert`` took about two and a half minutes on three cores and 1 GB of
memory, and writes its five files to ``build/guide/insert``. The stock clock
tree is then built on its database, from the stock run's floorplan, and
``reorder -stage cts`` runs on the result with the SCANDEF of ``insert``.
``flow/orfs.sh`` works in ``flow/``, so the paths given to ``--from`` and
``--place`` must be absolute.

.. code-block:: sh

   flow/orfs.sh vu_reduced.mk guide-cts --from $PWD/build/flow/start \
       --place $PWD/build/guide/insert/vu_reduced.odb --until cts
   cts=build/flow/guide-cts/results/asap7/vu_reduced/base
   printf 'read_db %s\nwrite_verilog %s\n' $cts/4_cts.odb build/guide/cts.v > build/guide/write.tcl
   openroad -exit -no_init -no_splash build/guide/write.tcl
   sed -e "s#^set odb .*#set odb $cts/4_cts.odb#" \
       -e "s#^set verilog .*#set verilog build/guide/cts.v#" \
       -e "s#^set out_dir .*#set out_dir build/guide/cts#" \
       build/guide/insert.settings > build/guide/cts.settings
   echo "set scandef build/guide/insert/vu_reduced.scandef" >> build/guide/cts.settings
   bin/hahndorf-tpi reorder -stage cts -settings build/guide/cts.settings

``reorder -stage cts`` took about two minutes. Its report shows the chains
unchanged in length and the shift hold mended to the default margin of
10 ps, for example:

.. code-block:: text

   == slack ==
   mode    corner  check   before  after
   shift   slow    hold    -6.6    43.5
   shift   fast    hold    -38.2   10.4

The flow continues from ``build/guide/cts/vu_reduced.cts.odb`` with
``flow/orfs.sh vu_reduced.mk guide-route --from $PWD/build/flow/guide-cts
--cts $PWD/build/guide/cts/vu_reduced.cts.odb --until route``, and ``reorder -stage
route`` follows on its ``5_route.odb`` in the same way, with the SCANDEF of
the cts stage. ``flow/tpi_flow.sh vu_reduced.mk start NAME`` runs the
same sequence to the finish in one command, or up to a step with
``--until insert``, ``cts`` or ``route``. It writes the tool's outputs in
``build/flow/tpi/NAME`` and takes its settings from
``tests/cases/tpi/DESIGN.settings``, so it serves only a block with such a
template.

Settings
--------

The settings file is a Tcl script of ``set KEY VALUE`` lines, evaluated in a
safe interpreter in which no other command exists. Variables, ``$env`` and
command substitution are therefore not available, and paths are
written out in full. Lines starting with ``#`` are comments. An unknown key, a
missing required key or a malformed value stops the run with exit status 2
before any input file is read. A list value is a Tcl list in braces.

.. list-table::
   :header-rows: 1
   :widths: 22 10 18 50

   * - key
     - unit or kind
     - default
     - effect
   * - ``design``
     - name
     - required
     - top module; must be the database's block name and a module of
       ``verilog``
   * - ``odb``
     - path
     - required
     - input database of the step
   * - ``verilog``
     - path
     - required
     - netlist of ``odb``, compared with it instance by instance
   * - ``lef``
     - paths
     - required
     - technology, cell and macro LEF files, read before ``odb``, and a
       file that holds a master missing from ``odb`` again after it
   * - ``liberty_slow``, ``liberty_fast``
     - paths
     - required
     - Liberty files of the slow and fast corner, all flavours and macros
   * - ``sdc_func``, ``sdc_shift``, ``sdc_capture``
     - path
     - required
     - SDC of each timing mode
   * - ``scandef``
     - path
     - none
     - SCANDEF of the step before; required by ``reorder``, checked
       against the database by ``check`` and ``insert`` when given
   * - ``changes``
     - path
     - none
     - change list for ``replay``; checked for existence only
   * - ``out_dir``
     - path
     - required
     - folder of all outputs, created when missing
   * - ``chains``
     - count
     - required
     - number of scan chains
   * - ``scan_in``, ``scan_out``
     - name
     - ``scan_in``, ``scan_out``
     - bus names of the chain ports, bit ``i`` for chain ``i``
   * - ``scan_enable``
     - name
     - ``scan_en``
     - scan enable port
   * - ``test_mode``
     - name
     - ``test_mode``
     - test mode port, 1 throughout logic BIST
   * - ``scan_clock``
     - name
     - required
     - clock whose falling edge launches ``scan_in`` and whose rising edge
       samples ``scan_out``; must be in ``capture_order``
   * - ``capture_order``
     - names
     - required
     - every clock of the block, in the order in which they pulse in a
       capture
   * - ``held``
     - dict
     - ``{}``
     - input ports and their values (0 or 1) during logic BIST; every
       other input except clocks, ``scan_in``, ``scan_en`` and
       ``test_mode`` is held at 0
   * - ``tpff_ratio``
     - count
     - 100
     - functional scan flops for each TP-FF of the budget
   * - ``patterns``
     - count
     - 32768
     - pattern count of the cost function
   * - ``setup_margin_ps``
     - ps
     - 20
     - setup margin of a site at placement; it also sets the flavour of
       site gates, the tap buffers and the setup guard of ``reorder``'s
       delay and isolating cells
   * - ``hold_margin_ps``
     - ps
     - 10
     - shift-hold margin to which ``reorder`` mends a scan input (SI pin,
       lockup-latch D pin or ``scan_out`` port)
   * - ``hold_margin_leaf_ps``
     - ps
     - ``hold_margin_ps``
     - the same, for a scan input whose chain predecessor hangs on the
       same clock net
   * - ``max_displacement_um``
     - um
     - 5.0
     - largest move of a replaced cell in legalisation; new cells may move
       four times as far, and lockup latches and scan-out buffers eight
       times
   * - ``load_ratio``
     - ratio
     - 0.5
     - largest load on an output of a cell that the tool adds or replaces,
       as a share of the pin's ``max_capacitance``, above 0 and at most 1
   * - ``exchange_rounds``
     - count
     - 4
     - most rounds of iterative improvement; 0 turns it off
   * - ``rescore_count``
     - count
     - 200
     - candidates pooled and rescored exactly in each round
   * - ``points_per_tpff``
     - count
     - 16
     - points of the initial solution for each TP-FF of the budget, before
       sharing packs them
   * - ``lockup_high``, ``lockup_low``
     - master
     - ``DHLx1_ASAP7_75t_R``, ``DLLx1_ASAP7_75t_R``
     - lockup latch masters, open while the clock is high and low
   * - ``threads``
     - count
     - 8
     - threads of the timer and router, and rescoring processes (none
       below 2)

A count is an integer of 1 or more, except ``exchange_rounds``, which may be
0. A margin is a number of 0 or more. ``setup_margin_ps``,
``hold_margin_ps`` and ``hold_margin_leaf_ps`` should be derived from the
block's own routed baseline, as the specification's Margins section
describes; the defaults serve a block that has not been measured. The vector
unit's settings (``tests/cases/tpi/vu.settings``) give 105, 35 and 5 ps.
The same settings file serves each step, with ``odb``, ``verilog``,
``out_dir`` and ``scandef`` changed for each.

Inputs and their checks
-----------------------

Every step reads and checks all its inputs before the first edit, in this
order: the settings, the LEF files, the database, the Liberty files of both
corners, the netlist against the database, the ports, the three SDC files,
the clocks of every register, and the SCANDEF where one is given. A failure
stops the run with exit status 2 and one message (see `Exit status and
messages`_). A few checks are made only when an edit needs them (a master
for an inserted cell, the single clock of a scan flop and the chain ports
at stitching). They stop the run in the same way, and no output is
written.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - input
     - checked for
   * - settings
     - known keys, each value of its kind, required keys present, all
       files readable, ``scan_clock`` in ``capture_order``, no ``held``
       entry for ``scan_en`` or ``test_mode``
   * - database
     - readable, holds the block ``design``, enough scan flops for
       ``chains``, all flops scan-replaced, no net with two drivers, no
       unconnected input of a combinational cell, no combinational loop,
       no scan flop whose SI or QN is on a dont_touch net, no chain port on
       a dont_touch net
   * - Liberty
     - each standard cell of the database in the files of both corners,
       each function, ``ff`` and ``latch`` group parsed, a scan
       equivalent for each flop master, clock gates with their pins, the
       lockup masters present as latches
   * - netlist
     - the same instances with the same masters as the database, and the
       same pins meeting on every net; simple assigns are followed, and
       other assigns, constants on pins and expressions are refused
   * - ports
     - ``scan_in[i]`` and ``scan_out[i]`` for each chain with the right
       direction, ``scan_en`` and ``test_mode`` as inputs, each ``held``
       port an input
   * - SDC
     - readable by OpenSTA, every clock source a port of the block, the
       clocks of ``scan_clock`` and ``capture_order`` defined in the shift
       and capture files, every flop, latch and clock gate clocked in every
       mode, every register's functional clock in ``capture_order``, and
       every scan flop under exactly one functional clock
   * - SCANDEF
     - a SCANCHAINS section, all elements and pins in the database, each
       element's scan input fed from the chain's start or another element
       of its chain (through buffers and inverters); ``reorder`` also
       traces each chain from ``scan_in[i]`` to ``scan_out[i]``

Fill, tap and other cells without signal pins need no Liberty and are not
compared with the netlist. A macro is not checked for a Liberty view, so a
macro missing from ``liberty_slow`` or ``liberty_fast`` goes unreported and
its paths are not timed.

Outputs
-------

Every output goes to ``out_dir`` under a hidden temporary name and is
renamed only when the whole step has passed, so a failed step leaves no new
or changed file there. The input files are never written. ``out_dir`` should
not be the folder of the input database, because ``reorder``'s
``D.STAGE.odb`` and ``insert``'s ``D.odb`` would replace a file of the same
name.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - step
     - files
   * - ``check``
     - ``D.check.report``
   * - ``insert``
     - ``D.odb``, ``D.v``, ``D.scandef``, ``D.changes``, ``D.report``
   * - ``reorder -stage S``
     - ``D.S.odb``, ``D.S.v``, ``D.S.scandef``, ``D.S.report``

Database and netlist
~~~~~~~~~~~~~~~~~~~~

The database is written with ``write_db`` and the netlist from it with
``write_verilog``, so the two always match. Every cell is placed and legal
(``check_placement`` passes after insertion and after stitching). Existing
cells keep their place, except a small inverter or buffer that a control
point replaces, which keeps its name and moves at most
``max_displacement_um``. The route stage's database is routed again around
the touched nets and has its filler cells back. New objects take these
names, numbered from the highest number already in the database:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - name
     - object
   * - ``tpi_ff_<n>``
     - TP-FF (``SDFHx1`` or ``SDFLx1``)
   * - ``tpi_ctl_<n>``
     - control gate, or a site gate inserted behind a driver
   * - ``tpi_cmp_<n>``
     - compactor gate of an observing TP-FF
   * - ``tpi_buf_<n>``
     - observation tap buffer (``insert``), isolating buffer or delay cell
       (``reorder``)
   * - ``tpi_lockup_<n>``
     - lockup latch
   * - ``tpi_scan_out_<n>``
     - scan-out buffer beside a chain's tail flop
   * - ``tpi_net_<n>``
     - new net

``insert`` removes the chains of the database it reads before it builds its
own. Every SI pin and ``scan_out`` port is disconnected, the ``tpi_lockup_``
latches are deleted, and so are the buffers, inverters and tie cells left
without a load.

SCANDEF
~~~~~~~

The SCANDEF is the DEF SCANCHAINS section with a DEF header, ``VERSION
5.8``, ``DIVIDERCHAR "/"`` and ``BUSBITCHARS "[]"``. Each physical chain
``i`` is cut at its changes of clock and edge into DEF chains named
``chain<i>_seg<j>``, ``j`` counted from 0 at ``scan_in[i]``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - statement
     - content
   * - ``PARTITION``
     - ``<clock>_<edge>`` (``core_clk_rise``, ``mem_clk_fall``), with
       ``MAXBITS`` the length of the longest chain in flops
   * - ``START``
     - ``PIN scan_in[i]`` for the first segment, else the last element of
       the segment before and its output (a lockup latch's ``Q``, or a
       flop's ``QN`` where the edge changes within one clock)
   * - ``FLOATING``
     - flops that may be reordered within the segment or exchanged with a
       segment of the same partition, as ``inst ( IN SI ) ( OUT QN )``
   * - ``ORDERED``
     - a head latch with the chain's first flop, or the segment's last
       flop with the lockup latch after it (``( IN D ) ( OUT Q )``); a
       single flop between two latches forms one group of three
   * - ``STOP``
     - the first element of the next segment and its scan input, or
       ``PIN scan_out[i]`` for the last segment
   * - ``SCANCHAINS N``
     - the number of DEF chains, which the reader compares with the
       statements

Falling-edge segments come first in each chain and rising-edge segments
last, so no chain goes from a rising-edge to a falling-edge element. ASAP7
scan flops have only QN, so every stage inverts. A lockup latch is placed at
every change of clock, a DHLx1 where both ends capture on the falling edge
and a DLLx1 otherwise, and at a chain end whose flop is not on
``scan_clock``. Chain lengths in flops differ by at most one. Scan-out
buffers and delay cells are not listed, and the reader looks through
buffers and delay cells between elements. Instance names are written as the
database holds them, with the brackets of a name escaped
(``u_vu.u_core.predicate_half\[0\]$_SDFF_NN1_``). Comments (``#``) are allowed, and
a statement other than those above is refused.

Change list
~~~~~~~~~~~

The change list (``D.changes``) is the input of ``replay``, which is not
built yet. Its first line is ``# hahndorf-tpi changes 1``, and each further
line is one change, written as a Tcl dict.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - ``op``
     - keys
   * - ``tpff``
     - ``tpff`` (name), ``cells`` (the TP-FF, its control and compactor
       gates as ``{name master}`` pairs), ``clock``, ``edge``
   * - ``control0``, ``control1``, ``observe``
     - ``site`` (anchor), ``tpff``, ``cells`` (site gate or tap buffer)
   * - ``lockup``
     - ``cells`` (the latch), ``clock``, ``edge``
   * - ``scan_out``
     - ``cells`` (the scan-out buffer), ``chain``

An anchor identifies the site net by names that survive synthesis, so that
a later netlist can be searched for it. It is a dict of ``support`` (sorted
registers, macro pins and input ports of the site's combinational fan-in),
``fanout`` (sorted registers and ports that the site reaches, scan pins and
lockup latches left out), ``states`` (64 random support assignments as hex
numbers, then one that sets the net to 0 and one that sets it to 1 where
they are found) and ``values`` (the net's value under each state, as a
string of 0 and 1). The anchors are computed on the input database before
any edit. Their rules, and anchors for TP-FF and lockup lines, are still
changing; the specification's Change list section holds the current form.

Report
~~~~~~

The report is a text file of sections. Each opens with a line ``== NAME
==``, then a header row and tab-separated rows, and ends with an empty line.
Every section is present in every report, empty where there is nothing to
list.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - section
     - columns
     - rows
   * - ``settings``
     - ``key``, ``value``
     - each setting after defaults and overrides
   * - ``inputs``
     - ``input``, ``path``, ``bytes``, ``md5``
     - each input file, the settings file first
   * - ``budget``
     - ``item``, ``count``
     - ``functional_flops``, ``tpff_budget``, ``tpff_used``,
       ``control0_points``, ``control1_points``, ``observe_points``
   * - ``points``
     - ``site``, ``kind``, ``tpff``, ``cell``, ``gain``
     - each inserted point: its net, ``c0``, ``c1`` or ``obs``, its
       TP-FF, its cells as ``name:master`` (``-`` for a tap without a
       buffer) and the estimated gain in faults
   * - ``refused``
     - ``site``, ``kind``, ``reason``, ``detail``
     - each refused candidate with its reason code; in ``reorder``, each
       scan input still short of its margin (kind ``shift_hold``, reason
       ``SLACK``)
   * - ``untestable``
     - ``class``, ``faults``
     - the tool's estimate of faults in each class: ``clock``, ``held``,
       ``macro``, ``tied``, ``unobserved``, ``macro_input``, ``blocked``,
       ``resistant``
   * - ``chains``
     - ``chain``, ``length``, ``partitions``, ``latches``
     - each chain: flops, partitions in chain order joined by commas,
       lockup latches
   * - ``slack``
     - ``mode``, ``corner``, ``check``, ``before``, ``after``
     - worst slack in ps of functional setup and hold, shift hold and
       capture hold at each corner, on the input and on the result
   * - ``estimate``
     - ``item``, ``faults``
     - the tool's estimate of undetected faults before and after
   * - ``edits``
     - ``edit``, ``object``, ``detail``
     - the rows below
   * - ``runtime``
     - ``step``, ``seconds``, ``cpu_seconds``
     - each phase and a ``total`` row of the outer phases; a phase inside
       another is named after it (``select/initial``)

The report of ``reorder`` has no selection, so its ``budget`` rows are 0,
its ``points`` and ``untestable`` sections are empty and its ``estimate``
gives ``-``. The report of ``check`` gives the budget that ``insert`` would
have, with ``tpff_used`` 0.

The estimate and the untestable classes are the tool's own, from its COP
model. Coverage is judged only by the fault simulator (``fsim/``), and the
two are known to differ. The classes and their rules are still changing;
the specification's Fault classes and Estimate sections define them. The
functional setup rows leave out latch D pins, where a lockup latch borrows
time and reports zero slack.

.. list-table:: Reason codes of the refused section
   :header-rows: 1
   :widths: 16 84

   * - code
     - candidate refused because
   * - ``CLOCK``
     - its net is on the clock network
   * - ``SCAN``
     - its net is a scan path
   * - ``TESTCTL``
     - its net carries ``test_mode`` or ``scan_en``, or is on a gate that
       blocks macro read data in test mode
   * - ``SYNC``
     - its net is a synchroniser stage or crosses between asynchronous
       clocks, or for a control point feeds the logic between two stages
   * - ``DONTTOUCH``
     - its net or driver is dont_touch
   * - ``PORT``
     - its net joins a port to the port's buffer
   * - ``MACRO``
     - its net joins macro pins only
   * - ``UNKNOWN``
     - an unknown from macro read data could reach the TP-FF or a register
   * - ``NOGAIN``
     - its exact gain is below 1e-6 faults
   * - ``SLACK``
     - too little slack before or after insertion, in some mode or corner
   * - ``BUDGET``
     - no TP-FF is left under the sharing rules
   * - ``LEGAL``
     - a cell of its group found no legal site within its bound
   * - ``LOAD``
     - a cell of its group is over ``load_ratio`` at the largest drive of
       its row

The rules behind each code are given in the specification's Refusals
section and are still changing. The detail column gives the figures that
failed (``setup 12.3 ps at the slow corner, needs 45.0 ps``).

.. list-table:: Rows of the edits section
   :header-rows: 1
   :widths: 14 10 76

   * - edit
     - step
     - object and detail
   * - ``unbuffered``
     - insert
     - a ``scan_out`` port whose tail flop found no site for a scan-out
       buffer and drives the port itself
   * - ``overload``
     - both
     - a scan-out buffer, isolating buffer or delay cell over
       ``load_ratio``, with its load and limit in fF
   * - ``order``
     - cts
     - a chain, and the run reordered by clock arrival: flops, first
       position, clock-tree leaves
   * - ``isolate``
     - reorder
     - a scan input fed over a far link, and the buffer put beside the
       element that feeds it
   * - ``swap``
     - reorder
     - two neighbouring flops exchanged to mend shift hold
   * - ``delay``
     - reorder
     - a scan input, and the delay cell put on its SI branch
   * - ``upsize``
     - reorder
     - a delay cell and its larger master
   * - ``removed``
     - reorder
     - a cell of ``reorder`` left without a load by a later change
   * - ``unmended``
     - reorder
     - a scan input that got no delay cell, with the reason (no legal
       site, no setup room)
   * - ``taken_back``
     - reorder
     - a delay cell removed again because its SI pin fell below
       ``setup_margin_ps``
   * - ``reroute``
     - route
     - a pin of an untouched net that the router could not reach with the
       old wire in place, and the net that was routed again
   * - ``eco_route``
     - route
     - the number of touched nets and the routing violations left by the
       detailed router, old ones included

Exit status and messages
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - status
     - meaning
   * - 0
     - the step passed and its outputs are in ``out_dir``
   * - 2
     - bad or unsupported input, or a usage error; one line
       ``hahndorf-tpi: error: MESSAGE`` on standard error, and no output
       written
   * - 1
     - internal error; ``hahndorf-tpi: internal error: MESSAGE`` and a Tcl
       stack trace on standard error, and no output written

Called with no argument the tool prints its usage line and exits with
status 2. The messages of status 2 follow, by the input they name. Upper-case
words stand for the names that the message gives. A message about a line of
the settings file ends with ``(file 'F' line N)``.

.. list-table:: Command line and settings
   :header-rows: 1
   :widths: 50 50

   * - message
     - cause
   * - ``command line: unknown step 'S' (check, insert, reorder or replay)``
     - the first argument is no step
   * - ``command line: -settings FILE is required``
     - no ``-settings``
   * - ``command line: -settings needs a file``, ``-set needs a key and a
       value``, ``-stage needs cts or route``, ``settings: -set needs a key
       and a value``
     - an option at the end of the line without its values
   * - ``command line: -stage applies to reorder only``
     - ``-stage`` with another step
   * - ``command line: reorder needs -stage cts or -stage route``
     - ``reorder`` without a valid stage
   * - ``command line: unknown argument A``
     - any other argument
   * - ``replay: the replay step is not built in this release``
     - ``replay``
   * - ``settings: file 'F' is missing or unreadable``
     - the settings file cannot be read
   * - ``settings: file 'F' line N: only 'set KEY VALUE' is allowed (...)``
     - a command other than ``set``, or a substitution
   * - ``settings: file 'F' line N: unterminated command``
     - an open brace or quote at the end of the file
   * - ``settings: 'set' takes exactly a key and a value, got '...'``
     - ``set`` with one word or more than two
   * - ``settings: unknown key 'K'``, ``settings: unknown key 'K' in -set``
     - a key that is not in `Settings`_
   * - ``settings: required key 'K' is missing``
     - a required key not given
   * - ``settings: key 'K' must be a name, got 'V'``, ``... must be a
       non-empty list of names``, ``... holds 'V', which is not a name``
     - a name or list of names that is empty or holds other characters
   * - ``settings: key 'K' names a clock twice``
     - a repeated clock in ``capture_order``
   * - ``settings: key 'K' must be one path, got 'V'``, ``... must be a
       non-empty list of paths``
     - an empty path, or a list where one path is expected
   * - ``settings: key 'K' must be a positive integer, got 'V'``,
       ``... an integer of 0 or more``, ``... a number of 0 or more``,
       ``... a positive number``, ``... a number above 0 and at most 1``
     - a count, margin, distance or ratio out of its range
   * - ``settings: key 'held' must be a dict of ports and values``,
       ``... names 'P', which is not a port name``, ``... gives port 'P' the
       value 'V', not 0 or 1``
     - a malformed ``held``
   * - ``settings: key 'held' names 'P', which the logic-BIST sequence
       drives itself``
     - ``held`` gives ``scan_en`` or ``test_mode``
   * - ``settings: scan_clock 'C' is not in capture_order``
     - as it says
   * - ``settings: key 'K' names 'F', which is missing or unreadable``
     - a file of ``odb``, ``verilog``, ``lef``, Liberty, SDC, ``scandef``
       or ``changes`` cannot be read
   * - ``settings: key 'K' names 'M', which is no latch in the Liberty
       files``
     - a lockup master that is missing or not a latch
   * - ``settings: N scan flops cannot fill C chains``, ``settings: chains
       C exceeds the N scan flops``
     - more chains than scan flops
   * - ``settings: clock 'C' of 'R' is not in capture_order``
     - a register on a clock that ``capture_order`` leaves out
   * - ``settings: held input 'P' is not an input port of the block``
     - a ``held`` entry for no input port
   * - ``settings: reorder needs the scandef key``
     - ``reorder`` without ``scandef``

.. list-table:: Database, LEF and netlist
   :header-rows: 1
   :widths: 50 50

   * - message
     - cause
   * - ``lef: file 'F' cannot be read: ...``
     - OpenROAD refused a LEF file
   * - ``lef: master M needed for an inserted cell is not in the LEF
       files``
     - a master that the tool adds (gate, TP-FF, latch, buffer) has no LEF
   * - ``lef: file 'F' cannot be read into the database: ...``
     - OpenROAD refused a LEF file read again after the database
   * - ``lef: the Liberty files give flavour V, but its master 'M' is in
       neither the database nor the lef files``
     - a Liberty file of a flavour is given without its LEF
   * - ``odb: file 'F' cannot be read: ...``, ``odb: file 'F' holds no
       block``, ``odb: no block in 'F'``
     - the database is unreadable or empty
   * - ``odb: file 'F' holds block 'B', not design 'D'``
     - ``design`` differs from the block name
   * - ``odb: scan port 'P[i]' for chain i of C is missing``,
       ``ports: P[i] is missing from the database``
     - a chain port is missing, or is a scalar port
   * - ``odb: scan port 'P' is not an input``, ``... not an output``
     - a chain port of the wrong direction
   * - ``odb: input port 'P' named by setting 'K' is missing``,
       ``odb: port 'P' named by setting 'K' is missing``, ``ports: P is
       missing from the database``
     - ``scan_en`` or ``test_mode`` is not a connected input port
   * - ``odb: flop 'R' is not scan-replaced (master 'M', scan equivalent
       'S')``
     - a plain flop in the database
   * - ``odb: net 'N' has two drivers ('I' pin 'P')``
     - as it says
   * - ``odb: input pin 'P' of instance 'I' is not connected``
     - a floating input of a combinational cell
   * - ``odb: combinational loop through instance 'I'``
     - as it says
   * - ``odb: port P[i] is on dont_touch net N``, ``odb: scan flop I has
       PIN on dont_touch net N, so its chain cannot be rebuilt``
     - a chain that cannot be rebuilt without editing a dont_touch net
   * - ``odb: the routed database holds no route guides, so the route stage
       cannot tell its layers``
     - ``reorder -stage route`` on a database without global-route guides
   * - ``verilog: file 'F' has no module 'D'``, ``verilog: module 'D' in
       'F' has no endmodule``
     - the netlist lacks the top module
   * - ``verilog: cannot read statement '...' in 'F'``, ``verilog:
       unsupported assign '...' in 'F'``, ``verilog: instance 'I' pin 'P'
       has an unsupported connection '...'``
     - the netlist is not flat structural Verilog as ``write_verilog``
       gives it
   * - ``verilog: instance 'I' of the database is missing from 'F'``,
       ``verilog: instance 'I' of 'F' is missing from the database``
     - the instance sets differ
   * - ``verilog: instance 'I' is 'M' in 'F' but 'M2' in the database``
     - a master differs
   * - ``verilog: instance 'I' pin 'P' is connected in only one of 'F' and
       the database``, ``... is tied to a constant in 'F'``, ``... is on
       net 'N' with 'I2/P2' in 'F', but not in the database``, ``... is on
       one database net with pins of two nets of 'F'``
     - a connection differs

.. list-table:: Liberty, SDC and SCANDEF
   :header-rows: 1
   :widths: 50 50

   * - message
     - cause
   * - ``liberty: file 'F' is missing or unreadable``, ``... cannot be read
       (...)``, ``... has no library group``, ``liberty: file 'F' (K)
       cannot be read: ...``
     - a Liberty file that the tool's reader or OpenSTA refuses
   * - ``liberty: master 'M' is in no K file``, ``liberty: master 'M' is in
       no Liberty file``, ``liberty: master 'M' of instance 'I' is in no
       Liberty file``
     - a cell of the database without Liberty at one corner
   * - ``liberty: flop master 'M' (instance 'I') has no scan equivalent``
     - a flop with no ``SDF`` twin of the same drive and flavour
   * - ``liberty: no master for B in the Liberty files``
     - a gate that the tool adds exists in no loaded flavour
   * - ``liberty: master 'M' pin 'P' has no function``, ``liberty: cannot
       parse function of master 'M' pin 'P'...``, ``liberty: master 'M' pin
       'P' has no inputs and function '...'``
     - a combinational function that cannot be parsed
   * - ``liberty: master 'M' ff group has no K``, ``liberty: cannot parse
       clocked_on of master 'M' ...``, ``liberty: cannot parse next_state
       of master 'M': ...``
     - a flop group that cannot be parsed
   * - ``liberty: flop master 'M' has a next_state that is not a plain D
       input (set, reset or enable pins are not supported)``
     - an enable, set or reset flop
   * - ``liberty: master 'M' latch group has no K``, ``liberty: cannot
       parse latch enable of master 'M'``, ``liberty: cannot parse latch
       data_in of master 'M'``
     - a latch group that cannot be parsed
   * - ``liberty: clock gate 'M' has no clock_gate_K_pin``, ``liberty:
       master 'M' has a statetable that is not a clock gate, which is not
       supported``
     - an unsupported sequential cell
   * - ``sdc: MODE mode file 'F' cannot be read: ...``
     - OpenSTA refused the SDC
   * - ``sdc: clock 'C' of the functional mode has source 'S', which is not
       a port of the block``
     - a generated clock or a clock on an internal pin
   * - ``sdc: clock 'C' named in the settings is missing from the MODE mode
       file 'F'``
     - ``scan_clock`` or a ``capture_order`` clock not defined in the shift
       or capture SDC
   * - ``sdc: register 'R' is unclocked in the functional mode (no clock of
       the SDC reaches its clock pin)``, ``sdc: register 'R' is unclocked
       in the MODE mode``
     - no clock reaches the register, or its clock passes a gate other
       than a buffer, inverter or clock gate
   * - ``sdc_func: clock pin I/CLK is reached by N clocks, expected one``
     - a scan flop under two functional clocks
   * - ``sdc_func: clock C is not defined``, ``sdc_func: clock C has no
       source net in the database``
     - the clock of a TP-FF cannot be found on a net
   * - ``scandef: file 'F' has no SCANCHAINS section``, ``scandef F: no
       SCANCHAINS section``, ``scandef: cannot read F``
     - the SCANDEF is missing or not one
   * - ``scandef: chain 'N' element 'I' is missing from the database``,
       ``... has no pin 'P'``, ``... is driven from 'S', which is not in the
       chain``
     - the SCANDEF does not describe this database's chains
   * - ``scandef F: unexpected text ...``, ``... chain name N is not
       chain<i>_seg<j>``, ``... unsupported statement + S``, ``... element
       I outside FLOATING or ORDERED``, ``... malformed pin of I``,
       ``... SCANCHAINS declares N chains but lists M``, ``... partition 'P'
       is not <clock>_<edge>``
     - the SCANDEF is not in the form of `SCANDEF`_
   * - ``scandef F: chain i: port P is missing from the database``,
       ``... element I is missing from the database``, ``... element I has
       no pin P``, ``... element I PIN is not connected to the previous
       element``, ``... scan_out[i] is not connected to the last element``
     - the traced chain differs from the SCANDEF

Status 1 marks a fault of the tool or of its surroundings. The messages a
user can act on are these:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - message
     - cause
   * - ``timing: wire RC file '.../setRC.tcl' is missing``
     - ``FLOW_HOME`` does not point at an ORFS ``flow`` folder
   * - ``placement after insertion is not legal: ...``
     - ``check_placement`` failed after the edits, for example on an input
       database whose placement was not legal
   * - ``no legal site for lockup latch N near I``
     - no free site within eight times ``max_displacement_um`` of the flop
   * - ``timing: the timer checks no max_capacitance on pin P of M at the
       C corner``
     - a Liberty file without ``max_capacitance`` on an output that the
       load rule checks
   * - ``reorder: detailed routing of the edit stopped: ...``, ``reorder:
       pin P of net N has no access point with its old wire removed``,
       ``reorder: pin P of an edited net has no access point``, ``reorder:
       the router names pin 'P', which is on no net of the database``
     - the route stage's ECO route stopped (see the specification's Reorder
       section for the retries)
   * - ``cop worker stopped``, ``cop worker: ...``
     - a rescoring ``tclsh`` process stopped or reported an error

Limits
------

The README's Known issues list gives the limits with their figures and
causes. Those a user meets first:

* ``replay`` is not built, and the change list has no anchors for TP-FF and
  lockup-latch lines.
* The bars are not all met on the full vector unit: shift hold after
  routing, functional setup against the baseline and the tool's run time
  among them. ``reorder -stage route`` has not run at full size, and on the
  reduced block its ECO route left routing violations where the stock
  route had none.
* TP-FFs and lockup latches are always RVT and keep their drive, and the
  legaliser ignores cell padding.
* ``scan_en`` and ``test_mode`` are joined to the nearest net of their
  existing distribution; the tool builds no buffer tree for them, and the
  stock flow leaves them unbuffered (being changed).
* The capture SDC times all clocks together, so capture hold between clocks
  is not meaningful until it follows the capture protocol.
* The tool's estimate and fault classes differ from the fault simulator's,
  which alone judges coverage.
* A clock path through a multiplexer or any gate other than a buffer,
  inverter or clock gate is not traced, and its registers are reported
  unclocked.
* A site with negative hold before the clock tree is refused, although a
  point only adds delay.
