Chain bench and structural check
--------------------------------

The final netlist of a block is checked by two programs in ``tests/bench``
that share one netlist and Liberty reader and read nothing that the tool
writes except the netlist. The structural check traces every chain and applies the stitching
rules of `Scan chains`_, with the chain ends of `Logic BIST`_. The chain bench
simulates the netlist in Verilator, shifts and captures through every chain,
and compares the results with the fault simulator and with the logic-BIST
RTL of ``tests/cases/lbist``.

Both read a flat Verilog netlist as written by OpenROAD or Yosys, the
tool's settings file (``chains``, ``scan_in``, ``scan_out``,
``scan_enable``, ``test_mode``, ``scan_clock``, ``capture_order``,
``held``, ``lockup_high`` and ``lockup_low``) and Liberty files. By default
the Liberty files are the ASAP7 TT files of the RVT, LVT and SLVT flavours
and the fakeram7 macros. Parsed cells can be kept in a cache folder
(``--cache``, ``build/bench/libcache`` in the scripts). Cells are classified
from their Liberty groups alone.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - class
     - Liberty content
   * - scan flop
     - ``ff`` group whose ``next_state`` uses pins SE and SI; the edge comes
       from ``clocked_on``
   * - flop
     - any other ``ff`` group
   * - latch
     - ``latch`` group; ``enable`` gives the transparent level
   * - clock gate
     - ``clock_gating_integrated_cell : latch_posedge_precontrol``
   * - buffer, inverter
     - one input, one output, function equal to the input or its complement
   * - macro
     - outputs without a function
   * - physical
     - no Liberty cell and no connection (fill, tap and decap cells)

A flop with a clear or preset, another kind of clock gate, a state table
elsewhere, or a connected cell without a Liberty cell is an input error.

Structural check
~~~~~~~~~~~~~~~~

.. code-block:: text

   tests/bench/structural_check.py --netlist FILE.v --settings FILE
        [--top NAME] [--liberty FILE]... [--cache DIR] [--chains-out FILE]
        [--summary-out FILE]

Chain ``i`` is traced from ``scan_in[i]`` through buffers and inverters to
the SI pin of a scan flop or the D pin of a latch, and on from that
element's output, until it reaches ``scan_out[i]``. The clock of each
element is traced from its clock pin through buffers, inverters and clock
gates to an input port, and an odd number of inverters flips the edge of a
flop or the transparent level of a latch. A pair of consecutive flops, or a
chain end and its flop, must be separated by exactly the latch in the table
below and by no other.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - launch, receive
     - required latch
     - clocked by
   * - same clock, any edges
     - none
     -
   * - other clock, both falling
     - ``lockup_high`` (DHLx1)
     - launching clock
   * - other clock, otherwise
     - ``lockup_low`` (DLLx1)
     - launching clock
   * - ``scan_in``, falling head
     - none
     -
   * - ``scan_in``, rising head of ``scan_clock``
     - none
     -
   * - ``scan_in``, rising head of another clock
     - ``lockup_low``
     - ``scan_clock``
   * - falling tail, ``scan_out``
     - none
     -
   * - rising tail of ``scan_clock``, ``scan_out``
     - none
     -
   * - rising tail of another clock, ``scan_out``
     - ``lockup_low``
     - the tail's clock

A latch matches when its master equals the setting apart from the threshold
voltage suffix (``_R``, ``_L``, ``_SL``), when its traced level is the
required one and when it is clocked by the required clock port.

.. list-table:: Rules
   :header-rows: 1
   :widths: 14 86

   * - rule
     - violation
   * - ``broken``
     - a chain reaches no SI pin, latch or ``scan_out[i]``, or reaches
       another ``scan_out`` bit
   * - ``fanout``
     - a chain net drives more than one SI pin, latch or ``scan_out`` bit
   * - ``unique``
     - an element reached twice, or a scan flop in no chain
   * - ``nonscan``
     - a flop that is not a scan flop
   * - ``order``
     - a rising-edge flop followed by a falling-edge flop in one chain,
       whatever lies between them
   * - ``latch``
     - a latch missing, of the wrong master, level or clock, one more than
       required, or a latch in no chain
   * - ``clock``
     - a clock pin that does not trace to a port of ``capture_order``
   * - ``enable``
     - an SE pin of a chain flop not driven by ``scan_enable`` through
       buffers
   * - ``balance``
     - chain lengths, counted in flops, differing by more than one

Every violation is printed as one line ``VIOLATION rule: text``, followed
by a line with the chain count, flop and latch counts, the shortest and
longest chain and the number of violations. The exit status is 0 with no
violation, 1 with any, and 2 on an input error, which is printed as one line
starting ``structural_check: error:``. ``--chains-out`` writes the traced
chains in the format of the fault simulator's ``chains.tsv``, where an
element's ``inverting`` includes the inverters on the net that feeds it.
``--summary-out`` writes each chain's flop count, latch count and inversion
parity from ``scan_in`` to ``scan_out``.

A rising-to-falling order fails even with a DLLx1 between the flops. The
latch opens on the falling edge of the launching clock, at the same edge at
which the receiver captures, so the old bit survives only while the
receiving clock arrives before the latch output changes. The edge-pair
bench below shows the bit lost with the receiving clock late and with no
skew. Ordering the falling-edge segments first is the only remedy.

Chain bench
~~~~~~~~~~~

.. code-block:: text

   tests/bench/chain_bench.sh NETLIST SETTINGS [FSIM_OUT_DIR] [--out DIR] [--name NAME]
        [--liberty FILE]... [--macro-model FILE]... [--shift-order CLOCKS]
        [--chains FILE] [--patterns N] [--no-flush] [--no-rtl] [--no-structure]

The script runs the structural check, which also provides the traced
chains, writes a Verilator model of every cell used from its Liberty
function, and wraps the netlist in a bench top level with the logic-BIST
RTL. The kit's own Verilog models are not used because they cover the RVT
flavour only and are written with user-defined primitives. Held inputs take
their values from ``held``, ``test_mode`` is 1 and every other input except
clocks and ``scan_in`` is 0. A macro is modelled by the file given with
``--macro-model``, by default ``tests/cases/vu/sim/fakeram7_256x32.sv``, and
otherwise by a stub whose outputs are 0, which is enough because read data
is gated off in test mode.
The work folder defaults to ``build/bench/NAME`` and a model is rebuilt only
when its sources change. ``FSIM_OUT_DIR`` is the output folder of a fault
simulator run with ``-unload_patterns K``, and the RTL is built for the
pattern count in its ``summary.txt``, or 8 without one.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - test
     - passes when
   * - ``structure``
     - the structural check reports no violation
   * - ``trace_matches_fsim``
     - the traced chains equal the fault simulator's ``chains.tsv`` element
       for element (instance, kind, clock, edge), with the same inversion
       parity and longest chain
   * - ``flush``
     - every chain, with ``scan_en`` at 1, returns a stream of pseudo-random
       bits and ``0011`` runs at ``scan_out`` after exactly its flop count of
       shift cycles, inverted where the parity is odd
   * - ``flush_CLOCK_late``
     - the same flush with the shift edges of ``CLOCK`` late, once for each
       clock, run when no ``--shift-order`` is given
   * - ``unload``
     - the scan-out bits of every unload in ``unload.txt`` match the bench's
       own load, capture and unload sequence
   * - ``signature_model``
     - the bench's sequence gives the signature in ``signature.txt``
   * - ``signature_rtl``
     - the logic-BIST RTL, driving the netlist on its own, gives the
       signature in ``signature.txt``
   * - ``rtl_matches_bench``
     - the RTL and the bench's sequence give the same signature

The bench's sequence is an implementation of `Logic BIST`_ separate from the
RTL. In a shift cycle it samples ``scan_out``, applies ``scan_in``, raises
every clock and then lowers every clock. In a capture it drives
``scan_in`` from the current generator state, lowers ``scan_en`` and pulses
each clock of ``capture_order`` in turn. A failed
flush names the delay and polarity at which the chain's output does match,
so a lost bit shows as a delay one short of the flop count. A failed unload
names the pattern, chain, bit and flop of the first eight differing bits.

Clock skew
   Zero-delay simulation resolves an edge that arrives at a launching and a
   receiving element at the same time in whichever order the simulator
   picks. ``--shift-order`` applies the shift edges of the named clocks
   after those of the others, one clock at a time, each after the logic has
   settled. This models a named clock that arrives later than every
   clock-to-output delay and earlier than half a period. A missing or wrong
   lockup latch between two clocks then loses a bit in the flush with the
   receiving clock late. Capture pulses are applied one clock at a time in
   any case.

Initial state
   Every register and latch starts at a random value (Verilator seed 7), so
   a flush shows nothing from the chain's state before the first bit
   arrives.

The edge-pair netlists contain one chain for each pair of launch and
receive edges from ``clk_a`` to ``clk_b``, two flops on each side. Their
flush gave the following results.

.. list-table::
   :header-rows: 1
   :widths: 20 24 28 28

   * - launch, receive
     - latch
     - ``clk_b`` late
     - ``clk_a`` late
   * - rise, rise
     - DLLx1 on ``clk_a``
     - passes
     - passes
   * - fall, rise
     - DLLx1 on ``clk_a``
     - passes
     - passes
   * - fall, fall
     - DHLx1 on ``clk_a``
     - passes
     - passes
   * - rise, fall
     - none
     - one bit lost
     - one bit lost
   * - rise, fall
     - DHLx1 on ``clk_a``
     - one bit lost
     - one bit lost
   * - rise, fall
     - DLLx1 on ``clk_a``
     - one bit lost
     - passes

With no skew the three rise-to-fall chains also lose one bit each.

Logic-BIST RTL
~~~~~~~~~~~~~~

``lbist`` in ``tests/cases/lbist/lbist.sv`` is synthesisable and contains the
pattern generator, phase shifter and compactor of `Logic BIST`_ and a
controller that runs its sequence. The controller runs on its own clock and
drives each block clock from a register, so every block clock edge falls
on a controller clock edge.

.. list-table:: Parameters
   :header-rows: 1
   :widths: 22 18 60

   * - parameter
     - default
     - meaning
   * - ``CHAINS``
     - 4
     - number of chains
   * - ``LENGTH``
     - 8
     - longest chain ``L`` in flops
   * - ``PATTERNS``
     - 32768
     - patterns before the final unload
   * - ``CLOCKS``
     - 3
     - block clocks, 1 to 8
   * - ``CAPTURE_ORDER``
     - ``32'h0000_0210``
     - nibble ``k`` is the index in ``block_clk`` of the ``k``-th clock to
       pulse in a capture
   * - ``HELD_WIDTH``, ``HELD_VALUE``
     - 1, 0
     - values driven on ``held``

.. list-table:: Ports
   :header-rows: 1
   :widths: 18 12 14 56

   * - port
     - direction
     - width
     - function
   * - ``clk``
     - in
     - 1
     - controller clock
   * - ``rst``
     - in
     - 1
     - synchronous reset, active high
   * - ``start``
     - in
     - 1
     - starts a run from seed and a cleared compactor, when idle or done
   * - ``block_clk``
     - out
     - ``CLOCKS``
     - block clocks, low when idle
   * - ``scan_en``
     - out
     - 1
     - 1 during shift cycles
   * - ``test_mode``
     - out
     - 1
     - constant 1
   * - ``held``
     - out
     - ``HELD_WIDTH``
     - constant ``HELD_VALUE``
   * - ``scan_in``
     - out
     - ``CHAINS``
     - phase shifter output
   * - ``scan_out``
     - in
     - ``CHAINS``
     - chain outputs
   * - ``busy``, ``done``
     - out
     - 1
     - a run is in progress, a run has ended
   * - ``signature``
     - out
     - 32
     - compactor state, the signature once ``done`` is 1

A shift cycle takes three controller cycles. In the first the compactor
absorbs ``scan_out`` (except during the load of pattern 0) and every block
clock rises, in the second every block clock falls, and in the third the
generator steps. ``scan_in`` is therefore stable across both edges, so a
rising-edge head and a falling-edge head of the same shift cycle load the
same generator bit, as `Logic BIST`_ assumes. ``scan_en`` falls with the
generator step of the last shift cycle. A capture then takes one controller
cycle for ``scan_en`` to settle, two for each clock pulse, and one more
before ``scan_en`` rises again, so the falling-edge flops of the last clock
still capture D. ``scan_en`` therefore rises on the controller edge one cycle
after the last capture clock falls and one cycle before the next shift's
clocks rise, and never changes on a block-clock edge. A run of ``P`` patterns with longest chain ``L`` and ``C``
clocks ends with ``done`` first sampled 1 on the edge
``3L(P + 1) + (2C + 2)P + 1`` controller cycles after the edge that samples
``start``.

Self-test
~~~~~~~~~

``tests/bench/run.sh`` runs both programs on the hand-written netlists in
``tests/cases/bench`` and expects the outcome in the table below. It also
lints and synthesises ``lbist`` with Verilator and Yosys, and checks that a
wrong expected signature fails both signature comparisons.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - netlist
     - content
     - expected
   * - ``good``
     - three chains over ``core_clk`` and ``mem_clk``, both edges, every
       latch kind and chain end, a clock gate and inverters on the scan path
     - no violation; every bench test passes, against the fault simulator
       too
   * - ``capture_bug``
     - ``good`` with one XOR changed to XNOR
     - ``unload`` and ``signature_rtl`` fail against the fault simulator's
       results for ``good``
   * - ``no_latch``
     - no latch from rising ``mem_clk`` to rising ``core_clk``
     - ``latch`` violation; flush with ``core_clk`` late loses a bit
   * - ``rise_fall``
     - rising ``core_clk`` before falling ``core_clk``
     - ``order`` violation; flush loses a bit with no skew
   * - ``wrong_latch``
     - DLLx1 between two falling-edge flops of different clocks
     - ``latch`` violation; flush with ``core_clk`` late loses a bit
   * - ``latch_clock``
     - lockup latch on the receiving clock
     - ``latch`` violation
   * - ``unbalanced``
     - chains of 4, 3 and 5 flops
     - ``balance`` violation; the flush passes
   * - ``broken_si``
     - an SI pin tied low
     - ``broken`` and ``unique`` violations; flush against the chains of
       ``good`` fails
   * - ``unknown_cell``
     - a master missing from the Liberty files
     - input error, exit status 2
   * - ``edge_pairs``
     - rise-rise, fall-rise and fall-fall pairs with the required latches
     - no violation; flush passes with either clock late
   * - ``edge_rise_fall``
     - rise-fall pairs with no latch, DHLx1 and DLLx1
     - ``order`` and ``latch`` violations; flush with ``clk_b`` late loses
       a bit on every chain
