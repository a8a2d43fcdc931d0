Test-point selection
--------------------

Selection works on a flat model of the placed block and scores candidates
with COP in the logic-BIST view. It follows "Low Overhead Test Point
Insertion for Scan-Based BIST" (Nakao et al.), sections 3 and 4, with the
additions below for clocks, capture order, macros and timing.

Cell models
~~~~~~~~~~~

Every output function of a combinational master is parsed from its Liberty
``function`` into a truth table. The 1-probability of the output and, for
every input, the probability that the output is sensitised to that input are
compiled into Tcl procedures. Parts of a function that decompose into AND, OR
or XOR of disjoint inputs use the product rules, so read-once functions are
exact under independent inputs. Other functions (majority, full-adder carry)
are expanded on their truth tables. The same tables give the partial
derivatives used by the gradient sweep.

Flops are recognised from the ``ff`` group: the clock pin and edge from
``clocked_on``, the scan pins from ``next_state`` (the input that selects a
second input when 1), and the output polarity against D. A flop with an
asynchronous ``clear`` or ``preset`` is not supported. Latches come from the
``latch`` group and clock gates from ``clock_gating_integrated_cell``.

Logic-BIST view
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - source or sink
     - value in the model
   * - ``test_mode``
     - 1
   * - ``scan_enable``
     - 0 (capture)
   * - inputs in ``held``
     - their value
   * - other non-clock inputs except ``scan_in``
     - 0
   * - tie cells
     - their value
   * - flop outputs
     - 1-probability 0.5, or from the capture sequence below
   * - macro read data
     - unknown; 0.5 in COP, blocked by the test-mode gating
   * - flop D pin
     - observability 1, times the probability that its clock gate opens
   * - clock-gate enable pin
     - observability 0.5
   * - SI, SE and clock pins, macro inputs, outputs
     - observability 0

A flop that captures later than a flop of its fan-in sees that flop's
captured value. Capture slots are ordered by ``capture_order``, rising edge
before falling edge within a clock. The forward pass is run twice. The first
gives every flop a random value. In the second, a gate whose fan-out reaches
a flop of a later slot than an input flop reads that flop through the
controllability of its D net from the first pass, complemented for an
inverting output. A flop behind a clock gate keeps its shifted-in bit when
the gate stays shut, so it is read as ``e C(D) + (1 - e) / 2`` with ``e`` the
probability that the gate opens. Each capture therefore sees exactly one
earlier capture. A net feeding flops of several slots takes the latest slot.

The observability of the D net of a flop behind a clock gate is scaled by
the probability that the gate opens, ``1 - (1 - C(ENA)) (1 - C(SE))`` with
``scan_enable`` at 0.

Cost and gradients
~~~~~~~~~~~~~~~~~~

Faults are stuck-at-0 and stuck-at-1 on every net (stem) and, where a net has
more than one load, on every load pin (branch). Clock nets and supply nets
carry none. Faults collapse as in the fault simulator: a fault at an input's
controlling value is the output's fault and is not counted again, which on a
net with one load removes the net's own stem fault, so a chain of buffers and
inverters is counted once. An observation tap counts as a load, so on a net
that had one load the pin fault of that load stands apart from the stem once
the tap is there (a tap in front of an output port leaves the port's own
fault undetected). With detection probability ``P`` of each fault the cost
is

.. math::

   U(t) = \sum_f (1 - P_f)^t, \qquad t = \texttt{patterns},

the expected number of faults left undetected. A stem fault uses the net's
controllability and observability, a branch fault the controllability of the
net and the observability of its pin.

The gradients of ``U`` against every net's controllability and observability
come from one reverse sweep of the model: an adjoint pass in topological order
over the observability computation, then an adjoint pass in reverse order over
the controllability computation. Both include the clock-gate scaling, so a
1-control point on an enable is seen to raise the observability of its flops.
The capture-sequence reads are held fixed in the gradients.

Candidates and scoring
~~~~~~~~~~~~~~~~~~~~~~

Every net gives three candidates: a 1-control point (an OR with a TP-FF at
probability 0.5, ``C' = (1 + C) / 2``), a 0-control point (``C' = C / 2``) and
an observation point (``O' = 1``). Their enhanced CRF for ``k`` in 0, 1/4,
1/2, 3/4 and 1 is

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - candidate
     - enhanced CRF
   * - 1-control
     - ``(2C / (C + 1))^k (C - 1) / 2 dU/dC``
   * - 0-control
     - ``((2 - 2C) / (2 - C))^k C / 2 dU/dC``
   * - observation
     - ``O^k (O - 1) dU/dO``

For each ``k`` the best eligible candidates are taken until
``rescore_count / 5`` are pooled. Each pooled candidate is rescored exactly:
the point is applied to the model, controllability is propagated through its
fan-out cone (in both forward passes, so the capture-sequence reads follow)
and observability back through every gate whose inputs moved, level by
level, and the change of ``U`` is summed over the nets that moved. A
controllability stops propagating where it moves by less than ``1e-4`` of its
distance from 0 or 1, and an observability where it moves by less than
``1e-4`` of its value. The change is then undone. A rescored result is kept
and used again in later rounds until a committed point moves one of the nets
of its region.

Candidates are taken in order of exact gain. The best one is taken only if
its result is still current, that is, no point committed since its rescoring
has moved a net of its region (the nets that moved). Otherwise it is rescored
against the model with the committed points and goes back into the order. A
round takes at most the number of points still missing and at most a quarter
of its pool, since the ranking of the rest is then stale. A candidate whose
gain is below ``1e-6`` faults is refused as ``NOGAIN``. The model is swept in
full after each round.

Rescoring runs in ``threads`` separate tclsh processes, each with a copy of
the model taken after the first sweep. Every later change of the model is
replayed in each copy, in the same order, before the next batch of trials,
so the results equal those of the tool's own model. A stale candidate at the
head of the order is rescored and put back alone. The next stale candidates
are rescored in the same batch, one for each process, but their results are
held apart and used only while the model is unchanged, when they equal a new
rescoring. Candidates of equal gain (or equal addition) are taken by net
index, then by kind (``c0``, ``c1``, ``obs``). The choice is therefore the
same for any number of processes, one included.

Rounds are repeated until the initial solution holds ``points_per_tpff``
points for each TP-FF of the budget, or a round takes none. Sharing then packs them into the
budget, so more points than TP-FFs are chosen.

Iterative improvement follows Algorithm 1 of the paper. The actual cost
addition of every point is its exact change of ``U`` when removed alone. Up
to ``n`` points are removed, each with the smallest addition at the time it
is removed, by the same rule of current results, and new points are inserted
as above. ``n`` starts at a quarter of the points and
drops by the number of removed points that come back (at least one), and the
rounds stop when ``n`` reaches 0, when a round does not lower ``U``, or after
``exchange_rounds`` rounds.

The points are then ordered as in Algorithm 2: by actual cost addition, then
by the gain of each when inserted one after another in that order.

Sharing and the budget
~~~~~~~~~~~~~~~~~~~~~~

The budget is ``B = floor(F / tpff_ratio)`` TP-FFs. The initial solution
aims at ``points_per_tpff`` points for each of them (the paper's Algorithm 2
uses a ratio ``R`` of 4), and the points share TP-FFs in priority order. A point joins the first TP-FF that meets every rule
below, opens a new one while fewer than ``B`` exist, and is otherwise refused
as ``BUDGET``.

* Every point of a TP-FF has the same capture slot. A control point takes
  the latest slot among the flops of its fan-out cone. An observation point
  takes the latest slot among the flops its net feeds, else among the flops
  of its fan-in cone. A point that reaches no flop takes the rising edge of
  ``scan_clock``.
* The fan-out cones of two control points of one TP-FF do not meet. Where
  they meet, a common sink would correlate the two points and make some
  input combinations of that sink unreachable.
* The fan-in cones of two observation points of one TP-FF do not meet, so a
  fault never reaches two inputs of the compactor. The fan-in cone of an
  observation point does not meet the fan-out cone of a control point of the
  same TP-FF.
* A TP-FF serves at most 8 control points (one gate per polarity drives
  them) and at most 8 observation points. An XOR tree of eight taps is three
  gates deep, and a fault reaches only one of its inputs, so it passes every
  tap's error.

Sharing refuses the points at the end of the priority order, which the
points it keeps were chosen beside, so the model is then rebuilt with the
packed points alone. Further rounds of insertion, as in the initial
solution, take candidates that fit the room left in a TP-FF under the rules
above (or open one while fewer than ``B`` exist). A candidate that fits none
is refused as ``BUDGET`` and not pooled again, and the rounds stop when one
takes no point.

Two observation points whose 1-probabilities both exceed ``1 - x`` share a
NAND compactor, and two whose 1-probabilities are both below ``x`` share a
NOR compactor, with ``x = 0.1``. Any other group of two to eight uses XOR.
The estimate after selection applies the compactor's observability to each
tap (``O_a = C_b`` for NAND, ``O_a = 1 - C_b`` for NOR, 1 for XOR).

Refusals
~~~~~~~~

Every pooled candidate and every candidate ranked ahead of it that breaks a
rule is listed once with the first reason that applies, in this order.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - code
     - rule as built
   * - ``CLOCK``
     - the net is traced from a register or clock-gate clock pin back to a
       clock port through buffers, inverters and clock gates, or is a clock
       gate output or a clock port
   * - ``SCAN``
     - the net feeds an SI pin, a chain port or a lockup latch, directly or
       through buffers and inverters
   * - ``TESTCTL``
     - the net is ``test_mode`` or ``scan_enable`` or a buffer or inverter
       behind them, or feeds an SE pin; for a control point, also an input
       or output net of a gate that blocks macro read data in test mode
   * - ``SYNC``
     - the net is the D or Q net of a flop that captures only from clocks
       asynchronous to its own (a first synchroniser stage), an output of
       the combinational logic that such a Q net feeds where that logic
       reaches the D pin of one register alone (the second stage), or lies
       between flops of two asynchronous clocks (clock groups and
       clock-to-clock false paths of the functional SDC); for a control
       point, also any net in the combinational fan-in of the logic between
       the two stages, such as the reset that clears the second stage. A
       crossing register whose output reaches several registers has no
       second stage, and the logic after it stays eligible
   * - ``DONTTOUCH``
     - the net or its driving cell is marked dont_touch
   * - ``PORT``
     - the net joins a port to the port's buffer (see `Control points`_)
   * - ``MACRO``
     - every pin of the net is a macro pin
   * - ``UNKNOWN``
     - for an observation point, an unknown from macro read data reaches the
       net when only ``test_mode`` and ``scan_enable`` keep their values; for
       a control point on a constant net, making the net random lets an
       unknown reach a register pin
   * - ``NOGAIN``
     - exact gain below ``1e-6`` faults
   * - ``SLACK``
     - see below
   * - ``BUDGET``
     - no TP-FF left under the sharing rules

A gate blocks macro read data where one of its inputs is unknown with only
``test_mode`` and ``scan_enable`` fixed and its output is not. Nets that
feed only macro inputs stay eligible for observation, and nets held constant
in test mode stay eligible for control.

Timing eligibility
~~~~~~~~~~~~~~~~~~

Slack comes from six scenes, the three timing modes at the slow and fast
corners, with placement parasitics (``estimate_parasitics -placement``) and a
derate of 0.95 early and 1.05 late. In shift mode the case value 1 is set on
the SE pin of every scan flop and removed from the ``scan_enable`` port. The
slack of a site is the worst slack of the paths through its net in each
check.

A candidate is refused as ``SLACK`` when its slow-corner functional setup
slack is below the added delay plus ``setup_margin_ps``, or when any hold
check through the net (functional, capture or shift, at either corner) is
negative. The added delay is 10 ps for a small inverter or buffer (drive 2 or
less) that is replaced by a NAND2 or NOR2, 25 ps for an inserted AND2 or OR2,
and 5 ps for an observation tap. ``setup_margin_ps`` defaults to 20 ps and
``hold_margin_ps`` to 10 ps, and a block's settings give the margins derived
from its own baseline (Margins).

A check with no path through the net reports 1e9 ps. The worst slack of the
driving pin over all scenes is tried first, and only a site that fails on it
is timed scene by scene. The setup rows of the slack summary leave out latch
D pins, where a lockup latch borrows time in functional mode and reports
zero slack.

Estimate and untestable classes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimate is ``U`` before and after, rounded, and is the tool's estimate
only. The untestable classes split the collapsed faults of the final model in
the order of the fault classes table. On a net that stays constant with the
points in place, the fault at the constant value goes to ``tied`` when tie
cells alone make the net constant, to ``macro`` when it lies behind a gate
that blocks read data, and to ``held`` otherwise. Faults on nets with no
structural path to a flop, latch, clock gate or observation point count as
``unobserved`` or, where the net reaches a macro input, ``macro_input``.
Faults with such a path but zero observability count as ``blocked``. The rest
is ``resistant``, counted as its expected number of undetected faults.

Known limits
~~~~~~~~~~~~

* A result is current while no committed point has moved a net of its
  region. A point that moves only a side input of another's region is not
  caught, so a reused rescoring result can be slightly stale.
* COP assumes independent inputs, so reconvergent fan-out is not modelled.
* The usual CRF of the paper for the cost ``V`` is not used as a second
  guide, and the NAND-INV compactor is not built.
* The gradients hold the capture-sequence reads fixed, so a candidate whose
  effect reaches a later capture slot through them is ranked on its direct
  effect alone until it is rescored.
* A clock path through a gate other than a buffer, an inverter or a clock
  gate (a clock multiplexer, for example) is not traced, and its registers
  are reported unclocked.
* A site with negative hold slack before the clock tree is refused, although
  a point only adds delay to the paths through it.
