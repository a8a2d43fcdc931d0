Insertion and stitching
-----------------------

``insert`` and ``reorder`` make every edit on the OpenROAD database, so the
timer sees it at once, and the edited netlist is written from the same
database. The points themselves come from the selection.

Output files
~~~~~~~~~~~~

Each step writes its files in ``out_dir`` under the names below, where
``D`` is the ``design`` setting.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - step
     - files
   * - ``check``
     - ``D.check.report``
   * - ``insert``
     - ``D.odb``, ``D.v``, ``D.scandef``, ``D.changes``, ``D.report``
   * - ``reorder -stage S``
     - ``D.S.odb``, ``D.S.v``, ``D.S.scandef``, ``D.S.report``

Control points
~~~~~~~~~~~~~~

A control point either replaces the cell that drives its site or inserts a
gate behind the driver. Replacement is used where the driver is a small
inverter or buffer (``INVxp33``, ``INVxp67``, ``INVx1``, ``INVx2``, ``BUFx2``,
``BUFx3``) that is not dont_touch and whose input is not an input port's
net. The new cell keeps the instance name and every connection of the old
one, and its second input takes the control net. It also carries the master
that it replaced in the instance property ``tpi_replaced``, which the
database keeps, so that stitching and ``reorder`` know it as a cell of the
tool.

.. list-table::
   :header-rows: 1
   :widths: 22 14 22 42

   * - site driver
     - kind
     - site gate
     - control net
   * - inverter
     - ``c0``
     - NOR2
     - AND2(``test_mode``, TP-FF QN)
   * - inverter
     - ``c1``
     - NAND2
     - NAND2(``test_mode``, TP-FF QN)
   * - buffer
     - ``c0``
     - AND2
     - NAND2(``test_mode``, TP-FF QN)
   * - buffer
     - ``c1``
     - OR2
     - AND2(``test_mode``, TP-FF QN)
   * - any other cell or a port
     - ``c0``
     - inserted AND2 (``tpi_ctl_<n>``)
     - NAND2(``test_mode``, TP-FF QN)
   * - any other cell or a port
     - ``c1``
     - inserted OR2 (``tpi_ctl_<n>``)
     - AND2(``test_mode``, TP-FF QN)

With ``test_mode`` at 0 every control net sits at the non-controlling value
of its site gate, so the function is unchanged. In test mode the point forces
its site whenever the TP-FF's QN is 1. The inversion of QN only decides in
which half of the random states the point is active, so QN is used directly.

An inserted gate takes over the driver's output and a new net
(``tpi_net_<n>``) joins the driver to the gate, so the site net keeps its
name, its loads and any output port. Where the site is driven by an input
port or by a dont_touch cell the loads move to the new net instead. A point
whose net is dont_touch, or whose driver and one of whose loads are both
dont_touch, is refused with ``DONTTOUCH``.

A port's buffer is a single-input buffer or inverter that is the only cell
pin on a port's net: its input for an input port, its output for an output
port. The port net itself is refused for every kind of point with ``PORT``,
because an edit there would leave the port meeting logic other than its
buffer, and the net on the buffer's other side carries the same values. A
port buffer on an input port is never replaced, so a control point on its
output net takes an inserted gate behind it. A port net without such a
buffer stays eligible.

A TP-FF has one control gate for each polarity that it serves, placed at the
centroid of its sites. The ``test_mode`` input (A) of a control gate is
connected once the gate is placed, by the rule of `Test-control loads`_.

Observation points and TP-FFs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An observed net is tapped straight into the compactor. It is tapped through
a buffer (``tpi_buf_<n>``, from ``BUFx2``) where its setup slack at the slow corner is
below twice ``setup_margin_ps`` or where it already has eight or more loads.
The compactor of a TP-FF follows the selection. An XOR compactor is a
balanced tree of XOR2 gates. A NAND or NOR compactor is one NAND2 to NAND4
(NOR2 to NOR4) gate, with AND4 (OR4) gates ahead of it for wider groups. The
compactor output drives the TP-FF's D pin. A TP-FF that observes nothing has
its D pin on its own QN, so it toggles at each capture and needs no tie cell.

A TP-FF starts as ``SDFHx1`` for a rising edge and ``SDFLx1`` for a falling
edge and is sized by `Cell choice`_. Its clock pin is connected to the source net of its clock in the functional
SDC (the clock port net), which is never gated. SE is connected once the
TP-FF is placed, by the rule of `Test-control loads`_, and SI is left to the
stitcher.

Cell choice
~~~~~~~~~~~

Every cell that the tool adds starts at a first drive and flavour and is
then sized by its load and its slack. Only the tool's cells are sized, which
are the cells that it added (named ``tpi_``) and the cells that it replaced
(carrying ``tpi_replaced``). The loads of an inserted site gate are
functional cells and keep their masters. A site gate takes its first flavour
from the slow-corner setup slack of its site and its first drive from the
fan-out of its site, as in the tables below. Every other new cell starts RVT
at the smallest drive of its row (a TP-FF at ``SDFHx1`` or ``SDFLx1``, a
buffer at ``BUFx2``), and a lockup latch is the master of ``lockup_high`` or
``lockup_low``. A faster flavour is used only where its Liberty is loaded.
Its masters may come from the database or from the ``lef`` setting alone,
because a LEF file that holds a master missing from the database is read into
the database after it. A replaced cell keeps at least the flavour of the cell
it replaces.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - setup slack
     - flavour
   * - below ``setup_margin_ps``
     - SLVT, else LVT, else RVT
   * - below 2 x ``setup_margin_ps``
     - LVT, else RVT
   * - otherwise
     - RVT

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - gate
     - fan-out up to 4
     - up to 12
     - above 12
   * - AND2
     - AND2x2
     - AND2x4
     - AND2x6
   * - OR2
     - OR2x2
     - OR2x4
     - OR2x6
   * - NAND2
     - NAND2xp5
     - NAND2x1
     - NAND2x2
   * - NOR2
     - NOR2xp33
     - NOR2x1
     - NOR2x2

An output pin meets the load rule when both of these hold:

- its load (pin and wire capacitance from the timer, the worst over the
  modes and corners) is at most ``load_ratio`` of the pin's
  ``max_capacitance``;
- the worst slew over the pin and every input pin on its net (the timer's
  ``slew_max`` over all scenes), multiplied by 1.05 for the late derate, is
  at most the smallest ``max_transition`` of those pins in the slow-corner
  Liberty, or the library's ``default_max_transition`` where a pin gives
  none.

The ``max_capacitance`` of a pin is the limit that the timer checks on it at
the corner. The timer checks no pin that case analysis holds constant in
every mode, as the output of a ``test_mode`` buffer is, so the check of
another cell of the same master is used, and where no cell of the master is
checked the limit is read from the Liberty files of the corner. The slew is
held to the Liberty limit itself, not to ``load_ratio`` of it.

The slack of a cell is its worst setup slack (``slack_max``) over every
scene at its signal pins, the clock pin aside. For a latch only its output
counts, because a latch borrows time and reads zero at its D pin. A cell
whose slack falls in a faster row of the flavour table than its own flavour
takes that flavour, and a cell never takes a slower one.

One step of sizing works on one cell. Where an output breaks the load rule
the cell takes the next drive of its row, keeping its flavour, name,
connections and origin, and is legalised again. After insertion that is
from the spot and within the bound of its first legalisation, and in later
steps from where it stands, within the bound given for the step. Otherwise,
where its slack calls for a faster flavour, it takes that flavour on its own
site. Drives only grow and flavours only get faster, so sizing ends. A cell
whose load falls later, when a neighbour is placed again, keeps its drive.

After insertion every cell that a group added or replaced, its TP-FF
included, takes one step in each round of the slack check, before the points
are judged. A group in which any cell changed is timed again in the next
round, and its points are judged by `Slack after insertion`_ only in a round
in which none of its cells changed. A cell over the load rule at the end of
its row, or with no legal site for the larger drive, fails its group, whose
points are refused with ``LOAD``. Sizing rounds do not count towards the
three rebuilds.

Once the chains are stitched the parasitics are estimated again, and every
cell that the tool added or replaced takes steps until none changes, because
TP-FFs and latches now drive links and a grown TP-FF may stand elsewhere. A
replaced site gate may move within ``max_displacement_um`` of where it
stands, a TP-FF, control gate or compactor gate within four times that, and
a buffer or latch within eight times. A lockup latch keeps its
master, because the chain checks require the master of its setting apart
from the flavour. A latch over the load rule hands its loads instead to a
new buffer of the BUF row (``tpi_buf_<n>``) placed beside it within eight
times ``max_displacement_um``, which is then sized like the other buffers.
An ``isolate`` row in the ``edits`` section names the latch output, the
buffer and its master. A latch with no free site for its buffer, and a cell
over the load rule at the end of its row or with no legal site for the
larger drive, gets an ``overload`` row with the figure that failed and its
limit. The change list gives the final masters of the cells of each
``tpff`` line.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - row
     - drives, smallest first
   * - AND2, OR2
     - x2, x4, x6
   * - NAND2
     - xp5, x1, x2
   * - NOR2
     - xp33, x1, x2
   * - BUF
     - BUFx2, BUFx4, BUFx8
   * - XOR2
     - xp5, x1, x2
   * - AND3, OR3
     - x1, x2, x4
   * - AND4, OR4
     - x1, x2
   * - NAND3, NOR3
     - xp33, x1, x2
   * - NAND4, NOR4
     - xp25, xp75
   * - SDFH, SDFL
     - x1, x2, x3, x4

Test-control loads
~~~~~~~~~~~~~~~~~~

The ``scan_enable`` and ``test_mode`` ports can each feed a tree of buffers
that the stock flow built. The tree of a port is every net reached from its
port net through buffers (``BUF``, ``HB`` and ``CKBUF`` masters) and
inverters (``INV`` and ``CKINV``). A net behind an even number of inverters
carries the port's value, so an inverter pair counts as a buffer, and a net
behind an odd number carries its complement. The distribution of the port is
its port net and the nets of its tree that carry its value. The port has a
tree where any net other than the port net is reached.

A new load is the SE pin of a TP-FF, the A pin of a control gate (on
``test_mode``), or an SE pin that stitching connects. It is connected once
its cell is placed. Where the port has no tree, the load goes on the port
net. Otherwise the drivers of the distribution's other nets are tried in
order of the Manhattan distance from the driver's output pin to the load
pin, ties broken by net name. The load is connected to the driver's net, the
parasitics of that net are estimated again from placement, and the load
stays where the driver's output then carries at most ``load_ratio`` of its
``max_capacitance`` at both corners, as in `Cell choice`_. Otherwise the load
is disconnected and the next driver is tried. While a tree exists the port
net itself takes no new load and no net of the complement takes one.

Where no driver has room, the load gets a cell of the tool's own
(``tpi_tree_<n>``), placed beside the load pin within four times
``max_displacement_um``, with the load on its output. The cell's input is
connected by the same rule, trying in turn:

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - order
     - cell (RVT)
     - input
   * - 1
     - BUFx2
     - the drivers of the distribution other than the port net
   * - 2
     - INVx2
     - the drivers of the nets that carry the complement
   * - 3
     - BUFx2
     - the port net

A cell that finds no legal site fails its TP-FF group with ``LEGAL``. A cell
made for a TP-FF group belongs to that group. It is listed with the group's
cells and sized with them by the load rule (an inverter has no row, so one
over the limit fails the group with ``LOAD``), it is removed when the group
is refused, and it takes later loads of the same group only, because
removing the group removes it. Stitching runs once every group is final, so
its loads may use any of the tool's cells. A cell made by stitching is sized
as the scan-out buffers are.

Placement
~~~~~~~~~

Every new cell is placed at the centroid of the pins that it connects and
then legalised into the nearest free span of a row. Existing cells never
move, so no neighbour needs timing again. A replaced cell is removed from
the row map and placed again within ``max_displacement_um`` of its old
origin, measured as Manhattan distance. New cells may move four times that
distance, and lockup latches eight times. A cell that finds no span within
its bound fails its TP-FF group, whose points are refused with ``LEGAL``.
Placement blockages and macros are treated as occupied. ``check_placement``
runs after insertion and after stitching, and a failure stops the run.

Slack after insertion
~~~~~~~~~~~~~~~~~~~~~

After all groups are built the parasitics are estimated again and every site
is timed with ``site_slack``. A point fails where its slow-corner setup slack
is below ``setup_margin_ps``, or where a hold check (functional, capture or
shift, at either corner) is negative and worse than before the insertion.
The group of a failed point is removed, restoring every replaced cell and
connection, and rebuilt without it, and only the rebuilt groups are timed in
the next round. After three rounds, groups that still
fail are removed whole. Each removed point is refused with ``SLACK`` and the
figures that failed.

Stitching
~~~~~~~~~

The existing chains are removed first. Every SI pin of a scan flop is
disconnected, old lockup latches (``tpi_lockup_<n>``) are deleted, and every
``scan_out`` port is disconnected. Buffers, inverters and tie cells that are
left without loads by this are deleted, with their nets. SE pins already on
a net of the ``scan_enable`` distribution stay where they are. Every other
SE pin is disconnected and connected again as a new load of
`Test-control loads`_.

Each scan flop's clock is traced from its clock pin through buffers,
inverters and clock gates to a clock source of the SDC, and an odd number of
inverters flips its edge. The flops are grouped by clock and edge. Falling
segments come first, the ``scan_clock`` falling segment ahead of the others
in ``capture_order`` order, then rising segments in the same order with the
``scan_clock`` rising segment last, so that the first chain starts and the
last chain ends without a latch. Each segment is ordered along a Hilbert curve
over the core and improved by 2-opt moves on Manhattan wire length within a
window of 40 positions, for at most eight passes. The concatenated order is
cut into ``chains`` slices, the first ``total mod chains`` of them one
longer. A chain that would end on the first stage of a synchroniser (a flop
whose D is fed, through buffers, by a flop of another clock) swaps that flop
with the nearest flop of the same segment that is not such a stage.

Lockup latches follow the rules of `Scan chains`_ and the chain ends of `Logic BIST`_. A latch
between two flops takes the clock net of the launching flop's own clock pin
and is placed next to the launching flop. A head latch takes the
``scan_clock`` source net and is placed next to the head flop. A tail latch
takes the tail flop's clock net. A tail flop gets its scan-out buffer (see `Scan chains`_)
next to it, within eight times ``max_displacement_um``. Where no site is
free there, the flop drives the port itself and the port gets an
``unbuffered`` row in the ``edits`` section. ``reorder`` keeps
the buffer when a swap changes the tail, and moves it next to the new tail
where that is farther than twice ``max_displacement_um``.

A scan flop whose SI or QN is on a dont_touch net, or a chain port on a
dont_touch net, stops the run with exit status 2 before any edit, because
its chain cannot be rebuilt without touching that net.

SCANDEF conventions
~~~~~~~~~~~~~~~~~~~

A head latch is written as an ORDERED pair with the head flop at the start of
the first DEF chain, and a tail latch as an ORDERED pair with the tail flop.
A single flop between a head and a tail latch forms one ORDERED group of
three. Statements appear in chain order. On reading, every instance and pin
must exist, and the connection from ``scan_in[i]`` through each element's
input and output pins to ``scan_out[i]`` is traced in the database, looking
through buffers and delay cells. ``insert`` and ``reorder`` read their own
SCANDEF back and compare it with the chains they built.

Change list anchors
~~~~~~~~~~~~~~~~~~~

Anchors are computed on the input database before any edit. The site net is
followed back through buffers and inverters to its root, and the support is
the set of registers, macro output pins (``inst/pin``) and input ports of the
root's combinational fan-in. A register stands for its stored state, so a QN
pin contributes the complement. The fan-out is taken forward from the root
through all combinational cells to registers, clock gates, macros and output
ports. The sinks are taken the same way from the site net itself, so on a
branch of a buffered net they are the part of the fan-out that the branch
reaches, and on the root they equal the fan-out.

The 64 states draw one 64-bit word per support element from an xorshift64*
generator seeded with ``0x2545F4914F6CDD1D``, and bit ``k`` of word ``i`` is
the value of element ``i`` in state ``k``. A state is written as a hex
number whose bit ``i`` is the value of support element ``i``. Values come
from a bit-parallel evaluation of the Liberty functions of the cone.

The states that set the site to 0 and to 1 are looked for among the random
states, then among all-zero, all-one, sparse and dense random states, and
last by a decision search with three-valued implication and backtracking (at
most 2,000 steps), whose state is simulated again before it is kept. A value
that no search reaches is left out, so its state and value are missing from
the line.

Lines for ``tpff`` changes list the TP-FF with its control and compactor
gates and the ``tpi_tree_<n>`` cells made for its group, lines for points list the
site gate or tap buffer, and lines for ``lockup`` give the latch with its
clock and edge. A ``scan_out`` line gives the scan-out buffer of a chain
whose tail is a flop.

The ``ports`` of a ``tpff`` line are read from the edited database: every
input pin of the line's cells that lies on a net of the ``scan_enable`` or
``test_mode`` distribution is listed under that port, except the pins of the
``tpi_tree_<n>`` cells. A TP-FF's SE pin is therefore listed under
``scan_enable`` whether it hangs on a stock driver or on a cell of the
tool's own. The
``link`` of a ``lockup`` or ``scan_out`` line names the elements on either
side of its cell in the stitched chain, as in the SCANDEF. SE pins that
stitching connects and the cells that stitching makes are not listed,
since every ``insert`` stitches again.

Reorder
~~~~~~~

``reorder`` reads the SCANDEF of the previous step and propagates every
clock in every timing scene. Its database has a clock tree, so it reads the
SDCs with ``::clock_tree_built`` set to 1: port budgets then count from the
mean clock arrival at the registers, as in the flow after the tree and in
signoff. ``check`` and ``insert`` read them with the variable at 0. At the ``cts`` stage parasitics come from
placement. At the ``route`` stage the filler cells are removed, the layer
range of the existing route guides is taken as the routing layer range, and
parasitics come from the global routes, which the incremental global router
refreshes after every round of edits. Extraction is not run in the same
session, because it rewrites the stored wires in a form that the detailed
router then reports as open nets.

At the ``cts`` stage every run of FLOATING flops of one clock and edge is
first put in order of falling clock arrival. The flops of one clock-tree
leaf (the net at their clock pins) stay together in their former order, and
the leaves follow each other from the latest mean arrival to the earliest.
A flop's arrival is the earliest of either transition at its clock pin over
all scenes, derates included, and a leaf's mean is over its flops in the run.
A run is a stretch of consecutive FLOATING flops of one partition in one
chain, less the chain's last flop, which stays where it is because it drives
the scan_out port. A shift
link from a later to an earlier clocked flop then has hold to spare, where
the placement order of ``insert``, chosen before the tree existed, crosses
leaves in either direction. A scan input that the new order feeds from a
flop or lockup latch more than twice ``max_displacement_um`` away is a far
link. Once the
new order is timed, a far link gets a buffer of the BUF row beside the
element that feeds it, and an ``isolate`` row in the ``edits`` section,
where that element's output pin has less setup slack than
``setup_margin_ps`` (its worst over every mode and corner) or breaks the
load rule of `Cell choice`_. Elsewhere the element drives the long scan
wire itself, since its functional paths have room for it. At the ``route``
stage no order is made, and every scan input of every chain is judged by
this rule on the global-routing parasitics before the swaps, so that a far
link whose element's load grew in routing gets its buffer. Each reordered run
gets an ``order`` row in the
``edits`` section, which names the chain and gives the run's length, its
first position (counted from 0, latches included) and its number of leaves.

Scan inputs whose shift hold is still below their margin are mended in two
ways. The margin of a scan input is ``hold_margin_leaf_ps`` where the
element before it in the chain has its clock pin on the same net, and
``hold_margin_ps`` otherwise, the first element of a chain included.
First, a short element that is FLOATING is swapped with its FLOATING
neighbour of the same clock and edge, and the swap is kept only where the
worst of the three rewired scan inputs is better than the short slack. Once the
swaps are decided and timed, the far links among the scan inputs that a
swap rewired, kept or taken back, get isolating buffers by the rule of the
order above.

Then a delay cell (HB1xp67 to HB4xp67, chosen by the deficit) is inserted on
the SI branch alone, placed beside the driver of the net it taps (within
four, then eight times ``max_displacement_um``) so that the net shared with
functional loads stays short, and grown one size at a time over up to six
rounds. Where that driver is an isolating buffer or the link is a far
one, the delay cell is placed beside the scan input instead, so that the
buffer or flop ahead of it, and not the delay cell, drives the long wire.
A delay cell that finds no legal site at its end of the link is placed at
the other end within the same distances. Functional D inputs are never touched. The functional and capture
SDCs still time setup at SI pins, so before a change the pin's worst setup
slack over the three modes at the slow corner must exceed
``setup_margin_ps`` plus 20 ps (the smallest delay cell), and after each
round a change that left the pin below ``setup_margin_ps`` is taken back: a
new delay cell is removed, a grown one returns to its former size. Such a
pin is not tried again and gets an ``unmended`` or ``taken_back`` row in the
``edits`` section; a pin with no legal site for its delay cell at either
end gets an ``unmended`` row too and is not tried again. The load rule of `Cell choice`_ holds at both
stages with the parasitics of the stage. It is checked after the isolation,
after each round of delay cells and at the end, on every cell that the tool
added or replaced: TP-FFs, control and compactor gates, site gates
(replaced ones found by ``tpi_replaced``), tap, isolating and scan-out
buffers, lockup latches and delay cells. A cell over the rule takes the next
drive of its row, placed within ``max_displacement_um`` of where it stands for a site gate, four
times that for another inserted cell and eight times for a scan-out or
isolating buffer (an isolating buffer beside the element it isolates), and
gets a ``resize`` row naming its old and new master. An isolating buffer's
``isolate`` row takes the new master instead. A lockup latch over the rule
gets an isolating buffer beside it on the scan input that it feeds. A delay
cell, a cell at the end of its row or with no legal site for the larger
drive, and a latch whose buffer finds no site get an ``overload`` row in the
``edits`` section with the figure that failed and its limit. ``reorder``
changes no flavour. Scan inputs still short after the last round are
listed in the report as refused with ``SLACK``.

An isolating buffer or delay cell belongs to the link it was made for. When
an order or a swap feeds its scan input from another element, the cell no
longer drives anything and is removed, with every cell of ``reorder``
behind it that is left without a load. Its ``isolate``, ``delay`` and
``upsize`` rows are dropped and a ``removed`` row names it, so the rows
that remain describe the cells in the written database.

At the ``route`` stage the wires of every touched net are removed as soon
as the net is edited. The global and the detailed router take their signal
and clock layer ranges from the database, where the stock floorplan stores
them (M2 to M7 for signals and M4 to M7 for clocks on ASAP7), and a routed
database that stores no range is refused as bad input. After the last round
the incremental global route is closed, every net keeps its route guides,
and the detailed router, starting from the wires of the untouched nets, runs
at most five iterations. The removed filler masters are placed again. The
ECO route time is reported as its own step, and the routing violations left
by the detailed router are given in the ``edits`` section. Violations that
were already in the input database are counted too, because the router
reports them alongside its own. The route stage must leave no more routing
violations than the stock route left in its own report, and the flow stops
where it does.

The detailed router can stop on a pin of an untouched net whose old wire
leaves it no access point (DRT-1231). That net then loses its wire and the
detailed route runs again, up to four routes in all. Each such net has a
``reroute`` row in the ``edits`` section. The router names a block port
``PIN/name`` and an instance pin ``instance/terminal``. A stop on another
message, on a pin of a touched net, a second stop on a rerouted net, or a
pin on no net of the database ends the run. When no net was touched the
incremental global route is closed and the router is not called.

Report additions
~~~~~~~~~~~~~~~~

Every report also carries an ``edits`` section with one row for each
reordered run, isolating cell, swap, delay cell, resized delay cell, resized
cell, removed cell, pin left unmended, change taken back, cell over its load
limit and rerouted net by ``reorder``, and one for the ECO route of the
``route`` stage. For ``insert`` it holds the ``isolate`` rows of the lockup
latches' buffers, the ``overload`` rows of the TP-FFs, latches, scan-out
buffers and ``tpi_tree_<n>`` cells made by stitching, and the
``unbuffered`` rows, and for ``check`` it is empty.
