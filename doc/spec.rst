hahndorf-tpi specification
==========================

hahndorf-tpi inserts logic-BIST control and observation points into a placed
ASAP7 block and stitches every scan flop into a fixed number of balanced scan
chains with lockup latches. It runs inside OpenROAD on the placed database,
before the clock tree is built, and again after the clock tree and after
routing to reorder the chains. Points are placed where slack allows, at both
corners and in every timing mode, and the number of test flops (TP-FFs) is at
most one for every 100 functional scan flops.

The tool is judged by programs of the project that never read its estimates:
a stuck-at fault simulator that models the block's logic BIST, a chain bench
and a structural check on the final netlist, and signoff.

.. contents::
   :local:
   :depth: 1

Command line
------------

.. code-block:: text

   hahndorf-tpi STEP -settings FILE [-set KEY VALUE]...

``bin/hahndorf-tpi`` starts ``openroad -exit -no_init`` on the package in
``tpi/``. The same steps can be run from an open OpenROAD session with
``source tpi/tpi.tcl`` followed by ``tpi::run STEP -settings FILE``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - step
     - action
   * - ``check``
     - Reads and checks every input of ``insert`` and writes only the report.
   * - ``insert``
     - Selects, inserts and places test points, stitches the chains, and
       writes the database, netlist, SCANDEF, change list, class list and
       report.
   * - ``reorder -stage cts``
     - Reads the SCANDEF of ``insert`` and the database after the clock tree,
       reorders within partitions and mends shift hold on scan paths.
   * - ``reorder -stage route``
     - The same on the routed database with extracted parasitics, followed by
       an incremental route of the touched nets.
   * - ``replay``
     - Applies a change list to a new placed database where each change still
       fits, then runs ``insert`` for the rest of the budget.

``-set KEY VALUE`` overrides one setting after the settings file is read.

Exit status is 0 on success, 2 on bad or unsupported input, and 1 on an
internal error. On status 2 the tool prints exactly one line that starts with
``hahndorf-tpi: error:`` and names the input and the object, and no output
file is created or changed. Every output is written under a temporary name
in the output folder and renamed only after all steps have passed.

Settings
--------

The settings file is a Tcl script evaluated in a safe interpreter in which
only ``set KEY VALUE`` is allowed. An unknown key or any other command is an
input error. Paths are relative to the folder from which the tool is started.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - key
     - default
     - meaning
   * - ``design``
     - required
     - top module name
   * - ``odb``
     - required
     - placed input database
   * - ``verilog``
     - required
     - netlist that must match ``odb`` cell for cell
   * - ``lef``
     - required
     - technology and cell LEF files, macros included. A file that holds a
       master missing from ``odb`` is read into the database after it.
   * - ``liberty_slow``, ``liberty_fast``
     - required
     - Liberty files of every flavour used, macros included, per corner
   * - ``sdc_func``, ``sdc_shift``, ``sdc_capture``
     - required
     - the three timing modes of `Timing modes`_
   * - ``scandef``
     - none
     - SCANDEF read by ``reorder`` and checked by ``insert`` when given
   * - ``changes``
     - none
     - change list read by ``replay``
   * - ``out_dir``
     - required
     - folder for every output
   * - ``chains``
     - required
     - number of scan chains
   * - ``scan_in``, ``scan_out``
     - ``scan_in``, ``scan_out``
     - bus names of the chain ports, bit ``i`` for chain ``i``
   * - ``scan_enable``, ``test_mode``
     - ``scan_en``, ``test_mode``
     - port names
   * - ``scan_clock``
     - required
     - clock whose rising edge drives ``scan_in`` and samples ``scan_out``
   * - ``capture_order``
     - required
     - clocks in the order in which they pulse in a capture
   * - ``held``
     - ``{}``
     - dict of input ports and their values during logic BIST; every other
       input except clocks and ``scan_in`` is held at 0
   * - ``tpff_ratio``
     - 100
     - functional scan flops per TP-FF
   * - ``patterns``
     - 32768
     - pattern count of the cost function
   * - ``setup_margin_ps``
     - see `Margins`_
     - placement-to-route setup margin of a control point
   * - ``hold_margin_ps``
     - see `Margins`_
     - shift-hold margin on scan paths
   * - ``hold_margin_leaf_ps``
     - ``hold_margin_ps``
     - shift-hold margin of a scan path whose launching and capturing
       elements are clocked from one net (see `Margins`_)
   * - ``max_displacement_um``
     - 5.0
     - largest move of a replaced cell in legalisation
   * - ``load_ratio``
     - 0.5
     - largest estimated load on an output of a cell that the tool adds or
       replaces, as a fraction of the pin's ``max_capacitance``, above 0
       and at most 1 (see `Margins`_)
   * - ``exchange_rounds``
     - 4
     - cap on iterative-improvement rounds
   * - ``rescore_count``
     - 200
     - candidates rescored exactly in each round
   * - ``points_per_tpff``
     - 16
     - points of the initial solution for each TP-FF of the budget, before
       sharing packs them (16 is what one TP-FF serves, see `Sharing and
       the budget`_)
   * - ``lockup_high``, ``lockup_low``
     - ``DHLx1_ASAP7_75t_R``, ``DLLx1_ASAP7_75t_R``
     - lockup latch masters
   * - ``threads``
     - 8
     - threads for timing and routing, and the number of rescoring
       processes in selection (none below 2)

Inputs and their checks
-----------------------

Every input is read and checked before the first edit. Each failure below
stops the run with exit status 2.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - failure
     - message names
   * - a settings key unknown, missing or malformed
     - the key
   * - a file missing or unreadable
     - the path
   * - a flop master with no scan equivalent in the Liberty files
     - the master and one instance
   * - a cell function that cannot be parsed
     - the master and pin
   * - a standard cell of the Liberty files (RVT, LVT or SLVT) whose master
       is in neither the database nor the ``lef`` files
     - the flavour and the master
   * - a clock pin reached by no clock of a mode's SDC, or a register
       unclocked in any mode
     - the mode and the register
   * - a clock in ``capture_order`` or ``scan_clock`` missing from the SDC
     - the clock
   * - more chains than scan flops, or a missing ``scan_in``/``scan_out`` bit
     - the counts or the port
   * - a netlist that differs from the database (cell, master or connection)
     - the first differing instance
   * - a SCANDEF that names an instance or pin missing from the database, or
       whose chains do not match the traced connections
     - the chain and element

Timing modes
------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - mode
     - case values
     - what is timed
   * - functional
     - ``scan_en`` 0, ``test_mode`` 0
     - every functional path at its own clock period
   * - shift
     - ``scan_en`` 1, ``test_mode`` 1
     - every clock at one shift period, timed together; scan paths (SI pins,
       lockup latches, ``scan_in`` and ``scan_out``) only, since D pins of scan
       flops are not captured in shift
   * - capture
     - ``scan_en`` 0, ``test_mode`` 1
     - one pulse of each clock of ``capture_order``, a gap apart, in a capture
       period of one gap per clock; hold on every path that ends at a flop,
       TP-FF paths included

The capture SDC describes the capture of `Logic BIST`_. The last shift edge
pulses every clock in phase, and the capture then pulses the clocks one at a
time in ``capture_order``, each a gap after the one before, each high for half
a gap. The gap is that of the BIST controller (Logic-BIST RTL), two
controller cycles, where a controller cycle is a third of the shift period.
A path between two clocks is therefore timed for setup against the gap and
never as a hold race, without an exception, and a path within one clock
keeps its setup and hold checks. The SDCs of the vector unit assume a
controller period of 2,000 ps (a shift period of 6,000 ps), so the gap is
4,000 ps and the capture period three gaps (12,000 ps). A half-cycle path of
``cfg_clk`` then has 2,000 ps in capture, less than half of its shortest
functional period.

The three modes hold ``scan_en`` by case analysis, so none of them times its
change before and after a capture. For the vector unit the flow's
``settle_timing.sh`` times it in a mode of its own, with ``scan_en`` free and
the clocks in phase at three shift periods, each high for one cycle of the
logic-BIST controller (a third of the shift period). At both corners with
the 5% derate, every SE pin of a scan flop and clock gate must see the fall
of ``scan_en`` one controller cycle before a rising clock edge and its rise
no earlier than one controller cycle after a falling edge.

The tool puts the shift case value on the SE pins of scan flops, not on the
``scan_en`` port. An ICGx1 whose SE is held at 1 passes no edge in OpenSTA,
and its registers would otherwise go untimed in the tool while signoff times
them. The run stops if any register is unclocked in any mode.

Slack of a site is the worst of functional setup at the slow corner,
functional hold at both corners, capture hold at both corners and shift hold
at both corners, each with placement parasitics and a 5% derate.

Hold of the tool's own paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tool's own paths are every path launched at a TP-FF, through its control
gate and a site gate to a flop D pin, a clock-gate enable, a macro pin or a
port, and every path that ends at a TP-FF's D pin, from the observation taps
through the compactor or from the TP-FF's own QN. TP-FFs are the instances
named ``tpi_ff_<n>``. The hold of these paths is timed in the capture and the
shift modes at both corners with the 5% derate. Paths that end at a scan
endpoint (an SI pin, a lockup latch's D pin or a chain port) are left out,
because the shift-hold mend of `Reorder`_ owns them. An own path whose hold
slack is below the margin of the step gets a delay cell on its mend pin.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - step
     - margin
     - timing
   * - ``insert``
     - 0 ps
     - placement parasitics, clocks as the SDCs give them with
       ``::clock_tree_built`` at 0
   * - ``reorder -stage cts``
     - ``hold_margin_ps``
     - placement parasitics, propagated clocks
   * - ``reorder -stage route``
     - ``hold_margin_ps``
     - global-routing parasitics, propagated clocks

The mend pin of a path into a TP-FF is that TP-FF's D pin. On any other own
path it is the first input pin after the control gate's output, looking past
delay cells that the mend placed there earlier, so it is the site gate's
control input. A delay cell on a control input never shows in functional
mode, because ``test_mode`` at 0 holds the control net constant. Where a
path has no such pin, it is listed as below and left alone.

A new delay cell is chosen by the deficit, the margin less the slack, in the
worst mode and corner: HB1xp67 up to 10 ps, HB2xp67 up to 20 ps, HB3xp67 up
to 30 ps and HB4xp67 above. Each round times every own path again, changes
each short mend pin once and estimates the parasitics again, for at most six
rounds. A mend pin with no delay cell gets one. Otherwise the delay cell
that drives the pin grows one size, and where it is already HB4xp67 or the
larger cell finds no legal site, a further delay cell chosen by the deficit
is inserted between it and the pin, as in the shift-hold mend. A path short
by more than one HB4xp67 therefore gets a series of delay cells.

Before a change, the mend pin's worst setup slack over the three modes at
the slow corner must be at least ``setup_margin_ps`` plus 20 ps in
``reorder``, and in ``insert`` plus 20 ps times the place of the resulting
cell in the row (1 for HB1xp67 to 4 for HB4xp67). A site gate's control
input ends no path, so its setup slack is that of the paths through it. A
mode in which no path passes the pin (functional mode, for a control input)
gives no figure. After each round, a change that leaves that setup slack
below ``setup_margin_ps`` is taken back, and its pin is not tried again in
that call.

In ``insert`` the mend runs once the groups of a round are built and their
parasitics estimated, before the slack check of `Slack after insertion`_.
Its cells are placed beside the mend pin within four times
``max_displacement_um`` and belong to the group of their TP-FF, so they are
removed with it. A point whose own path is still short then fails that check
where its hold is negative and worse than before the insertion. In
``reorder`` the mend runs after the shift-hold mend, and its cells are placed
and grown as the delay cells of `Reorder`_.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - row in ``edits``
     - meaning
   * - ``capture_delay PIN``
     - a delay cell on the mend pin ``PIN``, with the cell's name and master
   * - ``upsize CELL``
     - (``reorder``) a delay cell grown to the master given
   * - ``unmended PIN``
     - an own path left below the margin: ``insert`` gives the scene, the
       slack, the endpoint and the reason for every own path still short
       after stitching; ``reorder`` gives the setup slack that left no room,
       or the missing legal site
   * - ``taken_back PIN``
     - (``reorder``) a change taken back by the setup rule

Own paths still below ``hold_margin_ps`` after the last round of
``reorder`` are listed in its report as refused with kind ``own_hold`` and
reason ``SLACK``, naming the mend pin (or the endpoint where there is none),
the scene, the slack and the endpoint. The delay cells of ``insert`` are not
in the change list.

Logic BIST
----------

The block's pattern generator and compactor sit outside the block. The same
model is implemented in RTL (``tests/cases/lbist``) and in the fault simulator,
and both must give the same signature.

Pattern generator
   A 32-bit Galois LFSR ``P`` with characteristic polynomial
   x\ :sup:`32` + x\ :sup:`22` + x\ :sup:`2` + x + 1 and seed ``32'h0000_0001``.
   One step is ``P = (P >> 1) ^ (P[0] ? 32'h8020_0003 : 0)``; the period is
   2\ :sup:`32` - 1.

Phase shifter
   Chain ``i`` receives ``P[i % 32] ^ P[(i + 7) % 32] ^ P[(i + 19) % 32]``.

Compactor
   A 32-bit MISR ``M`` with the same polynomial and reset value 0. One step is
   ``M = ((M >> 1) ^ (M[0] ? 32'h8020_0003 : 0)) ^ O``, where bit ``j`` of
   ``O`` is the XOR of ``scan_out[i]`` over every chain ``i`` with
   ``i % 32 == j``.

Held inputs
   ``test_mode`` is 1 throughout. Inputs in the ``held`` setting keep their
   values, and every other non-clock input except ``scan_in`` is 0. Both
   kinds count as held inputs for the fault classes. Outputs
   other than ``scan_out`` are not observed.

SRAM macros
   Read data of a macro is unknown. The block gates it to 0 while
   ``test_mode`` is 1, so in the good machine no unknown reaches a flop. A
   flop that can capture an unknown is an error of the fault simulator, and a
   test point that would let one through is refused by the tool.

Sequence
   Let ``L`` be the length of the longest chain. Pattern ``p`` for ``p`` from
   0 to 32,767 is ``L`` shift cycles followed by one capture.

   In a shift cycle ``scan_en`` is 1 and every clock pulses once, all in
   phase. The MISR absorbs the current ``scan_out`` values, every chain
   shifts by one stage with its ``scan_in`` bit taken from the phase shifter,
   and then ``P`` and ``M`` step. The MISR is held during the shift cycles of
   pattern 0, since the chains then hold unknown values. A shift pulse is a
   rising edge followed by a falling edge, as in a capture, so a
   falling-edge flop that takes its D input in shift (through a fault on its
   SE pin) sees the values that the rising-edge flops have just taken.
   During a capture ``scan_in`` carries the phase-shifter value of the
   current generator state.

   In a capture ``scan_en`` is 0 and the clocks pulse once each, in the order
   of ``capture_order``. A pulse is a rising edge followed by a falling edge,
   so the rising-edge flops of a clock capture before its falling-edge flops,
   and a flop sees every value captured earlier in the sequence. A flop
   behind an ICGx1 captures only if the gate's enable (ENA or SE) is 1 when
   its clock's rising edge arrives.

   After the last capture, ``L`` more shift cycles unload the chains with the
   MISR running. The signature is ``M`` after them.

A lockup latch is transparent for the shifted bit and adds no stage. In a
capture it is simulated as the latch it is: a DHLx1 is closed while its
clock is low and a DLLx1 while its clock is high, so a latch of another
clock holds the bit of the last shift. A chain
of length ``L - 1`` passes one bit from the phase shifter straight through to
``scan_out`` in each unload.

Chain ends
   The generator steps after the falling edge of each shift cycle, so
   ``scan_in`` is launched by the ``scan_clock`` falling edge, and the
   compactor samples ``scan_out`` at the ``scan_clock`` rising edge. For the
   lockup rules of `Scan chains`_ the generator counts as a falling-edge
   launcher of ``scan_clock`` and the compactor as a rising-edge receiver of
   ``scan_clock``. The shift SDC constrains ``scan_in`` against the falling
   edge and ``scan_out`` against the rising edge of ``scan_clock``, with
   setup and hold.

Faults and fault classes
------------------------

Faults are stuck-at-0 and stuck-at-1 on every connected pin of every
standard-cell instance and on every port of the block except supply ports,
collapsed by equivalence. The faults of a buffer's input and output form one
class, as do those of an inverter with the polarity inverted. A gate whose
output takes one value whenever any input is at its controlling value, and
the other when none is (AND, NAND, OR, NOR of any width, found from the truth
table), joins each input's fault at the controlling value with the output's
fault at that value. The driver's and the load's faults of a net with exactly
one load pin and no macro pin form one class. Fill, tap and decap cells and
macro pins carry no faults.

A collapsed fault is named by its member that comes first in byte order of
instance name, then pin name, then stuck value. A port fault has the port
name as instance and ``-`` as pin. Instance names are written without the
escapes of Verilog or of the database.

A fault is detected when any ``scan_out`` bit of any unload differs from the
good machine and is known in both. Aliasing in the MISR is not modelled.

Capture view
~~~~~~~~~~~~

The classes are decided on the netlist alone, in the capture view of logic
BIST. Input ports take their held values of `Logic BIST`_ with ``scan_en`` at 0,
while clocks and the ``scan_in`` bits of the chains are unknown. Flop outputs
and clock-gate outputs can take either value. Macro outputs and undriven nets
are unknown. Evaluation is three-valued and exact for each cell, so an
output is known when its inputs that are known decide it.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - term
     - meaning
   * - constant with tie cells
     - known when only tie cells and constants of the netlist are known
   * - constant with the held inputs
     - known in the capture view
   * - free input
     - an input whose net is neither constant with the held inputs nor
       always unknown
   * - always unknown
     - a macro output, an undriven net, or the output of a cell with an
       always-unknown input whose output is unknown for every value of its
       free inputs
   * - macro cone
     - every net in the fan-out of a macro output through combinational
       cells and latches
   * - clock network
     - every net on the trace from the clock pin of a flop, latch or clock
       gate back through buffers, inverters and clock gates to its port, and
       the nets of the ``capture_order`` ports
   * - shift clock path
     - the nets of that trace from the clock pin of a chain flop, and the
       flop and every buffer, inverter and clock gate that drives one of them
   * - chain data path
     - the nets from ``scan_in[i]`` through buffers and inverters to the next
       SI pin, lockup-latch D pin or ``scan_out[i]``, and on from the flop or
       latch output that continues the chain
   * - SE distribution
     - every net in the combinational fan-in of an SE pin or a clock-gate
       test enable (SE of an ICGx1)
   * - capture input
     - a flop input other than the clock on which its next state depends, a
       clock-gate enable, or a ``scan_out`` port
   * - seen
     - a flop input whose next state is sensitised to it, on a flop whose
       clock gates can all open (each has an enable that is not held at 0);
       a clock-gate enable where no other enable of the gate is held at 1
       and the gate clocks at least one flop; a ``scan_out`` port
   * - sensitised
     - a cell input is sensitised when, for some values of the cell's other
       inputs that are not constant with the held inputs, the output changes
       with it

A site reaches a capture input structurally when a path from it to one
passes only through cell inputs on which the cell's function depends. A site
is observable when a path from it reaches a seen capture input through
sensitised inputs alone. The site of a driver or input port is its net. The
site of an input pin passes through every output of its cell, and that of a
flop or clock-gate pin is the pin itself.

Effect of a fault
~~~~~~~~~~~~~~~~~

The effect of a fault on a cell input is found at that cell, and that of a
fault on a driver by forcing the stuck value on its net. At each cell the
held constants are fixed, always-unknown inputs are unknown, the free inputs
take every value, and the good value of the stuck input is its constant where
it is held, both values where it is free, and unknown where it is always
unknown. The fault changes a known value at a cell when, for some of those
values, the good and the faulty output are both known and differ. It leaks
at a cell when the good output is known and the faulty output is unknown. A
forced net is followed through every cell at which the fault changes a known
value and whose faulty output is then the same constant for every value of
the free inputs, with that constant forced on the cell's output. Every input
of a cell that lies on a forced net is stuck at once, each with its good
values by the rule above, so that copies of the fault that meet at one cell
can cancel there. The site's net is at level 0, and a net forced at a cell is
one level above the highest of that cell's forced inputs.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - effect
     - condition
   * - known
     - the fault reaches a flop, a clock-gate enable or an output port, or
       changes a known value at a cell whose faulty output is not constant
   * - none
     - the fault changes no known value beyond its site and leaks nowhere
   * - unknown
     - the fault changes no known value beyond its site and leaks at some
       cell
   * - undecided
     - a cell has more than 12 free inputs, or the forced nets go beyond 16
       levels or 512 nets in one level

A fault whose effect is undecided is simulated like a fault of effect known.

Classes
~~~~~~~

Every collapsed fault is given the first class that applies in this order.
The classes from ``clock`` to ``blocked`` are the structural classes. They are
decided from the netlist alone, their faults are not simulated, and every
one of them is undetected. The tool and the fault simulator give every
collapsed fault the same class on the same netlist.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - class
     - fault
   * - ``clock``
     - on a net of the clock network, on a clock pin of a flop, latch or
       clock gate, or on a clock-gate output, unless it lies on a shift clock
       path (a driver or port on its nets, or a pin on them of an instance on
       it). A fault on a shift clock path stops the first shift, is detected
       at pattern 0 and has no class. The clock pin of a lockup latch is
       ``clock``, since a latch stuck transparent still shifts.
   * - ``scan``
     - on the chain data path (the driver of one of its nets, a chain port,
       or a buffer, inverter, SI or lockup-latch D input on it) or in the SE
       distribution (the driver of one of its nets, an input of a cell whose
       output is in it, an SE pin or a test enable). Not structural: these
       faults are simulated through the shift.
   * - ``held``
     - on a net constant at the stuck value with the held inputs but not with
       tie cells, outside the macro cone
   * - ``macro``
     - as ``held`` on a net in the macro cone, or a fault of effect unknown
   * - ``tied``
     - on a net constant at the stuck value with tie cells
   * - ``unobserved``
     - a site that reaches no capture input structurally and no macro input
   * - ``macro_input``
     - a site that reaches no capture input structurally but reaches a macro
       input through any path of cells
   * - ``blocked``
     - a site that reaches a capture input structurally, where the fault's
       effect is none or the site is not observable
   * - ``resistant``
     - none of the above and undetected in simulation: random-pattern
       resistant, the target of test points

A fault of class ``scan`` that stays undetected keeps that class.

Fault simulator
---------------

``fsim`` is a C++17 program built with CMake in ``fsim/``. It reads the final
Verilog netlist and the Liberty files, traces the chains from ``scan_in``
through SI pins itself, compares them with a SCANDEF where one is given, and
simulates the logic BIST above.

.. code-block:: text

   fsim -netlist FILE.v -liberty FILE.lib[.gz]... -top NAME -settings FILE
        [-scandef FILE] [-patterns N] [-faults all|N] [-fault_seed S]
        [-threads N] [-unload_patterns K] -out DIR

``-liberty`` takes several files after one flag. ``-settings`` is the tool's
settings file; the simulator reads only
``chains``, ``scan_in``, ``scan_out``, ``scan_enable``, ``test_mode``,
``scan_clock``, ``capture_order`` and ``held`` from it. ``-faults N`` simulates
a sample of N collapsed faults drawn with seed S (default 1); CI uses at least
20,000. Exit status follows the tool's.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - file in ``DIR``
     - content
   * - ``summary.txt``
     - ``key value`` lines: ``faults_total``, ``faults_simulated``,
       ``detected``, ``undetected``, ``undetected_<class>`` for each class,
       ``coverage``, ``signature`` (8 hex digits), ``patterns``, ``chains``,
       ``longest_chain``, ``seconds``
   * - ``faults.tsv``
     - a header row, then one row a fault, clock faults included (class
       ``clock``, status ``UD``): ``id``, ``instance``, ``pin``, ``stuck``
       (0 or 1), ``class``, ``status`` (``DT`` or ``UD``), ``pattern`` (the
       first detecting pattern, or -1)
   * - ``classes.tsv``
     - a header row, then one row for every collapsed fault, sampled or not,
       sorted by name: ``instance``, ``pin``, ``stuck`` (the fault's name),
       ``class`` (its class from `Classes`_ before simulation, or ``-`` for a
       fault that is simulated or lies on a shift clock path)
   * - ``chains.tsv``
     - one row an element: ``chain``, ``position`` (0 next to ``scan_in``),
       ``instance``, ``kind`` (``flop`` or ``latch``), ``clock``, ``edge``,
       ``inverting`` (1 where the stage inverts)
   * - ``unload.txt``
     - for patterns 0 to K-1 and each chain, the ``scan_out`` bits of that
       pattern's unload in shift order, as ``p chain bits``
   * - ``signature.txt``
     - the good-machine signature, 8 hex digits

Selection rules
---------------

Testability is computed by COP in the logic-BIST view of `Logic BIST`_. The
cost is the expected number of faults left undetected after ``patterns``
patterns, and candidates are scored, rescored and exchanged as in "Low
Overhead Test Point Insertion for Scan-Based BIST" (Nakao et al.), sections 3
and 4. The budget is ``floor(F / tpff_ratio)`` TP-FFs, where ``F`` is the
number of functional scan flops of the input database.

Control points share a TP-FF only where their fan-out cones do not meet. Two
1-control points on the inputs of one AND gate, driven by one TP-FF, could
never set one input to 0 and the other to 1, which is exactly what detects
the gate's input faults. Observation points share a TP-FF through an XOR,
NAND or NOR compactor, and only where their fan-in cones do not meet, since
an XOR compactor passes a fault effect only from an odd number of taps.

A controlling TP-FF takes the clock and edge that capture last among the
flops of its cone, and an observing TP-FF the clock and edge of the flops that
the observed logic feeds. Points that share a TP-FF are in one clock domain.

Every control input is at the gate's non-controlling value while
``test_mode`` is 0. OR-type and NOR-type points take
AND2(``test_mode``, TP-FF), and AND-type and NAND-type points take
NAND2(``test_mode``, TP-FF), so the functional logic is unchanged.

Scan chains
-----------

Every functional scan flop and every TP-FF goes into exactly ``chains``
chains whose lengths differ by at most one. Flops are grouped by clock and
edge into segments. Falling-edge segments come first and rising-edge
segments last, and the segments are cut into chains as contiguous slices.
Inside a segment the order follows placement.

A lockup latch goes at every change of clock between two chain elements,
clocked by the launching element's clock. It is ``lockup_high`` (DHLx1) where
both elements capture on the falling edge, and ``lockup_low`` (DLLx1)
otherwise. A chain never goes from a rising-edge element to a falling-edge
element, since the pair would then act as one stage whatever latch stands
between them.

The chain ends follow the same rules, with the generator counted as a
falling-edge launcher of ``scan_clock`` and the compactor as a rising-edge
receiver of ``scan_clock`` (see Chain ends in `Logic BIST`_). A head of
another clock gets a latch clocked by ``scan_clock``, a DHLx1 where the head
captures on the falling edge and a DLLx1 otherwise. A tail of another clock
gets a DLLx1 clocked by the tail's clock. A head or tail on ``scan_clock``
itself needs none, since its path is timed as any other same-clock path.

ASAP7 scan flops have only QN, so every stage inverts. The SI of each
element is driven by the previous element's QN (or Q of a latch).

A chain whose last element is a flop drives its ``scan_out`` port through a
scan-out buffer (``tpi_scan_out_<n>``, of the BUF row) placed beside that
flop, so that the wire to the port is not part of the flop's functional net.
A tail latch drives the port itself.

SCANDEF
-------

The tool writes and reads this subset of the DEF SCANCHAINS section.

.. code-block:: text

   VERSION 5.8 ;
   DIVIDERCHAR "/" ;
   BUSBITCHARS "[]" ;
   DESIGN vu ;
   SCANCHAINS 3 ;
   - chain0_seg0
     + PARTITION mem_clk_fall MAXBITS 41
     + START PIN scan_in[0]
     + FLOATING r_a ( IN SI ) ( OUT QN ) r_b ( IN SI ) ( OUT QN )
     + ORDERED r_c ( IN SI ) ( OUT QN ) tpi_lockup_0 ( IN D ) ( OUT Q )
     + STOP r_d SI ;
   - chain0_seg1
     + PARTITION core_clk_rise MAXBITS 41
     + START tpi_lockup_0 Q
     + FLOATING r_d ( IN SI ) ( OUT QN ) r_e ( IN SI ) ( OUT QN )
     + STOP PIN scan_out[0] ;
   ...
   END SCANCHAINS
   END DESIGN

Each physical chain ``i`` is split at its clock and edge changes into DEF
chains named ``chain<i>_seg<j>``. A PARTITION is named ``<clock>_<edge>``.
MAXBITS is the length of the longest chain. FLOATING elements may be
reordered within their DEF chain, or exchanged with elements of another DEF
chain of the same partition as long as the chain lengths stay within one.
The last flop of a segment and its lockup latch form an ORDERED pair that
stays at the segment's end. A segment with no lockup latch at its end lists
every element as FLOATING.

Change list
-----------

The change list is a text file with one change a line, each line a Tcl dict.
Lines starting with ``#`` are comments. The first line is
``# hahndorf-tpi changes 1``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - key
     - value
   * - ``op``
     - ``control0``, ``control1``, ``observe``, ``tpff``, ``lockup``,
       ``scan_out``
   * - ``site``
     - the anchor of the net (below), on ``control0``, ``control1`` and
       ``observe`` lines only
   * - ``tpff``
     - the TP-FF instance name
   * - ``cells``
     - list of ``{name master}`` pairs created or replaced by the change
   * - ``clock``, ``edge``
     - for ``tpff`` and ``lockup``
   * - ``ports``
     - for ``tpff``, a dict from the ``scan_enable`` and ``test_mode`` port
       names to the sorted pins (``inst/pin``) of the line's cells that load
       that port's distribution, the ``tpi_tree_<n>`` cells left out. A port
       with no such pin is absent.
   * - ``link``
     - for ``lockup`` and ``scan_out``, a dict: ``from`` is the chain element
       or ``scan_in`` bit whose output feeds the cell, ``to`` the element
       whose SI it feeds or the ``scan_out`` bit that it drives
   * - ``chain``
     - for ``scan_out``, the index of the chain whose port the buffer drives

An anchor uses only names that survive synthesis: register instances, ports
and nets marked keep in the RTL. It is a dict:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - key
     - value
   * - ``support``
     - sorted registers and ports of the net's combinational fan-in support
   * - ``fanout``
     - sorted registers and ports in the combinational fan-out of the net's
       root, scan pins (SI, SE) and lockup latches left out, since every
       ``insert`` rebuilds the chains
   * - ``sinks``
     - the same for the fan-out of the net itself, which differs from
       ``fanout`` only on a branch behind a buffer or inverter
   * - ``states``
     - list of support assignments, each a hex string over ``support`` in
       order: 64 from a fixed seed, then states that set the net to 0 and
       to 1 as found by the tool
   * - ``values``
     - the net's value under each state, as a string of 0 and 1

Every net of a test-control tree has the same support and values, so the
loads that a change puts on such a tree are recorded by the port that feeds
it (``ports``) and not by an anchor. Register and port names survive
synthesis and TP-FF names are kept by ``replay``, so a ``link`` is resolved
by its names.

Resolving an anchor
~~~~~~~~~~~~~~~~~~~

``replay`` resolves a site anchor on the new netlist in four steps.

1. Every net is followed back through buffers and inverters to its root, as
   when the anchor was taken. The nets that share a root form its group.
   Each net of a group carries the root's value, or its complement behind
   an odd number of inverters, so an inverter pair counts as a buffer.
2. A group matches where its root has the recorded ``support`` and
   ``fanout`` and its values under the recorded states equal ``values`` or
   their complement throughout. Exactly one group of the netlist must match.
   The states that set the site to 0 and to 1 make a net that is constant
   under random states distinguishable here.
3. The candidates are the nets of that group whose own values equal
   ``values`` under every state. An inverted copy is therefore part of the
   same anchor and not a separate match.
4. The site is the candidate whose own sinks equal ``sinks``. Where none
   does, it is the candidate with the fewest registers and ports in the
   symmetric difference between its sinks and ``sinks``.

A change is applied only where its site resolves and is still eligible. It
is not applied, and is reported with the reason, where no group matches,
where more than one does, where no net of the group has the recorded
values, or where two candidates tie in step 4. The pins of ``ports`` are
connected again by the rule of `Test-control loads`_ on the new database,
which may choose another driver or make a cell of its own, so the
``tpi_tree_<n>`` cells of a line are not created as recorded.

Class list
----------

``insert`` writes ``DESIGN.classes`` beside its report. It is the
``classes.tsv`` of the fault simulator, computed by the tool on the netlist
that it writes: a header row ``instance``, ``pin``, ``stuck``, ``class``,
then one tab-separated row for every collapsed fault, sorted by name in byte
order, with its class from `Classes`_ or ``-``. The fault simulator's
``classes.tsv`` of that netlist must equal it line for line. ``check``
computes the same classes on its input for the report but writes no list.

Report
------

The report is a text file of sections, each opening with a line
``== NAME ==`` and holding tab-separated rows under a header row. Every
section is present in every report, with no rows where there is nothing to
list.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - section
     - rows
   * - ``settings``
     - every setting and its value
   * - ``inputs``
     - each input file with its size and MD5
   * - ``budget``
     - functional scan flops, TP-FF budget, TP-FFs used, points by kind
   * - ``points``
     - ``site``, ``kind``, ``tpff``, ``cell``, ``gain`` (estimated)
   * - ``refused``
     - ``site``, ``kind``, ``reason`` (code below), ``detail``
   * - ``untestable``
     - ``class``, ``faults``: one row for each structural class, in the
       order of `Classes`_, counted on the netlist that the step writes
       (``check``: its input)
   * - ``chains``
     - ``chain``, ``length``, ``partitions``, ``latches``
   * - ``slack``
     - ``mode``, ``corner``, ``check``, ``before``, ``after`` (ps)
   * - ``estimate``
     - the tool's estimated undetected faults before and after, and its
       estimate of random-pattern-resistant faults after, each labelled as
       its estimate
   * - ``runtime``
     - ``step``, ``seconds``, ``cpu_seconds`` (wall and CPU time of each
       phase, the rescoring processes included)

.. list-table:: Reason codes
   :header-rows: 1
   :widths: 16 84

   * - code
     - candidate refused because its net
   * - ``CLOCK``
     - is a clock or lies on the clock network
   * - ``SCAN``
     - is a scan path
   * - ``SYNC``
     - is a synchroniser stage or a clock-domain crossing, or for a control
       point feeds the logic between two synchroniser stages
   * - ``DONTTOUCH``
     - is dont_touch or driven by a dont_touch cell
   * - ``PORT``
     - joins a port to the port's buffer, whose other net carries the same
       values
   * - ``MACRO``
     - lies inside a macro's own pins
   * - ``TESTCTL``
     - is on the ``test_mode`` or ``scan_enable`` distribution or on a gate
       that blocks macro read data in test mode
   * - ``UNKNOWN``
     - could carry an unknown from a macro to a TP-FF
   * - ``NOGAIN``
     - gains nothing under the cost function
   * - ``SLACK``
     - has too little slack in some mode or corner
   * - ``BUDGET``
     - falls outside the TP-FF budget
   * - ``LEGAL``
     - could not be placed within ``max_displacement_um``, or missed its
       margin after legalisation
   * - ``LOAD``
     - needs a larger drive than the largest of its cell's row at
       ``load_ratio``

Margins
-------

The margins are derived from the routed baseline of the vector unit and
recorded with its run. The baseline's flow skips the repair after global
routing, so the repair after the clock tree is its last.

Placement-to-route setup margin
   For every functional endpoint of the baseline, the slow-corner setup
   slack at placement is compared with the routed slack. The margin is the
   95th percentile of the slack lost between them, over endpoints within
   100 ps of the worst, rounded up to 5 ps. On the vector unit 39 endpoints
   lie within 100 ps of the worst placed slack (-15.7 ps), and the 95th
   percentile of their loss is 104.7 ps, so ``setup_margin_ps`` is 105 ps.

Shift-hold margin
   The same comparison of fast-corner shift hold, between the baseline after
   the clock tree (placement parasitics, propagated clocks) and the routed
   baseline, at the 99th percentile over every SI pin. The reorder uses this
   margin, and it runs after the tree, so skew is already in its timing. The
   case value of ``scan_en`` goes on the SE pins of the scan flops, as in the
   tool's shift session, because OpenSTA leaves the registers behind a clock
   gate with SE held at 1 untimed. On the vector unit 9,142 SI pins are
   timed in both, the 99th percentile of the loss is 34.7 ps, and
   ``hold_margin_ps`` is 35 ps.

Shift-hold margin by link
   Skew between the two ends of a shift path changes from the tree to
   routing only where they hang on different clock nets. Where launch and
   capture share one leaf net, routing changes the scan wire and the
   leaf's own wires alone. ``hold_margin_leaf_ps`` is the margin of such a
   link, and ``hold_margin_ps`` stays the margin of every other: another
   leaf, a lockup latch's link into the next clock's first element, or the
   ``scan_in`` port. It is derived as the shift-hold margin is, at the 99th
   percentile of the loss over the SI pins of each kind, with the kind
   taken from the routed database (``flow/shift_hold_links.tcl``). On the
   vector unit the links within a leaf lost 2.6 ps at the 99th percentile
   and the others 35.0 ps, so ``hold_margin_leaf_ps`` is 5 ps.

Load ratio
   The load of a new cell's output is estimated from the placement and
   grows in routing. On the tool's routed result of the vector unit with
   the 10 ps shift-hold margin, the 1,632 outputs of the tool's cells that
   carried more than 0.5 fF after the tree had 1.12 times their
   placement-estimated load at the median after routing and 1.97 times at
   the 99th percentile (slow corner, OpenSTA, routed parasitics), so
   ``load_ratio`` is 0.5.

The vector unit's settings give both margins. The tool's defaults (20 ps
and 10 ps) serve blocks whose baseline has not been measured, the reduced
vector unit among them.

Noise allowance
   Five or more stock runs perturbed at placement give a standard deviation
   ``s`` of each compared figure. A figure is worse than the baseline only
   where it is worse by more than ``2.33 s``, a one-sided false-fail rate of
   1% for each figure, about 6% over the six figures compared.

   The six figures are signoff's, on the routed database: the worst
   functional setup slack over the corners and the setup TNS at the corner
   where it occurs, the worst functional hold slack over the corners with
   the hold TNS and the number of failing hold endpoints at the corner where
   it occurs, and the routing violations. The standard-cell area is
   tabulated beside them, though its bar is a share of the baseline's area.
   ``flow/noise.py --row`` takes one run's row from signoff's
   ``report.json``, and ``--table`` gives each figure's ``s`` and ``2.33 s``
   over the rows of a figures file. A TNS and a count of failing endpoints
   come from the slack item's text ("N of M endpoints miss, by T ns in all")
   and are 0 for a passing item. A report without one of these figures, a
   failing setup or hold item without its total, or a row that is not a name
   and one number for each column of the header stops it with an error. The
   header is either all seven columns of ``--row`` or the five of the first
   freeze (setup WNS and TNS, hold WNS, routing violations and area), whose
   runs compared hold by its WNS alone.

   On the first freeze of the vector unit the baseline and five runs at
   placement densities of 0.785 to 0.82 give ``s`` of 136.4 ps for setup WNS, 1,575 ps for setup
   TNS, 19.5 ps for hold WNS and none for routing violations, so the
   allowances are 318 ps, 3,669 ps, 45 ps and zero violations. The area's
   ``s`` is 41.6 um2.

.. include:: spec/selection.rst

.. include:: spec/insertion.rst

.. include:: spec/fsim.rst

.. include:: spec/bench.rst

.. include:: spec/blocks.rst
