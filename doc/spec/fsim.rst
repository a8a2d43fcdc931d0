Fault simulator internals
-------------------------

``fsim`` builds one combinational network from the netlist, in which every
standard-cell output is a node with its Liberty function, flops and clock
gates are state elements, and macro outputs and undriven nets are unknown.
A lockup latch is a node that passes its D input while it is transparent and
otherwise gives the value it had when its clock left the transparent level.
The chains are traced from ``scan_in[i]`` through buffers, inverters and
lockup latches to SI pins, and from the flop output that continues the chain,
until ``scan_out[i]`` is reached. On a chain built by the rules of the
specification a latch adds no stage, so the load and unload of the good
machine are written in closed form with the latches left out.

Good machine
~~~~~~~~~~~~

Because every flop is on a chain and the shift is fault free for most faults,
the state loaded for pattern ``p`` depends only on the PRPG. The good machine
is therefore simulated 64 patterns to a word, each lane one pattern. A word
starts from the loaded state, evaluates the network before every capture
edge, samples clock-gate enables at the rising edge of their clock and
updates the flops of that edge. The unload of each pattern is the captured
state in chain order, followed by the phase-shifter bits that pass through a
chain shorter than ``L``. The MISR is then stepped over all unloads in
sequence. An unknown value in a captured state of the good machine stops the
run with the name of the flop and the pattern.

During capture the logic sees ``scan_en`` at 0, ``test_mode`` at 1, the
``held`` values, clocks and clock-gate outputs at 0, and on each ``scan_in``
bit the phase-shifter output of the PRPG state after the last shift.

Each capture edge is evaluated with the clock levels just before it. A DLLx1
is open except between the rising and falling edges of its clock, and a
DHLx1 only between them. A latch takes its held value from the evaluation
before the edge at which it closes, and an edge at which only latches close
is evaluated like any other capture edge. A DHLx1 enters the capture holding the bit that it passed
at the last falling shift edge, which is known in closed form from the load.
A flop whose SE is 1 in capture (through a fault) therefore takes the bit of
the last shift from a DHLx1 of a clock that has not yet pulsed.

Fault simulation
~~~~~~~~~~~~~~~~

Faults that leave the shift intact are simulated pattern-parallel with fault
dropping. For each word and fault, differences from the good machine are
propagated event by event in level order, only through the fan-in of the
flops and clock gates of the current capture edge. A flop whose inputs,
gate enable or own state differ is evaluated at its edge, and a known
difference in its captured state is final, because each flop captures once.
Once a lane detects the fault, only lower lanes are propagated further, since
only the first detecting pattern is reported. Words are handed to the threads
in batches and faults are shared among them dynamically.

A fault on the chain data path (a flop output that feeds the next SI, a
buffer or lockup latch between elements, an SI pin, a chain port) sticks one
link of the chain. It is simulated in the same way with a modified load, in
which every flop beyond the fault holds the constant that the link passes,
and a modified unload, in which every bit from the flops before the fault and
every pass-through bit arrives as that constant.

A fault on the clock path of a chain flop (a clock port, the output of a
buffer, inverter or ICG on that path, or an input pin on it of an instance
that is itself on the path, the flop's own clock pin included) holds that
flop's clock constant. Every shift pulses every clock with the clock gates
enabled, so the flop stops shifting in the first load, and the elements
after it unload a constant where the pattern generator's bits are expected. Such a fault is counted as
detected at pattern 0 without simulation, and ``detected_shift_clock`` in
``summary.txt`` counts them. Other faults on the clock network are ``clock``
and are not simulated, such as the clock pin of a lockup latch, which
stuck at its transparent level would still pass the chain.

Faults in the fan-in of SE pins of flops and clock gates are checked by
constant propagation with ``scan_en`` at 1. A fault that leaves every SE pin
and every gate enable at 1 only changes the capture and is simulated
pattern-parallel. Any other fault disturbs the shift and is simulated by a
second engine that runs the whole sequence explicitly, shift cycle by shift
cycle, from an unknown initial state, with 64 faults to a word. The
``scan_out`` values are compared with the good unload before the rising
edge. Then clock gates sample their enables, the rising-edge flops take
their next state and the DLLx1 latches close. The inputs of the falling-edge
flops and of the DHLx1 latches are evaluated again with the new state, and
the falling-edge flops and DHLx1 latches follow. A falling-edge flop whose
SE is stuck at 0 thus sees the values that the rising-edge flops have just
taken. Captures are run edge by edge with the latch rules above. This engine
runs the first 8 patterns for every such fault and the first 256 (set by
``-shift_patterns``) for those still undetected. A fault still undetected
after them counts as undetected, and the number of those whose unload held
unknown bits is printed as a note.

The same explicit engine serves as a check of the pattern-parallel one.
``-cross_check N`` runs N simulated faults and one fault-free machine through
it over every pattern and exits with status 1 if any first detecting pattern
differs.

Three-valued evaluation is exact. Functions in which an input appears once
are evaluated in Kleene logic, which is exact for them, and other functions
of up to eight inputs by their truth table.

Decisions
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - subject
     - rule
   * - clock names
     - ``capture_order`` and ``scan_clock`` name input ports of the block. A
       flop clock is traced through buffers, inverters and ICGs to one of
       those ports, and an inverter on the way flips the edge.
   * - unsupported cells
     - Asynchronous clear or preset, multi-bit and state-table cells other
       than clock gates, clock gates on an inverted clock, latches that are
       not lockup latches on a chain, inout ports and hierarchical netlists
       are input errors.
   * - flops on no chain
     - A flop that no chain reaches is an input error, because its state
       would carry from one pattern to the next.
   * - shift check
     - Every SE pin and every clock-gate enable must be 1 with ``scan_en``
       at 1. A rising-edge flop that feeds a falling-edge flop in the same
       shift pulse (no latch between them, or only a DHLx1) gives a warning,
       because silicon would lose a bit in each shift. It is simulated as one
       stage like every other link, and the explicit engine samples the SI of
       that falling-edge flop before the rising edge to match. A DHLx1 that
       holds the bit over a rising edge, so that it reaches a rising-edge flop
       or ``scan_out`` one shift cycle late, is an input error.
   * - physical cells
     - Instances of masters missing from the Liberty files whose names start
       with TAPCELL, FILLER, FILL or DECAP are ignored.
   * - fault sites
     - Connected pins of standard cells and every port. Macro pins carry no
       faults. Constants written in the netlist count as tie cells.
   * - representative
     - Of an equivalence class, the cell output latest in level order, else
       a port, else an input pin. Fault ids number the collapsed faults with
       ports first, then instances in netlist order and pins in Liberty
       order.
   * - structural classes
     - Every fault is first given its class by `Classes`_, with the constant
       analysis in three lanes of one word (tie cells alone, the held inputs,
       and ``scan_en`` at 1 for the shift check). A fault of a structural
       class is not simulated. Only faults of no class and ``scan`` faults
       are simulated, and a simulated fault that stays undetected is
       ``resistant`` or ``scan``.
   * - scan class
     - Applies to faults on the chain data path and in the fan-in of SE pins,
       detected or not. ``clock`` takes precedence.
   * - sampling
     - ``-faults N`` draws N of all collapsed faults, clock and constant ones
       included, by a partial Fisher-Yates shuffle driven by SplitMix64
       seeded with ``-fault_seed``, and lists them in id order.
   * - held values
     - A value is 0, 1 or an integer (decimal, ``0x`` or a Verilog literal)
       applied to a bus with bit 0 as the least significant bit. Clocks,
       ``scan_enable`` and ``scan_in`` cannot be held, and ``test_mode`` only
       at 1.
   * - SCANDEF
     - Chain ``i`` is the concatenation of the elements of ``chain<i>_seg<j>``
       in order of ``j``, lockup latches included, and must equal the traced
       chain element for element. ``DESIGN`` must match ``-top``.

Output details
~~~~~~~~~~~~~~

``faults.tsv`` and ``chains.tsv`` start with a header row. A port fault has
the port name as ``instance`` and ``-`` as ``pin``. The ``class`` of a
detected fault is ``-``, except ``scan`` for scan-path faults. ``coverage``
in ``summary.txt`` is 100 times ``detected`` over ``faults_simulated`` with
four decimals, and ``undetected_scan`` counts the undetected scan-path
faults. ``signature`` is written in lower-case hex.

.. list-table:: chains.tsv columns beyond the specification
   :header-rows: 1
   :widths: 20 80

   * - column
     - content
   * - ``position``
     - counts flops and lockup latches from 0 next to ``scan_in``
   * - ``edge``
     - ``rise`` or ``fall`` for a flop, ``high`` or ``low`` for the
       transparent phase of a latch
   * - ``inverting``
     - parity from the previous element's output to this element's output,
       for the last element up to ``scan_out``

``classes.tsv`` is written on every run, since the classes need no
simulation. ``-faults 1 -patterns 1`` is therefore the quickest way to get
it. With ``-faults all``, each ``undetected_<class>`` of a structural class
in ``summary.txt`` equals the number of rows of that class in
``classes.tsv``.

``-unload_patterns`` defaults to 1.

Limits
~~~~~~

Faults that disturb the shift start from an unknown state, because a fault
counts as detected only where the faulty unload is known. A flop whose SE is
stuck at 0 and whose D logic depends on the flops behind it on its own chain
feeds unknown values back into the chain, so its unload stays unknown and the
fault is reported undetected although silicon would show a broken chain. The
independent model of the tests gives the same result. These faults keep the
class ``scan``.

The explicit engine stops after 256 patterns, since each pattern costs ``L``
shift cycles over the SE, SI and affected D cones and this engine takes most
of a run's time. On the reduced vector unit (netlist after the clock tree,
4 chains of up to 553 flops, 20,000 sampled faults) 713 faults disturb the
shift. The last first detection among them was at pattern 105, and 305 stayed
undetected, every one with unknown unload bits. The round to pattern 256 took
220 s of the 236 s run. A 4,000-fault subset run to 1,024 patterns detected
none of its 57 such faults and took 1,026 s, so a higher bound gained no
coverage there.

Aliasing in the MISR is not modelled.
